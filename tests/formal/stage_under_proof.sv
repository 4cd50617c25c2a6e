// FFT stage under proof
module stage_under_proof #(
  parameter int STAGE = 5,
  parameter bit ODD = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_sum,
  output logic [31:0] out_difference
);

  rx_fft_stage #(
    .STAGE (STAGE),
    .ODD   (ODD)
  ) u_stage (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_a           (in_a),
    .in_b           (in_b),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_sum        (out_sum),
    .out_difference (out_difference)
  );

endmodule

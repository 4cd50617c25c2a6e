// FFT delay line
module rx_fft_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Store alternate stages inverted, the last stage always so. The kit's flops have only an
  // inverted output, so no stage then needs an inverter before the next one or the reader.
  localparam bit FIRST_INVERTED = DEPTH % 2 == 1;

  logic [WIDTH-1:0] line [DEPTH];

  // shift one place a cycle; only control lines are cleared by reset, inverted stages to ones
  always_ff @(posedge clk) begin
    if (RESET && rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        line[k] <= ((DEPTH - 1 - k) % 2 == 0) ? '1 : '0;
      end
    end else begin
      line[0] <= FIRST_INVERTED ? ~in_data : in_data;
      for (int k = 1; k < DEPTH; k++) begin
        line[k] <= ~line[k-1];
      end
    end
  end

  assign out_data = ~line[DEPTH-1];

endmodule

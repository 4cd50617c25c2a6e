// Pipelined signed multiplier
module rx_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int STAGES = 3
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [P_WIDTH-1:0] a_ext;
  logic signed [P_WIDTH-1:0] low_ext;
  logic signed [P_WIDTH-1:0] high_ext;
  logic signed [A_WIDTH+LOW_WIDTH:0] part_low_inverted;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] part_high_inverted;
  logic signed [A_WIDTH+LOW_WIDTH:0] part_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] part_high;
  logic signed [P_WIDTH-1:0] sum;

  // split b: the low half unsigned, the high half signed
  assign a_ext = P_WIDTH'(a);
  assign low_ext = P_WIDTH'($signed({1'b0, b[LOW_WIDTH-1:0]}));
  assign high_ext = P_WIDTH'($signed(b[B_WIDTH-1:LOW_WIDTH]));

  // Form the two partial products and hold them inverted. The adder cells of the kit give their
  // sum inverted and the flops an inverted output, so neither side then needs an inverter.
  always_ff @(posedge clk) begin
    part_low_inverted <= ~(A_WIDTH+LOW_WIDTH+1)'(a_ext * low_ext);
    part_high_inverted <= ~(A_WIDTH+HIGH_WIDTH)'(a_ext * high_ext);
  end

  assign part_low = ~part_low_inverted;
  assign part_high = ~part_high_inverted;

  // add them
  assign sum = P_WIDTH'(part_low) + (P_WIDTH'(part_high) <<< LOW_WIDTH);

  // Hold the product inverted. The kit's flops have only an inverted output, so the copy from
  // sum_q, and a reader's register that copies p, then need no inverter.
  if (STAGES >= 3) begin : g_three
    logic signed [P_WIDTH-1:0] sum_q;
    logic signed [P_WIDTH-1:0] p_inverted;

    always_ff @(posedge clk) begin
      sum_q <= sum;
      p_inverted <= ~sum_q;
    end

    assign p = ~p_inverted;
  end else begin : g_two
    logic signed [P_WIDTH-1:0] p_inverted;

    always_ff @(posedge clk) begin
      p_inverted <= ~sum;
    end

    assign p = ~p_inverted;
  end

endmodule

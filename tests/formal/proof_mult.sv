// Pipelined multiplier with its products left free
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

  logic signed [A_WIDTH+LOW_WIDTH:0] part_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] part_high;
  logic signed [P_WIDTH-1:0] sum;
  logic [63:0] product_low;
  logic [63:0] product_high;

  // The proof gives each product as a value that depends on its operands alone, the same
  // in both copies for equal operands, in place of the multiplication of the RTL.
  proof_product u_low (
    .a (64'(a)),
    .b (64'(b[LOW_WIDTH-1:0])),
    .p (product_low)
  );

  proof_product u_high (
    .a (64'(a)),
    .b (64'(b[B_WIDTH-1:LOW_WIDTH])),
    .p (product_high)
  );

  always_ff @(posedge clk) begin
    part_low <= (A_WIDTH+LOW_WIDTH+1)'(product_low);
    part_high <= (A_WIDTH+HIGH_WIDTH)'(product_high);
  end

  assign sum = P_WIDTH'(part_low) + (P_WIDTH'(part_high) <<< LOW_WIDTH);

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

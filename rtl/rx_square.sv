// Pipelined square of a signed word
module rx_square #(
  parameter int WIDTH = 17
) (
  input  logic                     clk,
  input  logic signed [WIDTH-1:0]  a,
  output logic [2*WIDTH-1:0]       p
);

  logic [2*WIDTH-1:0] square_inverted;
  logic [2*WIDTH-1:0] square_q;
  logic [2*WIDTH-1:0] p_inverted;

  // Square in the first stage and hold it inverted. A square needs half the partial products of a
  // general product, so it fits one stage where a product of this width needs two.
  always_ff @(posedge clk) begin
    square_inverted <= ~(2*WIDTH)'(a * a);
    square_q <= ~square_inverted;
    p_inverted <= ~square_q;
  end

  assign p = ~p_inverted;

endmodule

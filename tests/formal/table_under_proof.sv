// Slicer outputs as the lane reads them
module table_under_proof
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ahead_valid,
  input  logic [4:0]  ahead_index,
  input  logic        ahead_page,
  input  logic [4:0]  z_index,
  input  logic [31:0] z,
  input  logic        z_freeze,
  input  logic        freeze,
  input  logic [3:0]  mu_b,
  input  logic        lane_enable,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [1:0]  host_sel,
  input  logic [5:0]  host_index,
  input  logic [45:0] host_wdata,
  output logic        e_valid,
  output logic [4:0]  e_index,
  output logic [33:0] e_seen,
  output logic        update_seen,
  output logic [2:0]  count_seen,
  output logic [5:0]  data_seen,
  output logic        host_ack,
  output logic [45:0] host_rdata
);

  logic [33:0] e;
  logic        e_update;
  logic        bits_valid;
  logic [2:0]  bits_count;
  logic [5:0]  bits_data;
  logic [1:0]  select;
  logic [LOOK_AHEAD-1:0] ahead_line;
  logic        z_valid;

  // The registers select tone state, error power or the table, never the fourth code.
  assign select = (host_sel == 2'd3) ? SEL_TABLE : host_sel;

  // The slicer reads a tone's table word with its look-ahead, so z_valid follows ahead_valid
  // exactly as the equalizer's metadata line sends them, cleared by the same reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_line <= '0;
    end else begin
      ahead_line <= {ahead_line[LOOK_AHEAD-2:0], ahead_valid};
    end
  end

  assign z_valid = ahead_line[LOOK_AHEAD-1];

  rx_slicer #(
    .LANE (0)
  ) u_slicer (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid),
    .ahead_index (ahead_index),
    .ahead_page  (ahead_page),
    .z_valid     (z_valid),
    .z_index     (z_index),
    .z           (z),
    .z_freeze    (z_freeze),
    .freeze      (freeze),
    .mu_b        (mu_b),
    .lane_enable (lane_enable),
    .e_valid     (e_valid),
    .e_index     (e_index),
    .e           (e),
    .e_update    (e_update),
    .bits_valid  (bits_valid),
    .bits_count  (bits_count),
    .bits_data   (bits_data),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_sel    (select),
    .host_index  (host_index),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

  // The equalizer and the packer take the error and the bits only with a valid tone.
  assign e_seen = e_valid ? e : '0;
  assign update_seen = e_valid & e_update;
  assign count_seen = bits_valid ? bits_count : '0;
  assign data_seen = bits_valid ? bits_data : '0;

endmodule

// Pipelined square with its product left free
module rx_square #(
  parameter int WIDTH = 17
) (
  input  logic                     clk,
  input  logic signed [WIDTH-1:0]  a,
  output logic [2*WIDTH-1:0]       p
);

  logic [63:0] product;
  logic [2*WIDTH-1:0] square_inverted;
  logic [2*WIDTH-1:0] square_q;
  logic [2*WIDTH-1:0] p_inverted;

  // The proof gives the square as a value of the operand alone, like the products of rx_mult,
  // because a real squarer in both copies keeps the sequential proof from closing.
  proof_product u_square (
    .a (64'(a)),
    .b (64'(a)),
    .p (product)
  );

  always_ff @(posedge clk) begin
    square_inverted <= ~(2*WIDTH)'(product);
    square_q <= ~square_inverted;
    p_inverted <= ~square_q;
  end

  assign p = ~p_inverted;

endmodule

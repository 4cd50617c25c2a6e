// Slicer outputs as the lane reads them
module table_under_proof
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        z_valid,
  input  logic [4:0]  z_index,
  input  logic [31:0] z,
  input  logic        z_page,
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

  // The registers select tone state, error power or the table, never the fourth code.
  assign select = (host_sel == 2'd3) ? SEL_TABLE : host_sel;

  rx_slicer #(
    .LANE (0)
  ) u_slicer (
    .clk         (clk),
    .rst         (rst),
    .z_valid     (z_valid),
    .z_index     (z_index),
    .z           (z),
    .z_page      (z_page),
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

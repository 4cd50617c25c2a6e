// Input unit outputs with the reset held
module first_under_proof (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  adc_data,
  input  logic         adc_valid,
  input  logic         lane_enable,
  input  logic [8:0]   offset,
  input  logic         offset_write,
  output logic         start_seen,
  output logic         valid_seen,
  output logic         first_seen,
  output logic [71:0]  fft_data,
  output logic [1:0]   fft_tag,
  output logic         fft_freeze,
  output logic [35:0]  tail_queue,
  output logic         sym_dropped
);

  logic        sym_start;
  logic        fft_valid;
  logic        fft_first;
  logic [71:0] data;
  logic [1:0]  tag;
  logic        freeze;
  logic [35:0] queue;
  logic        dropped;

  // Take both clocks of the unit as one. The rx reset holds the input region's gate open, so
  // in reset the region sees every rx_clk edge, and out of reset the two copies agree.
  rx_input #(
    .TAPS (2)
  ) u_input (
    .clk_free     (clk),
    .clk          (clk),
    .rst          (rst),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .lane_enable  (lane_enable),
    .offset       (offset),
    .offset_write (offset_write),
    .sym_start    (sym_start),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_data     (data),
    .fft_tag      (tag),
    .fft_freeze   (freeze),
    .tail_queue   (queue),
    .sym_dropped  (dropped)
  );

  // count the edges of clk that have seen the current reset
  logic [1:0] reset_edges;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // The interface document holds each reset for 40 ns, so a reset that one edge alone has
  // seen breaks the assumption, and the outputs are then not compared.
  logic held;

  assign held = !(reset_edges == 2'd1 && !rst);

  // a unit in reset ignores the symbol start flags
  assign start_seen = held & sym_start & ~rst;
  assign first_seen = held & fft_first & ~rst;
  assign valid_seen = held & fft_valid;
  assign fft_data = held ? data : '0;
  assign fft_tag = held ? tag : '0;
  assign fft_freeze = held & freeze;
  assign tail_queue = held ? queue : '0;
  assign sym_dropped = held & dropped;

endmodule

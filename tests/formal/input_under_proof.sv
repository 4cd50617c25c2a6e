// FFT port flags of the input unit
module input_under_proof (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        lane_enable,
  input  logic [8:0]  offset,
  input  logic        offset_write,
  output logic        first_alone
);

  logic fft_valid;
  logic fft_first;

  rx_input #(
    .TAPS (2)
  ) u_input (
    .clk_free     (clk_free),
    .clk          (clk),
    .rst          (rst),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .lane_enable  (lane_enable),
    .offset       (offset),
    .offset_write (offset_write),
    .sym_start    (),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_data     (),
    .fft_tag      (),
    .fft_freeze   (),
    .tail_queue   (),
    .sym_dropped  ()
  );

  // flag a first word without a valid word, the only case where the queue push differs
  assign first_alone = fft_first & ~fft_valid;

endmodule

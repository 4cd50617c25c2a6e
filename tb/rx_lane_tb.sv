// Receive lane testbench

module rx_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rx_model_pkg::rx_model;
  import rx_lane_tb_pkg::*;

  localparam realtime HOST_PERIOD = 1.0ns;
  localparam realtime AHB_PERIOD = 2.5ns;
  localparam realtime RESET_MINIMUM = 40.0ns;
  localparam realtime ADC_DELAY = 0.05ns;
  localparam realtime FEC_DELAY = 0.15ns;
  localparam realtime AHB_DELAY = 0.3ns;

  // clocks
  realtime rx_period = 0.68ns;
  bit rx_clk = 0;
  bit host_clk = 0;
  bit hclk = 0;
  bit clocks_started = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) rx_period = period_ns * 1.0ns;
    clocks_started = 1;
    #0.213ns;
    forever #(rx_period / 2) rx_clk = !rx_clk;
  end

  initial begin
    #0.577ns;
    forever #(HOST_PERIOD / 2) host_clk = !host_clk;
  end

  initial begin
    #1.091ns;
    forever #(AHB_PERIOD / 2) hclk = !hclk;
  end

  // ports
  logic rx_rst_n = 0;
  logic host_rst_n = 0;
  logic hresetn = 0;
  logic [63:0] adc_data = '0;
  logic adc_valid = 0;
  logic [63:0] fec_data;
  logic fec_valid;
  logic fec_ready = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // A shared bus takes HREADY from another slave until the lane has a data phase.
  bit hready_from_other = 0;
  assign ahb_hready = hready_from_other ? 1'b1 : ahb_hreadyout;

  rx_lane dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_ready     (fec_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns (rx cycle %0d): %s", $realtime, rx_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // watchdog
  realtime deadline = 2000ns;

  initial begin
    forever begin
      #100ns;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // stimulus state
  tb_random rng;
  rx_model model;
  fec_expect expect_stream;
  dmt_source source;

  // ADC driver
  longint rx_cycle = 0;
  realtime rx_edge_time = 0;
  int rx_high_edges = 0;
  bit adc_streaming = 0;
  bit adc_hold = 0;
  bit adc_junk = 0;
  int adc_gap_left = 0;
  bit hold_before_completion = 0;
  bit hold_after_symbol = 0;
  longint words_taken = 0;
  int symbols_processed = 0;
  longint symbol_events = 0;
  longint words_at_symbol = 0;

  always @(posedge rx_clk) begin
    bit valid;
    bit taken;
    bit [63:0] data;
    rx_cycle++;
    rx_edge_time = $realtime;
    rx_high_edges = rx_rst_n ? rx_high_edges + 1 : 0;
    taken = rx_high_edges >= 2;
    valid = adc_streaming && !adc_hold;
    if (hold_before_completion && words_taken % 36 == 35) valid = 0;
    if (adc_gap_left > 0) begin
      valid = 0;
      adc_gap_left--;
    end
    data = {rng.next()};
    if (valid && taken) begin
      data = source.next_word();
      model.adc_word(rx_cycle, data);
      words_taken++;
      if (model.symbol_end_bit.size() > symbols_processed) begin
        note_symbol();
        if (hold_after_symbol) adc_hold = 1;
      end
    end else if (adc_junk && !taken) begin
      valid = 1;
    end
    #ADC_DELAY;
    adc_valid = valid;
    adc_data = data;
  end

  // FEC sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  longint host_cycle = 0;
  realtime host_edge_time = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  bit fec_armed = 0;
  bit fec_skip_allowed = 0;
  bit reset_skip = 0;
  bit reset_skip_ends = 0;
  bit fec_hold_check = 0;
  longint words_popped = 0;
  longint words_skipped = 0;
  bit head_present = 0;
  realtime head_time = 0;
  bit previous_valid = 0;
  bit previous_popped = 0;
  bit [63:0] previous_data = '0;
  realtime arrival [longint];
  bit record_arrivals = 0;

  always @(posedge host_clk) begin
    bit valid;
    bit ready;
    bit [63:0] data;
    host_cycle++;
    host_edge_time = $realtime;
    valid = fec_valid;
    ready = fec_ready;
    data = fec_data;
    if (fec_armed && !fec_hold_check && previous_valid && !previous_popped && !(valid && data == previous_data))
      fail($sformatf("FEC word %h withdrawn or changed to %h (valid %b) before it was popped", previous_data, data, valid));
    if (valid && !head_present) begin
      head_present = 1;
      head_time = $realtime;
    end
    if (fec_armed && valid && ready) begin
      head_present = 0;
      take_word(data);
    end
    previous_valid = valid && fec_armed;
    previous_popped = valid && ready;
    previous_data = data;
    #FEC_DELAY;
    case (ready_mode)
      READY_NEVER: fec_ready = 0;
      READY_RANDOM: fec_ready = rng.percent(ready_percent);
      default: fec_ready = 1;
    endcase
  end

  function automatic void take_word(bit [63:0] data);
    int found;
    words_popped++;
    if (link_check) link_word(data);
    if (expect_stream.word.size() == 0) begin
      fail($sformatf("FEC word %0d (%h) came with no word expected", words_popped, data));
      return;
    end
    found = expect_stream.fits(0, data) ? 0 : -1;
    if (found < 0 && (fec_skip_allowed || reset_skip)) begin
      for (int j = 1; j < expect_stream.word.size(); j++) begin
        if (expect_stream.fits(j, data)) begin
          found = j;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("FEC word %0d of the stream: got %h, expected %h (mask %h)", expect_stream.index[0], data,
                     expect_stream.word[0], expect_stream.mask[0]));
      found = 0;
    end
    repeat (found) begin
      void'(expect_stream.word.pop_front());
      void'(expect_stream.mask.pop_front());
      void'(expect_stream.index.pop_front());
      words_skipped++;
    end
    if (record_arrivals) arrival[expect_stream.index[0]] = head_time;
    void'(expect_stream.word.pop_front());
    void'(expect_stream.mask.pop_front());
    void'(expect_stream.index.pop_front());
    if (reset_skip_ends) begin
      reset_skip = 0;
      reset_skip_ends = 0;
    end
  endfunction

  `include "rx_lane_tb_ahb.svh"
  `include "rx_lane_tb_common.svh"
  `include "rx_lane_tb_stream.svh"
  `include "rx_lane_tb_host.svh"
  `include "rx_lane_tb_control.svh"
  `include "rx_lane_tb_resets.svh"
  `include "rx_lane_tb_counters.svh"
  `include "rx_lane_tb_link.svh"

  // run dispatch
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    model = new(TAPS);
    expect_stream = new(model);
    source = new(rng);
    wait (clocks_started);
    $display("run %s, seed %0d, rx_clk %0.3f ns", test_name, seed, rx_period / 1ns);
    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "fifo": run_fifo();
      "host": run_host();
      "swap": run_swap();
      "disabled": run_disabled();
      "ahb": run_ahb();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "counters": run_counters();
      "link": run_link();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

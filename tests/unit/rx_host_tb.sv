// Host path testbench
`timescale 1ps / 1ps

module rx_host_tb;
  import rx_pkg::*;
  import rx_clocking_pkg::*;

  localparam int TAPS = 6;
  localparam int HOST_PERIOD = 1000;
  localparam int AHB_PERIOD = 2500;
  localparam int SCAN_PERIOD = 10000;
  localparam int RESET_HOLD = 50000;
  localparam int TIMEOUT_CYCLES = 400;

  // clocks, each from a random phase of the seed
  int rx_period = 625;
  int rx_phase;
  int host_phase;
  int ahb_phase;
  int scan_phase;
  bit clocks_started = 1'b0;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;

  // An odd rx period is split into a high time one picosecond shorter than the low time
  initial begin
    wait (clocks_started);
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2);
      rx_clk = 1'b0;
      #(rx_period - rx_period / 2);
    end
  end

  initial begin
    wait (clocks_started);
    #(host_phase);
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  initial begin
    wait (clocks_started);
    #(ahb_phase);
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    wait (clocks_started);
    #(scan_phase);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  function automatic int common_divisor(int a, int b);
    return (b == 0) ? a : common_divisor(b, a % b);
  endfunction

  // whether any edge of one clock, rising or falling, meets an edge of the other
  function automatic bit edges_meet(int phase_a, int period_a, int phase_b, int period_b);
    int grid;
    int edges_a [2];
    int edges_b [2];
    grid = common_divisor(period_a, period_b);
    edges_a = '{phase_a, phase_a + period_a / 2};
    edges_b = '{phase_b, phase_b + period_b / 2};
    foreach (edges_a[i]) begin
      foreach (edges_b[j]) begin
        if ((edges_a[i] - edges_b[j]) % grid == 0) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Draw the phases again until no two clocks have an edge in the same time step
  task automatic draw_phases();
    int phases [4];
    int periods [4];
    bit meet;
    periods = '{rx_period, HOST_PERIOD, AHB_PERIOD, SCAN_PERIOD};
    do begin
      foreach (phases[i]) phases[i] = $urandom_range(periods[i] - 1, 0);
      meet = 1'b0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          meet |= edges_meet(phases[i], periods[i], phases[j], periods[j]);
        end
      end
    end while (meet);
    rx_phase = phases[0];
    host_phase = phases[1];
    ahb_phase = phases[2];
    scan_phase = phases[3];
  endtask

  // resets and bus
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // A second slave on the bus owns the data phase of every unselected
  // NONSEQ or SEQ transfer, and of unselected idle phases when
  // other_takes_idle is set, and drives ahb_hready for it.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  int other_waits = 0;
  int other_left = 0;
  bit other_takes_idle = 1'b0;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      other_phase <= !ahb_hsel && (ahb_htrans[1] || other_takes_idle);
      other_left <= other_waits;
      other_ready <= other_waits == 0;
    end else if (other_phase) begin
      other_left <= other_left - 1;
      other_ready <= other_left == 1;
    end
  end

  // unit outputs
  logic clk_free;
  logic clk_host;
  logic clk_ahb;
  logic [REGIONS-1:0] region_clk;
  logic rx_rst;
  logic fifo_rst;
  logic host_rst;
  logic hrst;
  logic rx_in_reset_h;
  logic bridge_rx_rst;

  logic [REGIONS-1:0] region_req;
  logic [REGIONS-1:0] region_hold;
  logic req_valid;
  logic req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic req_ack;
  logic req_error;
  logic [31:0] req_rdata;

  logic lane_enable;
  logic freeze;
  logic [8:0] offset;
  logic offset_write;
  logic [3:0] mu_w;
  logic [3:0] mu_b;
  logic sym_page;
  logic sym_start = 1'b0;
  logic sym_dropped = 1'b0;
  logic word_dropped = 1'b0;

  logic host_write;
  logic [2:0] host_tap;
  logic [1:0] host_sel;
  logic [5:0] host_index;
  logic [45:0] host_wdata;
  logic [LANES-1:0] pteq_req;
  logic [LANES-1:0] pteq_ack;
  logic [LANES*POWER_WIDTH-1:0] pteq_rdata;
  logic [LANES-1:0] slicer_req;
  logic [LANES-1:0] slicer_ack;
  logic [LANES*POWER_WIDTH-1:0] slicer_rdata;

  rx_clocking u_clocking (
    .rx_clk        (rx_clk),
    .host_clk      (host_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rx_rst_n      (rx_rst_n),
    .host_rst_n    (host_rst_n),
    .hresetn       (hresetn),
    .lane_enable   (lane_enable),
    .sym_start     (sym_start),
    .sym_dropped   (sym_dropped),
    .word_dropped  (word_dropped),
    .region_req    (region_req),
    .region_hold   (region_hold),
    .clk_free      (clk_free),
    .clk_host      (clk_host),
    .clk_ahb       (clk_ahb),
    .region_clk    (region_clk),
    .rx_rst        (rx_rst),
    .fifo_rst      (fifo_rst),
    .host_rst      (host_rst),
    .hrst          (hrst),
    .rx_in_reset_h (rx_in_reset_h),
    .bridge_rx_rst (bridge_rx_rst)
  );

  rx_ahb #(
    .TAPS (TAPS)
  ) u_ahb (
    .hclk          (clk_ahb),
    .hrst          (hrst),
    .rx_in_reset_h (rx_in_reset_h),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_free      (clk_free),
    .bridge_rx_rst (bridge_rx_rst),
    .region_req    (region_req),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_ack       (req_ack),
    .req_error     (req_error),
    .req_rdata     (req_rdata)
  );

  rx_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk          (region_clk[REGION_CONTROL]),
    .rst          (rx_rst),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_ack      (req_ack),
    .req_error    (req_error),
    .req_rdata    (req_rdata),
    .region_hold  (region_hold),
    .lane_enable  (lane_enable),
    .freeze       (freeze),
    .offset       (offset),
    .offset_write (offset_write),
    .mu_w         (mu_w),
    .mu_b         (mu_b),
    .sym_page     (sym_page),
    .sym_start    (sym_start),
    .sym_dropped  (sym_dropped),
    .word_dropped (word_dropped),
    .host_write   (host_write),
    .host_tap     (host_tap),
    .host_sel     (host_sel),
    .host_index   (host_index),
    .host_wdata   (host_wdata),
    .pteq_req     (pteq_req),
    .pteq_ack     (pteq_ack),
    .pteq_rdata   (pteq_rdata),
    .slicer_req   (slicer_req),
    .slicer_ack   (slicer_ack),
    .slicer_rdata (slicer_rdata)
  );

  // ------------------------------------------------------------------
  // results

  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name = "startup";

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 8) begin
        $display("  FAIL %s at %0t ps: %s", test_name, $time, message);
      end
    end
  endfunction

  function automatic void begin_test(string name);
    test_name = name;
    errors = 0;
    $display("running %s", name);
  endfunction

  function automatic void end_test();
    if (errors == 0) begin
      passed++;
      $display("  pass %s", test_name);
    end else begin
      failed++;
      $display("  fail %s (%0d errors)", test_name, errors);
    end
  endfunction

  // ------------------------------------------------------------------
  // lane memories behind the stand-in ports

  logic [45:0] lane_memory [int];
  logic [45:0] model_memory [int];
  int lane_reads = 0;
  int lane_writes = 0;
  int write_hits [logic [45:0]];
  int read_hits [int];
  int port_delay_min = 0;
  int port_delay_max = 6;
  int table_delay_max = 40;

  function automatic int memory_key(int unit, int lane, int select, int index);
    return (unit << 20) | (lane << 16) | (select << 8) | index;
  endfunction

  function automatic logic [45:0] initial_word(int key);
    logic [63:0] mixed;
    mixed = 64'(key) * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    if (((key >> 20) & 1) == 1 && ((key >> 8) & 3) == int'(SEL_TABLE)) begin
      return {25'd0, mixed[20:0]};
    end
    return mixed[45:0];
  endfunction

  function automatic logic [45:0] memory_read(int key);
    if (!lane_memory.exists(key)) begin
      lane_memory[key] = initial_word(key);
    end
    lane_reads++;
    if (read_hits.exists(key)) begin
      read_hits[key]++;
    end else begin
      read_hits[key] = 1;
    end
    return lane_memory[key];
  endfunction

  // A word as a port read would find it. Expected values use this, because a word that no
  // access has touched yet is only made at its first port read.
  function automatic logic [45:0] memory_word(int key);
    if (!lane_memory.exists(key)) begin
      lane_memory[key] = initial_word(key);
    end
    return lane_memory[key];
  endfunction

  function automatic void memory_write(int key, logic [45:0] data);
    lane_memory[key] = data;
    lane_writes++;
    if (write_hits.exists(data)) begin
      write_hits[data]++;
    end else begin
      write_hits[data] = 1;
    end
  endfunction

  function automatic logic [45:0] model_read(int key);
    if (!model_memory.exists(key)) begin
      model_memory[key] = initial_word(key);
    end
    return model_memory[key];
  endfunction

  // stand-in host ports, one per unit and lane, on the units' region clocks
  int late_acknowledges = 0;
  logic [45:0] pteq_word [LANES];
  logic [45:0] slicer_word [LANES];
  logic pteq_done [LANES];
  logic slicer_done [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_port
    logic p_busy = 1'b0;
    int p_wait;
    int p_after = 0;
    logic p_reset_seen = 1'b0;
    logic p_write;
    logic [2:0] p_tap;
    logic [4:0] p_index;
    logic [45:0] p_wdata;
    logic s_busy = 1'b0;
    int s_wait;
    int s_after = 0;
    logic s_reset_seen = 1'b0;
    logic s_write;
    logic [1:0] s_sel;
    logic [5:0] s_index;
    logic [45:0] s_wdata;

    assign pteq_ack[l] = pteq_done[l];
    assign pteq_rdata[l*POWER_WIDTH +: POWER_WIDTH] = pteq_word[l];
    assign slicer_ack[l] = slicer_done[l];
    assign slicer_rdata[l*POWER_WIDTH +: POWER_WIDTH] = slicer_word[l];

    initial begin
      pteq_done[l] = 1'b0;
      slicer_done[l] = 1'b0;
      pteq_word[l] = '0;
      slicer_word[l] = '0;
    end

    // equalizer port
    always @(posedge region_clk[REGION_EQUALIZER]) begin
      pteq_done[l] <= 1'b0;
      if (p_after > 0) begin
        p_after--;
        if (p_after == 0) begin
          check(!pteq_req[l], $sformatf("equalizer port %0d request held past its acknowledge", l));
        end
      end
      // Like the lane's ports, finish at the first edge of an rx reset a write that was due there, at
      // random, and acknowledge it.
      if (rx_rst) begin
        if (p_busy && p_write && p_wait == 0 && !p_reset_seen && $urandom_range(1, 0) == 1) begin
          memory_write(memory_key(0, l, int'(p_tap), int'(p_index)), p_wdata);
          pteq_done[l] <= 1'b1;
          late_acknowledges++;
        end
        p_busy = 1'b0;
      end else if (p_busy) begin
        check(pteq_req[l] && host_write == p_write && host_tap == p_tap
              && host_index[4:0] == p_index && host_wdata == p_wdata,
              $sformatf("equalizer port %0d command changed before its acknowledge", l));
        if (p_wait == 0) begin
          if (p_write) begin
            memory_write(memory_key(0, l, int'(p_tap), int'(p_index)), p_wdata);
          end else begin
            pteq_word[l] <= memory_read(memory_key(0, l, int'(p_tap), int'(p_index)));
          end
          pteq_done[l] <= 1'b1;
          p_busy = 1'b0;
          p_after = 2;
        end else begin
          p_wait--;
        end
      end else if (pteq_req[l] && !pteq_done[l]) begin
        check(int'(host_tap) < TAPS, "equalizer port tap out of range");
        p_busy = 1'b1;
        p_wait = $urandom_range(port_delay_max, port_delay_min);
        p_write = host_write;
        p_tap = host_tap;
        p_index = host_index[4:0];
        p_wdata = host_wdata;
      end
      p_reset_seen = rx_rst;
    end

    // slicer port
    always @(posedge region_clk[REGION_SLICER]) begin
      slicer_done[l] <= 1'b0;
      if (s_after > 0) begin
        s_after--;
        if (s_after == 0) begin
          check(!slicer_req[l], $sformatf("slicer port %0d request held past its acknowledge", l));
        end
      end
      if (rx_rst) begin
        if (s_busy && s_write && s_wait == 0 && !s_reset_seen && $urandom_range(1, 0) == 1) begin
          memory_write(memory_key(1, l, int'(s_sel), int'(s_index)), s_wdata);
          slicer_done[l] <= 1'b1;
          late_acknowledges++;
        end
        s_busy = 1'b0;
      end else if (s_busy) begin
        check(slicer_req[l] && host_write == s_write && host_sel == s_sel
              && host_index == s_index && host_wdata == s_wdata,
              $sformatf("slicer port %0d command changed before its acknowledge", l));
        if (s_wait == 0) begin
          if (s_write) begin
            memory_write(memory_key(1, l, int'(s_sel), int'(s_index)), s_wdata);
          end else begin
            slicer_word[l] <= memory_read(memory_key(1, l, int'(s_sel), int'(s_index)));
          end
          slicer_done[l] <= 1'b1;
          s_busy = 1'b0;
          s_after = 2;
        end else begin
          s_wait--;
        end
      end else if (slicer_req[l] && !slicer_done[l]) begin
        check(host_sel != 2'd3, "slicer port select out of range");
        check(host_sel == SEL_TABLE || !host_index[5], "slicer port index out of range");
        check(host_sel != SEL_TABLE || host_wdata[45:21] == '0 || !host_write,
              "table write wider than 21 bits");
        s_busy = 1'b1;
        s_wait = $urandom_range(host_sel == SEL_TABLE ? table_delay_max : port_delay_max, port_delay_min);
        s_write = host_write;
        s_sel = host_sel;
        s_index = host_index;
        s_wdata = host_wdata;
      end
      s_reset_seen = rx_rst;
    end
  end

  // ------------------------------------------------------------------
  // input and slicer region events

  int sym_start_requests = 0;
  int sym_start_spacing = 1;
  int sym_dropped_requests = 0;
  int word_dropped_requests = 0;
  int offset_pulses = 0;
  int sym_start_gap = 0;

  // units never raise an event in two consecutive cycles
  bit sym_dropped_rest = 1'b0;
  bit word_dropped_rest = 1'b0;

  always @(posedge region_clk[REGION_INPUT]) begin
    sym_start <= 1'b0;
    sym_dropped <= 1'b0;
    if (offset_write) begin
      offset_pulses++;
    end
    if (sym_start_gap > 0) begin
      sym_start_gap--;
    end else if (!rx_rst && sym_start_requests > 0) begin
      sym_start <= 1'b1;
      sym_start_requests--;
      sym_start_gap = sym_start_spacing - 1;
    end
    if (!rx_rst && sym_dropped_requests > 0 && !sym_dropped_rest) begin
      sym_dropped <= 1'b1;
      sym_dropped_requests--;
      sym_dropped_rest = 1'b1;
    end else begin
      sym_dropped_rest = 1'b0;
    end
  end

  // a drop may also be launched at the last edge of the slicer span
  bit drop_at_last_edge = 1'b0;

  always @(posedge region_clk[REGION_SLICER]) begin
    word_dropped <= 1'b0;
    if (!rx_rst && word_dropped_requests > 0 && !word_dropped_rest) begin
      word_dropped <= 1'b1;
      word_dropped_requests--;
      word_dropped_rest = 1'b1;
    end else begin
      word_dropped_rest = 1'b0;
    end
    if (!rx_rst && drop_at_last_edge && !u_clocking.enable_d[REGION_SLICER]) begin
      word_dropped <= 1'b1;
      drop_at_last_edge = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // region enables: every edge that samples a request or pulse is open

  int rx_reset_cycles = 0;
  int fifo_reset_cycles = 0;
  int enable_errors = 0;
  bit quiet_enable_checks = 1'b0;

  always @(posedge clk_free) begin
    if (!scan_mode) begin
      if ((|pteq_req || |pteq_ack) && !u_clocking.enable_q[REGION_EQUALIZER]) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 1, $time);
      end
      if ((|slicer_req || |slicer_ack || word_dropped) && !u_clocking.enable_q[REGION_SLICER]) begin
        enable_errors++;
        if (!quiet_enable_checks) begin
          $display("  enable check %0d failed at %0t", 2, $time);
        end
      end
      if ((req_valid || sym_start || sym_dropped || word_dropped || |pteq_ack || |slicer_ack)
          && !u_clocking.enable_q[REGION_CONTROL]) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 3, $time);
      end
      if ((offset_write || sym_start || sym_dropped) && !u_clocking.enable_q[REGION_INPUT]) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 4, $time);
      end
      if (sym_start && !u_clocking.enable_q[REGION_FFT]) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 7, $time);
      end
      if (rx_reset_cycles >= 2 && u_clocking.enable_q != '1) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 5, $time);
      end
      if (fifo_reset_cycles >= 2 && !u_clocking.enable_q[REGION_SLICER]) begin
        enable_errors++;
        $display("  enable check %0d failed at %0t", 6, $time);
      end
    end
    rx_reset_cycles = rx_rst ? rx_reset_cycles + 1 : 0;
    fifo_reset_cycles = fifo_rst ? fifo_reset_cycles + 1 : 0;
  end

  // OFFSET writes and SYMBOL_COUNT clears that took effect
  int offset_writes = 0;
  int counter_clears = 0;

  always @(posedge region_clk[REGION_CONTROL]) begin
    if (!rx_rst && u_regs.register_write && u_regs.register_word == 4'd1) begin
      offset_writes++;
    end
    if (!rx_rst && u_regs.clear_symbol_count) begin
      counter_clears++;
    end
  end

  // coverage of the bridge reset cases
  int orphaned_accesses = 0;
  int absorbed_requests = 0;

  always @(posedge region_clk[REGION_CONTROL]) begin
    if (!rx_rst && u_regs.state == u_regs.LANE && u_regs.lane_ack && !(u_regs.command_live && req_valid)) begin
      orphaned_accesses++;
    end
  end

  always @(posedge clk_free) begin
    if (bridge_rx_rst && u_ahb.u_rx.request_sync != u_ahb.u_rx.request_taken) begin
      absorbed_requests++;
    end
  end

  // count the edges each region receives
  int region_edges [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : g_edges
    initial region_edges[r] = 0;
    always @(posedge region_clk[r]) begin
      region_edges[r]++;
    end
  end

  // ------------------------------------------------------------------
  // bus monitor: response shape, read data and zero-wait idles

  logic previous_ready = 1'b1;
  logic previous_bus_ready = 1'b1;
  logic previous_resp = 1'b0;
  logic early_wait = 1'b0;
  logic driver_busy = 1'b0;
  int monitor_errors = 0;
  logic reset_seen = 1'b1;
  logic reset_before = 1'b0;

  // The master drives just after each falling edge, so at a falling edge
  // the bus still shows the address phase of the rising edge before it. An
  // address phase taken at an edge at which the slave was still in reset
  // must be held in OKAY wait states until the slave has left reset.
  always @(negedge hclk) begin
    if (previous_bus_ready) begin
      early_wait = ahb_hsel && ahb_htrans[1] && reset_before;
    end
    if (early_wait && (hrst || reset_before) && !(!ahb_hreadyout && !ahb_hresp)) begin
      monitor_errors++;
      $display("  monitor: address phase taken in reset not held in a wait state at %0t", $time);
    end
    if (hrst) begin
      if (reset_before && !early_wait && !(ahb_hreadyout && !ahb_hresp)) begin
        monitor_errors++;
        $display("  monitor: slave not ready and OKAY in reset at %0t", $time);
      end
      reset_seen = 1'b1;
    end else if (!reset_seen) begin
      if (previous_resp && !previous_ready && !(ahb_hresp && ahb_hreadyout)) begin
        monitor_errors++;
        $display("  monitor: ERROR response not completed in its second cycle at %0t", $time);
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_ready)) begin
        monitor_errors++;
        $display("  monitor: one-cycle ERROR response at %0t", $time);
      end
      if (previous_ready && !(ahb_hsel && ahb_htrans[1]) && !(ahb_hreadyout && !ahb_hresp)) begin
        monitor_errors++;
        $display("  monitor: no zero-wait OKAY after an idle address phase at %0t", $time);
      end
      if (!driver_busy && hresetn && ahb_hrdata != '0) begin
        monitor_errors++;
        $display("  monitor: read data outside a data phase at %0t", $time);
      end
    end else begin
      reset_seen = 1'b0;
    end
    previous_ready = ahb_hreadyout;
    previous_bus_ready = ahb_hready;
    previous_resp = ahb_hresp;
    reset_before = hrst;
  end

  // ------------------------------------------------------------------
  // bus master

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        done;
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    int          address_edge;
  } transfer_t;

  transfer_t transfers[$];
  logic master_aborted;
  bit hold_write_data = 1'b0;
  int hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // A master in reset drops its whole bus at once, write data included, so
  // the slave must not use a bus input taken after hresetn falls.
  always @(negedge hresetn) begin
    ahb_hwdata = $urandom();
  end

  function automatic transfer_t make_transfer(logic [15:0] addr, logic write, logic [31:0] wdata);
    transfer_t t;
    t.select = 1'b1;
    t.trans = 2'b10;
    t.addr = addr;
    t.write = write;
    t.size = 3'd2;
    t.wdata = wdata;
    t.done = 1'b0;
    t.resp = 1'b0;
    t.rdata = '0;
    t.cycles = 0;
    t.address_edge = 0;
    return t;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom());
    ahb_hwrite = 1'($urandom());
  endtask

  // Run the queued transfers with pipelined address phases. Write data is
  // driven in the first data-phase cycle only, to show where it is taken,
  // unless hold_write_data asks for the whole data phase as AHB requires.
  task automatic run_transfers();
    int issue;
    int active;
    bit first;
    bit ready;
    int next_active;
    issue = 0;
    active = -1;
    first = 1'b0;
    master_aborted = 1'b0;
    driver_busy = 1'b1;
    while (1) begin
      @(negedge hclk);
      #1;
      if (!hresetn) begin
        drive_idle();
        master_aborted = 1'b1;
        break;
      end
      ready = ahb_hready;
      next_active = -1;
      if (active >= 0) begin
        ahb_hwdata = (first || hold_write_data) ? transfers[active].wdata : $urandom();
        first = 1'b0;
        transfers[active].cycles++;
        if (!(ready && !transfers[active].write && !ahb_hresp)) begin
          check(ahb_hrdata == '0, "read data outside the last cycle of a read");
        end
        if (ready) begin
          transfers[active].done = 1'b1;
          transfers[active].resp = ahb_hresp;
          transfers[active].rdata = ahb_hrdata;
          active = -1;
        end else if (transfers[active].cycles > TIMEOUT_CYCLES) begin
          check(1'b0, "data phase timed out");
          drive_idle();
          master_aborted = 1'b1;
          break;
        end
      end else begin
        ahb_hwdata = $urandom();
        check(ahb_hrdata == '0, "read data with no data phase");
      end
      if (issue < transfers.size()) begin
        ahb_hsel = transfers[issue].select;
        ahb_htrans = transfers[issue].trans;
        ahb_haddr = transfers[issue].addr;
        ahb_hwrite = transfers[issue].write;
        ahb_hsize = transfers[issue].size;
        if (ready) begin
          transfers[issue].address_edge = hclk_edges + 1;
          if (transfers[issue].select && transfers[issue].trans[1]) begin
            next_active = issue;
          end else begin
            transfers[issue].done = 1'b1;
          end
          issue++;
        end
      end else begin
        drive_idle();
      end
      if (next_active >= 0) begin
        active = next_active;
        first = 1'b1;
      end
      if (issue >= transfers.size() && active < 0) begin
        break;
      end
    end
    driver_busy = 1'b0;
  endtask

  task automatic single(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                        output logic resp, output logic [31:0] rdata);
    transfers.delete();
    transfers.push_back(make_transfer(addr, write, wdata));
    run_transfers();
    resp = transfers[0].resp;
    rdata = transfers[0].rdata;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] wdata);
    logic resp;
    logic [31:0] rdata;
    single(addr, 1'b1, wdata, resp, rdata);
    check(!resp, $sformatf("write of 0x%04h answered ERROR", addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic resp;
    logic [31:0] rdata;
    single(addr, 1'b0, '0, resp, rdata);
    check(!resp, $sformatf("read of 0x%04h answered ERROR", addr));
    check(rdata == expected,
          $sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                              input logic [2:0] size);
    transfers.delete();
    transfers.push_back(make_transfer(addr, write, wdata));
    transfers[0].size = size;
    run_transfers();
    check(transfers[0].done && transfers[0].resp,
          $sformatf("transfer to 0x%04h (write %0d, size %0d) not answered ERROR", addr, write, size));
  endtask

  // ------------------------------------------------------------------
  // reference model of the visible registers and words

  logic model_enable;
  logic model_freeze;
  logic [8:0] model_offset;
  logic [7:0] model_step;
  logic model_pending;
  logic model_page;
  logic [13:0] model_read_hold;
  logic [31:0] model_write_hold;
  int model_offset_writes;

  function automatic void model_reset();
    model_enable = 1'b0;
    model_freeze = 1'b0;
    model_offset = '0;
    model_step = 8'h88;
    model_pending = 1'b0;
    model_page = 1'b0;
    model_read_hold = '0;
    model_write_hold = '0;
  endfunction

  // predict one transfer; returns the error flag and read data
  function automatic void model_transfer(transfer_t t, output logic error, output logic [31:0] rdata);
    int word;
    int lane;
    int index;
    int key;
    int tap;
    logic [45:0] value;
    error = 1'b0;
    rdata = '0;
    if (t.size != 3'd2 || t.addr[1:0] != 2'b00) begin
      error = 1'b1;
      return;
    end
    if (t.addr < 16'h0024) begin
      word = int'(t.addr[5:2]);
      if (t.write) begin
        case (word)
          0: begin
            model_enable = t.wdata[0];
            model_freeze = t.wdata[1];
          end
          1: begin
            if (t.wdata[8:0] > 9'd287) begin
              error = 1'b1;
            end else begin
              model_offset = t.wdata[8:0];
              model_offset_writes++;
            end
          end
          2: model_step = t.wdata[7:0];
          3: model_pending = model_pending | t.wdata[0];
          8: error = 1'b1;
          default: ;
        endcase
      end else begin
        case (word)
          0: rdata = {30'd0, model_freeze, model_enable};
          1: rdata = {23'd0, model_offset};
          2: rdata = {24'd0, model_step};
          3: rdata = {30'd0, model_page, model_pending};
          8: rdata = TAPS;
          default: rdata = '0;
        endcase
      end
      return;
    end
    if (t.addr >= 16'h1000 && t.addr < 16'h1400) begin
      lane = int'(t.addr[9:8]);
      index = int'(t.addr[7:2]);
      key = memory_key(1, lane, int'(SEL_TABLE), index);
      if (t.write) begin
        model_memory[key] = {25'd0, t.wdata[20:0]};
      end else begin
        rdata = {11'd0, model_read(key)[20:0]};
      end
      return;
    end
    if ((t.addr >= 16'h2000 && t.addr < 16'h2400) || (t.addr >= 16'h2800 && t.addr < 16'h2C00)
        || (t.addr >= 16'h4000 && t.addr < 16'h8000)) begin
      if (t.addr >= 16'h4000) begin
        lane = int'(t.addr[13:12]);
        tap = int'(t.addr[11:8]);
        if (tap >= TAPS) begin
          error = 1'b1;
          return;
        end
        key = memory_key(0, lane, tap, int'(t.addr[7:3]));
      end else begin
        lane = int'(t.addr[9:8]);
        key = memory_key(1, lane, t.addr[11] ? int'(SEL_ERRPOW) : int'(SEL_STATE),
                         int'(t.addr[7:3]));
      end
      if (t.write && t.addr[2]) begin
        model_memory[key] = {t.wdata[13:0], model_write_hold};
      end else if (t.write) begin
        model_write_hold = t.wdata;
      end else if (t.addr[2]) begin
        rdata = {18'd0, model_read_hold};
      end else begin
        value = model_read(key);
        rdata = value[31:0];
        model_read_hold = value[45:32];
      end
      return;
    end
    error = 1'b1;
  endfunction

  // check a finished queue against the model
  function automatic void model_check_queue();
    logic error;
    logic [31:0] rdata;
    foreach (transfers[i]) begin
      if (!transfers[i].select || !transfers[i].trans[1]) begin
        continue;
      end
      model_transfer(transfers[i], error, rdata);
      check(transfers[i].done, $sformatf("transfer %0d not done", i));
      check(transfers[i].resp == error,
            $sformatf("transfer %0d to 0x%04h (write %0d) answered %s, expected %s", i,
                      transfers[i].addr, transfers[i].write, transfers[i].resp ? "ERROR" : "OKAY",
                      error ? "ERROR" : "OKAY"));
      if (!error && !transfers[i].write) begin
        check(transfers[i].rdata == rdata,
              $sformatf("transfer %0d read of 0x%04h gave 0x%08h, expected 0x%08h", i,
                        transfers[i].addr, transfers[i].rdata, rdata));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // common steps

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic rx_cycles(int count);
    repeat (count) @(posedge clk_free);
  endtask

  // release hresetn just after an hclk edge, as the bus does
  task automatic release_hresetn();
    @(posedge hclk);
    #($urandom_range(1375, 100));
    hresetn = 1'b1;
  endtask

  task automatic wait_link();
    int guard;
    guard = 0;
    while (!(u_ahb.link_armed && u_ahb.ready_sync && !rx_in_reset_h) && guard < 200) begin
      @(negedge hclk);
      guard++;
    end
    check(guard < 200, "bridge link did not come up");
  endtask

  function automatic logic [15:0] coefficient_address(int lane, int tap, int index, bit high);
    return 16'h4000 + 16'(lane * 16'h1000) + 16'(tap * 16'h100) + 16'(index * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] state_address(int lane, int index, bit power, bit high);
    return (power ? 16'h2800 : 16'h2000) + 16'(lane * 16'h100) + 16'(index * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] table_address(int lane, int page, int index);
    return 16'h1000 + 16'(lane * 16'h100) + 16'(4 * (32 * page + index));
  endfunction

  // random address across the map, mostly valid
  function automatic logic [15:0] random_address();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 20) begin
      return 16'(4 * $urandom_range(8, 0));
    end else if (pick < 35) begin
      return table_address($urandom_range(3, 0), $urandom_range(1, 0), $urandom_range(31, 0));
    end else if (pick < 50) begin
      return state_address($urandom_range(3, 0), $urandom_range(31, 0), 1'($urandom()), 1'($urandom()));
    end else if (pick < 85) begin
      return coefficient_address($urandom_range(3, 0), $urandom_range(TAPS - 1, 0), $urandom_range(31, 0),
                                 1'($urandom()));
    end else if (pick < 90) begin
      return coefficient_address($urandom_range(3, 0), $urandom_range(15, TAPS), $urandom_range(31, 0),
                                 1'($urandom()));
    end else if (pick < 95) begin
      return 16'($urandom()) & 16'hFFFC;
    end
    return 16'($urandom());
  endfunction

  // ------------------------------------------------------------------
  // tests

  task automatic test_reset_values();
    begin_test("register reset values");
    read_expect(16'h0000, 32'h0);
    read_expect(16'h0004, 32'h0);
    read_expect(16'h0008, 32'h88);
    read_expect(16'h000C, 32'h0);
    read_expect(16'h0010, 32'h0);
    read_expect(16'h0014, 32'h0);
    read_expect(16'h0018, 32'h0);
    read_expect(16'h001C, 32'h0);
    read_expect(16'h0020, 32'(TAPS));
    check(mu_w == 4'h8 && mu_b == 4'h8 && !lane_enable && !freeze, "control outputs not at reset values");
    end_test();
  endtask

  task automatic test_registers();
    int pulses;
    begin_test("register writes and read-back");
    write_ok(16'h0000, 32'hFFFF_FFFF);
    read_expect(16'h0000, 32'h3);
    check(lane_enable && freeze, "lane_enable and freeze not driven");
    write_ok(16'h0000, 32'h0000_0002);
    read_expect(16'h0000, 32'h2);
    write_ok(16'h0008, 32'hFFFF_FF5A);
    read_expect(16'h0008, 32'h5A);
    check(mu_w == 4'hA && mu_b == 4'h5, "step sizes not driven");
    pulses = offset_pulses;
    write_ok(16'h0004, 32'hFFFF_FE00 | 32'd287);
    read_expect(16'h0004, 32'd287);
    check(offset == 9'd287, "offset not driven");
    write_ok(16'h0004, 32'd287);
    check(offset_pulses == pulses + 2, "OFFSET writes of one value did not each pulse offset_write");
    write_ok(16'h0004, 32'd5);
    read_expect(16'h0004, 32'd5);
    write_ok(16'h0000, 32'h0);
    write_ok(16'h0008, 32'h88);
    end_test();
  endtask

  task automatic test_errors();
    int reads;
    int writes;
    int pulses;
    begin_test("ERROR responses have no effect");
    reads = lane_reads;
    writes = lane_writes;
    pulses = offset_pulses;
    expect_error(16'h0004, 1'b1, 32'd288, 3'd2);
    expect_error(16'h0004, 1'b1, 32'd511, 3'd2);
    expect_error(16'h0004, 1'b1, 32'd3, 3'd1);
    expect_error(16'h0004, 1'b1, 32'd3, 3'd0);
    expect_error(16'h0004, 1'b0, 32'd0, 3'd3);
    expect_error(16'h0006, 1'b1, 32'd3, 3'd2);
    expect_error(16'h0005, 1'b0, 32'd0, 3'd2);
    expect_error(16'h0020, 1'b1, 32'd7, 3'd2);
    expect_error(16'h0024, 1'b0, 32'd0, 3'd2);
    expect_error(16'h0FFC, 1'b1, 32'd0, 3'd2);
    expect_error(16'h1400, 1'b0, 32'd0, 3'd2);
    expect_error(16'h2400, 1'b1, 32'd0, 3'd2);
    expect_error(16'h2C00, 1'b0, 32'd0, 3'd2);
    expect_error(16'h3FFC, 1'b0, 32'd0, 3'd2);
    expect_error(16'h8000, 1'b1, 32'd0, 3'd2);
    expect_error(16'hFFFC, 1'b0, 32'd0, 3'd2);
    expect_error(coefficient_address(0, TAPS, 0, 1'b0), 1'b0, 32'd0, 3'd2);
    expect_error(coefficient_address(3, 15, 31, 1'b1), 1'b1, 32'd0, 3'd2);
    expect_error(table_address(1, 0, 3) | 16'h2, 1'b1, 32'd0, 3'd2);
    check(lane_reads == reads && lane_writes == writes, "an ERROR transfer reached a lane port");
    check(offset_pulses == pulses, "an ERROR transfer pulsed offset_write");
    read_expect(16'h0004, 32'd5);
    read_expect(16'h0020, 32'(TAPS));
    end_test();
  endtask

  task automatic test_idle_busy();
    begin_test("IDLE, BUSY and unselected transfers");
    transfers.delete();
    transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
    transfers[0].trans = 2'b00;
    transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
    transfers[1].trans = 2'b01;
    transfers.push_back(make_transfer(16'h0004, 1'b1, 32'd9));
    transfers[2].select = 1'b0;
    transfers.push_back(make_transfer(16'h0004, 1'b0, '0));
    transfers.push_back(make_transfer(16'h0004, 1'b0, '0));
    transfers[4].trans = 2'b01;
    transfers.push_back(make_transfer(16'h0004, 1'b0, '0));
    transfers[5].trans = 2'b11;
    run_transfers();
    check(transfers[3].done && !transfers[3].resp && transfers[3].rdata == 32'd5,
          "NONSEQ read after IDLE, BUSY and unselected phases");
    check(transfers[5].done && !transfers[5].resp && transfers[5].rdata == 32'd5, "SEQ read");
    end_test();
  endtask

  task automatic test_words();
    int reads;
    int writes;
    logic [45:0] word;
    int key;
    begin_test("46-bit holding registers");
    key = memory_key(0, 2, 3, 17);
    reads = lane_reads;
    writes = lane_writes;
    // low write holds, high write commits
    write_ok(coefficient_address(2, 3, 17, 1'b0), 32'hDEAD_BEEF);
    check(lane_writes == writes, "low-half write reached memory");
    write_ok(coefficient_address(2, 3, 17, 1'b1), 32'hFFFF_2345);
    check(lane_writes == writes + 1, "high-half write did not commit once");
    check(lane_memory[key] == {14'h2345, 32'hDEAD_BEEF}, "committed word wrong");
    // low read fetches, high read does not
    read_expect(coefficient_address(2, 3, 17, 1'b0), 32'hDEAD_BEEF);
    check(lane_reads == reads + 1, "low-half read did not read memory once");
    read_expect(coefficient_address(2, 3, 17, 1'b1), 32'h2345);
    check(lane_reads == reads + 1, "high-half read reached memory");
    // holding registers are shared by every word
    word = memory_read(memory_key(1, 1, int'(SEL_ERRPOW), 9));
    reads = lane_reads;
    read_expect(state_address(1, 9, 1'b1, 1'b0), word[31:0]);
    read_expect(coefficient_address(0, 0, 0, 1'b1), {18'd0, word[45:32]});
    read_expect(state_address(3, 31, 1'b0, 1'b1), {18'd0, word[45:32]});
    check(lane_reads == reads + 1, "shared read holding register");
    write_ok(state_address(0, 4, 1'b0, 1'b0), 32'h1357_9BDF);
    write_ok(state_address(3, 30, 1'b1, 1'b1), 32'h0000_3FFF);
    check(lane_memory[memory_key(1, 3, int'(SEL_ERRPOW), 30)] == {14'h3FFF, 32'h1357_9BDF},
          "shared write holding register");
    write_ok(coefficient_address(1, TAPS - 1, 31, 1'b1), 32'h0);
    check(lane_memory[memory_key(0, 1, TAPS - 1, 31)] == {14'h0, 32'h1357_9BDF},
          "second commit of one holding register");
    // tables are plain 21-bit words
    writes = lane_writes;
    write_ok(table_address(2, 1, 7), 32'hFFFF_FFFF);
    check(lane_writes == writes + 1, "table write did not reach memory once");
    check(lane_memory[memory_key(1, 2, int'(SEL_TABLE), 39)] == 46'h1F_FFFF, "table word wrong");
    read_expect(table_address(2, 1, 7), 32'h1F_FFFF);
    read_expect(coefficient_address(0, 0, 0, 1'b1), {18'd0, word[45:32]});
    end_test();
  endtask

  task automatic test_random(int count);
    int writes;
    int gaps;
    logic [45:0] value;
    begin_test($sformatf("%0d random pipelined transfers", count));
    // load the model with the current state
    model_reset();
    model_offset = 9'd5;
    model_read_hold = u_regs.read_hold;
    model_write_hold = u_regs.write_hold;
    model_memory = lane_memory;
    model_offset_writes = 0;
    writes = offset_pulses;
    transfers.delete();
    gaps = 0;
    for (int i = 0; i < count; i++) begin
      transfer_t t;
      t = make_transfer(random_address(), 1'($urandom()), $urandom());
      if (t.addr == 16'h0000) begin
        t.wdata = t.wdata & 32'hFFFF_FFFC;
      end
      if (t.addr == 16'h0004 && $urandom_range(3, 0) != 0) begin
        t.wdata = $urandom_range(287, 0);
      end
      if (t.addr == 16'h000C || (t.addr >= 16'h0014 && t.addr < 16'h0020)) begin
        t.write = 1'b0;
      end
      if ($urandom_range(19, 0) == 0) begin
        t.size = 3'($urandom_range(7, 0));
      end
      if ($urandom_range(9, 0) == 0) begin
        t.trans = 2'($urandom_range(1, 0));
        gaps++;
      end else if ($urandom_range(9, 0) == 0) begin
        t.trans = 2'b11;
      end
      if ($urandom_range(29, 0) == 0) begin
        t.select = 1'b0;
      end
      transfers.push_back(t);
    end
    run_transfers();
    model_check_queue();
    check(offset_pulses - writes == model_offset_writes,
          $sformatf("%0d offset_write pulses for %0d OFFSET writes", offset_pulses - writes,
                    model_offset_writes));
    foreach (model_memory[word_key]) begin
      value = model_memory[word_key];
      if (lane_memory.exists(word_key)) begin
        check(lane_memory[word_key] == value, $sformatf("memory word %0h differs from the model", word_key));
      end
    end
    $display("  %0d transfers, %0d idle phases", count, gaps);
    write_ok(16'h0000, 32'h0);
    write_ok(16'h0008, 32'h88);
    end_test();
  endtask

  task automatic test_latency();
    int cycles [4];
    begin_test("data-phase length");
    transfers.delete();
    transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
    transfers.push_back(make_transfer(16'h0004, 1'b1, 32'd5));
    transfers.push_back(make_transfer(coefficient_address(0, 0, 1, 1'b0), 1'b0, '0));
    transfers.push_back(make_transfer(coefficient_address(0, 0, 1, 1'b1), 1'b0, '0));
    port_delay_max = 0;
    run_transfers();
    port_delay_max = 6;
    foreach (transfers[i]) begin
      cycles[i] = transfers[i].cycles;
      check(!transfers[i].resp, "latency transfer answered ERROR");
    end
    $display("  data-phase cycles: register read %0d, register write %0d, memory read %0d, held read %0d",
             cycles[0], cycles[1], cycles[2], cycles[3]);
    check(cycles[0] <= 8 && cycles[2] <= 9, "data phase longer than planned");
    end_test();
  endtask

  task automatic test_counters();
    int guard;
    begin_test("symbol counter, dropped counters and status");
    write_ok(16'h0000, 32'h1);
    sym_start_spacing = 36;
    sym_start_requests = 5;
    sym_dropped_requests = 3;
    word_dropped_requests = 2;
    guard = 0;
    while ((sym_start_requests > 0 || sym_dropped_requests > 0 || word_dropped_requests > 0) && guard < 1000) begin
      hclk_cycles(1);
      guard++;
    end
    hclk_cycles(4);
    read_expect(16'h001C, 32'd5);
    read_expect(16'h0018, 32'd3);
    read_expect(16'h0014, 32'd2);
    read_expect(16'h0010, 32'd1);
    write_ok(16'h0010, 32'h0);
    read_expect(16'h0010, 32'd1);
    write_ok(16'h0010, 32'h1);
    read_expect(16'h0010, 32'd0);

    // each read cleared its counter
    read_expect(16'h0014, 32'd0);
    read_expect(16'h0018, 32'd0);
    read_expect(16'h001C, 32'd0);

    // writes of any value leave the counters alone
    sym_start_requests = 2;
    sym_dropped_requests = 2;
    word_dropped_requests = 1;
    guard = 0;
    while ((sym_start_requests > 0 || sym_dropped_requests > 0 || word_dropped_requests > 0) && guard < 1000) begin
      hclk_cycles(1);
      guard++;
    end
    hclk_cycles(4);
    write_ok(16'h0014, 32'h0);
    write_ok(16'h0018, 32'hFFFF_FFFF);
    write_ok(16'h001C, 32'h1234);
    write_ok(16'h0010, 32'hFFFF_FFFE);
    read_expect(16'h001C, 32'd2);
    read_expect(16'h0018, 32'd2);
    read_expect(16'h0014, 32'd1);
    read_expect(16'h0010, 32'd1);
    write_ok(16'h0010, 32'h1);
    read_expect(16'h0010, 32'd0);
    end_test();
  endtask

  // Fire events in every cycle around clearing reads: an event in the cycle of the read counts
  // after it, and an overflow in the cycle of a STATUS write of 1 stays.
  int clear_meetings = 0;
  int clear_losses = 0;
  int status_meetings = 0;
  int status_losses = 0;

  always @(posedge region_clk[REGION_CONTROL]) begin
    if (!rx_rst) begin
      if (u_regs.clear_symbol_count && u_regs.symbol_event) begin
        clear_meetings++;
        #1;
        if (u_regs.symbol_count != 32'd1) begin
          clear_losses++;
        end
      end
      if (u_regs.clear_dropped_symbols && u_regs.symbol_drop_event) begin
        clear_meetings++;
        #1;
        if (u_regs.dropped_symbols != 16'd1) begin
          clear_losses++;
        end
      end
      if (u_regs.clear_dropped_words && u_regs.word_drop_event) begin
        clear_meetings++;
        #1;
        if (u_regs.dropped_words != 16'd1) begin
          clear_losses++;
        end
      end
      if (u_regs.register_write && u_regs.register_word == 4'd4 && u_regs.command_wdata[0]
          && u_regs.word_drop_event) begin
        status_meetings++;
        #1;
        if (!u_regs.overflow) begin
          status_losses++;
        end
      end
    end
  end

  // Read each counter again and again while its events come every other cycle, write it and
  // STATUS between the reads, and add up what the reads return.
  task automatic test_clear_wins();
    logic resp;
    logic [31:0] rdata;
    longint sums [3];
    int issued [3];
    logic [15:0] addresses [3];
    begin_test("clearing read against a counter event");
    addresses = '{16'h001C, 16'h0018, 16'h0014};
    clear_meetings = 0;
    clear_losses = 0;
    status_meetings = 0;
    status_losses = 0;
    foreach (addresses[k]) read_expect(addresses[k], 32'd0);
    sym_start_spacing = 2;
    sym_start_requests = 100000;
    sym_dropped_requests = 100000;
    word_dropped_requests = 100000;
    sums = '{0, 0, 0};
    hclk_cycles(10);
    for (int i = 0; i < 20; i++) begin
      foreach (addresses[k]) begin
        single(addresses[k], 1'b0, '0, resp, rdata);
        check(!resp, "counter read answered ERROR");
        sums[k] += 64'(rdata);
        write_ok(addresses[k], 32'(i));
      end
      write_ok(16'h0010, 32'h1);
      hclk_cycles($urandom_range(3, 0));
    end

    // stop the events, then read what is left
    issued = '{100000 - sym_start_requests, 100000 - sym_dropped_requests, 100000 - word_dropped_requests};
    sym_start_requests = 0;
    sym_dropped_requests = 0;
    word_dropped_requests = 0;
    hclk_cycles(4);
    foreach (addresses[k]) begin
      single(addresses[k], 1'b0, '0, resp, rdata);
      sums[k] += 64'(rdata);
      $display("  %04h: reads add up to %0d for %0d events", addresses[k], sums[k], issued[k]);
      check(sums[k] == longint'(issued[k]), $sformatf("reads of %04h add up to %0d, %0d events", addresses[k],
                                                       sums[k], issued[k]));
    end
    read_expect(16'h0010, 32'd1);
    write_ok(16'h0010, 32'h1);
    $display("  %0d of 60 counter clears met an event, %0d of 20 STATUS clears met a drop", clear_meetings,
             status_meetings);
    check(clear_meetings > 5, "too few counter clears met an event");
    check(clear_losses == 0, "an event in the cycle of a counter clear was lost");
    check(status_meetings > 0, "no STATUS clear met a drop");
    check(status_losses == 0, "a drop in the cycle of a STATUS clear left overflow at 0");
    end_test();
  endtask

  task automatic test_saturation();
    int guard;
    logic resp;
    logic [31:0] rdata;
    begin_test("dropped counters saturate, symbol counter wraps");
    write_ok(16'h0000, 32'h1);
    sym_start_spacing = 30;
    sym_dropped_requests = 65540;
    sym_start_requests = 1000000;
    word_dropped_requests = 65540;
    guard = 0;
    while ((sym_dropped_requests > 0 || word_dropped_requests > 0) && guard < 200000) begin
      hclk_cycles(10);
      guard++;
    end
    sym_start_requests = 0;
    hclk_cycles(4);
    read_expect(16'h0018, 32'hFFFF);
    read_expect(16'h0014, 32'hFFFF);
    read_expect(16'h0018, 32'h0);
    read_expect(16'h0014, 32'h0);

    // Read saturated counters while the events go on: the read returns 0xFFFF, and an event in its
    // cycle is the first of the next count. Symbol starts keep the slicer region open for the drops.
    sym_start_spacing = 30;
    sym_start_requests = 100000;
    sym_dropped_requests = 100000;
    word_dropped_requests = 100000;
    for (int i = 0; i < 12; i++) begin
      @(negedge region_clk[REGION_CONTROL]);
      force u_regs.dropped_symbols = 16'hFFFF;
      force u_regs.dropped_words = 16'hFFFF;
      @(negedge region_clk[REGION_CONTROL]);
      release u_regs.dropped_symbols;
      release u_regs.dropped_words;
      hclk_cycles($urandom_range(3, 0));
      read_expect((i % 2 == 1) ? 16'h0018 : 16'h0014, 32'hFFFF);
    end
    sym_dropped_requests = 0;
    word_dropped_requests = 0;
    sym_start_requests = 0;
    hclk_cycles(4);
    single(16'h0018, 1'b0, '0, resp, rdata);
    single(16'h0014, 1'b0, '0, resp, rdata);
    single(16'h001C, 1'b0, '0, resp, rdata);

    // read at the top of the symbol count, and across its wrap
    @(negedge region_clk[REGION_CONTROL]);
    force u_regs.symbol_count = 32'hFFFF_FFFF;
    @(negedge region_clk[REGION_CONTROL]);
    release u_regs.symbol_count;
    read_expect(16'h001C, 32'hFFFF_FFFF);
    read_expect(16'h001C, 32'h0);
    sym_start_spacing = 2;
    sym_start_requests = 100000;
    for (int i = 0; i < 12; i++) begin
      @(negedge region_clk[REGION_CONTROL]);
      force u_regs.symbol_count = 32'hFFFF_FFFE;
      @(negedge region_clk[REGION_CONTROL]);
      release u_regs.symbol_count;
      hclk_cycles($urandom_range(3, 0));
      single(16'h001C, 1'b0, '0, resp, rdata);
      check(!resp && (rdata >= 32'hFFFF_FFFE || rdata < 32'd64),
            $sformatf("symbol count read near its wrap gave %h", rdata));
    end
    sym_start_requests = 0;
    hclk_cycles(4);
    single(16'h001C, 1'b0, '0, resp, rdata);

    // force the counter near its top to see it wrap
    @(negedge region_clk[REGION_CONTROL]);
    force u_regs.symbol_count = 32'hFFFF_FFFE;
    @(negedge region_clk[REGION_CONTROL]);
    release u_regs.symbol_count;
    sym_start_spacing = 36;
    sym_start_requests = 3;
    hclk_cycles(60);
    read_expect(16'h001C, 32'h1);
    write_ok(16'h001C, 32'h0);
    write_ok(16'h0010, 32'h1);
    end_test();
  endtask

  task automatic test_bit_swap();
    begin_test("bit swap at symbol start");
    write_ok(16'h0000, 32'h1);
    read_expect(16'h000C, 32'h0);
    write_ok(16'h000C, 32'h0);
    read_expect(16'h000C, 32'h0);
    write_ok(16'h000C, 32'h1);
    read_expect(16'h000C, 32'h1);
    check(sym_page == 1'b1, "sym_page does not offer the pending page");
    write_ok(16'h000C, 32'h3);
    read_expect(16'h000C, 32'h1);
    sym_start_spacing = 36;
    sym_start_requests = 1;
    hclk_cycles(6);
    read_expect(16'h000C, 32'h2);
    check(sym_page == 1'b1, "sym_page does not follow the active page");
    sym_start_requests = 1;
    hclk_cycles(6);
    read_expect(16'h000C, 32'h2);
    write_ok(16'h000C, 32'h1);
    check(sym_page == 1'b0, "second swap not offered");
    sym_start_requests = 1;
    hclk_cycles(6);
    read_expect(16'h000C, 32'h0);
    write_ok(16'h001C, 32'h0);
    end_test();
  endtask

  // page given with each symbol start, against the registers seen before it
  int page_errors = 0;
  logic page_expected;

  always @(posedge region_clk[REGION_CONTROL]) begin
    if (!rx_rst && sym_start) begin
      page_expected = u_regs.active_page ^ u_regs.swap_pending;
      #1;
      if (u_regs.active_page != page_expected) begin
        page_errors++;
      end
    end
  end

  task automatic test_swap_meets_start();
    int swaps;
    logic resp;
    logic [31:0] rdata;
    logic page_before;
    begin_test("bit swap requested beside symbol starts");
    page_errors = 0;
    swaps = 0;
    sym_start_spacing = 36;
    sym_start_requests = 100000;
    for (int i = 0; i < 40; i++) begin
      single(16'h000C, 1'b0, '0, resp, rdata);
      page_before = rdata[1];
      write_ok(16'h000C, 32'h1);
      hclk_cycles($urandom_range(40, 0));
    end
    sym_start_requests = 0;
    hclk_cycles(20);
    sym_start_requests = 1;
    hclk_cycles(20);
    single(16'h000C, 1'b0, '0, resp, rdata);
    check(!resp && rdata[0] == 1'b0, "a swap request stayed pending across symbol starts");
    check(page_errors == 0, $sformatf("%0d page errors", page_errors));
    write_ok(16'h0000, 32'h0);
    write_ok(16'h001C, 32'h0);
    end_test();
  endtask

  // count the edges of each region over a number of rx cycles, noting the
  // first edge of each
  task automatic count_edges(int cycles, output int counted [REGIONS], output int first [REGIONS]);
    int start [REGIONS];
    start = region_edges;
    for (int r = 0; r < REGIONS; r++) begin
      first[r] = -1;
    end
    for (int c = 1; c <= cycles; c++) begin
      @(posedge clk_free);
      #1;
      for (int r = 0; r < REGIONS; r++) begin
        if (first[r] < 0 && region_edges[r] != start[r]) begin
          first[r] = c;
        end
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      counted[r] = region_edges[r] - start[r];
    end
  endtask

  task automatic test_gating();
    int edges [REGIONS];
    int counted [REGIONS];
    int first [REGIONS];
    begin_test("regional clock enables");
    write_ok(16'h0000, 32'h0);
    hclk_cycles(80);
    count_edges(150, counted, first);
    for (int r = 0; r < REGIONS; r++) begin
      check(counted[r] == 0, $sformatf("region %0d clocked while idle", r));
    end
    // a coefficient access opens the equalizer and control regions only
    edges = region_edges;
    read_expect(coefficient_address(1, 1, 1, 1'b0), memory_word(memory_key(0, 1, 1, 1))[31:0]);
    check(region_edges[REGION_EQUALIZER] > edges[REGION_EQUALIZER], "equalizer not opened for its port");
    check(region_edges[REGION_CONTROL] > edges[REGION_CONTROL], "control not opened for an access");
    check(region_edges[REGION_SLICER] == edges[REGION_SLICER], "slicer opened for an equalizer access");
    check(region_edges[REGION_FFT] == edges[REGION_FFT], "FFT opened for an access");
    check(region_edges[REGION_INPUT] == edges[REGION_INPUT], "input opened for a memory access");
    // a held half opens control only
    edges = region_edges;
    read_expect(coefficient_address(1, 1, 1, 1'b1), {18'd0, memory_word(memory_key(0, 1, 1, 1))[45:32]});
    check(region_edges[REGION_EQUALIZER] == edges[REGION_EQUALIZER], "equalizer opened for a held half");
    // a table access opens the slicer region
    edges = region_edges;
    read_expect(table_address(0, 0, 0), {11'd0, memory_word(memory_key(1, 0, int'(SEL_TABLE), 0))[20:0]});
    check(region_edges[REGION_SLICER] > edges[REGION_SLICER], "slicer not opened for its port");
    check(region_edges[REGION_EQUALIZER] == edges[REGION_EQUALIZER], "equalizer opened for a table");
    // a register access opens input and control
    edges = region_edges;
    read_expect(16'h0008, 32'h88);
    check(region_edges[REGION_INPUT] > edges[REGION_INPUT], "input not opened for a register");
    check(region_edges[REGION_EQUALIZER] == edges[REGION_EQUALIZER], "equalizer opened for a register");
    check(region_edges[REGION_FFT] == edges[REGION_FFT], "FFT opened for a register");
    // an enabled lane keeps input, FFT and control running
    write_ok(16'h0000, 32'h1);
    hclk_cycles(4);
    count_edges(100, counted, first);
    check(counted[REGION_INPUT] == 100 && counted[REGION_FFT] == 100 && counted[REGION_CONTROL] == 100,
          "input, FFT and control not running while the lane is enabled");
    check(counted[REGION_EQUALIZER] == 0 && counted[REGION_SLICER] == 0,
          "equalizer or slicer running with no symbol");
    // a symbol start opens the equalizer and slicer for their spans
    sym_start_spacing = 36;
    sym_start_requests = 1;
    @(posedge sym_start);
    count_edges(400, counted, first);
    $display("  after a symbol start: first edge equalizer %0d, slicer %0d; edges %0d, %0d",
             first[REGION_EQUALIZER], first[REGION_SLICER], counted[REGION_EQUALIZER],
             counted[REGION_SLICER]);
    check(first[REGION_EQUALIZER] == 2 && first[REGION_SLICER] == 2,
          "regions not opened at the second edge after the symbol start");
    check(counted[REGION_EQUALIZER] == u_clocking.EQUALIZER_SPAN + 1, "equalizer span");
    check(counted[REGION_SLICER] == u_clocking.SLICER_SPAN + 1, "slicer span");
    // disabling the lane leaves input and FFT running for their spans
    fork
      write_ok(16'h0000, 32'h0);
      begin
        @(negedge lane_enable);
        count_edges(400, counted, first);
      end
    join
    $display("  after the lane is disabled: input %0d edges, FFT %0d edges", counted[REGION_INPUT],
             counted[REGION_FFT]);
    check(counted[REGION_INPUT] == u_clocking.INPUT_SPAN + 1, "input span after disable");
    check(counted[REGION_FFT] == u_clocking.FFT_SPAN + 1, "FFT span after disable");
    write_ok(16'h001C, 32'h0);
    // shift mode selects scan_clk and opens every gate
    hclk_cycles(80);
    edges = region_edges;
    scan_mode = 1'b1;
    #(SCAN_PERIOD * 5);
    for (int r = 0; r < REGIONS; r++) begin
      check(region_edges[r] - edges[r] >= 4 && region_edges[r] - edges[r] <= 6,
            $sformatf("region %0d not on scan_clk in shift", r));
    end
    scan_mode = 1'b0;
    hclk_cycles(20);
    check(enable_errors == 0, $sformatf("%0d edges that needed a region were gated", enable_errors));
    end_test();
  endtask

  task automatic test_last_edge_pulse();
    int guard;
    int gated_before;
    logic resp;
    logic [31:0] rdata;
    begin_test("drop launched at the last slicer edge");
    gated_before = enable_errors;
    quiet_enable_checks = 1'b1;
    write_ok(16'h0000, 32'h1);
    single(16'h0014, 1'b0, '0, resp, rdata);
    write_ok(16'h0010, 32'h1);
    sym_start_spacing = 36;
    sym_start_requests = 1;
    drop_at_last_edge = 1'b1;
    guard = 0;
    while (drop_at_last_edge && guard < 400) begin
      hclk_cycles(1);
      guard++;
    end
    check(!drop_at_last_edge, "slicer span did not end");
    hclk_cycles(20);
    check(!word_dropped, "drop pulse left high by a stopped region");
    read_expect(16'h0014, 32'd1);
    read_expect(16'h0010, 32'd1);
    read_expect(16'h0014, 32'd0);
    // the drop waits one gated edge for its region, as expected here
    check(enable_errors - gated_before == 1,
          $sformatf("%0d gated edges under the drop, expected 1", enable_errors - gated_before));
    enable_errors = gated_before;
    quiet_enable_checks = 1'b0;
    write_ok(16'h0010, 32'h1);
    single(16'h001C, 1'b0, '0, resp, rdata);
    write_ok(16'h0000, 32'h0);
    end_test();
  endtask

  // A lane access that outlasts an hresetn is finished without an
  // acknowledge, so the requests after the reset get their own answers.
  task automatic test_access_outlasts_hresetn();
    int reads;
    begin_test("lane access outlasting hresetn");
    for (int delay = 0; delay < 4; delay++) begin
      port_delay_min = 240;
      port_delay_max = 240;
      reads = lane_reads;
      fork
        begin
          transfers.delete();
          transfers.push_back(make_transfer(coefficient_address(2, 0, 5, 1'b0), 1'b0, '0));
          run_transfers();
        end
        begin
          hclk_cycles(6 + delay);
          hresetn = 1'b0;
          #(RESET_HOLD);
          release_hresetn();
        end
      join
      check(master_aborted, "transfer finished before the reset");
      check(u_regs.state == u_regs.LANE, "lane access not outlasting the reset");
      port_delay_min = 0;
      port_delay_max = 6;
      transfers.delete();
      transfers.push_back(make_transfer(16'h0020, 1'b0, '0));
      transfers.push_back(make_transfer(table_address(3, 1, 2), 1'b0, '0));
      transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
      run_transfers();
      check(transfers[0].done && !transfers[0].resp && transfers[0].rdata == 32'(TAPS),
            $sformatf("read after the reset got 0x%08h", transfers[0].rdata));
      check(transfers[1].done && !transfers[1].resp
            && transfers[1].rdata == {11'd0, lane_memory[memory_key(1, 3, int'(SEL_TABLE), 34)][20:0]},
            "table read after the reset");
      check(transfers[2].done && !transfers[2].resp && transfers[2].rdata == 32'h88, "third read after the reset");
      check(lane_reads - reads == 2, $sformatf("%0d lane reads, expected 2", lane_reads - reads));
    end
    end_test();
  endtask

  // Pulses shorter than the specification's minimum must not hang the bus:
  // the first transfer after them waits for the rx half and completes.
  task automatic test_short_hresetn();
    int cycles;
    begin_test("short hresetn pulses");
    for (int width = 3; width < 12; width++) begin
      @(posedge hclk);
      #($urandom_range(AHB_PERIOD - 1, 0));
      hresetn = 1'b0;
      repeat (width) @(posedge hclk);
      #($urandom_range(1375, 100));
      hresetn = 1'b1;
      transfers.delete();
      transfers.push_back(make_transfer(16'h0020, 1'b0, '0));
      transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
      run_transfers();
      check(transfers[0].done && !transfers[0].resp && transfers[0].rdata == 32'(TAPS),
            $sformatf("first read after a %0d-cycle pulse", width));
      check(transfers[1].done && !transfers[1].resp && transfers[1].rdata == 32'h88,
            $sformatf("second read after a %0d-cycle pulse", width));
      hclk_cycles(10);
    end
    end_test();
  endtask

  // Release hresetn early enough in an hclk cycle for the master to drive
  // an address phase in that same cycle.
  task automatic release_for_first_cycle(output int release_edge);
    @(posedge hclk);
    #($urandom_range(1100, 100));
    hresetn = 1'b1;
    release_edge = hclk_edges;
  endtask

  // An address phase in the first cycle after hresetn rises, or in the
  // second behind another slave's zero-wait transfer, meets a slave still in
  // reset. It must be held in wait states and then completed once, with
  // write data held through the data phase as AHB requires.
  task automatic test_early_address_phase();
    int release_edge;
    int expected_edge;
    int pulses;
    int writes;
    int reads;
    int key;
    int early;
    bit rx_too;
    bit expect_error;
    logic [8:0] offset_before;
    logic [8:0] offset_value;
    logic [31:0] low_half;
    logic [13:0] high_half;
    logic [31:0] expected_data;
    logic [31:0] follow_data;
    transfer_t first;
    int taken_in_reset;
    int longest;
    begin_test("address phases taken while the slave leaves reset");
    taken_in_reset = 0;
    longest = 0;
    hold_write_data = 1'b1;
    for (int round = 0; round < 32; round++) begin
      int bus;
      int kind;
      bus = round % 4;
      kind = round < 24 ? round / 4 : round < 28 ? 0 : 3;
      rx_too = round >= 24 && bus != 3;
      key = memory_key(0, 3, 1, round);
      low_half = 32'hC500_0000 | 32'(round);
      high_half = 14'(16'h1500 + round);
      offset_value = 9'(40 + 7 * round);
      write_ok(coefficient_address(3, 1, round, 1'b0), low_half);
      write_ok(16'h0004, 32'(offset_value / 2));
      wait_link();
      offset_before = offset;
      pulses = offset_pulses;
      writes = lane_writes;
      reads = lane_reads;

      // the early transfer and one pipelined behind it
      transfers.delete();
      if (bus >= 2) begin
        transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
        transfers[0].select = 1'b0;
      end
      early = transfers.size();
      case (kind)
        0: transfers.push_back(make_transfer(16'h0004, 1'b1, 32'(offset_value)));
        1: transfers.push_back(make_transfer(16'h0004, 1'b1, 32'(288 + round)));
        2: transfers.push_back(make_transfer(16'h0020, 1'b0, '0));
        3: transfers.push_back(make_transfer(coefficient_address(3, 1, round, 1'b1), 1'b1,
                                             32'hFFFF_C000 | 32'(high_half)));
        4: transfers.push_back(make_transfer(16'h0FFC, 1'b0, '0));
        default: transfers.push_back(make_transfer(table_address(1, 0, round), 1'b0, '0));
      endcase
      case (kind)
        0, 1: transfers.push_back(make_transfer(16'h0004, 1'b0, '0));
        3: transfers.push_back(make_transfer(coefficient_address(3, 1, round, 1'b0), 1'b0, '0));
        default: transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
      endcase

      // reset, with the other slave owning the bus around the release
      other_takes_idle = bus == 1;
      other_waits = bus == 3 ? 1 + round % 3 : 0;
      hresetn = 1'b0;
      if (rx_too) begin
        rx_rst_n = 1'b0;
      end
      #(RESET_HOLD);
      release_for_first_cycle(release_edge);
      rx_rst_n = 1'b1;
      run_transfers();
      other_takes_idle = 1'b0;
      other_waits = 0;
      first = transfers[early];
      expected_edge = release_edge + 1 + early + (bus == 3 ? 1 + round % 3 : 0);
      check(first.address_edge == expected_edge,
            $sformatf("round %0d: address phase at edge %0d after the release, expected %0d", round,
                      first.address_edge - release_edge, expected_edge - release_edge));
      hclk_cycles(30);

      // outcome of the early transfer
      expect_error = rx_too || kind == 1 || kind == 4;
      check(first.done && first.resp == expect_error,
            $sformatf("round %0d: early transfer hresp %0b, expected %0b", round, first.resp, expect_error));
      if (bus != 3) begin
        check(first.cycles >= 3, $sformatf("round %0d: early transfer had %0d data-phase cycles", round, first.cycles));
        taken_in_reset++;
        longest = first.cycles > longest ? first.cycles : longest;
      end
      check(transfers[early + 1].done, $sformatf("round %0d: transfer behind the early one not done", round));
      follow_data = transfers[early + 1].rdata;
      case (kind)
        0: begin
          check(offset_pulses - pulses == int'(!rx_too),
                $sformatf("round %0d: %0d OFFSET writes", round, offset_pulses - pulses));
          if (!rx_too) begin
            check(follow_data == 32'(offset_value), $sformatf("round %0d: OFFSET reads %0d", round, follow_data));
          end
        end
        1: begin
          check(offset_pulses == pulses, $sformatf("round %0d: refused OFFSET write took effect", round));
          if (!rx_too) begin
            check(follow_data == 32'(offset_before), $sformatf("round %0d: OFFSET reads %0d", round, follow_data));
          end
        end
        3: begin
          check(lane_writes - writes == int'(!rx_too),
                $sformatf("round %0d: %0d lane writes for one commit", round, lane_writes - writes));
          if (!rx_too) begin
            check(lane_memory[key] == {high_half, low_half}, $sformatf("round %0d: committed word wrong", round));
            check(follow_data == low_half, $sformatf("round %0d: low half reads 0x%08h", round, follow_data));
          end
        end
        default: begin
          check(lane_writes == writes, $sformatf("round %0d: lane write from a read", round));
          if (!rx_too) begin
            expected_data = kind == 2 ? 32'(TAPS)
                          : kind == 5 ? {11'd0, lane_memory[memory_key(1, 1, int'(SEL_TABLE), round)][20:0]}
                          : '0;
            check(first.rdata == expected_data, $sformatf("round %0d: early read gave 0x%08h", round, first.rdata));
            check(lane_reads - reads == int'(kind == 5), $sformatf("round %0d: %0d lane reads", round,
                                                                     lane_reads - reads));
          end
        end
      endcase
      if (!rx_too && kind != 0 && kind != 1 && kind != 3) begin
        check(!transfers[early + 1].resp && follow_data == 32'h88,
              $sformatf("round %0d: STEP behind the early transfer", round));
      end
    end
    $display("  %0d address phases taken in reset, longest data phase %0d cycles", taken_in_reset, longest);
    hold_write_data = 1'b0;
    model_reset();
    wait_link();
    end_test();
  endtask

  // ------------------------------------------------------------------
  // reset sweeps

  // hresetn at each quarter cycle of a transfer; an address phase follows
  // in the first cycle after it rises
  // acknowledges of the register unit, counted on their rising edges
  int unit_acks = 0;
  bit unit_ack_seen = 1'b0;

  always @(posedge clk_free) begin
    if (req_ack === 1'b1 && !unit_ack_seen) begin
      unit_acks++;
    end
    unit_ack_seen = req_ack === 1'b1;
  end

  // Sweep hresetn over reads of SYMBOL_COUNT in eighths of an hclk cycle. A read that the register
  // unit acknowledged has cleared the count even when its answer is lost; one that it did not
  // acknowledge, never taken or withdrawn by the bridge, has left the count alone.
  task automatic test_hresetn_over_counter_read();
    logic resp;
    logic [31:0] rdata;
    logic swept_resp;
    logic [31:0] swept_rdata;
    bit swept_done;
    int acks;
    int cleared;
    int kept;
    begin_test("hresetn over a clearing read");
    write_ok(16'h0000, 32'h1);
    single(16'h001C, 1'b0, '0, resp, rdata);
    cleared = 0;
    kept = 0;
    for (int step = 0; step < 64; step++) begin
      sym_start_spacing = 36;
      sym_start_requests = 3;
      while (sym_start_requests > 0) begin
        hclk_cycles(1);
      end
      hclk_cycles(10);
      transfers.delete();
      transfers.push_back(make_transfer(16'h001C, 1'b0, '0));
      acks = unit_acks;
      fork
        run_transfers();
        begin
          @(negedge hclk);
          #(step * AHB_PERIOD / 8 + $urandom_range(AHB_PERIOD / 8 - 1, 0));
          hresetn = 1'b0;
          #(RESET_HOLD);
          release_hresetn();
        end
      join
      swept_done = transfers[0].done;
      swept_resp = transfers[0].resp;
      swept_rdata = transfers[0].rdata;
      hclk_cycles(10);
      acks = unit_acks - acks;
      single(16'h001C, 1'b0, '0, resp, rdata);
      check(!resp, "read after hresetn answered ERROR");
      if (acks > 0) begin
        cleared++;
        check(rdata == 32'd0, $sformatf("step %0d: a read acknowledged by the register unit left the count at %0d",
                                        step, rdata));
      end else begin
        kept++;
        check(rdata == 32'd3, $sformatf("step %0d: a read that the register unit did not acknowledge left %0d of 3",
                                        step, rdata));
      end
      if (swept_done && !swept_resp) begin
        check(acks > 0 && swept_rdata == 32'd3, $sformatf("step %0d: swept read answered OKAY with %0d", step,
                                                          swept_rdata));
      end
    end
    $display("  %0d swept reads acknowledged and cleared, %0d left the count", cleared, kept);
    check(cleared > 0 && kept > 0, "the sweep did not reach both outcomes");
    write_ok(16'h0000, 32'h0);
    end_test();
  endtask

  task automatic test_ahb_reset_sweep();
    logic [31:0] unique_data;
    logic [45:0] word;
    int kind;
    int pulses;
    int reads;
    int writes;
    int key;
    int hits;
    logic [8:0] offset_value;
    logic [8:0] offset_before;
    int performed;
    int dropped;
    int index;
    int orphans;
    int absorbed;
    begin_test("hresetn at every cycle of a transfer");
    performed = 0;
    dropped = 0;
    orphans = orphaned_accesses;
    absorbed = absorbed_requests;
    for (int cycle = 0; cycle < 40; cycle++) begin
      kind = cycle % 3;
      index = cycle % 32;
      key = memory_key(0, 1, 2, index);
      unique_data = 32'hA500_0000 | 32'(cycle << 4) | 32'h0000_0C00;
      offset_value = 9'(cycle * 17 + 3);
      write_ok(coefficient_address(1, 2, index, 1'b0), unique_data);
      pulses = offset_pulses;
      reads = lane_reads;
      writes = lane_writes;
      word = memory_read(key);
      reads = lane_reads;
      offset_before = offset;
      transfers.delete();
      case (kind)
        0: transfers.push_back(make_transfer(coefficient_address(1, 2, index, 1'b1), 1'b1, 32'(cycle + 16'h100)));
        1: transfers.push_back(make_transfer(16'h0004, 1'b1, 32'(offset_value)));
        default: transfers.push_back(make_transfer(coefficient_address(1, 2, index, 1'b0), 1'b0, '0));
      endcase
      fork
        run_transfers();
        begin
          @(negedge hclk);
          #(cycle * AHB_PERIOD / 4 + $urandom_range(AHB_PERIOD / 4 - 1, 0));
          hresetn = 1'b0;
          #(RESET_HOLD);
          release_hresetn();
        end
      join
      // the first cycle after the release carries an address phase
      transfers.delete();
      case (kind)
        0: transfers.push_back(make_transfer(coefficient_address(1, 2, index, 1'b0), 1'b0, '0));
        1: transfers.push_back(make_transfer(16'h0004, 1'b0, '0));
        default: transfers.push_back(make_transfer(16'h0020, 1'b0, '0));
      endcase
      transfers.push_back(make_transfer(coefficient_address(1, 2, index, 1'b1), 1'b0, '0));
      run_transfers();
      check(transfers[0].done && !transfers[0].resp, "first transfer after hresetn not completed OKAY");
      check(transfers[0].cycles >= 2, "first transfer after hresetn had no wait states");
      hclk_cycles(30);
      if (lane_writes != writes || offset_pulses != pulses || lane_reads - reads > int'(kind == 0)) begin
        performed++;
      end else begin
        dropped++;
      end
      case (kind)
        0: begin
          hits = write_hits.exists({14'(cycle + 16'h100), unique_data}) ? write_hits[{14'(cycle + 16'h100), unique_data}] : 0;
          check(hits <= 1, "commit ran twice");
          check(lane_writes - writes == hits, "phantom lane write");
          check(transfers[0].rdata == (hits == 1 ? unique_data : word[31:0]), "low half after hresetn");
          check(transfers[1].rdata == (hits == 1 ? 32'(cycle + 16'h100) : 32'(word[45:32])),
                "high half does not match the commit count");
          check(lane_reads - reads == 1, "phantom or missing lane read");
        end
        1: begin
          check(offset_pulses - pulses <= 1, "OFFSET write ran twice");
          check(transfers[0].rdata == (offset_pulses - pulses == 1 ? 32'(offset_value) : 32'(offset_before)),
                "OFFSET value does not match its write count");
          check(lane_writes == writes && lane_reads == reads, "phantom lane access");
        end
        default: begin
          check(lane_reads - reads <= 1, "read ran twice");
          check(transfers[0].rdata == 32'(TAPS), "CONFIG after hresetn");
          check(lane_writes == writes, "phantom lane write");
        end
      endcase
    end
    $display("  interrupted transfer performed %0d times, dropped %0d times", performed, dropped);
    $display("  lane accesses finished after the bridge reset %0d, requests absorbed in reset %0d",
             orphaned_accesses - orphans, absorbed_requests - absorbed);
    check(performed > 0 && dropped > 0, "sweep did not reach both outcomes");
    check(orphaned_accesses > orphans && absorbed_requests > absorbed, "sweep missed a reset case");
    end_test();
  endtask

  // rx_rst_n at each rx cycle of a transfer
  task automatic test_rx_reset_sweep();
    logic [31:0] unique_data;
    int writes;
    int hits;
    int kind;
    logic [13:0] high;
    int answered_error;
    int answered_okay;
    int registers;
    int clears;
    int cycle;
    begin_test("rx_rst_n at every cycle of a transfer");
    answered_error = 0;
    answered_okay = 0;
    for (int trial = 0; trial < 132; trial++) begin
      cycle = trial / 3;
      kind = trial % 3;
      write_ok(16'h0000, 32'h2);
      write_ok(16'h0008, 32'h31);
      unique_data = 32'h5A00_0000 | 32'(cycle);
      high = 14'(16'h2000 + cycle);
      if (kind == 0) begin
        write_ok(state_address(2, cycle % 32, 1'b0, 1'b0), unique_data);
      end
      writes = lane_writes;
      registers = offset_writes;
      clears = counter_clears;
      transfers.delete();
      if (kind == 0) begin
        transfers.push_back(make_transfer(state_address(2, cycle % 32, 1'b0, 1'b1), 1'b1, 32'(high)));
      end else if (kind == 1) begin
        transfers.push_back(make_transfer(16'h0004, 1'b1, 32'(cycle)));
      end else begin
        transfers.push_back(make_transfer(16'h001C, 1'b0, 32'd0));
      end
      fork
        run_transfers();
        begin
          @(negedge hclk);
          #(cycle * rx_period + $urandom_range(rx_period - 1, 0));
          rx_rst_n = 1'b0;
          #(RESET_HOLD);
          rx_rst_n = 1'b1;
        end
      join
      check(transfers[0].done, "transfer abandoned by rx reset");
      if (transfers[0].resp) begin
        answered_error++;
      end else begin
        answered_okay++;
      end
      wait (rx_rst_n);
      // answered ERROR until the release is seen
      while (rx_in_reset_h || !u_ahb.ready_sync) begin
        @(negedge hclk);
      end
      hclk_cycles(2);
      if (kind == 0) begin
        hits = write_hits.exists({high, unique_data}) ? write_hits[{high, unique_data}] : 0;
        check(hits <= 1, "commit ran twice");
        check(transfers[0].resp || hits == 1, "OKAY commit not performed");
        check(!transfers[0].resp || hits == 0, "ERROR commit performed");
        check(lane_writes - writes == hits, "phantom lane write");
      end else if (kind == 1) begin
        check(offset_writes - registers <= 1, "register write ran twice");
        check(transfers[0].resp == (offset_writes == registers),
              $sformatf("register write answered %s but %0s", transfers[0].resp ? "ERROR" : "OKAY",
                        offset_writes == registers ? "not performed" : "performed"));
      end else begin
        check(counter_clears - clears <= 1, "clearing read ran twice");
        check(transfers[0].resp == (counter_clears == clears),
              $sformatf("clearing read answered %s but %0s", transfers[0].resp ? "ERROR" : "OKAY",
                        counter_clears == clears ? "not performed" : "performed"));
      end
      read_expect(16'h0000, 32'h0);
      read_expect(16'h0008, 32'h88);
      read_expect(16'h0004, 32'h0);
      check(lane_writes - writes == hits || kind != 0, "lane write after the reset");
    end
    $display("  interrupted transfer answered OKAY %0d times, ERROR %0d times, %0d port writes acknowledged in reset",
             answered_okay, answered_error, late_acknowledges);
    check(answered_okay > 0 && answered_error > 0, "sweep did not reach both outcomes");
    model_reset();
    end_test();
  endtask

  // rx_rst_n low over a single rx_clk edge, shorter than the specification's minimum, at each
  // cycle of a commit: the transfer must still end
  task automatic test_short_rx_reset();
    int okay;
    begin_test("rx_rst_n over one rx_clk edge in a transfer");
    okay = 0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      write_ok(coefficient_address(1, 0, cycle, 1'b0), 32'h1234_5678);
      transfers.delete();
      transfers.push_back(make_transfer(coefficient_address(1, 0, cycle, 1'b1), 1'b1, 32'h155));
      fork
        run_transfers();
        begin
          @(negedge hclk);
          repeat (cycle) @(negedge rx_clk);
          @(negedge rx_clk);
          rx_rst_n = 1'b0;
          @(negedge rx_clk);
          rx_rst_n = 1'b1;
        end
      join
      check(transfers[0].done, "transfer not ended after a one-edge rx reset");
      if (transfers[0].done && !transfers[0].resp) begin
        okay++;
      end
      rx_cycles(8);
      while (rx_in_reset_h || !u_ahb.ready_sync) begin
        @(negedge hclk);
      end
      hclk_cycles(2);
      read_expect(16'h0020, 32'(TAPS));
    end
    $display("  %0d of 16 transfers answered OKAY", okay);
    model_reset();
    end_test();
  endtask

  task automatic test_rx_reset_errors();
    logic resp;
    logic [31:0] rdata;
    int cycles;
    begin_test("transfers during an rx reset are answered ERROR");
    rx_rst_n = 1'b0;
    hclk_cycles(8);
    expect_error(16'h0020, 1'b0, 32'd0, 3'd2);
    expect_error(16'h0004, 1'b1, 32'd4, 3'd2);
    expect_error(coefficient_address(0, 0, 0, 1'b0), 1'b0, 32'd0, 3'd2);
    check(!req_valid && region_req == '0, "request reached the rx half in reset");
    hclk_cycles(10);
    @(posedge rx_clk);
    #50;
    rx_rst_n = 1'b1;
    cycles = 0;
    resp = 1'b1;
    while (resp && cycles < 40) begin
      single(16'h0020, 1'b0, '0, resp, rdata);
      cycles++;
    end
    check(!resp && rdata == 32'(TAPS), "no OKAY after the rx reset");
    $display("  first OKAY from the transfer started %0d transfers after the release", cycles);
    check(cycles <= 4, "rx reset release seen too late");
    end_test();
  endtask

  // host_rst_n at each host cycle of a transfer: the transfer is unaffected
  task automatic test_host_reset_sweep();
    logic [31:0] unique_data;
    int hits;
    int writes;
    bit host_seen;
    bit fifo_seen;
    begin_test("host_rst_n at every cycle of a transfer");
    for (int cycle = 0; cycle < 24; cycle++) begin
      unique_data = 32'h3C00_0000 | 32'(cycle);
      write_ok(coefficient_address(3, 4, cycle, 1'b0), unique_data);
      writes = lane_writes;
      transfers.delete();
      transfers.push_back(make_transfer(coefficient_address(3, 4, cycle, 1'b1), 1'b1, 32'h1FFF));
      host_seen = 1'b0;
      fifo_seen = 1'b0;
      fork
        run_transfers();
        begin
          @(negedge hclk);
          #(cycle * HOST_PERIOD + $urandom_range(HOST_PERIOD - 1, 0));
          host_rst_n = 1'b0;
          #(RESET_HOLD);
          host_rst_n = 1'b1;
        end
        begin
          #(RESET_HOLD / 2 + cycle * HOST_PERIOD);
          host_seen = host_rst;
          fifo_seen = fifo_rst;
        end
      join
      hits = write_hits.exists({14'h1FFF, unique_data}) ? write_hits[{14'h1FFF, unique_data}] : 0;
      check(transfers[0].done && !transfers[0].resp, "transfer disturbed by the host reset");
      check(hits == 1 && lane_writes - writes == 1, "commit not performed exactly once");
      check(host_seen && fifo_seen, "host reset not applied to both FIFO sides");
      hclk_cycles(10);
      check(!host_rst && !fifo_rst, "host reset not released");
    end
    check(enable_errors == 0, $sformatf("%0d edges that needed a region were gated", enable_errors));
    end_test();
  endtask

  task automatic test_hresetn_idle_release();
    begin_test("address phase in the first cycle after hresetn");
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      hresetn = 1'b0;
      #(RESET_HOLD + wait_cycles * 977);
      release_hresetn();
      transfers.delete();
      transfers.push_back(make_transfer(16'h0020, 1'b0, '0));
      transfers.push_back(make_transfer(16'h0008, 1'b1, 32'h77));
      transfers.push_back(make_transfer(16'h0008, 1'b0, '0));
      run_transfers();
      check(transfers[0].done && !transfers[0].resp && transfers[0].rdata == 32'(TAPS),
            "first read after hresetn");
      check(transfers[2].done && !transfers[2].resp && transfers[2].rdata == 32'h77, "later read");
      $display("  first transfer after hresetn: %0d data-phase cycles", transfers[0].cycles);
    end
    write_ok(16'h0008, 32'h88);
    end_test();
  endtask

  // ------------------------------------------------------------------
  // sequence

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("rx_period_ps=%d", rx_period));
    if (rx_period < 100 || rx_period > 5000) begin
      $display("FAIL rx_clk period %0d ps is outside 100 to 5000 ps", rx_period);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    void'($urandom(seed));
    draw_phases();
    clocks_started = 1'b1;
    $display("host path bench, seed %0d, rx_clk %0d ps, phases rx_clk %0d ps, host_clk %0d ps, hclk %0d ps, scan_clk %0d ps",
             seed, rx_period, rx_phase, host_phase, ahb_phase, scan_phase);
    drive_idle();
    model_reset();
    #(RESET_HOLD);
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    release_hresetn();
    hclk_cycles(2);
    wait_link();

    test_reset_values();
    test_registers();
    test_errors();
    test_idle_busy();
    test_words();
    test_latency();
    test_random(3000);
    test_counters();
    test_clear_wins();
    test_bit_swap();
    test_swap_meets_start();
    test_saturation();
    test_gating();
    test_last_edge_pulse();
    test_short_hresetn();
    test_access_outlasts_hresetn();
    test_hresetn_idle_release();
    test_early_address_phase();
    test_ahb_reset_sweep();
    test_hresetn_over_counter_read();
    test_rx_reset_errors();
    test_rx_reset_sweep();
    test_short_rx_reset();
    test_host_reset_sweep();

    begin_test("bus monitor");
    check(monitor_errors == 0, $sformatf("%0d bus protocol errors", monitor_errors));
    check(enable_errors == 0, $sformatf("%0d edges that needed a region were gated", enable_errors));
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall guard
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL bench timed out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

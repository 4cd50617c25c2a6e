// Packer, FIFO and FEC port testbench
`timescale 1ps / 100fs

module tb_rx_fifo;

  int seed = 1;
  int rounds = 6;

  // Fixed pipeline figures of the packer
  // A word whose last bit enters in cycle c is decided at the edge ending cycle c+5,
  // and the macro write and the pointer publish follow one edge later.
  localparam int DECIDE_DELAY = 6;

  // Synchronizer delays: the writer uses the read pointer as it was two rx periods before
  // the decision edge, the reader the write pointer as it was two host_clk edges before its
  // edge.
  localparam longint HOST_PERIOD = 1000;
  localparam int HOST_SEES = 2;
  longint rx_period = 625;
  longint rx_sees;

  // host_clk cycles between the 1 ps stretches that walk its phase
  localparam int STRETCH_CYCLES = 50;

  // words lost to a write-side reset at their room check, each round
  localparam int LOST_WORD_TRIALS = 16;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst;
  logic        fifo_rst;
  logic        host_rst;
  logic [3:0]  bits_valid;
  logic [11:0] bits_count;
  logic [23:0] bits_data;
  logic        fifo_ren;
  logic [5:0]  fifo_raddr;
  logic [63:0] fifo_rdata;
  logic [6:0]  wptr_gray;
  logic [6:0]  rptr_gray;
  logic        word_dropped;
  logic [63:0] fec_data;
  logic        fec_valid;
  logic        fec_ready;

  // Clocks from random phases. rx_clk edges fall on whole picoseconds and host_clk edges
  // half a picosecond past one, so host_clk never meets an rx_clk edge or a pin change of
  // the bench. An odd rx period is split into a high time one picosecond shorter than the
  // low time. One host_clk cycle in STRETCH_CYCLES is 1 ps longer, which walks the rising
  // edge of host_clk across every picosecond of the rx_clk cycle during a run.
  longint  rx_phase;
  realtime host_phase;
  realtime rx_rise = -1.0;
  realtime host_rises [$];
  realtime host_next_rise = 0.0;
  bit      host_offset_seen [];
  int      host_offsets = 0;
  realtime all_offsets_at = -1.0;
  bit      clocks_started = 1'b0;

  initial begin
    wait (clocks_started);
    #(rx_phase);
    forever begin
      rx_rise = $realtime;
      clk = 1'b1;
      #(rx_period / 2);
      clk = 1'b0;
      #(rx_period - rx_period / 2);
    end
  end

  initial begin
    int      cycle;
    int      offset;
    realtime low;
    wait (clocks_started);
    #(host_phase);
    cycle = 0;
    forever begin
      cycle++;
      low = (cycle % STRETCH_CYCLES == 0) ? HOST_PERIOD / 2 + 1 : HOST_PERIOD / 2;
      host_rises.push_back($realtime);
      if (host_rises.size() > 8) void'(host_rises.pop_front());
      host_next_rise = $realtime + HOST_PERIOD / 2 + low;
      if (rx_rise >= 0.0) begin
        offset = int'($floor($realtime - rx_rise));
        if (!host_offset_seen[offset]) begin
          host_offset_seen[offset] = 1'b1;
          host_offsets++;
          if (host_offsets == rx_period) all_offsets_at = $realtime;
        end
      end
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(low);
    end
  end

  // rising edge of host_clk the given number of edges before the latest one
  function automatic realtime host_rise_back(int edges);
    if (host_rises.size() <= edges) return -1.0e15;
    return host_rises[host_rises.size() - 1 - edges];
  endfunction

  rx_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .fifo_rst     (fifo_rst),
    .bits_valid   (bits_valid),
    .bits_count   (bits_count),
    .bits_data    (bits_data),
    .host_clk     (host_clk),
    .fifo_ren     (fifo_ren),
    .fifo_raddr   (fifo_raddr),
    .fifo_rdata   (fifo_rdata),
    .wptr_gray    (wptr_gray),
    .rptr_gray    (rptr_gray),
    .word_dropped (word_dropped)
  );

  rx_fec_if u_fec_if (
    .clk        (host_clk),
    .rst        (host_rst),
    .wptr_gray  (wptr_gray),
    .rptr_gray  (rptr_gray),
    .fifo_ren   (fifo_ren),
    .fifo_raddr (fifo_raddr),
    .fifo_rdata (fifo_rdata),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .fec_ready  (fec_ready)
  );

  // Resets as the clocking unit would make them: two flops of each domain
  logic rx_pin_reset = 1'b1;
  logic host_pin_reset = 1'b1;
  logic [1:0] rx_reset_rx = 2'b11;
  logic [1:0] host_reset_rx = 2'b11;
  logic [1:0] host_reset_host = 2'b11;
  logic [1:0] rx_reset_host = 2'b11;
  bit   force_rst = 1'b0;
  bit   force_fifo_rst = 1'b0;
  bit   force_host_rst = 1'b0;

  always @(posedge clk) begin
    rx_reset_rx <= {rx_reset_rx[0], rx_pin_reset};
    host_reset_rx <= {host_reset_rx[0], host_pin_reset};
  end

  always @(posedge host_clk) begin
    host_reset_host <= {host_reset_host[0], host_pin_reset};
    rx_reset_host <= {rx_reset_host[0], rx_pin_reset};
  end

  assign rst = rx_reset_rx[1] || force_rst;
  assign fifo_rst = rx_reset_rx[1] || host_reset_rx[1] || force_fifo_rst;
  assign host_rst = host_reset_host[1] || rx_reset_host[1] || force_host_rst;

  // Bench state
  typedef struct {
    logic [63:0] data;
    int          index;
    realtime     written;
  } fifo_word_t;

  typedef struct {
    logic [63:0] data;
    longint      last_cycle;
  } stream_word_t;

  typedef struct {
    realtime when;
    int      value;
  } pointer_event_t;

  int     errors = 0;
  longint rx_cycle = 0;
  longint host_cycle = 0;
  int     words_completed = 0;
  int     words_written = 0;
  int     words_full_dropped = 0;
  int     words_reset_dropped = 0;
  int     words_popped = 0;
  int     words_discarded = 0;
  int     bits_total = 0;

  // stream of the packer since its last reset
  bit          stream_bits [$];
  stream_word_t completed [$];
  bit          rst_history [longint];
  bit          fifo_rst_history [longint];

  // FIFO contents and pointer histories
  fifo_word_t     fifo_words [$];
  pointer_event_t wptr_events [$];
  pointer_event_t rptr_events [$];
  int             wptr_model = 0;
  int             rptr_model = 0;

  // scenario controls
  int     ready_percent = 100;
  int     input_mode = 0;
  bit     check_stall = 1'b0;
  int     stall_written = 0;
  int     stall_dropped = 0;
  int     first_drop_index = -1;
  bit     check_drain = 1'b0;
  int     drain_run = 0;
  int     drain_best = 0;
  int     lost_words = 0;
  int     lost_words_exposed = 0;

  // previous host cycle
  bit          prev_valid = 1'b0;
  bit          prev_ready = 1'b0;
  bit          prev_host_rst = 1'b1;
  logic [63:0] prev_data;
  logic [6:0]  prev_rptr_gray;
  logic [6:0]  prev_wptr_gray;

  // count failures by check, and show the first few of each
  int failures [string];

  task automatic fail(string check, string message);
    errors++;
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("FAIL %s at %.1f ps: %s", check, $realtime, message);
    end
  endtask

  task automatic report_failures();
    string line;
    line = "";
    foreach (failures[check]) line = {line, $sformatf(" %s %0d", check, failures[check])};
    $display("failed checks:%s", line);
  endtask

  function automatic int pointer_at(ref pointer_event_t events [$], input realtime limit);
    int value;
    value = 0;
    foreach (events[i]) begin
      if (events[i].when < limit) begin
        value = events[i].value;
      end
    end
    return value;
  endfunction

  // a word of the model in a FIFO slot, written before a time
  function automatic bit slot_written(logic [5:0] slot, realtime limit);
    foreach (fifo_words[i]) begin
      if (fifo_words[i].index % 64 == int'(slot) && fifo_words[i].written < limit) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int ones(logic [6:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++) count += int'(value[i]);
    return count;
  endfunction

  // Settle the word whose decision edge has just passed
  task automatic resolve_words(realtime edge_time);
    stream_word_t word;
    bit lost;
    bit full;
    int seen;
    fifo_word_t entry;

    if (completed.size() == 0 || completed[0].last_cycle + DECIDE_DELAY != rx_cycle) begin
      if (word_dropped) begin
        fail("drop", "word_dropped without a completed word");
      end
      return;
    end
    word = completed.pop_front();

    lost = 1'b0;
    for (longint c = word.last_cycle; c < rx_cycle; c++) begin
      lost |= rst_history[c];
    end
    if (lost || fifo_rst_history[rx_cycle - 1]) begin
      words_reset_dropped++;
      if (word_dropped) begin
        fail("drop", "word_dropped for a word completed in reset");
      end
      return;
    end

    seen = pointer_at(rptr_events, edge_time - rx_sees);
    full = ((wptr_model - seen + 128) % 128) >= 64;
    if (word_dropped !== full) begin
      fail("drop", $sformatf("word_dropped %b, expected %b (write pointer %0d, read pointer seen %0d)",
                     word_dropped, full, wptr_model, seen));
    end
    if (full) begin
      words_full_dropped++;
      if (check_stall) begin
        stall_dropped++;
        if (first_drop_index < 0) first_drop_index = stall_written + 1;
      end
      return;
    end

    words_written++;
    if (check_stall) stall_written++;
    entry.data = word.data;
    entry.index = wptr_model;
    entry.written = edge_time + rx_period;
    wptr_model = (wptr_model + 1) % 128;
    fifo_words.push_back(entry);
    wptr_events.push_back('{edge_time + rx_period, wptr_model});
  endtask

  // Bits of one rx cycle
  task automatic drive_bits();
    logic [3:0] valid;
    logic [11:0] count;
    logic [23:0] data;
    int n;

    data = 24'($urandom);
    case (input_mode)
      0: begin
        valid = 4'd0;
        count = 12'($urandom);
      end
      1: begin
        valid = 4'hf;
        count = {4{3'd6}};
      end
      default: begin
        valid = ($urandom_range(0, 4) == 0) ? 4'($urandom) : 4'hf;
        count = 12'($urandom);
      end
    endcase
    bits_valid <= valid;
    bits_count <= count;
    bits_data <= data;

    if (rst) begin
      stream_bits.delete();
      rst_history[rx_cycle] = 1'b1;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        n = int'(count[lane*3 +: 3]);
        if (n == 7) n = 6;
        for (int b = 0; b < n; b++) begin
          stream_bits.push_back(data[lane*6 + b]);
        end
        bits_total += n;
      end
    end
    while (stream_bits.size() >= 64) begin
      stream_word_t word;
      for (int b = 0; b < 64; b++) begin
        word.data[b] = stream_bits.pop_front();
      end
      word.last_cycle = rx_cycle;
      completed.push_back(word);
      words_completed++;
    end
  endtask

  // rx side, one cycle at a time
  task automatic rx_step();
    realtime edge_time;
    edge_time = $realtime - 1;
    rx_cycle++;

    resolve_words(edge_time);
    if (rst_history.exists(rx_cycle - 1) && rst_history[rx_cycle - 1] && fifo_rst_history[rx_cycle - 1]) begin
      wptr_model = 0;
      wptr_events.push_back('{edge_time + rx_period, 0});
    end
    if (!(rst_history.exists(rx_cycle - 2) && rst_history[rx_cycle - 2]
          && fifo_rst_history[rx_cycle - 2]) && ones(wptr_gray ^ prev_wptr_gray) > 1) begin
      fail("gray", "write pointer changed in more than one bit");
    end
    prev_wptr_gray = wptr_gray;

    // read this cycle's resets after the scenario has set them
    #100;
    rst_history[rx_cycle] = rst;
    fifo_rst_history[rx_cycle] = fifo_rst;
    drive_bits();
  endtask

  // Host side, one cycle at a time
  task automatic host_step();
    realtime edge_time;
    fifo_word_t head;
    bit ready;
    edge_time = $realtime - 1;
    host_cycle++;

    // the reset edge adopts the write pointer seen two edges before
    if (prev_host_rst) begin
      rptr_model = pointer_at(wptr_events, host_rise_back(HOST_SEES));
      rptr_events.push_back('{edge_time, rptr_model});
      while (fifo_words.size() > 0 && fifo_words[0].written < host_rise_back(HOST_SEES)) begin
        void'(fifo_words.pop_front());
        words_discarded++;
      end
      if (fec_valid) begin
        fail("reset", "fec_valid high after a reset edge");
      end
    end else if (ones(rptr_gray ^ prev_rptr_gray) > 1) begin
      fail("gray", "read pointer changed in more than one bit");
    end
    prev_rptr_gray = rptr_gray;

    // a head word not popped stays
    if (prev_valid && !prev_ready && !prev_host_rst) begin
      if (!fec_valid || fec_data !== prev_data) begin
        fail("hold", "head word changed before its pop");
      end
    end

    // a written word reaches the head five host edges after the first edge that sees it,
    // and never sooner
    if (fec_valid && (fifo_words.size() == 0 || fifo_words[0].written > host_rise_back(5))) begin
      fail("phantom", "fec_valid with no word written");
    end
    if (!fec_valid && !prev_host_rst && fifo_words.size() > 0
        && fifo_words[0].written < host_rise_back(5)) begin
      fail("late", $sformatf("head word written at %.1f ps not presented", fifo_words[0].written));
    end

    // A read issued at this edge rests on the write pointer as it was two edges before, so
    // its slot must hold a word written by then. A pointer published early or for a lost
    // word would otherwise show only as a data mismatch, or not at all.
    if (fifo_ren === 1'b1 && !slot_written(fifo_raddr, host_rise_back(HOST_SEES))) begin
      fail("phantom", $sformatf("read of slot %0d on a write pointer seen before its word was written",
                                fifo_raddr));
    end

    ready = ($urandom_range(1, 100) <= ready_percent);
    fec_ready <= ready;

    if (check_drain) begin
      if (fec_valid) begin
        drain_run++;
        if (drain_run > drain_best) drain_best = drain_run;
      end else begin
        drain_run = 0;
      end
    end

    // pop at the coming edge
    if (fec_valid && ready) begin
      if (fifo_words.size() == 0) begin
        fail("phantom", "pop with the FIFO empty");
      end else begin
        head = fifo_words.pop_front();
        if (fec_data !== head.data) begin
          fail("data", $sformatf("fec_data %h, expected %h", fec_data, head.data));
        end
      end
      words_popped++;
      rptr_model = (rptr_model + 1) % 128;
      rptr_events.push_back('{host_next_rise, rptr_model});
    end

    prev_valid = fec_valid;
    prev_ready = ready;
    prev_data = fec_data;

    // trim old history
    while (rptr_events.size() > 2 && rptr_events[1].when < edge_time - 10000) begin
      void'(rptr_events.pop_front());
    end
    while (wptr_events.size() > 2 && wptr_events[1].when < edge_time - 10000) begin
      void'(wptr_events.pop_front());
    end
  endtask

  initial begin
    fec_ready = 1'b0;
    forever begin
      @(posedge host_clk);
      #1;
      host_step();
      #200;
      prev_host_rst = host_rst;
    end
  end

  initial begin
    bits_valid = 4'd0;
    bits_count = 12'd0;
    bits_data = 24'd0;
    forever begin
      @(posedge clk);
      #1;
      rx_step();
    end
  end

  // Scenario helpers
  task automatic run_rx(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_empty();
    input_mode = 0;
    ready_percent = 100;
    run_rx(200);
    if (fifo_words.size() != 0 || fec_valid) begin
      fail("empty", $sformatf("FIFO not empty after draining, %0d words left", fifo_words.size()));
    end
  endtask

  task automatic pin_reset(bit rx_side, int nanoseconds);
    if (rx_side) rx_pin_reset = 1'b1; else host_pin_reset = 1'b1;
    #(nanoseconds * 1000);
    if (rx_side) rx_pin_reset = 1'b0; else host_pin_reset = 1'b0;
  endtask

  // Lose one word to a write-side reset over its room check, with the reader idle. The
  // write pointer must not move for the lost word. If it moved for one rx_clk cycle, a
  // host_clk edge in that cycle would send the idle reader to a stale slot, so such edges
  // are counted. The steps wake 2 ps after an rx_clk edge, once rx_step has counted the
  // cycle.
  task automatic lose_word_at_check();
    longint  decide_cycle;
    int      lead;
    realtime decide_edge;
    bit      idle;
    bit      exposed;

    // drain, then send bits until one word completes
    input_mode = 0;
    ready_percent = 100;
    run_rx(32);
    input_mode = 1;
    do begin
      @(posedge clk);
      #2;
    end while (completed.size() == 0);
    input_mode = 0;

    // hold fifo_rst from a random cycle up to the word's decision edge
    decide_cycle = completed[0].last_cycle + DECIDE_DELAY;
    lead = $urandom_range(0, 4);
    while (rx_cycle < decide_cycle - 1 - lead) begin
      @(posedge clk);
      #2;
    end
    force_fifo_rst = 1'b1;
    while (rx_cycle < decide_cycle) begin
      @(posedge clk);
      #2;
    end
    decide_edge = $realtime - 2;
    idle = (fifo_words.size() == 0) && (fec_valid === 1'b0);

    // release it a few cycles later
    repeat ($urandom_range(1, 5)) @(posedge clk);
    #2;
    force_fifo_rst = 1'b0;

    // count the loss when a host_clk edge fell in the rx_clk cycle after the decision
    exposed = 1'b0;
    foreach (host_rises[i]) begin
      if (host_rises[i] > decide_edge && host_rises[i] < decide_edge + rx_period) exposed = 1'b1;
    end
    lost_words++;
    if (idle && exposed) lost_words_exposed++;
    run_rx(20);
  endtask

  task automatic report(string phase);
    $display("tb_rx_fifo: %-22s completed %0d written %0d full-dropped %0d reset-dropped %0d popped %0d discarded %0d errors %0d",
             phase, words_completed, words_written, words_full_dropped, words_reset_dropped,
             words_popped, words_discarded, errors);
  endtask

  int rates [4] = '{100, 70, 40, 15};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("rx_period_ps=%d", rx_period));
    if (rx_period < 100 || rx_period > 5000) begin
      $display("FAIL tb_rx_fifo: rx_clk period %0d ps is outside 100 to 5000 ps", rx_period);
      $finish;
    end
    rx_sees = 2 * rx_period;
    host_offset_seen = new[rx_period];
    void'($urandom(seed));
    rx_phase = $urandom_range(rx_period - 1, 0);
    host_phase = $urandom_range(HOST_PERIOD - 1, 0) + 0.5;
    $display("tb_rx_fifo: seed %0d, rx_clk %0d ps, phases rx_clk %0d ps, host_clk %.1f ps, host_clk 1 ps longer every %0d cycles",
             seed, rx_period, rx_phase, host_phase, STRETCH_CYCLES);
    clocks_started = 1'b1;
    #50000;
    rx_pin_reset = 1'b0;
    host_pin_reset = 1'b0;
    run_rx(20);

    for (int round = 0; round < rounds; round++) begin
      // random traffic at several drain rates
      foreach (rates[i]) begin
        ready_percent = rates[i];
        input_mode = 2;
        run_rx(6000);
        input_mode = 1;
        run_rx(3000);
      end
      report("random traffic");

      // reader stalled from empty: 64 held, the 65th dropped
      wait_empty();
      @(posedge host_clk);
      ready_percent = 0;
      run_rx(10);
      check_stall = 1'b1;
      stall_written = 0;
      stall_dropped = 0;
      first_drop_index = -1;
      input_mode = 1;
      run_rx(400);
      input_mode = 0;
      run_rx(20);
      check_stall = 1'b0;
      if (stall_written != 64 || first_drop_index != 65 || stall_dropped < 50) begin
        fail("stall", $sformatf("stall held %0d words, first drop at word %0d, %0d dropped",
                       stall_written, first_drop_index, stall_dropped));
      end
      report("reader stalled");

      // drain at one word a cycle
      drain_run = 0;
      drain_best = 0;
      check_drain = 1'b1;
      ready_percent = 100;
      run_rx(200);
      check_drain = 1'b0;
      if (drain_best != 64) begin
        fail("drain", $sformatf("drain ran %0d words back to back, expected 64", drain_best));
      end
      wait_empty();
      report("drain and empty");

      // words lost at their room check with the reader idle
      repeat (LOST_WORD_TRIALS) lose_word_at_check();
      report("lost at room check");

      // packer reset alone
      input_mode = 2;
      ready_percent = 60;
      run_rx(3000 + $urandom_range(0, 300));
      force_rst = 1'b1;
      run_rx(16 + $urandom_range(0, 10));
      force_rst = 1'b0;
      run_rx(3000);
      report("packer reset alone");

      // write-side reset alone, with the FIFO full so that drops would show
      ready_percent = 0;
      input_mode = 1;
      run_rx(300 + $urandom_range(0, 100));
      force_fifo_rst = 1'b1;
      run_rx(16 + $urandom_range(0, 30));
      force_fifo_rst = 1'b0;
      ready_percent = 60;
      input_mode = 2;
      run_rx(3000);
      report("FIFO reset alone");

      // read-side reset alone, also with the FIFO full
      ready_percent = 10;
      input_mode = 1;
      run_rx(600 + $urandom_range(0, 300));
      @(posedge host_clk);
      #1;
      force_host_rst = 1'b1;
      repeat (16 + $urandom_range(0, 20)) @(posedge host_clk);
      #1;
      force_host_rst = 1'b0;
      ready_percent = 60;
      input_mode = 2;
      run_rx(3000);
      report("read-side reset alone");

      // host reset and rx reset through their synchronizers
      input_mode = 2;
      ready_percent = 30;
      run_rx(2000 + $urandom_range(0, 300));
      pin_reset(1'b0, 40 + $urandom_range(0, 20));
      run_rx(3000);
      report("host reset");
      run_rx($urandom_range(0, 300));
      pin_reset(1'b1, 40 + $urandom_range(0, 20));
      run_rx(3000);
      report("rx reset");
    end

    wait_empty();
    report("end");
    if (host_offsets == rx_period) begin
      $display("tb_rx_fifo: host_clk rose at every one of the %0d picoseconds of the rx_clk cycle by %.2f us",
               rx_period, all_offsets_at / 1.0e6);
    end else begin
      $display("tb_rx_fifo: host_clk rose at %0d of the %0d picoseconds of the rx_clk cycle",
               host_offsets, rx_period);
    end
    $display("tb_rx_fifo: %0d of %0d words lost at their room check had a host_clk edge in the next rx_clk cycle",
             lost_words_exposed, lost_words);
    if (words_full_dropped == 0 || words_reset_dropped == 0 || words_discarded == 0) begin
      fail("coverage", "a case was not reached");
    end
    if (host_offsets < rx_period) begin
      fail("coverage", $sformatf("host_clk met only %0d of %0d rx_clk phases", host_offsets, rx_period));
    end
    if (lost_words_exposed < rounds) begin
      fail("coverage", $sformatf("only %0d words lost at their room check were open to a host_clk edge",
                                 lost_words_exposed));
    end
    if (errors == 0) begin
      $display("PASS tb_rx_fifo");
    end else begin
      report_failures();
      $display("FAIL tb_rx_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule

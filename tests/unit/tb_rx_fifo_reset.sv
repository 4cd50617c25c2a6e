// FIFO reset testbench
`timescale 1ps / 100fs

module tb_rx_fifo_reset;
  import rx_clocking_pkg::*;

  localparam realtime HOST_PERIOD = 1000.0;
  localparam realtime HCLK_PERIOD = 2500.0;

  // Minimum reset length of the interface document
  localparam realtime RESET_LENGTH = 40000.0;

  // Allowance for the host_clk cycles stretched by 1 ps
  localparam realtime MARGIN = 50.0;

  // A word whose last bit is taken at a packer edge is checked for room five edges later
  localparam int DECIDE_EDGES = 5;

  localparam logic [13:0] STATUS_ADDRESS = 14'h0004;
  localparam logic [13:0] DROPPED_WORDS_ADDRESS = 14'h0005;

  // Random numbers, one stream a process so that the order of processes in a time step
  // cannot change a run
  localparam int STREAMS = 8;
  localparam int MAIN_STREAM = 0;
  localparam int RX_STREAM = 1;
  localparam int HOST_STREAM = 2;
  localparam int RPTR_STREAM = 3;
  localparam int WPTR_STREAM = 4;
  localparam int RX_COPY_STREAM = 5;
  localparam int HOST_COPY_STREAM = 6;

  typedef longint unsigned word64_t;

  word64_t random_state [STREAMS];

  function automatic word64_t next_random(int stream);
    word64_t x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % word64_t'(high - low + 1));
  endfunction

  int seed = 1;
  int case_limit = 0;
  int rx_period_ps = 625;
  realtime rx_period;
  bit jitter_on = 1'b1;

  // Clocks
  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic hclk = 1'b0;
  bit   clocks_started = 1'b0;

  // Reset pins
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Unit inputs
  logic                     sym_start = 1'b0;
  logic [REGIONS-1:0]       region_req = '0;
  logic                     req_valid = 1'b0;
  logic                     req_write = 1'b0;
  logic [15:2]              req_addr = '0;
  logic [31:0]              req_wdata = '0;
  logic [3:0]               bits_valid = '0;
  logic [11:0]              bits_count = '0;
  logic [23:0]              bits_data = '0;
  logic                     fec_ready = 1'b0;

  // Unit outputs and joins
  logic               clk_free;
  logic               clk_host;
  logic               clk_ahb;
  logic [REGIONS-1:0] region_clk;
  logic               rx_rst;
  logic               fifo_rst;
  logic               host_rst;
  logic               hrst;
  logic               rx_in_reset_h;
  logic               bridge_rx_rst;
  logic               lane_enable;
  logic               word_dropped;
  logic [REGIONS-1:0] region_hold;
  logic               req_ack;
  logic               req_error;
  logic [31:0]        req_rdata;
  logic               fifo_ren;
  logic [5:0]         fifo_raddr;
  logic [63:0]        fifo_rdata;
  logic [6:0]         wptr_gray;
  logic [6:0]         rptr_gray;
  logic [63:0]        fec_data;
  logic               fec_valid;

  // Units joined as in the lane
  rx_clocking u_clocking (
    .rx_clk        (rx_clk),
    .host_clk      (host_clk),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .rx_rst_n      (rx_rst_n),
    .host_rst_n    (host_rst_n),
    .hresetn       (hresetn),
    .lane_enable   (lane_enable),
    .sym_start     (sym_start),
    .sym_dropped   (1'b0),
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

  rx_packer u_packer (
    .clk          (region_clk[REGION_SLICER]),
    .rst          (rx_rst),
    .fifo_rst     (fifo_rst),
    .bits_valid   (bits_valid),
    .bits_count   (bits_count),
    .bits_data    (bits_data),
    .host_clk     (clk_host),
    .fifo_ren     (fifo_ren),
    .fifo_raddr   (fifo_raddr),
    .fifo_rdata   (fifo_rdata),
    .wptr_gray    (wptr_gray),
    .rptr_gray    (rptr_gray),
    .word_dropped (word_dropped)
  );

  rx_fec_if u_fec_if (
    .clk        (clk_host),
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

  rx_regs #(
    .TAPS (2)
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
    .freeze       (),
    .offset       (),
    .offset_write (),
    .mu_w         (),
    .mu_b         (),
    .sym_page     (),
    .sym_start    (sym_start),
    .sym_dropped  (1'b0),
    .word_dropped (word_dropped),
    .host_write   (),
    .host_tap     (),
    .host_sel     (),
    .host_index   (),
    .host_wdata   (),
    .pteq_req     (),
    .pteq_ack     ('0),
    .pteq_rdata   ('0),
    .slicer_req   (),
    .slicer_ack   ('0),
    .slicer_rdata ('0)
  );

  // Clocks with random phases. rx_clk edges fall on whole picoseconds, hclk edges 0.4 ps and
  // host_clk edges 0.5 ps past one, so no two clocks meet in a time step. An odd rx_clk
  // period is split into a high time one picosecond shorter than the low time. host_clk
  // stretches one cycle in 50 by 1 ps, which walks its phase across every picosecond of the
  // rx_clk cycle within a few microseconds at either period.
  realtime rx_phase;
  realtime host_phase;
  realtime hclk_phase;
  realtime rx_rise = -1.0;

  initial begin
    realtime high;
    wait (clocks_started);
    high = $floor(rx_period / 2);
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      rx_rise = $realtime;
      #(high);
      rx_clk = 1'b0;
      #(rx_period - high);
    end
  end

  initial begin
    int cycle;
    wait (clocks_started);
    #(host_phase);
    cycle = 0;
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2);
      cycle++;
      if (cycle % 50 == 0) #1;
    end
  end

  initial begin
    wait (clocks_started);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Picoseconds of the rx_clk cycle at which host_clk rose
  bit host_offset_seen [];

  always @(posedge host_clk) begin
    if (rx_rise >= 0.0) host_offset_seen[int'($floor($realtime - rx_rise))] = 1'b1;
  end

  function automatic int host_offsets();
    int count;
    count = 0;
    foreach (host_offset_seen[i]) count += int'(host_offset_seen[i]);
    return count;
  endfunction

  // Failures and counts
  int     errors = 0;
  int     failures [string];
  string  case_name = "power-up";
  int     case_number = 0;
  longint rx_cycle = 0;
  longint host_cycle = 0;

  task automatic fail(string check, string message);
    errors++;
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("FAIL %s: seed %0d case %0d (%s) at %.1f ns, rx cycle %0d, host cycle %0d: %s",
               check, seed, case_number, case_name, $realtime / 1000.0, rx_cycle, host_cycle, message);
    end
  endtask

  int gray_jumps = 0;
  int late_bits = 0;
  int torn_samples = 0;
  int words_delivered = 0;
  int words_lost = 0;
  int words_counted = 0;
  int first_cycle_writes = 0;
  int first_cycle_reads = 0;
  int full_at_reset = 0;
  int torn_host_alone = 0;
  int torn_taken = 0;
  bit host_alone_case = 1'b0;

  // Synchronizer sampling. Each bit that changed in the last period of the sampling clock
  // may be taken one edge late, at random, so a Gray step lands whole one edge early or
  // late, and a jump of several bits can be taken torn.
  function automatic logic [6:0] late_mix(int stream, logic [6:0] earlier, logic [6:0] now);
    logic [6:0] late;
    late = 7'(next_random(stream)) & (earlier ^ now);
    if (late != 0) late_bits++;
    if (((now ^ late) != earlier) && ((now ^ late) != now)) torn_samples++;
    return now ^ late;
  endfunction

  // read pointer into the packer (gated rx_clk)
  logic [6:0] rptr_before = '0;
  logic [6:0] rptr_tracked = '0;
  realtime    rptr_changed = -1.0e9;

  always @(rptr_gray) begin
    rptr_before = rptr_tracked;
    rptr_tracked = rptr_gray;
    rptr_changed = $realtime;
  end

  // packer edges at which a torn read pointer reaches the room check
  longint torn_use_edges [$];

  always @(posedge region_clk[REGION_SLICER]) begin
    logic [6:0] taken;
    if (jitter_on && $realtime - rptr_changed < rx_period) begin
      taken = late_mix(RPTR_STREAM, rptr_before, rptr_gray);
      if (taken != rptr_before && taken != rptr_gray) begin
        torn_use_edges.push_back(packer_edge + 3);
        if (host_alone_case) torn_host_alone++;
      end
      #0.2;
      force u_packer.u_rptr_sync.stage1 = taken;
      release u_packer.u_rptr_sync.stage1;
    end
  end

  // write pointer into the read side (host_clk)
  logic [6:0] wptr_before = '0;
  logic [6:0] wptr_tracked = '0;
  realtime    wptr_changed = -1.0e9;

  always @(wptr_gray) begin
    wptr_before = wptr_tracked;
    wptr_tracked = wptr_gray;
    wptr_changed = $realtime;
  end

  always @(posedge clk_host) begin
    logic [6:0] taken;
    if (jitter_on && $realtime - wptr_changed < HOST_PERIOD) begin
      taken = late_mix(WPTR_STREAM, wptr_before, wptr_gray);
      #0.2;
      force u_fec_if.u_wptr_sync.stage1 = taken;
      release u_fec_if.u_wptr_sync.stage1;
    end
  end

  // rx reset copy into host_clk
  logic    rx_copy_before = 1'b0;
  logic    rx_copy_tracked = 1'b0;
  realtime rx_copy_changed = -1.0e9;

  always @(u_clocking.u_rx_to_host.d) begin
    rx_copy_before = rx_copy_tracked;
    rx_copy_tracked = u_clocking.u_rx_to_host.d;
    rx_copy_changed = $realtime;
  end

  always @(posedge clk_host) begin
    logic [6:0] taken;
    if (jitter_on && $realtime - rx_copy_changed < HOST_PERIOD) begin
      taken = late_mix(RX_COPY_STREAM, {6'd0, rx_copy_before}, {6'd0, u_clocking.u_rx_to_host.d});
      #0.2;
      force u_clocking.u_rx_to_host.stage1 = taken[0];
      release u_clocking.u_rx_to_host.stage1;
    end
  end

  // host reset copy into rx_clk
  logic    host_copy_before = 1'b0;
  logic    host_copy_tracked = 1'b0;
  realtime host_copy_changed = -1.0e9;

  always @(u_clocking.u_host_to_rx.d) begin
    host_copy_before = host_copy_tracked;
    host_copy_tracked = u_clocking.u_host_to_rx.d;
    host_copy_changed = $realtime;
  end

  always @(posedge clk_free) begin
    logic [6:0] taken;
    if (jitter_on && $realtime - host_copy_changed < rx_period) begin
      taken = late_mix(HOST_COPY_STREAM, {6'd0, host_copy_before}, {6'd0, u_clocking.u_host_to_rx.d});
      #0.2;
      force u_clocking.u_host_to_rx.stage1 = taken[0];
      release u_clocking.u_host_to_rx.stage1;
    end
  end

  // Resets of the current case, with the bounds that the two-flop rule of each crossing
  // gives (one more edge on each crossing for late sampling)
  typedef struct {
    bit      rx_side;
    realtime asserted;
    realtime released;
    realtime port_low_from;
    realtime frozen_from;
    realtime leave_by;
    bit      popped_after;
  } reset_event_t;

  reset_event_t events [$];

  // Stream words: taken at the packer, then counted, delivered or lost
  typedef struct {
    logic [63:0] data;
    int          epoch;
    longint      number;
    realtime     captured;
    longint      decide_edge;
    realtime     decided;
    realtime     popped;
    bit          lost;
    realtime     lost_until;
  } word_t;

  word_t   undecided [$];
  word_t   expected [$];
  word_t   settled [$];
  realtime counted_drops [$];

  int          epoch = 0;
  bit          stream_in_reset = 1'b1;
  longint      epoch_words = 0;
  bit          stream_bits [$];
  int          dropped_expected = 0;
  bit          overflow_expected = 1'b0;
  bit          armed = 1'b0;

  // Packer inputs as a slicer would launch them
  typedef enum int {
    INPUT_IDLE,
    INPUT_STREAM,
    INPUT_FULL
  } input_mode_t;

  input_mode_t input_mode = INPUT_IDLE;
  logic [3:0]  launched_valid = '0;
  logic [11:0] launched_count = '0;
  logic [23:0] launched_data = '0;

  // rx_rst_n as the two flops of the rx domain pass it
  bit rx_pin_first = 1'b0;
  bit rx_pin_second = 1'b0;

  // rx side state
  longint packer_edge = 0;
  int     symbol_phase = 0;
  bit     rx_rst_before = 1'b1;
  bit     fifo_rst_before = 1'b1;
  bit     fifo_rst_two_before = 1'b1;

  task automatic take_bits(realtime edge_time);
    int n;
    for (int lane = 0; lane < 4; lane++) begin
      if (launched_valid[lane]) begin
        n = int'(launched_count[lane*3 +: 3]);
        if (n == 7) n = 6;
        for (int b = 0; b < n; b++) stream_bits.push_back(launched_data[lane*6 + b]);
      end
    end
    while (stream_bits.size() >= 64) begin
      word_t word;
      for (int b = 0; b < 64; b++) word.data[b] = stream_bits.pop_front();
      word.epoch = epoch;
      word.number = epoch_words++;
      word.captured = edge_time;
      word.decide_edge = packer_edge + DECIDE_EDGES;
      word.popped = 0;
      word.lost = 1'b0;
      undecided.push_back(word);
    end
  endtask

  task automatic launch_bits();
    logic [3:0] valid;
    case (input_mode)
      INPUT_FULL: begin
        valid = 4'hf;
        launched_count = {4{3'd6}};
      end
      INPUT_STREAM: begin
        valid = (random_range(RX_STREAM, 0, 9) == 0) ? 4'(next_random(RX_STREAM)) : 4'hf;
        launched_count = 12'(next_random(RX_STREAM));
      end
      default: begin
        valid = 4'd0;
        launched_count = 12'(next_random(RX_STREAM));
      end
    endcase
    launched_valid = valid;
    launched_data = 24'(next_random(RX_STREAM));
    bits_valid = launched_valid;
    bits_count = launched_count;
    bits_data = launched_data;
  endtask

  function automatic bit in_frozen_window(realtime t);
    foreach (events[i]) begin
      if (t >= events[i].frozen_from && t <= events[i].leave_by) return 1'b1;
    end
    return 1'b0;
  endfunction

  // rx side, after every rx_clk edge
  always @(posedge clk_free) begin
    realtime edge_time;
    bit      open;
    bit      rst_seen;
    bit      due;
    edge_time = $realtime;
    #0.3;
    rx_cycle++;
    open = (region_clk[REGION_SLICER] === 1'b1);

    // the pin as the two flops of the rx domain pass it
    rst_seen = !rx_pin_second;
    rx_pin_second = rx_pin_first;
    rx_pin_first = (rx_rst_n === 1'b1);

    if (open) begin
      packer_edge++;

      // a reset edge clears the partial word and every word in flight
      if (rst_seen) begin
        stream_bits.delete();
        undecided.delete();
        epoch_words = 0;
        if (!stream_in_reset) epoch++;
        stream_in_reset = 1'b1;
      end else begin
        stream_in_reset = 1'b0;
      end

      // the room check of a word taken five edges ago
      due = 1'b0;
      while (undecided.size() > 0 && undecided[0].decide_edge == packer_edge) begin
        word_t word;
        word = undecided.pop_front();
        word.decided = edge_time;
        due = 1'b1;
        if (word_dropped === 1'b1) begin
          if (armed && in_frozen_window(edge_time)) begin
            fail("counted", "word_dropped for a word checked while the FIFO is in reset");
          end
          counted_drops.push_back(edge_time);
          dropped_expected++;
          overflow_expected = 1'b1;
          words_counted++;
        end else begin
          expected.push_back(word);
        end
      end
      if (armed && !due && word_dropped === 1'b1) begin
        fail("counted", "word_dropped with no word at its room check");
      end

      if (!rst_seen) take_bits(edge_time);
      launch_bits();

      // count torn read pointers that the room check takes outside the write side's reset
      while (torn_use_edges.size() > 0 && torn_use_edges[0] <= packer_edge) begin
        if (torn_use_edges.pop_front() == packer_edge && !rst_seen && !fifo_rst_before) torn_taken++;
      end

      // count FIFO writes at the first packer edge after the write side leaves reset
      if (fifo_rst_two_before && !fifo_rst_before && u_packer.wen_q === 1'b1) first_cycle_writes++;
      fifo_rst_two_before = fifo_rst_before;
      fifo_rst_before = (fifo_rst === 1'b1);
    end

    // symbol starts keep the packer's region clocked while bits flow, and one follows each
    // rx reset, because the reset clears the region's count
    symbol_phase = (symbol_phase + 1) % 36;
    sym_start = (input_mode != INPUT_IDLE) && (symbol_phase == 0 || rx_rst_before);
    rx_rst_before = (rx_rst === 1'b1);
  end

  // Host side, after every host_clk edge
  int          ready_percent = 100;
  bit          ready_forced = 1'b0;
  bit          pop_pending = 1'b0;
  logic [63:0] pop_data;
  bit          held_pending = 1'b0;
  logic [63:0] held_data;
  logic [6:0]  rptr_gray_before = '0;

  function automatic int ones(logic [6:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++) count += int'(value[i]);
    return count;
  endfunction

  // a word may be skipped only at the first pop after a reset that may lose it
  function automatic bit excused(word_t word, realtime now);
    foreach (events[i]) begin
      if (events[i].released < now && !events[i].popped_after && word.decided <= events[i].leave_by) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic realtime excuse_end(word_t word, realtime now);
    foreach (events[i]) begin
      if (events[i].released < now && !events[i].popped_after && word.decided <= events[i].leave_by) begin
        return events[i].leave_by;
      end
    end
    return now;
  endfunction

  task automatic score_pop(realtime now, logic [63:0] data);
    int found;
    found = -1;
    foreach (expected[i]) begin
      if (expected[i].data === data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail("invented", $sformatf("popped %h, which the packer did not make or which was popped before (%0d words expected)",
                                 data, expected.size()));
      return;
    end

    // words passed over
    for (int i = 0; i < found; i++) begin
      word_t word;
      word = expected.pop_front();
      if (!excused(word, now)) begin
        fail("lost", $sformatf("word %0d of epoch %0d (%h), checked at %.1f ns, passed over for word %0d of epoch %0d",
                               word.number, word.epoch, word.data, word.decided / 1000.0,
                               expected[found - 1 - i].number, expected[found - 1 - i].epoch));
      end
      word.lost = 1'b1;
      word.lost_until = excuse_end(word, now);
      words_lost++;
      settled.push_back(word);
    end

    begin
      word_t word;
      word = expected.pop_front();
      foreach (events[i]) begin
        if (events[i].released < now && word.captured < events[i].asserted) begin
          fail("kept", $sformatf("word %0d of epoch %0d, taken at %.1f ns before the %s reset at %.1f ns, popped after it",
                                 word.number, word.epoch, word.captured / 1000.0,
                                 events[i].rx_side ? "rx" : "host", events[i].asserted / 1000.0));
        end
        if (now >= events[i].port_low_from && now <= events[i].released + HOST_PERIOD) begin
          fail("port", $sformatf("pop during the %s reset", events[i].rx_side ? "rx" : "host"));
        end
      end
      word.popped = now;
      words_delivered++;
      settled.push_back(word);
    end

    foreach (events[i]) begin
      if (events[i].released < now) events[i].popped_after = 1'b1;
    end
  endtask

  always @(posedge clk_host) begin
    realtime edge_time;
    bit      ready;
    edge_time = $realtime;
    #0.3;
    host_cycle++;

    if (pop_pending) score_pop(edge_time, pop_data);
    pop_pending = 1'b0;

    if (armed) begin
      // the head word stays until its pop
      if (held_pending && !(fec_valid === 1'b1 && fec_data === held_data)) begin
        bit excuse;
        excuse = 1'b0;
        foreach (events[i]) begin
          if (fec_valid === 1'b0 && edge_time >= events[i].asserted && edge_time <= events[i].released + HOST_PERIOD) begin
            excuse = 1'b1;
          end
        end
        if (!excuse) fail("held", $sformatf("head word %h changed before its pop (fec_valid %b, fec_data %h)",
                                            held_data, fec_valid, fec_data));
      end

      // fec_valid low in reset
      foreach (events[i]) begin
        if (edge_time >= events[i].port_low_from && edge_time <= events[i].released + HOST_PERIOD
            && fec_valid !== 1'b0) begin
          fail("port", $sformatf("fec_valid %b during the %s reset", fec_valid, events[i].rx_side ? "rx" : "host"));
        end
      end

      if (ones(rptr_gray ^ rptr_gray_before) > 1) gray_jumps++;
    end
    rptr_gray_before = rptr_gray;

    ready = ready_forced || (random_range(HOST_STREAM, 1, 100) <= ready_percent);
    fec_ready = ready;
    pop_pending = armed && (fec_valid === 1'b1) && ready;
    pop_data = fec_data;
    held_pending = armed && (fec_valid === 1'b1) && !ready;
    held_data = fec_data;
  end

  // Register reads through the request port, as the bridge's rx half makes them
  bit read_busy = 1'b0;

  task automatic read_register(logic [13:0] address, output logic [31:0] value, output bit answered);
    int wait_cycles;
    while (read_busy) @(posedge clk_free);
    read_busy = 1'b1;
    region_req[REGION_CONTROL] = 1'b1;
    req_valid = 1'b1;
    req_write = 1'b0;
    req_addr = address;
    wait_cycles = 0;
    answered = 1'b0;
    value = '0;
    while (!answered && wait_cycles < 400) begin
      @(posedge clk_free);
      #0.3;
      wait_cycles++;
      if (req_ack === 1'b1) begin
        answered = 1'b1;
        value = req_rdata;
      end
    end
    req_valid = 1'b0;
    region_req[REGION_CONTROL] = 1'b0;
    @(posedge clk_free);
    #0.3;
    read_busy = 1'b0;
  endtask

  task automatic check_registers(string when);
    logic [31:0] status;
    logic [31:0] dropped;
    bit answered_status;
    bit answered_dropped;
    read_register(STATUS_ADDRESS, status, answered_status);
    read_register(DROPPED_WORDS_ADDRESS, dropped, answered_dropped);
    if (!answered_status || !answered_dropped) begin
      fail("register", $sformatf("%s: no answer to a register read", when));
      return;
    end
    if (status !== {31'd0, overflow_expected}) begin
      fail("register", $sformatf("%s: STATUS %h, expected %h", when, status, {31'd0, overflow_expected}));
    end
    if (dropped !== 32'(dropped_expected)) begin
      fail("register", $sformatf("%s: DROPPED_WORDS %0d, expected %0d", when, dropped, dropped_expected));
    end

    // the read cleared what it returned
    if (!$isunknown(dropped)) dropped_expected -= int'(dropped);
  endtask

  // The access in the first cycle after a reset ends: a pop offered on host_clk and a
  // register read on rx_clk
  task automatic first_cycle_access(bit rx_side);
    fork
      begin
        @(posedge clk_host);
        #0.1;
        ready_forced = 1'b1;
        @(posedge clk_host);
        #0.1;
        ready_forced = 1'b0;
      end
      begin
        @(posedge clk_free);
        #0.3;
        if (!read_busy) first_cycle_reads++;
        check_registers($sformatf("first read after the %s reset", rx_side ? "rx" : "host"));
      end
    join_none
  endtask

  // Pins move 0.9 ps past a whole picosecond, so they never meet a clock edge or fall between
  // an edge and the bench's look at it 0.3 ps later
  function automatic realtime off_grid(realtime t);
    return $floor(t) + 0.9;
  endfunction

  task automatic reset_pulse(bit rx_side, realtime start);
    reset_event_t event_entry;
    realtime now;
    now = $realtime;
    if (start > now) #(start - now);
    event_entry.rx_side = rx_side;
    event_entry.asserted = $realtime;
    event_entry.released = $realtime + RESET_LENGTH;
    if (rx_side) begin
      event_entry.port_low_from = event_entry.asserted + 3 * rx_period + 4 * HOST_PERIOD + MARGIN;
      event_entry.frozen_from = event_entry.asserted + 3 * rx_period + MARGIN;
      event_entry.leave_by = event_entry.released + 3 * rx_period + MARGIN;
    end else begin
      event_entry.port_low_from = event_entry.asserted + 3 * HOST_PERIOD + MARGIN;
      event_entry.frozen_from = event_entry.asserted + 2 * HOST_PERIOD + 4 * rx_period + MARGIN;
      event_entry.leave_by = event_entry.released + 2 * HOST_PERIOD + 4 * rx_period + MARGIN;
    end
    event_entry.popped_after = 1'b0;
    events.push_back(event_entry);
    if (held_count(event_entry.asserted) >= 64) full_at_reset++;

    if (rx_side) rx_rst_n = 1'b0; else host_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (rx_side) begin
      rx_rst_n = 1'b1;
      dropped_expected = 0;
      overflow_expected = 1'b0;
    end else begin
      host_rst_n = 1'b1;
    end
    first_cycle_access(rx_side);
  endtask

  // Words that the write side may count as held at a time, taking each pop as seen up to four
  // rx_clk cycles late and each lost word as held until its reset ended
  function automatic int held_count(realtime t);
    int count;
    count = 0;
    foreach (settled[i]) begin
      if (settled[i].decided < t) begin
        if (settled[i].lost ? (t <= settled[i].lost_until) : (settled[i].popped > t - 4 * rx_period)) count++;
      end
    end
    foreach (expected[i]) begin
      if (expected[i].decided < t) count++;
    end
    return count;
  endfunction

  // Wait for a pointer to cross, then place the first reset edge an offset after it
  task automatic wait_transfer(bit pop_side);
    int waited;
    logic [6:0] start;
    waited = 0;
    start = pop_side ? rptr_gray : wptr_gray;
    while ((pop_side ? rptr_gray : wptr_gray) === start) begin
      if (pop_side) @(rptr_gray or posedge clk_free); else @(wptr_gray or posedge clk_free);
      if ((pop_side ? rptr_gray : wptr_gray) !== start) break;
      waited++;
      if (waited == 300) ready_percent = 70;
      if (waited == 3000) begin
        fail("stall", $sformatf("no %s pointer change in 3000 cycles", pop_side ? "read" : "write"));
        break;
      end
    end
  endtask

  // Settle every word of a case once the FIFO has drained, then check the drops
  task automatic settle_case();
    realtime now;
    now = $realtime;
    while (expected.size() > 0) begin
      word_t word;
      word = expected.pop_front();
      if (!excused(word, now)) begin
        fail("lost", $sformatf("word %0d of epoch %0d (%h), checked at %.1f ns, never delivered",
                               word.number, word.epoch, word.data, word.decided / 1000.0));
      end
      word.lost = 1'b1;
      word.lost_until = excuse_end(word, now);
      words_lost++;
      settled.push_back(word);
    end
    foreach (counted_drops[i]) begin
      int held;
      held = held_count(counted_drops[i]);
      if (held < 64) begin
        fail("counted", $sformatf("word_dropped at %.1f ns with at most %0d words held", counted_drops[i] / 1000.0, held));
      end
    end
    counted_drops.delete();
    settled.delete();
    events.delete();
  endtask

  typedef enum int {
    RX_ALONE,
    HOST_ALONE,
    BOTH,
    RX_THEN_HOST_CYCLE,
    RX_THEN_HOST_HALF,
    RX_THEN_HOST_LATE,
    HOST_THEN_RX_CYCLE,
    HOST_THEN_RX_HALF,
    HOST_THEN_RX_LATE
  } kind_t;

  localparam int KINDS = 9;
  localparam int RX_OFFSETS = 7;
  localparam int HOST_OFFSETS = 5;
  localparam int OFFSETS = RX_OFFSETS + HOST_OFFSETS;

  function automatic string kind_name(kind_t kind);
    case (kind)
      RX_ALONE: return "rx alone";
      HOST_ALONE: return "host alone";
      BOTH: return "both at once";
      RX_THEN_HOST_CYCLE: return "rx, host 1 ns later";
      RX_THEN_HOST_HALF: return "rx, host 20 ns later";
      RX_THEN_HOST_LATE: return "rx, host 39 ns later";
      HOST_THEN_RX_CYCLE: return $sformatf("host, rx %.3f ns later", rx_period / 1000.0);
      HOST_THEN_RX_HALF: return "host, rx 20 ns later";
      default: return "host, rx 39 ns later";
    endcase
  endfunction

  task automatic run_case(kind_t kind, bit pop_side, int offset_index);
    realtime start;
    realtime unit;
    realtime second;
    int      cycles;
    int      rates [5] = '{0, 5, 30, 70, 100};

    // random fill and pointer values by traffic
    input_mode = (random_range(MAIN_STREAM, 0, 3) == 0) ? INPUT_FULL : INPUT_STREAM;
    ready_percent = rates[random_range(MAIN_STREAM, 0, 4)];
    repeat (random_range(MAIN_STREAM, 40, 400)) @(posedge clk_free);
    if (!pop_side) input_mode = INPUT_STREAM;
    if (pop_side && ready_percent == 0) ready_percent = 50;

    // first reset edge in the chosen cycle of a pointer crossing
    wait_transfer(pop_side);
    unit = (offset_index < RX_OFFSETS) ? rx_period : HOST_PERIOD;
    cycles = (offset_index < RX_OFFSETS) ? offset_index : offset_index - RX_OFFSETS;
    start = off_grid($realtime + cycles * unit + random_range(MAIN_STREAM, 0, int'(unit) - 1));
    case (kind)
      RX_THEN_HOST_CYCLE: second = HOST_PERIOD;
      HOST_THEN_RX_CYCLE: second = rx_period;
      RX_THEN_HOST_HALF, HOST_THEN_RX_HALF: second = 20000.0;
      default: second = 39000.0;
    endcase
    ready_percent = rates[random_range(MAIN_STREAM, 1, 4)];

    case (kind)
      RX_ALONE: reset_pulse(1'b1, start);
      HOST_ALONE: reset_pulse(1'b0, start);
      BOTH: begin
        fork
          reset_pulse(1'b1, start);
          reset_pulse(1'b0, start);
        join
      end
      RX_THEN_HOST_CYCLE, RX_THEN_HOST_HALF, RX_THEN_HOST_LATE: begin
        fork
          reset_pulse(1'b1, start);
          reset_pulse(1'b0, start + second);
        join
      end
      default: begin
        fork
          reset_pulse(1'b0, start);
          reset_pulse(1'b1, start + second);
        join
      end
    endcase

    // traffic after the reset, then a drain
    repeat (random_range(MAIN_STREAM, 60, 300)) @(posedge clk_free);
    input_mode = INPUT_IDLE;
    ready_percent = 100;
    repeat (20) @(posedge clk_free);
    wait (!read_busy);
    repeat (250) @(posedge clk_host);
    #0.3;
    if (fec_valid !== 1'b0) fail("drain", "fec_valid high after the drain");
    settle_case();
    check_registers("after the drain");
  endtask

  // Sweep of the cases
  int kinds_done [KINDS];

  initial begin
    int case_order [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", case_limit));
    if ($test$plusargs("no_jitter")) jitter_on = 1'b0;
    void'($value$plusargs("rx_period_ps=%d", rx_period_ps));
    if (rx_period_ps < 100 || rx_period_ps > 5000) begin
      $display("tb_rx_fifo_reset: FAIL, rx_clk period %0d ps is outside 100 to 5000 ps", rx_period_ps);
      $error("tb_rx_fifo_reset failed");
      $finish;
    end
    rx_period = rx_period_ps;
    host_offset_seen = new[rx_period_ps];
    for (int i = 0; i < STREAMS; i++) begin
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * word64_t'(seed * STREAMS + i + 1);
      void'(next_random(i));
    end
    rx_phase = random_range(MAIN_STREAM, 0, rx_period_ps - 1);
    host_phase = random_range(MAIN_STREAM, 0, int'(HOST_PERIOD) - 1) + 0.5;
    hclk_phase = random_range(MAIN_STREAM, 0, int'(HCLK_PERIOD) - 1) + 0.4;
    $display("tb_rx_fifo_reset: seed %0d, rx_clk %0d ps, phases rx_clk %.1f ps, host_clk %.1f ps, hclk %.1f ps, late sampling %s",
             seed, rx_period_ps, rx_phase, host_phase, hclk_phase, jitter_on ? "on" : "off");
    clocks_started = 1'b1;

    // power-up: every reset held for the minimum
    #(off_grid(RESET_LENGTH + 1000.0));
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge clk_host);
    #0.3;
    armed = 1'b1;
    expected.delete();
    settled.delete();
    counted_drops.delete();
    dropped_expected = 0;
    overflow_expected = 1'b0;

    for (int i = 0; i < KINDS * 2 * OFFSETS; i++) case_order.push_back(i);
    for (int i = case_order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(MAIN_STREAM, 0, i);
      swap = case_order[i];
      case_order[i] = case_order[j];
      case_order[j] = swap;
    end
    if (case_limit > 0 && case_limit < case_order.size()) case_order = case_order[0:case_limit-1];

    foreach (case_order[n]) begin
      kind_t kind;
      bit    pop_side;
      int    offset_index;
      kind = kind_t'(case_order[n] / (2 * OFFSETS));
      pop_side = (case_order[n] / OFFSETS) % 2;
      offset_index = case_order[n] % OFFSETS;
      case_number = n + 1;
      case_name = $sformatf("%s, %0d %s cycles after a %s pointer change", kind_name(kind),
                            offset_index < RX_OFFSETS ? offset_index : offset_index - RX_OFFSETS,
                            offset_index < RX_OFFSETS ? "rx_clk" : "host_clk", pop_side ? "read" : "write");
      host_alone_case = (kind == HOST_ALONE);
      run_case(kind, pop_side, offset_index);
      kinds_done[kind]++;
      if (case_number % 24 == 0 || case_number == case_order.size()) begin
        $display("tb_rx_fifo_reset: %0d of %0d cases, %0d words delivered, %0d lost to resets, %0d counted drops, %0d errors",
                 case_number, case_order.size(), words_delivered, words_lost, words_counted, errors);
      end
    end

    $display("tb_rx_fifo_reset: resets with the FIFO full %0d, read pointer jumps %0d, late samples %0d, torn samples %0d",
             full_at_reset, gray_jumps, late_bits, torn_samples);
    $display("tb_rx_fifo_reset: torn read pointers in host resets alone %0d, taken by the room check outside reset %0d",
             torn_host_alone, torn_taken);
    $display("tb_rx_fifo_reset: writes in the first cycle after the write side's reset %0d, reads in the first cycle %0d",
             first_cycle_writes, first_cycle_reads);
    $display("tb_rx_fifo_reset: host_clk rose at %0d of the %0d picoseconds of the rx_clk cycle",
             host_offsets(), rx_period_ps);
    if (case_limit == 0) begin
      if (host_offsets() < rx_period_ps) begin
        fail("coverage", $sformatf("host_clk met only %0d of %0d rx_clk phases", host_offsets(), rx_period_ps));
      end
      if (full_at_reset == 0 || gray_jumps == 0 || words_counted == 0 || words_lost == 0 || first_cycle_writes == 0
          || (jitter_on && torn_samples == 0)) begin
        fail("coverage", "a case of the sweep was not reached");
      end
    end
    if (errors == 0) begin
      $display("tb_rx_fifo_reset: PASS");
    end else begin
      string line;
      line = "";
      foreach (failures[check]) line = {line, $sformatf(" %s %0d", check, failures[check])};
      $display("tb_rx_fifo_reset: failed checks:%s", line);
      $display("tb_rx_fifo_reset: FAIL, %0d errors", errors);
      $error("tb_rx_fifo_reset failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400.0e6);
    fail("watchdog", "the run outlived 400 us");
    $display("tb_rx_fifo_reset: FAIL, %0d errors", errors);
    $error("tb_rx_fifo_reset failed");
    $finish;
  end

endmodule

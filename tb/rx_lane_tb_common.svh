// Resets, initialization, pauses and model bookkeeping

  localparam int PAUSE_WORDS = 16;
  localparam int PAUSE_IDLE = 240;

  int nb_page [2][128];
  int gain_page [2][128];
  bit use_page1 = 0;
  bit tail_taps = 0;

  // watched words and the values the model gave them after each symbol
  int watch_kind [$];
  int watch_lane [$];
  int watch_tap [$];
  int watch_index [$];
  bit [45:0] watch_history [16][$];

  function automatic bit [45:0] model_word(int kind, int lane, int tap, int index);
    case (kind)
      KIND_COEF: return model.coef[lane][tap][index];
      KIND_STATE: return model.state[lane][index];
      default: return model.errpow[lane][index];
    endcase
  endfunction

  function automatic void set_model_word(int kind, int lane, int tap, int index, bit [45:0] value);
    case (kind)
      KIND_COEF: model.coef[lane][tap][index] = value;
      KIND_STATE: model.commit_state(lane, index, value);
      default: model.errpow[lane][index] = value;
    endcase
  endfunction

  function automatic void watch(int kind, int lane, int tap, int index);
    int slot;
    slot = watch_kind.size();
    if (slot >= 16) return;
    watch_kind.push_back(kind);
    watch_lane.push_back(lane);
    watch_tap.push_back(tap);
    watch_index.push_back(index);
    watch_history[slot].delete();
    watch_history[slot].push_back(model_word(kind, lane, tap, index));
  endfunction

  function automatic void unwatch_all();
    watch_kind.delete();
    watch_lane.delete();
    watch_tap.delete();
    watch_index.delete();
  endfunction

  // Record a symbol that the model has just processed.
  function automatic void note_symbol();
    string message;
    symbols_processed = model.symbol_end_bit.size();
    symbol_events++;
    words_at_symbol = words_taken;
    message = expect_stream.add_symbol();
    if (message != "") fail(message);
    foreach (watch_kind[slot]) begin
      watch_history[slot].push_back(model_word(watch_kind[slot], watch_lane[slot], watch_tap[slot], watch_index[slot]));
      if (watch_history[slot].size() > 12) void'(watch_history[slot].pop_front());
    end
    symbol_hook();
  endfunction

  // resets

  // Delay from now after which a pulse of this length ends in the middle of a clock cycle.
  function automatic realtime align_release(realtime length, realtime last_edge, realtime period);
    real x;
    x = (0.5 * period - ($realtime - last_edge) - length) / period;
    x = x - $floor(x);
    return x * period;
  endfunction

  task automatic assert_rx_reset();
    rx_rst_n = 0;
    fec_hold_check = 1;
  endtask

  // The model restarts its count and stream when the lane leaves reset.
  task automatic release_rx_reset();
    rx_rst_n = 1;
    model.rx_reset();
    expect_stream.reset();
    source.restart();
    symbols_processed = 0;
    words_taken = 0;
    if (fec_armed) check(!fec_valid, "fec_valid high at the end of an rx reset");
    fec_hold_check = 0;
  endtask

  task automatic rx_reset_pulse(realtime length);
    #(align_release(length, rx_edge_time, rx_period));
    assert_rx_reset();
    #length;
    release_rx_reset();
  endtask

  // Words that a host reset may lose: those not yet popped and those made before it ends.
  longint host_reset_loss_limit = 0;
  longint host_reset_made = 0;

  task automatic assert_host_reset();
    host_reset_loss_limit = expect_stream.word.size();
    host_reset_made = expect_stream.words_made;
    host_rst_n = 0;
    fec_hold_check = 1;
    reset_skip = 1;
    reset_skip_ends = 0;
  endtask

  task automatic release_host_reset();
    host_reset_loss_limit += expect_stream.words_made - host_reset_made;
    host_rst_n = 1;
    if (fec_armed) check(!fec_valid, "fec_valid high at the end of a host reset");
    fec_hold_check = 0;
    reset_skip_ends = 1;
  endtask

  task automatic host_reset_pulse(realtime length);
    #(align_release(length, host_edge_time, HOST_PERIOD));
    assert_host_reset();
    #length;
    release_host_reset();
  endtask

  // hresetn falls just after an hclk edge and the master releases it just after another.
  task automatic hreset_pulse(int cycles, bit shared = 0);
    @(posedge hclk);
    #AHB_DELAY;
    hresetn = 0;
    hreset_hold = cycles;
    shared_after_reset = shared;
    wait (hresetn);
  endtask

  function automatic bit clear_of_edge(realtime t, realtime last_edge, realtime period);
    real phase;
    phase = (t - last_edge) / period;
    phase = phase - $floor(phase);
    return phase > 0.15 && phase < 0.85;
  endfunction

  // Assert all three resets together for a whole number of hclk cycles, released at one instant.
  task automatic all_reset_pulse(int cycles);
    realtime release_time;
    forever begin
      @(posedge hclk);
      release_time = $realtime + AHB_DELAY + cycles * AHB_PERIOD;
      if (clear_of_edge(release_time, rx_edge_time, rx_period) && clear_of_edge(release_time, host_edge_time, HOST_PERIOD)
          && clear_of_edge($realtime + AHB_DELAY, rx_edge_time, rx_period))
        break;
    end
    #AHB_DELAY;
    assert_rx_reset();
    assert_host_reset();
    hresetn = 0;
    hreset_hold = cycles;
    #(cycles * AHB_PERIOD);
    release_rx_reset();
    release_host_reset();
    wait (hresetn);
  endtask

  bit lane_powered = 0;

  task automatic power_up();
    lane_powered = 1;
    hreset_hold = 24;
    #61ns;
    @(negedge host_clk);
    host_rst_n = 1;
    @(negedge rx_clk);
    release_rx_reset();
    wait (hresetn);
    // let hclk see the end of the rx reset, which takes up to six cycles
    repeat (8) @(posedge hclk);
    ahb_armed = 1;
    fec_armed = 1;
  endtask

  // pauses

  task automatic rx_wait(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // Hold adc_valid low until the words in the lane's input are settled and, for PAUSE_IDLE,
  // until every started symbol has been written back.
  task automatic pause_adc(int settle);
    longint held;
    adc_hold = 1;
    held = rx_cycle;
    while (rx_cycle < held + PAUSE_WORDS || rx_cycle < model.last_start + settle) @(posedge rx_clk);
  endtask

  task automatic resume_adc();
    @(posedge rx_clk);
    adc_hold = 0;
  endtask

  task automatic stream_symbols(int count);
    longint target;
    target = symbol_events + count;
    while (symbol_events < target) @(posedge rx_clk);
  endtask

  // Wait until every expected word has come out of the FEC port.
  task automatic drain(string what);
    pause_adc(PAUSE_IDLE);
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 400 && expect_stream.word.size() > 0; i++) @(posedge host_clk);
    repeat (20) @(posedge host_clk);
    check(expect_stream.word.size() == 0, $sformatf("%s: %0d expected FEC words never came (first is word %0d)", what,
                                                     expect_stream.word.size(),
                                                     expect_stream.word.size() > 0 ? expect_stream.index[0] : 0));
  endtask

  // register writes with the model beside them

  task automatic set_lane_ctrl(bit enable, bit freeze);
    pause_adc(freeze == model.freeze ? PAUSE_WORDS : PAUSE_IDLE);
    write_ok(LANE_CTRL, {30'd0, freeze, enable});
    model.set_lane_enable(enable);
    model.freeze = freeze;
    resume_adc();
  endtask

  task automatic set_offset(int value);
    pause_adc(PAUSE_WORDS);
    write_ok(OFFSET, 32'(value));
    model.write_offset(value);
    resume_adc();
  endtask

  task automatic set_step(int value);
    pause_adc(PAUSE_IDLE);
    write_ok(STEP, 32'(value));
    model.set_step(value);
    resume_adc();
  endtask

  task automatic request_swap();
    pause_adc(PAUSE_WORDS);
    write_ok(BIT_SWAP, 32'd1);
    model.request_swap();
    resume_adc();
  endtask

  task automatic check_counters(string what);
    bit [31:0] data;
    pause_adc(PAUSE_IDLE);
    expect_register(SYMBOL_COUNT, 32'(model.read_symbol_count()), {what, ": SYMBOL_COUNT"});
    expect_register(DROPPED_SYMBOLS, 32'(model.read_dropped_symbols()), {what, ": DROPPED_SYMBOLS"});
    expect_register(BIT_SWAP, {30'd0, model.active_page, model.swap_pending}, {what, ": BIT_SWAP"});
    resume_adc();
  endtask

  // Compare a 46-bit word with the model while nothing is in flight.
  task automatic expect_word(int kind, int lane, int tap, int index, string what);
    bit [45:0] value;
    read46(word_address(kind, lane, tap, index), value);
    check(value == model_word(kind, lane, tap, index),
          $sformatf("%s: %s lane %0d tap %0d index %0d (tone %0d) reads %h, model %h", what, kind_name(kind), lane, tap,
                    index, tone_of(lane, index), value, model_word(kind, lane, tap, index)));
  endtask

  // initialization

  function automatic ahb_item write_item(bit [15:0] addr, bit [31:0] data);
    ahb_item item = new(addr, 1, data);
    return item;
  endfunction

  // Tables for every tone; coefficients, state and error power only for the tones that carry bits.
  // The high halves share one low half, which the write holding register keeps between commits.
  // With tail_taps set, taps 1 and up start small but not zero, from a low half that gives a
  // multiplier value of 5 on the real part and each tone its own high half.
  task automatic init_lane(bit all_tones);
    ahb_item items [$];
    bit [45:0] unity;
    bit [31:0] tail_low;
    bit [13:0] tail_high;
    bit used [4][32];
    unity = model.make_coef(COEF_UNITY, 0);
    tail_low = tail_taps ? {9'b01_0000000, 23'(5 << 7)} : 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        int tone;
        tone = tone_of(lane, c);
        used[lane][c] = all_tones || nb_page[0][tone] != 0 || (use_page1 && nb_page[1][tone] != 0);
        for (int page = 0; page < (use_page1 ? 2 : 1); page++) begin
          model.table_word[lane][32 * page + c] = model.make_table(gain_page[page][tone], nb_page[page][tone]);
          items.push_back(write_item(table_address(lane, page, c), {11'd0, model.table_word[lane][32 * page + c]}));
        end
      end
    end
    items.push_back(write_item(coef_address(0, 0, 0), unity[31:0]));
    foreach (used[lane, c]) begin
      if (!used[lane][c]) continue;
      model.coef[lane][0][c] = unity;
      items.push_back(write_item(coef_address(lane, 0, c) + 16'd4, {18'd0, unity[45:32]}));
    end
    items.push_back(write_item(coef_address(0, 1, 0), tail_low));
    foreach (used[lane, c]) begin
      if (!used[lane][c]) continue;
      for (int tap = 1; tap < TAPS; tap++) begin
        tail_high = tail_taps ? 14'(rng.range(-2, 2)) : 14'd0;
        model.coef[lane][tap][c] = {tail_high, tail_low};
        items.push_back(write_item(coef_address(lane, tap, c) + 16'd4, {18'd0, tail_high}));
      end
    end
    if (tail_low != 0) items.push_back(write_item(coef_address(0, 1, 0), 32'd0));
    foreach (used[lane, c]) begin
      if (!used[lane][c]) continue;
      model.state[lane][c] = '0;
      model.errpow[lane][c] = '0;
      items.push_back(write_item(state_address(lane, c) + 16'd4, 32'd0));
      items.push_back(write_item(errpow_address(lane, c) + 16'd4, 32'd0));
    end
    ahb_batch(items, "initialization");
  endtask

  // Load every tone but 0 with 2 to 6 bits, or only the first eight indices of each lane.
  function automatic void choose_loading(bit all_tones);
    foreach (nb_page[page, tone]) begin
      nb_page[page][tone] = 0;
      gain_page[page][tone] = GAIN_NOMINAL;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        int tone;
        tone = tone_of(lane, c);
        if (tone == 0 || (!all_tones && c >= 8)) continue;
        nb_page[0][tone] = rng.percent(70) ? rng.range(4, 6) : rng.range(2, 3);
      end
    end
    foreach (source.bits[tone]) source.bits[tone] = nb_page[0][tone];
  endfunction

  // Power up, load the lane and start the traffic.
  // A later start resets all three domains in place of the power-up.
  task automatic start_lane(bit all_tones, int step, bit freeze);
    adc_streaming = 0;
    if (lane_powered) begin
      all_reset_pulse(24);
      repeat (8) @(posedge hclk);
    end else begin
      power_up();
    end
    choose_loading(all_tones);
    init_lane(all_tones);
    if (step != 'h88) begin
      write_ok(STEP, 32'(step));
      model.set_step(step);
    end
    adc_streaming = 1;
    set_lane_ctrl(1, freeze);
  endtask

// Runs of the host against the adaptation loop, and of the bit swap

  // Largest change of one 23-bit or 19-bit part in one update at a step of 8: (|er| + |ei|) >>> 8.
  localparam int UPDATE_BOUND = 320;
  localparam longint POWER_BOUND = 64'd3200000000;

  task automatic wait_phase(int phase);
    while ((((rx_cycle - model.last_start) % 36) + 36) % 36 != phase) @(posedge rx_clk);
  endtask

  function automatic int part(bit [45:0] word, int kind, int which);
    if (kind == KIND_COEF) return which == 0 ? int'($signed(word[22:0])) : int'($signed(word[45:23]));
    return which == 0 ? int'($signed(word[18:0])) : int'($signed(word[37:19]));
  endfunction

  function automatic longint distance(int a, int b);
    return (a > b) ? longint'(a) - b : longint'(b) - a;
  endfunction

  // A streaming read must return one of the values the model gave the word lately.
  task automatic read_watched(int slot, string what);
    bit [45:0] value;
    read46(word_address(watch_kind[slot], watch_lane[slot], watch_tap[slot], watch_index[slot]), value);
    check_watched(slot, value, what);
  endtask

  function automatic void check_watched(int slot, bit [45:0] value, string what);
    bit found;
    found = 0;
    foreach (watch_history[slot][i]) if (watch_history[slot][i] == value) found = 1;
    if (!found)
      fail($sformatf("%s: %s lane %0d tap %0d index %0d read %h, not one of the %0d latest values (newest %h)", what,
                     kind_name(watch_kind[slot]), watch_lane[slot], watch_tap[slot], watch_index[slot], value,
                     watch_history[slot].size(), watch_history[slot][watch_history[slot].size() - 1]));
  endfunction

  task automatic pick_loaded(output int lane, output int c);
    do begin
      lane = rng.below(4);
      c = rng.below(8);
    end while (nb_page[0][tone_of(lane, c)] == 0);
  endtask

  // Take the words of a tone from the lane into the model while nothing is in flight.
  task automatic resync_tone(int lane, int c);
    bit [45:0] value;
    for (int tap = 0; tap < TAPS; tap++) begin
      read46(coef_address(lane, tap, c), value);
      model.coef[lane][tap][c] = value;
    end
    read46(state_address(lane, c), value);
    model.state[lane][c] = value;
    read46(errpow_address(lane, c), value);
    model.errpow[lane][c] = value;
  endtask

  task automatic run_host();
    int lane;
    int c;
    int tap;
    int seeded_lane [$];
    int seeded_index [$];
    bit [45:0] value;
    bit [45:0] seed_value;
    bit [45:0] readback;
    longint events_before;
    longint bound;
    bit [45:0] previous;
    bit below_seen;
    bit above_seen;
    deadline = 120us;
    start_lane(0, 'h88, 0);
    stream_symbols(3);

    // streaming reads with adaptation on, at every symbol phase
    for (int i = 0; i < 8; i++) begin
      pick_loaded(lane, c);
      watch(i % 3, lane, rng.below(TAPS), c);
    end
    // the lane writes a symbol back up to four symbols after the model has processed it
    stream_symbols(5);
    for (int i = 0; i < 36; i++) begin
      wait_phase((i * 13) % 36);
      read_watched(i % 8, "read while adapting");
    end
    unwatch_all();

    // seeds against adaptation: these tones are left out of the stream check until resynchronized
    $display("%0.0f ns: seeds against adaptation", $realtime);
    for (int i = 0; i < 6; i++) begin
      pick_loaded(lane, c);
      seeded_lane.push_back(lane);
      seeded_index.push_back(c);
      expect_stream.taint[lane][c] = 1;
    end
    rx_wait(PAUSE_IDLE);
    foreach (seeded_lane[i]) begin
      lane = seeded_lane[i];
      c = seeded_index[i];
      for (int kind = 0; kind < 3; kind++) begin
        tap = (kind == KIND_COEF) ? rng.below(TAPS) : 0;
        value = model_word(kind, lane, tap, c);
        if (kind == KIND_COEF) seed_value = model.make_coef(part(value, kind, 0) > 0 ? -(1 << 20) : (1 << 20),
                                                             part(value, kind, 1) > 0 ? -(1 << 20) : (1 << 20));
        else if (kind == KIND_STATE) seed_value = model.make_state(part(value, kind, 0) > 0 ? -(1 << 16) : (1 << 16),
                                                                    part(value, kind, 1) > 0 ? -(1 << 16) : (1 << 16), 0, 0);
        else seed_value = 46'(1) << 44;
        wait_phase((6 * i + 2 * kind) % 36);
        events_before = symbol_events;
        write46(word_address(kind, lane, tap, c), seed_value);
        read46(word_address(kind, lane, tap, c), readback);
        bound = (symbol_events - events_before + 2) * ((kind == KIND_ERRPOW) ? POWER_BOUND : UPDATE_BOUND);
        if (kind == KIND_ERRPOW) begin
          check(readback >= seed_value && readback <= seed_value + bound,
                $sformatf("error power seed %h of lane %0d index %0d lost (reads %h)", seed_value, lane, c, readback));
          write46(word_address(kind, lane, tap, c), '0);
          read46(word_address(kind, lane, tap, c), readback);
          check(readback <= bound, $sformatf("error power clear of lane %0d index %0d lost (reads %h)", lane, c, readback));
        end else begin
          check(distance(part(readback, kind, 0), part(seed_value, kind, 0)) <= bound
                && distance(part(readback, kind, 1), part(seed_value, kind, 1)) <= bound,
                $sformatf("%s seed %h of lane %0d tap %0d index %0d lost against adaptation (reads %h)", kind_name(kind),
                          seed_value, lane, tap, c, readback));
        end
      end
    end
    pause_adc(PAUSE_IDLE);
    foreach (seeded_lane[i]) resync_tone(seeded_lane[i], seeded_index[i]);
    expect_stream.clear_taint();
    resume_adc();
    stream_symbols(2);

    // with freeze on, seeds that leave the multiplier values alone read back exactly
    $display("%0.0f ns: with freeze on", $realtime);
    set_lane_ctrl(1, 1);
    seeded_lane.delete();
    seeded_index.delete();
    for (int i = 0; i < 18; i++) begin
      pick_loaded(lane, c);
      wait_phase((2 * i + 1) % 36);
      if (i % 3 == 2) begin
        write46(errpow_address(lane, c), '0);
        read46(errpow_address(lane, c), readback);
        check(readback <= 3 * POWER_BOUND, $sformatf("error power clear of lane %0d index %0d lost (reads %h)", lane, c, readback));
        seeded_lane.push_back(lane);
        seeded_index.push_back(c);
        continue;
      end
      tap = rng.below(TAPS);
      if (i % 3 == 0) begin
        seed_value = model.coef[lane][tap][c];
        seed_value[6:0] = 7'(rng.below(128));
        seed_value[29:23] = 7'(rng.below(128));
        write46(coef_address(lane, tap, c), seed_value);
        model.coef[lane][tap][c] = seed_value;
        read46(coef_address(lane, tap, c), readback);
        check(readback == seed_value, $sformatf("frozen coefficient lane %0d tap %0d index %0d seeded %h, reads %h", lane,
                                                tap, c, seed_value, readback));
      end else begin
        seed_value = model.state[lane][c];
        seed_value[2:0] = 3'(rng.below(8));
        seed_value[21:19] = 3'(rng.below(8));
        seed_value[45:38] = 8'(rng.next());
        write46(state_address(lane, c), seed_value);
        model.commit_state(lane, c, seed_value);
        read46(state_address(lane, c), readback);
        check(readback[37:0] == seed_value[37:0], $sformatf("frozen tone state lane %0d index %0d seeded %h, reads %h",
                                                            lane, c, seed_value, readback));
      end
    end
    pause_adc(PAUSE_IDLE);
    foreach (seeded_lane[i]) begin
      read46(errpow_address(seeded_lane[i], seeded_index[i]), readback);
      model.errpow[seeded_lane[i]][seeded_index[i]] = readback;
    end
    resume_adc();
    stream_symbols(2);

    // a low half alone changes nothing; the high half commits the whole word
    $display("%0.0f ns: a low half alone", $realtime);
    pick_loaded(lane, c);
    seed_value = model.make_coef(COEF_UNITY - (1 << 18) + rng.below(1 << 16), rng.range(-(1 << 17), 1 << 17));
    wait_phase(rng.below(36));
    write_ok(coef_address(lane, 0, c), seed_value[31:0]);
    read46(state_address(lane, c), readback);
    stream_symbols(3);
    pause_adc(PAUSE_IDLE);
    write_ok(coef_address(lane, 0, c) + 16'd4, {18'd0, seed_value[45:32]});
    model.coef[lane][0][c] = seed_value;
    resume_adc();
    stream_symbols(3);
    expect_word(KIND_COEF, lane, 0, c, "coefficient committed by its high half");

    // A tone state commit to an idle, enabled lane writes b and keeps the decision. With no tone in
    // flight the slicer has to read the decision itself before it writes.
    $display("%0.0f ns: tone state commits to an idle lane", $realtime);
    pause_adc(PAUSE_IDLE);
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      do c = rng.below(8); while (nb_page[0][tone_of(lane_index, c)] == 0);
      value = model.state[lane_index][c];
      seed_value = value;
      seed_value[2:0] = 3'(rng.below(8));
      seed_value[21:19] = 3'(rng.below(8));
      seed_value[45:38] = ~value[45:38];
      write46(state_address(lane_index, c), seed_value);
      model.commit_state(lane_index, c, seed_value);
      read46(state_address(lane_index, c), readback);
      check(readback == model.state[lane_index][c],
            $sformatf("tone state lane %0d index %0d committed %h with the lane idle reads %h, expected %h", lane_index,
                      c, seed_value, readback, model.state[lane_index][c]));
    end
    resume_adc();
    stream_symbols(2);

    // error power preset just below 2^32 and polled across the carry
    $display("%0.0f ns: error power preset", $realtime);
    pause_adc(PAUSE_IDLE);
    pick_loaded(lane, c);
    watch(KIND_ERRPOW, lane, 0, c);
    resume_adc();
    stream_symbols(2);
    pause_adc(PAUSE_IDLE);
    bound = longint'(watch_history[0][watch_history[0].size() - 1] - watch_history[0][watch_history[0].size() - 2]);
    if (bound < 64) bound = 64;
    if (bound > (64'd1 << 30)) bound = 64'd1 << 30;
    seed_value = (46'(1) << 32) - 46'(3 * bound);
    write46(errpow_address(lane, c), seed_value);
    model.errpow[lane][c] = seed_value;
    unwatch_all();
    watch(KIND_ERRPOW, lane, 0, c);
    resume_adc();
    previous = seed_value;
    below_seen = 0;
    above_seen = 0;
    for (int i = 0; i < 16; i++) begin
      wait_phase(rng.below(36));
      read46(errpow_address(lane, c), readback);
      check(readback >= previous, $sformatf("error power went back from %h to %h", previous, readback));
      previous = readback;
      if (readback < (46'(1) << 32)) below_seen = 1;
      else above_seen = 1;
      check_watched(0, readback, "error power poll");
    end
    check(below_seen && above_seen, $sformatf("the polls did not straddle 2^32 (last %h, step %0d)", previous, bound));
    unwatch_all();

    // error power saturates
    pause_adc(PAUSE_IDLE);
    seed_value = 46'h3FFF_FFFF_FFFF - 46'(rng.below(64));
    write46(errpow_address(lane, c), seed_value);
    model.errpow[lane][c] = seed_value;
    resume_adc();
    stream_symbols(2);
    pause_adc(PAUSE_IDLE);
    read46(errpow_address(lane, c), readback);
    check(readback == 46'h3FFF_FFFF_FFFF, $sformatf("error power preset to %h reads %h, not saturated", seed_value, readback));
    expect_word(KIND_ERRPOW, lane, 0, c, "saturated error power");
    resume_adc();
    drain("host");
    check_counters("host");
  endtask

  // Request a swap between two symbol starts while the words keep coming; the word that
  // completes the next symbol waits only if the write is still open.
  task automatic request_swap_streaming();
    while (rx_cycle < model.last_start + 12 || rx_cycle > model.last_start + 20) @(posedge rx_clk);
    hold_before_completion = 1;
    write_ok(BIT_SWAP, 32'd1);
    model.request_swap();
    hold_before_completion = 0;
  endtask

  task automatic run_swap();
    int dark [$];
    int lane;
    int c;
    int tone;
    deadline = 100us;
    power_up();
    choose_loading(0);

    // dark tones carry no bits on page 0 and two on page 1; page 1 moves other tones too
    while (dark.size() < 6) begin
      pick_loaded(lane, c);
      tone = tone_of(lane, c);
      if (!(tone inside {dark})) dark.push_back(tone);
    end
    foreach (nb_page[0][k]) begin
      nb_page[1][k] = nb_page[0][k];
      gain_page[1][k] = gain_page[0][k];
      if (nb_page[0][k] != 0 && rng.percent(50)) begin
        nb_page[1][k] = (nb_page[0][k] == 6) ? 5 : nb_page[0][k] + 1;
        gain_page[1][k] = GAIN_NOMINAL - rng.below(4096);
      end
    end
    foreach (dark[i]) begin
      nb_page[0][dark[i]] = 0;
      nb_page[1][dark[i]] = 2;
      source.bits[dark[i]] = 2;
      decode_only[dark[i]] = 1;
    end
    use_page1 = 1;
    init_lane(0);
    adc_streaming = 1;
    set_lane_ctrl(1, 0);
    stream_symbols(4);

    // tones without bits keep their coefficients with adaptation on
    pause_adc(PAUSE_IDLE);
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      for (int index = 0; index < 8; index++) begin
        bit [45:0] value;
        if (!(tone_of(lane_index, index) inside {dark})) continue;
        read46(coef_address(lane_index, 0, index), value);
        check(value == model.make_coef(COEF_UNITY, 0), $sformatf("tone %0d with no bits changed tap 0 to %h",
                                                                  tone_of(lane_index, index), value));
        read46(coef_address(lane_index, 1, index), value);
        check(value == 0, $sformatf("tone %0d with no bits changed tap 1 to %h", tone_of(lane_index, index), value));
        read46(state_address(lane_index, index), value);
        check(value[37:0] == 0, $sformatf("tone %0d with no bits changed its DFE coefficient (%h)",
                                          tone_of(lane_index, index), value));
      end
    end

    // a swap requested while idle waits for the next symbol start; a second request adds nothing
    write_ok(BIT_SWAP, 32'd1);
    model.request_swap();
    expect_register(BIT_SWAP, 32'd1, "BIT_SWAP pending while idle");
    write_ok(BIT_SWAP, 32'd1);
    model.request_swap();
    write_ok(BIT_SWAP, 32'd2);
    write_ok(BIT_SWAP, 32'd0);
    expect_register(BIT_SWAP, 32'd1, "BIT_SWAP after a second request and writes of 0 and 2");
    resume_adc();
    stream_symbols(1);
    check_counters("first swap");

    // the dark tones now decode what was sent
    decode_subset = 1;
    decode_check = 1;
    stream_symbols(4);
    decode_check = 0;
    $display("dark tones after the swap: %0d errors in %0d decisions", decode_errors, decode_tones);
    check(decode_tones >= 4 * dark.size() && decode_errors == 0, "tones given bits by the swap do not decode");

    // write the symbol count between two starts, which leaves it alone
    pause_adc(PAUSE_WORDS);
    write_ok(SYMBOL_COUNT, 32'd0);
    resume_adc();

    // load the inactive page while the slicer reads the active one
    for (int i = 0; i < 8; i++) begin
      bit [20:0] word;
      int page;
      pick_loaded(lane, c);
      page = !model.active_page;
      word = model.make_table(GAIN_NOMINAL - rng.below(8192), rng.range(1, 6));
      wait_phase(rng.below(36));
      write_ok(table_address(lane, page, c), {11'd0, word});
      model.table_word[lane][32 * page + c] = word;
      expect_register(table_address(lane, page, c), {11'd0, word}, "inactive table word written while streaming");
      expect_register(table_address(lane, !page, c), {11'd0, model.table_word[lane][32 * (1 - page) + c]},
                      "active table word read while streaming");
    end

    // swaps while streaming, each between two symbol starts
    for (int i = 0; i < 6; i++) begin
      request_swap_streaming();
      stream_symbols(1 + rng.below(2));
    end
    check_counters("swaps while streaming");
    for (int i = 0; i < 2; i++) begin
      request_swap();
      stream_symbols(2);
    end
    drain("swap");
    check_counters("swap");
  endtask

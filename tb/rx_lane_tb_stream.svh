// Runs on the data path: workload, offsets and gaps, FIFO

  bit decode_check = 0;
  int decode_tones = 0;
  int decode_errors = 0;
  bit decode_only [128] = '{default: 0};
  bit decode_subset = 0;

  // Compare the model's decisions with what the source sent, on tones loaded as sent.
  function automatic void symbol_hook();
    int m;
    int page;
    int tone;
    int nb;
    bit [45:0] word;
    if (!decode_check || words_taken % 36 != 0) return;
    m = int'(words_taken / 36) - 1;
    if (m < 0 || m >= source.sent.size()) return;
    page = model.active_page;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        tone = tone_of(lane, c);
        nb = bits_of(model.table_word[lane][32 * page + c]);
        if (nb == 0 || nb != source.bits[tone]) continue;
        if (decode_subset && !decode_only[tone]) continue;
        word = model.state[lane][c];
        decode_tones++;
        if (int'($signed(word[41:38])) != source.sent[m].level_re[tone]
            || int'($signed(word[45:42])) != source.sent[m].level_im[tone])
          decode_errors++;
      end
    end
  endfunction

  // Rx cycles a symbol, as the slope of the arrival time of each symbol's last word against
  // the symbol number. Symbols whose last bits sit at one place in their words form a class with
  // its own intercept, because their words wait equally long for the bits that complete them.
  task automatic report_throughput();
    real sum_index [int];
    real sum_time [int];
    int count [int];
    real numerator;
    real denominator;
    real deviation;
    longint word_index;
    int phase;
    int measured;
    measured = 0;
    foreach (expect_stream.end_bit[s]) begin
      word_index = (expect_stream.end_bit[s] - 1) / 64;
      if (!arrival.exists(word_index)) continue;
      phase = int'(expect_stream.end_bit[s] % 64);
      if (!count.exists(phase)) begin
        sum_index[phase] = 0.0;
        sum_time[phase] = 0.0;
        count[phase] = 0;
      end
      sum_index[phase] += s;
      sum_time[phase] += arrival[word_index] / rx_period;
      count[phase]++;
      measured++;
    end
    numerator = 0.0;
    denominator = 0.0;
    foreach (expect_stream.end_bit[s]) begin
      word_index = (expect_stream.end_bit[s] - 1) / 64;
      if (!arrival.exists(word_index)) continue;
      phase = int'(expect_stream.end_bit[s] % 64);
      deviation = s - sum_index[phase] / count[phase];
      numerator += deviation * (arrival[word_index] / rx_period - sum_time[phase] / count[phase]);
      denominator += deviation * deviation;
    end
    if (measured < 20 || denominator < 1.0) begin
      fail($sformatf("too few symbols reached the FEC port to measure (%0d)", measured));
      return;
    end
    $display("throughput measured over %0d symbols in %0d classes", measured, count.num());
    $display("FIGURE cycles_per_symbol %0.2f", numerator / denominator);
  endtask

  task automatic spot_check_words(int count, string what);
    for (int i = 0; i < count; i++) begin
      int lane;
      int c;
      lane = rng.below(4);
      c = rng.below(32);
      while (nb_page[0][tone_of(lane, c)] == 0) c = rng.below(32);
      expect_word(KIND_COEF, lane, rng.below(TAPS), c, what);
      expect_word(KIND_STATE, lane, 0, c, what);
      expect_word(KIND_ERRPOW, lane, 0, c, what);
    end
  endtask

  // The error power adds up every error, so it shows a z that is off by one step in any symbol.
  task automatic check_all_error_power(string what);
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        if (nb_page[0][tone_of(lane, c)] != 0) expect_word(KIND_ERRPOW, lane, 0, c, what);
      end
    end
  endtask

  task automatic run_workload();
    deadline = 120us;
    tail_taps = 1;
    start_lane(1, 'h88, 0);
    record_arrivals = 1;
    decode_check = 1;
    $display("FIGURE workload_start_ns %0.0f", $realtime / 1ns);
    stream_symbols(200);
    $display("FIGURE workload_end_ns %0.0f", $realtime / 1ns);
    report_throughput();
    drain("workload");
    check(words_skipped == 0, "FEC words skipped in the workload");
    $display("decisions: %0d tone errors in %0d", decode_errors, decode_tones);
    check(decode_tones > 5000 && decode_errors * 200 < decode_tones, "the lane does not decode the sent symbols");
    check_counters("workload");
    pause_adc(PAUSE_IDLE);
    spot_check_words(4, "workload");
    check_all_error_power("workload");
  endtask

  // offsets and gaps

  task automatic offset_step(int value, int phase, string what);
    int lane;
    int c;
    // probe an adapting tone before the write, so the symbols since the last write are checked
    pause_adc(PAUSE_IDLE);
    lane = rng.below(4);
    c = rng.below(8);
    if (nb_page[0][tone_of(lane, c)] == 0) c = (c + 1) % 8;
    expect_word(KIND_COEF, lane, 0, c, what);
    resume_adc();
    rx_wait(phase);
    pause_adc(PAUSE_WORDS);
    $display("OFFSET %0d -> %0d, %0d words after the last symbol was completed", model.offset, value,
             words_taken - words_at_symbol);
    set_offset(value);
    stream_symbols(1);
    check(model.last_frozen, {what, ": first symbol after the write not frozen in the model"});
    stream_symbols(1);
  endtask

  // Without a seed the run takes seeds 1 and 2 in turn, each from its own generator and a reset.
  task automatic run_offsets();
    if ($test$plusargs("seed=")) begin
      offsets_pass();
      return;
    end
    for (int pass = 1; pass <= 2; pass++) begin
      seed = pass;
      rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
      source = new(rng);
      $display("offsets with seed %0d", seed);
      offsets_pass();
    end
  endtask

  task automatic offsets_pass();
    int deltas [$];
    int value;
    int gap;
    deadline = $realtime + 80us;
    start_lane(0, 'h44, 0);
    stream_symbols(2);

    // steps of whole words and of samples, a subset a seed
    deltas = '{8, -8, 280, -280, 3, -5};
    for (int i = 0; i < 5; i++) begin
      value = 8 * rng.range(2, 34);
      deltas.push_back(rng.percent(50) ? value : -value);
    end
    deltas.push_back(rng.range(1, 7));
    deltas.push_back(-rng.range(1, 7));
    foreach (deltas[i]) begin
      value = (model.offset + deltas[i] + 288 * 4) % 288;
      offset_step(value, rng.below(36), $sformatf("offset step %0d", deltas[i]));
    end
    offset_step(model.offset, rng.below(36), "offset written with its own value");

    // offsets 100, 101 and back to 100
    offset_step(100, 5, "offset 100");
    offset_step(101, 17, "offset 101");
    offset_step(100, 30, "offset 100 again");

    // valid gaps at several symbol phases
    for (int i = 0; i < 8; i++) begin
      gap = (i == 0) ? 1 : (i == 1) ? 40 : rng.range(1, 40);
      rx_wait(rng.below(36));
      $display("gap of %0d cycles, %0d words after the last symbol was completed", gap, words_taken - words_at_symbol);
      adc_gap_left = gap;
      stream_symbols(1);
    end
    stream_symbols(2);
    drain("offsets");
    check_counters("offsets");
    check(model.dropped_symbols == 0, "the model dropped a symbol");
  endtask

  // FIFO

  task automatic run_fifo();
    int dropped;
    bit [31:0] data;
    longint popped_before;
    deadline = 80us;
    ready_mode = READY_NEVER;
    start_lane(0, 'h88, 0);

    // fill the FIFO and overrun it by a dozen words
    while (expect_stream.words_made < 76) @(posedge rx_clk);
    pause_adc(PAUSE_IDLE);
    rx_wait(20);
    dropped = int'(expect_stream.words_made) - 64;
    expect_register(DROPPED_WORDS, 32'(dropped), "DROPPED_WORDS after the overrun");
    expect_register(STATUS, 32'd1, "STATUS after the overrun");
    write_ok(STATUS, 32'd0);
    expect_register(STATUS, 32'd1, "STATUS after writing 0");
    write_ok(STATUS, 32'd1);
    expect_register(STATUS, 32'd0, "STATUS after writing 1");
    expect_register(DROPPED_WORDS, 32'd0, "DROPPED_WORDS after the read that cleared it");
    write_ok(DROPPED_WORDS, 32'h1234);
    expect_register(DROPPED_WORDS, 32'd0, "DROPPED_WORDS after a write");

    // exactly 64 words come out, then the port is empty
    popped_before = words_popped;
    ready_mode = READY_ALWAYS;
    repeat (100) @(posedge host_clk);
    check(words_popped - popped_before == 64, $sformatf("%0d words held by the full FIFO", words_popped - popped_before));
    check(!fec_valid, "fec_valid high with the FIFO empty");
    check(expect_stream.word.size() == dropped, $sformatf("%0d words left against %0d dropped",
                                                          expect_stream.word.size(), dropped));
    repeat (dropped) begin
      void'(expect_stream.word.pop_front());
      void'(expect_stream.mask.pop_front());
      void'(expect_stream.index.pop_front());
    end

    // stream on with the reader stalling at random
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    resume_adc();
    stream_symbols(30);
    ready_percent = 85;
    stream_symbols(10);
    drain("fifo");
    expect_register(DROPPED_WORDS, 32'd0, "DROPPED_WORDS after the random stalls");
    expect_register(STATUS, 32'd0, "STATUS after the random stalls");
    check_counters("fifo");
  endtask

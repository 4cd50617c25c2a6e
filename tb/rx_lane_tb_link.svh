// Runs of a clean 64-QAM link

  localparam int LINK_BITS = 6;
  localparam int LINK_TAIL_LIMIT = 300;

  bit link_check = 0;
  longint link_words = 0;
  longint link_wrong = 0;
  bit [63:0] link_expected [$];
  bit [63:0] link_partial = '0;
  int link_partial_bits = 0;

  // Lay out the bits of the oldest symbol sent, in the packer's order.
  function automatic void link_expect_symbol();
    sent_symbol levels;
    int tone;
    int data;
    levels = source.sent.pop_front();
    for (int c = 0; c < 32; c++) begin
      for (int lane = 0; lane < 4; lane++) begin
        tone = tone_of(lane, c);
        if (tone == 0) continue;
        data = (((levels.level_re[tone] + 7) / 2) << 3) | ((levels.level_im[tone] + 7) / 2);
        for (int b = 0; b < LINK_BITS; b++) begin
          link_partial[link_partial_bits] = data[b];
          link_partial_bits++;
          if (link_partial_bits == 64) begin
            link_expected.push_back(link_partial);
            link_partial_bits = 0;
          end
        end
      end
    end
  endfunction

  // Compare a word from the FEC port with the bits sent, apart from the model.
  function automatic void link_word(bit [63:0] data);
    bit [63:0] expected;
    while (link_expected.size() == 0 && source.sent.size() > 0) link_expect_symbol();
    if (link_expected.size() == 0) begin
      fail($sformatf("FEC word %h came before its symbol was sent", data));
      return;
    end
    expected = link_expected.pop_front();
    link_words++;
    if (data != expected) begin
      link_wrong++;
      if (link_wrong <= 3) $display("link: FEC word %0d is %h, sent %h", link_words - 1, data, expected);
    end
  endfunction

  // Sum the error power of every loaded tone while nothing is in flight.
  task automatic link_error_power(output longint total);
    bit [45:0] value;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        if (tone_of(lane, c) == 0) continue;
        read46(errpow_address(lane, c), value);
        check(value == model.errpow[lane][c], $sformatf("link: error power lane %0d index %0d reads %h, model %h", lane, c,
                                                        value, model.errpow[lane][c]));
        total += longint'(value);
      end
    end
  endtask

  // Report the error power of a stretch as the RMS error of one axis, in units of y (levels 2048 apart).
  function automatic void report_error_power(longint power, int symbols, string what);
    real mean;
    mean = real'(power) / (127.0 * symbols);
    $display("link: error power of %s %0d, RMS error a part %0.1f", what, power, $sqrt(mean / 2.0));
  endfunction

  // Load the channel's inverse into tap 0 of every tone, zero the rest, and start the stream.
  task automatic link_start(int step);
    link_source link;
    ahb_item items [$];
    real h_re;
    real h_im;
    real magnitude;
    int nb;
    int w_re;
    int w_im;
    bit [45:0] word;

    // reset all, or power up at the first phase
    adc_streaming = 0;
    if (lane_powered) begin
      all_reset_pulse(24);
      repeat (8) @(posedge hclk);
    end else begin
      power_up();
    end
    link = new(rng);
    source = link;
    link_expected.delete();
    link_partial_bits = 0;
    link_words = 0;
    link_wrong = 0;

    // tables, then tap 0 as whole words
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        nb = (tone_of(lane, c) == 0) ? 0 : LINK_BITS;
        model.table_word[lane][c] = model.make_table(LINK_GAIN, nb);
        items.push_back(write_item(table_address(lane, 0, c), {11'd0, model.table_word[lane][c]}));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        link.response(tone_of(lane, c), h_re, h_im);
        magnitude = h_re * h_re + h_im * h_im;
        w_re = rx_model::round_away(16384.0 * 128.0 * h_re / magnitude);
        w_im = rx_model::round_away(-16384.0 * 128.0 * h_im / magnitude);
        word = model.make_coef(w_re, w_im);
        model.coef[lane][0][c] = word;
        items.push_back(write_item(coef_address(lane, 0, c), word[31:0]));
        items.push_back(write_item(coef_address(lane, 0, c) + 16'd4, {18'd0, word[45:32]}));
      end
    end

    // The other words are zero, so they share one low half in the holding register.
    items.push_back(write_item(coef_address(0, 1, 0), 32'd0));
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        for (int tap = 1; tap < TAPS; tap++) begin
          model.coef[lane][tap][c] = '0;
          items.push_back(write_item(coef_address(lane, tap, c) + 16'd4, 32'd0));
        end
        model.state[lane][c] = '0;
        model.errpow[lane][c] = '0;
        items.push_back(write_item(state_address(lane, c) + 16'd4, 32'd0));
        items.push_back(write_item(errpow_address(lane, c) + 16'd4, 32'd0));
      end
    end
    ahb_batch(items, "link initialization");

    // step, offset 0 from reset, then enable ahead of the first sample
    write_ok(STEP, 32'(step));
    model.set_step(step);
    expect_register(OFFSET, 32'd0, "link: OFFSET after reset");
    set_lane_ctrl(1, 0);
    adc_streaming = 1;
  endtask

  // Run a number of symbols through the link and require every FEC word to carry the bits sent.
  task automatic link_phase(int step, int symbols, string what);
    longint power_start;
    longint power_late;
    longint power_end;
    longint words_due;
    bit [31:0] count;
    bit [45:0] value;
    int worst;
    int part_value;
    int probe [2] = '{3, 20};
    realtime started;
    deadline = $realtime + 60us + symbols * 40 * rx_period;
    started = $realtime;
    $display("link %s: %0d symbols at STEP %02h with %0d taps", what, symbols, step, TAPS);
    link_start(step);

    // error power of the first twelve symbols
    stream_symbols(12);
    pause_adc(PAUSE_IDLE);
    link_error_power(power_start);
    report_error_power(power_start, 12, "symbols 1 to 12");
    resume_adc();

    // run on, and take the error power of the last twelve as a difference
    stream_symbols(symbols - 24);
    pause_adc(PAUSE_IDLE);
    link_error_power(power_late);
    resume_adc();
    stream_symbols(12);
    drain(what);
    link_error_power(power_end);
    report_error_power(power_end - power_late, 12, $sformatf("symbols %0d to %0d", symbols - 11, symbols));

    // every symbol made its words
    read_ok(SYMBOL_COUNT, count);
    check(count == 32'(model.read_symbol_count()), $sformatf("link %s: SYMBOL_COUNT %0d against the model", what, count));
    check(count == 32'(symbols), $sformatf("link %s: %0d symbols processed of %0d", what, count, symbols));
    expect_register(DROPPED_SYMBOLS, 32'd0, {"link ", what, ": DROPPED_SYMBOLS"});
    words_due = longint'(count) * 127 * LINK_BITS / 64;
    check(link_words == words_due, $sformatf("link %s: %0d FEC words compared of %0d", what, link_words, words_due));
    check(source.clipped == 0, $sformatf("link %s: %0d samples clipped", what, source.clipped));

    // the tail taps stay near zero, since the zero pad leaves them nothing to cancel
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (probe[i]) begin
        int c;
        c = probe[i];
        for (int tap = 1; tap < TAPS; tap++) begin
          read46(coef_address(lane, tap, c), value);
          check(value == model.coef[lane][tap][c], $sformatf("link %s: lane %0d tap %0d index %0d reads %h, model %h", what,
                                                             lane, tap, c, value, model.coef[lane][tap][c]));
          for (int which = 0; which < 2; which++) begin
            part_value = part(value, KIND_COEF, which);
            if (part_value < 0) part_value = -part_value;
            if (part_value > worst) worst = part_value;
          end
        end
      end
    end
    if (TAPS > 1) $display("link %s: largest tail tap part %0d of 8 tones", what, worst);
    check(worst <= LINK_TAIL_LIMIT, $sformatf("link %s: a tail tap reached %0d, beyond %0d", what, worst, LINK_TAIL_LIMIT));

    $display("link %s: %0d wrong FEC words of %0d, %0.1f us simulated", what, link_wrong, link_words,
             ($realtime - started) / 1us);
    check(link_wrong == 0, $sformatf("link %s: %0d of %0d FEC words differ from the bits sent", what, link_wrong,
                                     link_words));
  endtask

  // A short fast phase at every tap count, then a long one at the reset step.
  task automatic run_link();
    link_check = 1;
    link_phase('hA8, 600, "fast step");
    link_phase('h88, (TAPS == 2) ? 2000 : 9000, "reset step");
  endtask

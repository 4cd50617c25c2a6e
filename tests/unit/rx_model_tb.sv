// Reference model self-test

module rx_model_tb;
  import rx_model_pkg::rx_model;

  localparam real PI = 3.14159265358979323846;
  localparam int TAPS = 6;
  localparam longint ONE_W = 64'd2097152;

  // Allow 6 units a part and 1.2 units rms against the exact transform. Every half() rounds
  // half up, which adds 0.25 a stage along the sum path, and the split adds two such paths, so
  // the low tones carry a bias up to about 2.5 units. Rounding noise adds about 0.8 units rms,
  // and 2,000 random full-scale inputs gave a worst part of 4.4 units.
  localparam real TOLERANCE_MAX = 6.0;
  localparam real TOLERANCE_RMS = 1.2;

  int passed = 0;
  int failed = 0;
  real worst_seen = 0.0;
  real rms_seen = 0.0;
  real cos_table[256];
  real sin_table[256];

  function void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", name);
    end
  endfunction

  function automatic real round_away(real value);
    if (value >= 0.0) return $floor(value + 0.5);
    return -$floor(-value + 0.5);
  endfunction

  function automatic int tone_at(int lane, int c);
    int p;
    p = 4 * (c / 2) + lane;
    if (c % 2 == 0) return p;
    return (p == 0) ? 64 : 128 - p;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Exact transform, half the 256-point DFT and a quarter at tone 0

  function automatic void exact_transform(input int f[256], output real xr[128], output real xi[128]);
    real sum_re, sum_im, dc, nyquist;
    for (int k = 1; k < 128; k++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int n = 0; n < 256; n++) begin
        sum_re += f[n] * cos_table[(k * n) & 255];
        sum_im -= f[n] * sin_table[(k * n) & 255];
      end
      xr[k] = sum_re / 2.0;
      xi[k] = sum_im / 2.0;
    end
    dc = 0.0;
    nyquist = 0.0;
    for (int n = 0; n < 256; n++) begin
      dc += f[n];
      nyquist += (n % 2 == 0) ? f[n] : -f[n];
    end
    xr[0] = dc / 4.0;
    xi[0] = nyquist / 4.0;
  endfunction

  function automatic void compare_transform(rx_model model, input int f[256], input string name);
    int xr[128];
    int xi[128];
    real er[128];
    real ei[128];
    real error, worst, error_power, signal_power, rms;
    model.transform(f, xr, xi);
    exact_transform(f, er, ei);
    worst = 0.0;
    error_power = 0.0;
    signal_power = 0.0;
    for (int k = 0; k < 128; k++) begin
      error = (xr[k] > er[k]) ? xr[k] - er[k] : er[k] - xr[k];
      if (error > worst) worst = error;
      error_power += (xr[k] - er[k]) ** 2;
      error = (xi[k] > ei[k]) ? xi[k] - ei[k] : ei[k] - xi[k];
      if (error > worst) worst = error;
      error_power += (xi[k] - ei[k]) ** 2;
      signal_power += er[k] ** 2 + ei[k] ** 2;
    end
    rms = $sqrt(error_power / 256.0);
    if (worst > worst_seen) worst_seen = worst;
    if (rms > rms_seen) rms_seen = rms;
    check(worst <= TOLERANCE_MAX, $sformatf("%s: worst error %.2f", name, worst));
    check(rms <= TOLERANCE_RMS, $sformatf("%s: rms error %.2f", name, rms));
    if (signal_power > 0.0)
      check(error_power / signal_power < 1.0e-4,
            $sformatf("%s: relative error %.2e", name, $sqrt(error_power / signal_power)));
  endfunction

  function automatic bit transform_is(rx_model model, input int f[256], input int want_re[128], input int want_im[128]);
    int xr[128];
    int xi[128];
    model.transform(f, xr, xi);
    for (int k = 0; k < 128; k++) if (xr[k] != want_re[k] || xi[k] != want_im[k]) return 0;
    return 1;
  endfunction

  // Twiddle tables and transform

  task automatic test_transform();
    rx_model model;
    int f[256];
    int want_re[128];
    int want_im[128];
    real exact;
    bit ok;

    $display("transform");
    model = new(TAPS);

    // check every table entry against the rounding rule
    ok = 1;
    for (int e = 0; e < 64; e++) begin
      exact = $cos(2.0 * PI * e / 128.0) * 16384.0;
      if (model.twiddle_re[e] != int'(round_away(exact))) ok = 0;
      exact = -$sin(2.0 * PI * e / 128.0) * 16384.0;
      if (model.twiddle_im[e] != int'(round_away(exact))) ok = 0;
    end
    check(ok, "W[e] rounded halves away from zero");
    ok = 1;
    for (int k = 0; k < 128; k++) begin
      exact = -$sin(2.0 * PI * k / 256.0) * 16384.0;
      if (model.split_re[k] != int'(round_away(exact))) ok = 0;
      exact = -$cos(2.0 * PI * k / 256.0) * 16384.0;
      if (model.split_im[k] != int'(round_away(exact))) ok = 0;
    end
    check(ok, "V[k] rounded halves away from zero");

    // compare with hand values
    check(model.twiddle_re[0] == 16384 && model.twiddle_im[0] == 0, "W[0]");
    check(model.twiddle_re[1] == 16364 && model.twiddle_im[1] == -804, "W[1]");
    check(model.twiddle_re[8] == 15137 && model.twiddle_im[8] == -6270, "W[8]");
    check(model.twiddle_re[16] == 11585 && model.twiddle_im[16] == -11585, "W[16]");
    check(model.twiddle_re[32] == 0 && model.twiddle_im[32] == -16384, "W[32]");
    check(model.twiddle_re[48] == -11585 && model.twiddle_im[48] == -11585, "W[48]");
    check(model.twiddle_re[63] == -16364 && model.twiddle_im[63] == -804, "W[63]");
    check(model.split_re[1] == -402 && model.split_im[1] == -16379, "V[1]");
    check(model.split_re[32] == -11585 && model.split_im[32] == -11585, "V[32]");
    check(model.split_re[64] == -16384 && model.split_im[64] == 0, "V[64]");
    check(model.split_re[127] == -402 && model.split_im[127] == 16379, "V[127]");

    // all zeros
    foreach (f[n]) f[n] = 0;
    foreach (want_re[k]) begin
      want_re[k] = 0;
      want_im[k] = 0;
    end
    check(transform_is(model, f, want_re, want_im), "zero input gives zero tones");

    // constants land in tone 0 only
    foreach (f[n]) f[n] = 100;
    want_re[0] = 6400;
    check(transform_is(model, f, want_re, want_im), "f = 100 gives X[0] = (6400, 0)");
    foreach (f[n]) f[n] = -256;
    want_re[0] = -16384;
    check(transform_is(model, f, want_re, want_im), "f = -256 gives X[0] = (-16384, 0)");

    // DC and Nyquist share tone 0
    foreach (f[n]) f[n] = (n % 2 == 0) ? 7 : 13;
    want_re[0] = 640;
    want_im[0] = -192;
    check(transform_is(model, f, want_re, want_im), "f = 10 - 3(-1)^n gives X[0] = (640, -192)");

    // an impulse rounds every quarter up
    foreach (f[n]) f[n] = 0;
    f[0] = 1;
    foreach (want_re[k]) begin
      want_re[k] = 1;
      want_im[k] = 0;
    end
    want_im[0] = 1;
    check(transform_is(model, f, want_re, want_im), "impulse gives X[k] = (1, 0), X[0] = (1, 1)");

    // random full-scale inputs
    for (int trial = 0; trial < 20; trial++) begin
      foreach (f[n]) f[n] = random_range(-256, 254);
      compare_transform(model, f, $sformatf("random input %0d", trial));
    end

    // single tones
    for (int index = 0; index < 8; index++) begin
      real phase;
      int tone;
      tone = (index * 37 + 1) % 128;
      phase = 2.0 * PI * $urandom_range(0, 999) / 1000.0;
      foreach (f[n]) f[n] = int'(round_away(250.0 * $cos(2.0 * PI * tone * n / 256.0 + phase)));
      compare_transform(model, f, $sformatf("tone %0d", tone));
    end
    foreach (f[n]) f[n] = (n % 2 == 0) ? 200 : -200;
    compare_transform(model, f, "Nyquist tone");
    $display("  against the exact transform: worst %.2f, rms up to %.2f units a part", worst_seen, rms_seen);
  endtask

  // Symbol stream helpers

  function automatic bit [63:0] pack_word(int samples[], int first);
    bit [63:0] word;
    for (int i = 0; i < 8; i++) word[8 * i +: 8] = samples[first + i][7:0];
    return word;
  endfunction

  task automatic send_symbol(rx_model model, input int samples[288], inout longint cycle);
    int stream[];
    stream = new[288];
    foreach (samples[n]) stream[n] = samples[n];
    for (int w = 0; w < 36; w++) begin
      model.adc_word(cycle, pack_word(stream, 8 * w));
      cycle++;
    end
  endtask

  // Step rounding against real division, both signs

  task automatic test_step_rounding();
    bit exact;
    bit symmetric;
    longint got;
    $display("step rounding");
    exact = 1;
    symmetric = 1;
    for (int mu = 0; mu < 16; mu++) begin
      for (longint x = -70000; x <= 70000; x += (mu < 4) ? 1 : 7) begin
        got = rx_model::round_shift(x, mu);
        if (real'(got) != round_away(real'(x) / real'(longint'(1) <<< mu))) begin
          if (exact) $display("  round_shift(%0d, %0d) = %0d", x, mu, got);
          exact = 0;
        end
        if (rx_model::round_shift(-x, mu) != -got) symmetric = 0;
      end
    end
    check(exact, "steps rounded to nearest, halves away from zero");
    check(symmetric, "steps rounded without bias");
    check(rx_model::round_shift(-1, 8) == 0 && rx_model::round_shift(-128, 8) == -1
          && rx_model::round_shift(-127, 8) == 0 && rx_model::round_shift(128, 8) == 1,
          "small negative steps at mu 8");
  endtask

  // Tone arithmetic by hand

  task automatic test_tone_arithmetic();
    rx_model model;
    int samples[288];
    longint cycle;
    bit [63:0] word;

    $display("tone arithmetic");
    model = new(TAPS);
    model.set_step('h32);
    model.set_lane_enable(1);
    cycle = 0;

    // seed lane 1 tone index 3 and a zero-gain tone at lane 0 tone index 3
    model.table_word[1][3] = model.make_table(200000, 4);
    model.state[1][3] = model.make_state(80, -40, 1, -3);
    model.coef[1][0][3] = model.make_coef(int'(ONE_W), 0);
    model.coef[1][1][3] = model.make_coef(1000, -1000);
    model.table_word[0][3] = model.make_table(0, 2);

    // send a zero symbol
    foreach (samples[n]) samples[n] = 0;
    send_symbol(model, samples, cycle);
    check(model.symbol_count == 1 && !model.last_frozen, "zero symbol started unfrozen");
    check(model.errpow[1][3] == 46'd1077625, $sformatf("error power %0d, want 1077625", model.errpow[1][3]));
    check(model.state[1][3] == model.make_state(-103, -52, 1, 1), "DFE update and decision (1, 1)");
    check(model.coef[1][0][3] == model.make_coef(2097176, -366), "tap 0 update");
    check(model.coef[1][1][3] == model.make_coef(1195, -1171), "tap 1 update");
    check(model.coef[1][5][3] == model.make_coef(195, -171), "tap 5 update");
    check(model.errpow[0][3] == 46'd2097152, "zero-gain tone error power");
    check(model.state[0][3] == model.make_state(-256, 0, 1, 1), "zero-gain tone state");
    check(model.stream_bits() == 6, $sformatf("stream bits %0d, want 6", model.stream_bits()));

    // fill one word with the zero-gain tone's 2 bits a symbol
    model.table_word[1][3] = model.make_table(200000, 0);
    for (int s = 0; s < 30; s++) send_symbol(model, samples, cycle);
    check(model.words_ready() == 1, "one word after 66 bits");
    word = model.pop_word();
    check(word == 64'hFFFF_FFFF_FFFF_FFEB, $sformatf("packed word %h", word));
    check(model.coef[1][0][3] == model.make_coef(2097176, -366), "no update with no bits");

    // constant symbol through tone 0 with one tail tap
    model.table_word[0][0] = model.make_table(4096, 7);
    model.coef[0][0][0] = model.make_coef(int'(ONE_W), 0);
    model.coef[0][1][0] = model.make_coef(1048576, -524288);
    model.state[0][0] = '0;
    model.errpow[0][0] = 46'h3FFF_FFFF_FFFB;
    model.table_word[0][3] = model.make_table(0, 0);
    foreach (samples[n]) samples[n] = (n < 256) ? 50 : 0;
    send_symbol(model, samples, cycle);
    check(model.last_x_re[0] == 3200 && model.last_x_im[0] == 0, "constant symbol X[0] = (3200, 0)");
    check(model.errpow[0][0] == 46'h3FFF_FFFF_FFFF, "error power saturates");
    check(model.state[0][0] == model.make_state(44, -100, 1, 1), "tone 0 DFE update and decision");
    check(model.coef[0][0][0] == model.make_coef(2097064, 200), "tone 0 tap 0 update");
    check(model.coef[0][1][0] == model.make_coef(1048720, -524344), "tone 0 tap 1 update");
    check(model.coef[0][2][0] == model.make_coef(144, -56), "tone 0 tap 2 update");
    check(model.stream_bits() == 72, $sformatf("bit count 7 taken as 6 (%0d bits)", model.stream_bits()));
  endtask

  // DMT link

  task automatic test_link(input int symbols, input int offset_value, input int step);
    rx_model model;
    real amplitude;
    int gain;
    int nb[128];
    int tx_data[][128];
    real tx[];
    int rx[];
    real channel[8];
    real level_re, level_im, value;
    int samples_total, words, first_sample, tone, n_re, n_im, bits, expected_bits;
    int processed, window, errors, late_errors, symbol_bits, bit_index;
    int loaded;
    longint power_after;
    real window_power[$];
    longint power_sum[$];
    bit stream[$];
    bit [63:0] word;
    bit ok, falling, seeds_kept;

    $display("DMT link: %0d symbols, offset %0d, STEP %02h", symbols, offset_value, step);

    // choose the loading, with a few empty tones and one bit count of 7
    foreach (nb[k]) nb[k] = 2 + (k * 7) % 5;
    nb[0] = 0;
    nb[5] = 0;
    nb[100] = 0;
    nb[33] = 7;
    loaded = 0;
    foreach (nb[k]) if (nb[k] != 0) loaded++;

    // Put one level at 1024 units. A tone of peak amplitude P per level unit (P = 2A here,
    // and P for the DC and Nyquist parts of tone 0) gives X = 64 P per unit, so y = g X / 4096
    // is 1024 per unit for g = 65536 / P.
    amplitude = 0.4;
    gain = int'(65536.0 / (2.0 * amplitude));

    // build the transmitted stream
    samples_total = offset_value + 288 * symbols + 64;
    tx = new[samples_total];
    foreach (tx[n]) tx[n] = 0.0;
    tx_data = new[symbols];
    for (int s = 0; s < symbols; s++) begin
      real symbol_re[128];
      real symbol_im[128];
      for (int k = 0; k < 128; k++) begin
        bits = (nb[k] == 7) ? 6 : nb[k];
        n_re = (bits + 1) / 2;
        n_im = bits / 2;
        tx_data[s][k] = int'($urandom % (1 << bits));
        level_re = (n_re == 0) ? 0.0 : 2.0 * (tx_data[s][k] >> n_im) - ((1 << n_re) - 1);
        level_im = (n_im == 0) ? 0.0 : 2.0 * (tx_data[s][k] & ((1 << n_im) - 1)) - ((1 << n_im) - 1);
        symbol_re[k] = level_re;
        symbol_im[k] = level_im;
      end
      first_sample = offset_value + 288 * s;
      for (int n = 0; n < 256; n++) begin
        value = 2.0 * amplitude * (symbol_re[0] + ((n % 2 == 0) ? symbol_im[0] : -symbol_im[0]));
        for (int k = 1; k < 128; k++)
          value += 2.0 * amplitude * (symbol_re[k] * cos_table[(k * n) & 255] - symbol_im[k] * sin_table[(k * n) & 255]);
        tx[first_sample + n] = value;
      end
    end

    // pass it through a mild echo and the ADC
    foreach (channel[j]) channel[j] = 0.0;
    channel[0] = 1.0;
    channel[3] = 0.06;
    channel[7] = -0.03;
    rx = new[samples_total];
    foreach (rx[n]) begin
      value = 0.0;
      for (int j = 0; j < 8; j++) if (n >= j) value += channel[j] * tx[n - j];
      value = round_away(value);
      rx[n] = (value > 127.0) ? 127 : (value < -128.0) ? -128 : int'(value);
    end

    // seed the lane
    model = new(TAPS);
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 32; c++) begin
        tone = tone_at(lane, c);
        model.table_word[lane][c] = model.make_table(gain, nb[tone]);
        model.coef[lane][0][c] = model.make_coef(int'(ONE_W), 0);
        for (int i = 1; i < TAPS; i++) model.coef[lane][i][c] = '0;
        model.state[lane][c] = '0;
        model.errpow[lane][c] = '0;
      end
    end
    model.set_step(step);
    model.set_lane_enable(1);
    model.write_offset(offset_value);

    // run the words, watching each processed symbol
    words = samples_total / 8;
    processed = 0;
    seeds_kept = 1;
    for (int w = 0; w < words; w++) begin
      model.adc_word(longint'(w) + 5, pack_word(rx, 8 * w));
      if (model.symbol_end_bit.size() > 32'(processed)) begin
        processed++;
        power_after = 0;
        for (int lane = 0; lane < 4; lane++)
          for (int c = 0; c < 32; c++)
            if (nb[tone_at(lane, c)] != 0) power_after += longint'(model.errpow[lane][c]);
        power_sum.push_back(power_after);
        if (processed == 1) begin
          ok = model.last_frozen;
          for (int lane = 0; lane < 4; lane++)
            for (int c = 0; c < 32; c++)
              if (model.coef[lane][0][c] != model.make_coef(int'(ONE_W), 0)) ok = 0;
          check(ok, "first symbol after the offset write adapts nothing");
          check(model.state[3][1] != '0, "first symbol writes decisions");
        end
      end
    end
    check(processed == symbols, $sformatf("%0d of %0d symbols processed", processed, symbols));
    check(model.dropped_symbols == 0, "no symbol dropped");

    // empty tones keep their seeds
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < 32; c++)
        if (nb[tone_at(lane, c)] == 0 && model.coef[lane][0][c] != model.make_coef(int'(ONE_W), 0)) seeds_kept = 0;
    check(seeds_kept, "tones with no bits keep their coefficients");

    // unpack the stream and compare with the sent bits
    while (model.words_ready() > 0) begin
      word = model.pop_word();
      for (int b = 0; b < 64; b++) stream.push_back(word[b]);
    end
    expected_bits = 0;
    foreach (nb[k]) expected_bits += (nb[k] == 7) ? 6 : nb[k];
    errors = 0;
    late_errors = 0;
    ok = 1;
    for (int s = 0; s < processed; s++) begin
      symbol_bits = int'(model.symbol_end_bit[s] - ((s == 0) ? 0 : model.symbol_end_bit[s - 1]));
      if (symbol_bits != expected_bits) ok = 0;
      if (model.symbol_end_bit[s] > longint'(stream.size())) break;
      bit_index = int'(model.symbol_end_bit[s]) - symbol_bits;
      for (int c = 0; c < 32; c++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int received;
          tone = tone_at(lane, c);
          bits = (nb[tone] == 7) ? 6 : nb[tone];
          received = 0;
          for (int b = 0; b < bits; b++) received |= int'(stream[bit_index + b]) << b;
          bit_index += bits;
          if (received != tx_data[s][tone]) begin
            errors++;
            if (s >= symbols / 2) late_errors++;
          end
        end
      end
    end
    check(ok, $sformatf("every symbol carries %0d bits", expected_bits));
    $display("  tone errors: %0d of %0d, %0d in the second half", errors, loaded * processed, late_errors);
    check(errors * 1000 < loaded * processed, "decisions recover the sent bits on nearly all tones");
    check(late_errors == 0, "no tone errors once adapted");

    // compare the error power of successive windows
    window = (symbols - 1) / 5;
    for (int s = 1; s + window <= processed; s += window)
      window_power.push_back(real'(power_sum[s + window - 1] - power_sum[s - 1]) / (window * loaded));
    falling = 1;
    foreach (window_power[i]) begin
      $display("  mean error power a tone, symbols %0d to %0d: %.0f", 1 + i * window, (i + 1) * window, window_power[i]);
      if (i > 0 && window_power[i] > window_power[i - 1]) falling = 0;
    end
    check(falling, "error power falls window by window");
    check(window_power[window_power.size() - 1] < 0.5 * window_power[0], "error power at least halves");
  endtask

  // Schedule

  task automatic test_schedule();
    rx_model plain;
    rx_model gapped;
    rx_model model;
    int stream[];
    longint cycle;
    int write_sample, boundary, words, completions;
    bit ok, same;

    $display("schedule");

    // random samples, eight symbols and a bit
    stream = new[288 * 8 + 200];
    foreach (stream[n]) stream[n] = random_range(-128, 127);

    // run the same words with and without gaps
    plain = new(TAPS);
    gapped = new(TAPS);
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < 32; c++) begin
        plain.table_word[lane][c] = plain.make_table(4096 * 8, 1 + (c + lane) % 6);
        gapped.table_word[lane][c] = plain.table_word[lane][c];
        plain.coef[lane][0][c] = plain.make_coef(int'(ONE_W), 0);
        gapped.coef[lane][0][c] = plain.coef[lane][0][c];
      end
    plain.set_lane_enable(1);
    gapped.set_lane_enable(1);
    plain.write_offset(13);
    gapped.write_offset(13);
    words = stream.size() / 8;
    cycle = 100;
    ok = 1;
    completions = 0;
    for (int w = 0; w < words; w++) begin
      plain.adc_word(longint'(w), pack_word(stream, 8 * w));
      cycle += (w % 5 == 0) ? longint'(random_range(1, 60)) : 1;
      gapped.adc_word(cycle, pack_word(stream, 8 * w));
      // the word holding sample 13 + 288 m + 287 completes symbol m
      if (8 * w <= 13 + 288 * completions + 287 && 13 + 288 * completions + 287 < 8 * w + 8) begin
        if (gapped.symbol_start_cycle.size() != completions + 1) ok = 0;
        else if (gapped.symbol_start_cycle[completions] != cycle + 1) ok = 0;
        completions++;
      end
    end
    check(completions == (8 * words - 13) / 288 && plain.symbol_count == completions && gapped.symbol_count == completions,
          $sformatf("%0d symbols with and without gaps", completions));
    check(ok, "each symbol starts one cycle after the word holding its last sample");
    same = plain.words_ready() == gapped.words_ready() && plain.words_ready() > 0;
    while (same && plain.words_ready() > 0) if (plain.pop_word() != gapped.pop_word()) same = 0;
    check(same, "valid gaps leave the output words unchanged");
    check(gapped.dropped_symbols == 0, "gaps drop nothing");

    // offsets 100, 101 and 100 again
    model = new(TAPS);
    model.set_lane_enable(1);
    model.write_offset(100);
    for (int w = 0; w < words; w++) begin
      if (w == 60) begin
        check(model.symbol_count == 1, "symbol at offset 100 before the write");
        model.write_offset(101);
        write_sample = 8 * w;
      end
      if (w == 150) begin
        check(model.symbol_count == 2, "one symbol at offset 101");
        boundary = write_sample + ((101 - write_sample % 288) + 288) % 288;
        ok = 1;
        foreach (model.last_samples[n]) if (model.last_samples[n] != stream[boundary + n]) ok = 0;
        check(ok && boundary % 288 == 101, $sformatf("offset 101 symbol starts at sample %0d", boundary));
        check(model.last_frozen, "first symbol after the write is frozen");
        model.write_offset(100);
        write_sample = 8 * w;
      end
      model.adc_word(longint'(w), pack_word(stream, 8 * w));
      if (w == 56) begin
        check(model.symbol_count == 1, "one symbol at offset 100");
        ok = 1;
        foreach (model.last_samples[n]) if (model.last_samples[n] != stream[100 + n]) ok = 0;
        check(ok && model.last_frozen, "offset 100 symbol starts at sample 100, frozen");
      end
    end
    boundary = write_sample + ((100 - write_sample % 288) + 288) % 288;
    check(model.symbol_count >= 3, "symbols after returning to offset 100");
    ok = 1;
    foreach (model.last_samples[n]) if (model.last_samples[n] != stream[boundary + 288 * (model.symbol_count - 3) + n]) ok = 0;
    check(ok && boundary % 288 == 100, $sformatf("offset 100 again starts at sample %0d, the same boundary", boundary));
    check(model.symbol_count == 6 && !model.last_frozen, "only the first symbol after a write is frozen");
    check(model.dropped_symbols == 0, "offset writes drop nothing");

    // the drop rule itself
    model = new(TAPS);
    check(model.schedule_symbol(1000) == 1001, "start one cycle after completion");
    check(model.schedule_symbol(1009) == 1037, "start 36 cycles after the previous start, 28 after completion");
    check(model.schedule_symbol(1044) == -1 && model.dropped_symbols == 1, "start 29 cycles after completion drops");
    check(model.schedule_symbol(1090) == 1091 && model.symbol_count == 3, "a drop does not move the previous start");

    // random offset writes at random phases never drop
    model = new(TAPS);
    model.set_lane_enable(1);
    ok = 1;
    for (int w = 0; w < 20000; w++) begin
      if ($urandom % 97 == 0) model.write_offset(random_range(0, 287));
      if ($urandom % 211 == 0) model.set_lane_enable(!model.lane_enable);
      model.adc_word(longint'(3 * w), pack_word(stream, 8 * (w % (stream.size() / 8))));
      if (model.last_start >= 0 && model.last_start != model.last_completion + 1) ok = 0;
    end
    check(model.symbol_count > 100 && model.dropped_symbols == 0 && ok,
          $sformatf("%0d symbols under random offset writes, none dropped or delayed", model.symbol_count));

    // disabling discards the symbol in assembly
    model = new(TAPS);
    model.set_lane_enable(1);
    for (int w = 0; w < 20; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    model.set_lane_enable(0);
    model.set_lane_enable(1);
    for (int w = 20; w < 36; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    check(model.symbol_count == 0, "disable discards the symbol in assembly");
    for (int w = 36; w < 72; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    ok = model.symbol_count == 1 && !model.last_frozen;
    foreach (model.last_samples[n]) if (model.last_samples[n] != stream[288 + n]) ok = 0;
    check(ok, "assembly resumes at the next boundary, unfrozen");

    // bit swap at the next start, one swap for two requests
    model = new(TAPS);
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < 32; c++) begin
        model.table_word[lane][c] = model.make_table(0, 2);
        model.table_word[lane][32 + c] = model.make_table(0, 5);
      end
    model.set_lane_enable(1);
    for (int w = 0; w < 36; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    model.request_swap();
    model.request_swap();
    check(model.active_page == 0 && model.swap_pending, "swap pending until the next start");
    for (int w = 36; w < 72; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    for (int w = 72; w < 108; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    check(model.active_page == 1 && !model.swap_pending, "page 1 active after the start");
    check(model.symbol_end_bit.size() == 3 && model.symbol_end_bit[0] == 256 && model.symbol_end_bit[1] == 256 + 640
          && model.symbol_end_bit[2] == 256 + 1280, "bits per symbol follow the page");

    // rx reset restarts the count and the stream, keeps memories
    for (int w = 108; w < 113; w++) model.adc_word(longint'(w), pack_word(stream, 8 * w));
    model.set_step('h31);
    model.rx_reset();
    check(model.stream_bits() == 0 && model.words_ready() == 0 && model.symbol_count == 0, "reset restarts the stream");
    check(model.mu_w == 8 && model.mu_b == 8 && !model.lane_enable && model.offset == 0 && model.active_page == 0,
          "reset values of the registers");
    check(model.table_word[2][40] == model.make_table(0, 5), "memories survive reset");
    model.set_lane_enable(1);
    for (int w = 5; w < 41; w++) model.adc_word(200 + longint'(w), pack_word(stream, 8 * w));
    ok = model.symbol_count == 1;
    foreach (model.last_samples[n]) if (model.last_samples[n] != stream[40 + n]) ok = 0;
    check(ok, "count restarts at the first word after reset");
  endtask

  initial begin
    for (int n = 0; n < 256; n++) begin
      cos_table[n] = $cos(2.0 * PI * n / 256.0);
      sin_table[n] = $sin(2.0 * PI * n / 256.0);
    end
    void'($urandom(20260417));

    test_transform();
    test_step_rounding();
    test_tone_arithmetic();
    test_link(400, 100, 'h80);
    test_schedule();

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule

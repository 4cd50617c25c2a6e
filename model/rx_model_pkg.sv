// Receive lane reference model

package rx_model_pkg;

  localparam real PI = 3.14159265358979323846;

  class rx_model;
    int taps;

    // memories as in the memory map
    bit [20:0] table_word [4][64];
    bit [45:0] coef  [4][7][32];
    bit [45:0] state [4][32];
    bit [45:0] errpow[4][32];

    // registers
    bit lane_enable;
    bit freeze;
    int offset;
    int mu_w;
    int mu_b;
    bit active_page;
    bit swap_pending;
    int dropped_symbols;
    int symbol_count;

    // events since the lane's reset, which no register access clears
    longint symbols_started;
    longint symbols_dropped;

    // per processed symbol
    longint symbol_end_bit[$];
    longint symbol_start_cycle[$];

    // constant tables
    int twiddle_re[64];
    int twiddle_im[64];
    int split_re[128];
    int split_im[128];
    int tone_of[4][32];

    // last symbol, for inspection
    int last_samples[288];
    int last_x_re[128];
    int last_x_im[128];
    bit last_frozen;
    longint last_completion;
    longint last_start;

    // alignment and assembly
    protected int sample_count;
    protected bit assembling;
    protected int fill;
    protected int buffer[288];
    protected bit freeze_next;

    // schedule
    protected bit started_before;
    protected longint previous_start;

    // packer
    protected bit [63:0] fec_words[$];
    protected bit [63:0] partial;
    protected int partial_bits;
    protected longint bits_total;

    function new(int taps);
      this.taps = taps;
      build_tables();
      foreach (table_word[lane, address]) table_word[lane][address] = '0;
      foreach (coef[lane, tap, c]) coef[lane][tap][c] = '0;
      foreach (state[lane, c]) state[lane][c] = '0;
      foreach (errpow[lane, c]) errpow[lane][c] = '0;
      rx_reset();
    endfunction

    // Fixed-point helpers

    static function longint sext(longint value, int width);
      return (value <<< (64 - width)) >>> (64 - width);
    endfunction

    static function longint sat(longint value, int width);
      longint high;
      longint low;
      high = (longint'(1) <<< (width - 1)) - 1;
      low = -(longint'(1) <<< (width - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    static function longint half(longint a, longint b);
      return sat((a + b + 1) >>> 1, 16);
    endfunction

    static function int round_away(real value);
      if (value >= 0.0) return int'($floor(value + 0.5));
      return -int'($floor(-value + 0.5));
    endfunction

    // Divide by 2^mu and round to nearest, halves away from zero, so that an LMS step has no bias:
    // (x >>> mu) + r, with r = x[mu-1] & (x >= 0 | x[mu-2:0] != 0).
    static function longint round_shift(longint value, int mu);
      longint half;
      if (mu == 0) return value;
      half = longint'(1) <<< (mu - 1);
      if ((value & half) != 0 && (value >= 0 || (value & (half - 1)) != 0)) return (value >>> mu) + 1;
      return value >>> mu;
    endfunction

    static function longint sgn(longint value);
      return (value < 0) ? -1 : 1;
    endfunction

    static function void cmul(input longint xr, input longint xi, input int cr, input int ci,
                              output longint yr, output longint yi);
      yr = sat((xr * cr - xi * ci + 8192) >>> 14, 16);
      yi = sat((xr * ci + xi * cr + 8192) >>> 14, 16);
    endfunction

    static function int bit_reverse7(int k);
      int r;
      r = 0;
      for (int b = 0; b < 7; b++) r |= ((k >> b) & 1) << (6 - b);
      return r;
    endfunction

    protected function void build_tables();
      for (int e = 0; e < 64; e++) begin
        twiddle_re[e] = round_away($cos(2.0 * PI * e / 128.0) * 16384.0);
        twiddle_im[e] = round_away(-$sin(2.0 * PI * e / 128.0) * 16384.0);
      end
      for (int k = 0; k < 128; k++) begin
        split_re[k] = round_away(-$sin(2.0 * PI * k / 256.0) * 16384.0);
        split_im[k] = round_away(-$cos(2.0 * PI * k / 256.0) * 16384.0);
      end
      for (int p = 0; p < 64; p++) begin
        tone_of[p % 4][2 * (p >> 2)] = p;
        tone_of[p % 4][2 * (p >> 2) + 1] = (p == 0) ? 64 : 128 - p;
      end
    endfunction

    // Word formats

    function bit [20:0] make_table(int gain, int nb);
      bit [20:0] word;
      word[20:3] = gain[17:0];
      word[2:0] = nb[2:0];
      return word;
    endfunction

    function bit [45:0] make_coef(int re, int im);
      bit [45:0] word;
      word[22:0] = re[22:0];
      word[45:23] = im[22:0];
      return word;
    endfunction

    function bit [45:0] make_state(int b_re, int b_im, int q_re, int q_im);
      bit [45:0] word;
      word[18:0] = b_re[18:0];
      word[37:19] = b_im[18:0];
      word[41:38] = q_re[3:0];
      word[45:42] = q_im[3:0];
      return word;
    endfunction

    // Host side

    // Drop the expected words too, because the reset empties the FIFO on both sides.
    function void rx_reset();
      lane_enable = 0;
      freeze = 0;
      offset = 0;
      mu_w = 8;
      mu_b = 8;
      active_page = 0;
      swap_pending = 0;
      dropped_symbols = 0;
      symbol_count = 0;
      symbols_started = 0;
      symbols_dropped = 0;
      sample_count = 0;
      assembling = 0;
      fill = 0;
      freeze_next = 0;
      started_before = 0;
      previous_start = 0;
      last_completion = -1;
      last_start = -1;
      last_frozen = 0;
      partial = '0;
      partial_bits = 0;
      bits_total = 0;
      fec_words.delete();
      symbol_end_bit.delete();
      symbol_start_cycle.delete();
    endfunction

    // Ignore a value above 287 because the slave answers such a write with ERROR.
    function void write_offset(int value);
      if (value < 0 || value > 287) return;
      offset = value;
      assembling = 0;
      freeze_next = 1;
    endfunction

    function void set_lane_enable(bit value);
      if (!value) assembling = 0;
      lane_enable = value;
    endfunction

    function void set_step(int value);
      mu_w = value & 15;
      mu_b = (value >> 4) & 15;
    endfunction

    // A read of a counter returns its count and clears it; a write leaves it alone.
    function int read_symbol_count();
      int value;
      value = symbol_count;
      symbol_count = 0;
      return value;
    endfunction

    function int read_dropped_symbols();
      int value;
      value = dropped_symbols;
      dropped_symbols = 0;
      return value;
    endfunction

    function void request_swap();
      swap_pending = 1;
    endfunction

    // Keep the decision while the lane is enabled because the lane owns it then.
    function void commit_state(int lane, int c, bit [45:0] value);
      if (lane_enable) state[lane][c][37:0] = value[37:0];
      else state[lane][c] = value;
    endfunction

    // ADC side

    function void adc_word(longint cycle, bit [63:0] data);
      for (int i = 0; i < 8; i++) begin
        if (lane_enable) begin
          if (!assembling && sample_count == offset) begin
            assembling = 1;
            fill = 0;
          end
          if (assembling) begin
            buffer[fill] = int'(sext(longint'(data[8 * i +: 8]), 8));
            fill++;
            if (fill == 288) begin
              assembling = 0;
              complete_symbol(cycle);
            end
          end
        end
        sample_count = (sample_count == 287) ? 0 : sample_count + 1;
      end
    endfunction

    // Return the start cycle of a symbol completed at a cycle, or -1 for a drop.
    function longint schedule_symbol(longint completion);
      longint start;
      start = completion + 1;
      if (started_before && previous_start + 36 > start) start = previous_start + 36;
      if (start > completion + 28) begin
        if (dropped_symbols < 65535) dropped_symbols++;
        symbols_dropped++;
        return -1;
      end
      started_before = 1;
      previous_start = start;
      symbol_count++;
      symbols_started++;
      return start;
    endfunction

    // Process a started symbol at once. A host write that lands between completion and
    // start therefore reaches the next symbol here, so the bench keeps writes out of that cycle.
    protected function void complete_symbol(longint cycle);
      bit frozen;
      longint start;
      frozen = freeze_next;
      freeze_next = 0;
      last_completion = cycle;
      start = schedule_symbol(cycle);
      if (start < 0) return;
      last_start = start;
      last_frozen = frozen;
      if (swap_pending) begin
        active_page = !active_page;
        swap_pending = 0;
      end
      symbol_start_cycle.push_back(start);
      foreach (buffer[n]) last_samples[n] = buffer[n];
      process_symbol(frozen);
    endfunction

    // Transform

    function void transform(input int f[256], output int xr[128], output int xi[128]);
      longint vr[128];
      longint vi[128];
      longint zr[128];
      longint zi[128];
      longint ar, ai, br, bi, dr, di, pr, pi, er, ei;
      int h, e;

      // load the complex input
      for (int n = 0; n < 128; n++) begin
        vr[n] = 64 * f[2 * n];
        vi[n] = 64 * f[2 * n + 1];
      end

      // run the decimation-in-frequency stages
      for (int s = 0; s < 7; s++) begin
        h = 64 >> s;
        for (int n = 0; n < 128; n++) begin
          if ((n & h) == 0) begin
            ar = vr[n];
            ai = vi[n];
            br = vr[n + h];
            bi = vi[n + h];
            vr[n] = half(ar, br);
            vi[n] = half(ai, bi);
            dr = half(ar, -br);
            di = half(ai, -bi);
            e = (n % h) << s;
            cmul(dr, di, twiddle_re[e], twiddle_im[e], vr[n + h], vi[n + h]);
          end
        end
      end

      // reorder
      for (int k = 0; k < 128; k++) begin
        zr[k] = vr[bit_reverse7(k)];
        zi[k] = vi[bit_reverse7(k)];
      end

      // split into real-input tones
      xr[0] = int'(half(zr[0], zi[0]));
      xi[0] = int'(half(zr[0], -zi[0]));
      for (int k = 1; k < 128; k++) begin
        ar = zr[k];
        ai = zi[k];
        br = zr[128 - k];
        bi = -zi[128 - k];
        er = half(ar, br);
        ei = half(ai, bi);
        dr = half(ar, -br);
        di = half(ai, -bi);
        cmul(dr, di, split_re[k], split_im[k], pr, pi);
        xr[k] = int'(sat(er + pr, 16));
        xi[k] = int'(sat(ei + pi, 16));
      end
    endfunction

    // Symbol processing

    protected function void slice_axis(input longint y, input int n, output longint level, output int index);
      longint m;
      longint t;
      if (n == 0) begin
        level = 0;
        index = 0;
        return;
      end
      m = longint'(1) <<< n;
      t = (y >>> 11) + m / 2;
      if (t < 0) t = 0;
      if (t > m - 1) t = m - 1;
      level = 2 * t - (m - 1);
      index = int'(t);
    endfunction

    protected function void process_symbol(bit frozen);
      int f[256];
      longint x_tail[7];
      int xr[128];
      int xi[128];
      int difference;
      int data [4][32];
      int bits [4][32];
      bit adapt;

      // fold the tail and form the tail terms
      for (int m = 0; m < 256; m++) f[m] = buffer[m] + ((m < 32) ? buffer[m + 256] : 0);
      x_tail[0] = 0;
      for (int i = 1; i < taps; i++) begin
        difference = buffer[288 - i] - buffer[32 - i];
        x_tail[i] = 64 * longint'(difference);
      end

      transform(f, xr, xi);
      foreach (xr[k]) begin
        last_x_re[k] = xr[k];
        last_x_im[k] = xi[k];
      end

      adapt = !freeze && !frozen;
      for (int lane = 0; lane < 4; lane++) begin
        for (int c = 0; c < 32; c++) begin
          process_tone(lane, c, xr[tone_of[lane][c]], xi[tone_of[lane][c]], x_tail, adapt,
                       data[lane][c], bits[lane][c]);
        end
      end

      // pack c-major, lanes in order
      for (int c = 0; c < 32; c++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int b = 0; b < bits[lane][c]; b++) append_bit((data[lane][c] >> b) & 1);
        end
      end
      symbol_end_bit.push_back(bits_total);
    endfunction

    protected function void process_tone(input int lane, input int c, input int x0_re, input int x0_im,
                                         input longint x_tail[7], input bit adapt,
                                         output int data, output int bits);
      bit [20:0] table_entry;
      longint gain;
      int nb, n_re, n_im, t_re, t_im;
      longint w_re[7];
      longint w_im[7];
      longint acc_re, acc_im, z_re, z_im;
      longint b_re, b_im, q_re, q_im, bq_re, bq_im, fb_re, fb_im;
      longint u_re, u_im, y_re, y_im, level_re, level_im, e_re, e_im;
      longint power, t_r, t_i;
      longint x0r, x0i;

      // read the tone's words
      table_entry = table_word[lane][32 * active_page + c];
      gain = longint'(table_entry[20:3]);
      nb = int'(table_entry[2:0]);
      if (nb == 7) nb = 6;
      for (int i = 0; i < taps; i++) begin
        w_re[i] = sext(longint'(coef[lane][i][c][22:0]), 23);
        w_im[i] = sext(longint'(coef[lane][i][c][45:23]), 23);
      end
      b_re = sext(longint'(state[lane][c][18:0]), 19);
      b_im = sext(longint'(state[lane][c][37:19]), 19);
      q_re = sext(longint'(state[lane][c][41:38]), 4);
      q_im = sext(longint'(state[lane][c][45:42]), 4);

      // equalize
      x0r = longint'(x0_re);
      x0i = longint'(x0_im);
      acc_re = (w_re[0] >>> 7) * x0r - (w_im[0] >>> 7) * x0i;
      acc_im = (w_re[0] >>> 7) * x0i + (w_im[0] >>> 7) * x0r;
      for (int i = 1; i < taps; i++) begin
        acc_re += (w_re[i] >>> 7) * x_tail[i];
        acc_im += (w_im[i] >>> 7) * x_tail[i];
      end
      z_re = sat((acc_re + 8192) >>> 14, 16);
      z_im = sat((acc_im + 8192) >>> 14, 16);

      // cancel the previous decision and apply the gain
      bq_re = b_re >>> 3;
      bq_im = b_im >>> 3;
      fb_re = bq_re * q_re - bq_im * q_im;
      fb_im = bq_re * q_im + bq_im * q_re;
      u_re = sat(z_re - fb_re, 16);
      u_im = sat(z_im - fb_im, 16);
      y_re = sat((gain * u_re + 2048) >>> 12, 16);
      y_im = sat((gain * u_im + 2048) >>> 12, 16);

      // slice
      n_re = (nb + 1) / 2;
      n_im = nb / 2;
      slice_axis(y_re, n_re, level_re, t_re);
      slice_axis(y_im, n_im, level_im, t_im);
      e_re = 1024 * level_re - y_re;
      e_im = 1024 * level_im - y_im;
      data = (t_re << n_im) | t_im;
      bits = nb;

      // accumulate the error power
      power = longint'(errpow[lane][c]) + e_re * e_re + e_im * e_im;
      if (power > (longint'(1) <<< 46) - 1) power = (longint'(1) <<< 46) - 1;
      errpow[lane][c] = power[45:0];

      // update the coefficients
      if (adapt && nb != 0) begin
        t_r = e_re * sgn(x0r) + e_im * sgn(x0i);
        t_i = e_im * sgn(x0r) - e_re * sgn(x0i);
        w_re[0] = sat(w_re[0] + round_shift(t_r, mu_w), 23);
        w_im[0] = sat(w_im[0] + round_shift(t_i, mu_w), 23);
        for (int i = 1; i < taps; i++) begin
          w_re[i] = sat(w_re[i] + round_shift(e_re * sgn(x_tail[i]), mu_w), 23);
          w_im[i] = sat(w_im[i] + round_shift(e_im * sgn(x_tail[i]), mu_w), 23);
        end
        t_r = e_re * sgn(q_re) + e_im * sgn(q_im);
        t_i = e_im * sgn(q_re) - e_re * sgn(q_im);
        b_re = sat(b_re - round_shift(t_r, mu_b), 19);
        b_im = sat(b_im - round_shift(t_i, mu_b), 19);
        for (int i = 0; i < taps; i++) coef[lane][i][c] = make_coef(int'(w_re[i]), int'(w_im[i]));
      end

      // write back the tone state
      state[lane][c] = make_state(int'(b_re), int'(b_im), int'(level_re), int'(level_im));
    endfunction

    // Packer

    protected function void append_bit(int value);
      partial[partial_bits] = value[0];
      partial_bits++;
      bits_total++;
      if (partial_bits == 64) begin
        fec_words.push_back(partial);
        partial = '0;
        partial_bits = 0;
      end
    endfunction

    function int words_ready();
      return fec_words.size();
    endfunction

    function bit [63:0] pop_word();
      if (fec_words.size() == 0) return '0;
      return fec_words.pop_front();
    endfunction

    function longint stream_bits();
      return bits_total;
    endfunction

  endclass

endpackage

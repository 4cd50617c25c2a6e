// Receive lane testbench support

package rx_lane_tb_pkg;

  import rx_model_pkg::rx_model;

  localparam real PI = 3.14159265358979323846;
`ifdef RX_TAPS
  localparam int TAPS = `RX_TAPS;
`else
  localparam int TAPS = 2;
`endif

  // register map
  localparam bit [15:0] LANE_CTRL       = 16'h0000;
  localparam bit [15:0] OFFSET          = 16'h0004;
  localparam bit [15:0] STEP            = 16'h0008;
  localparam bit [15:0] BIT_SWAP        = 16'h000C;
  localparam bit [15:0] STATUS          = 16'h0010;
  localparam bit [15:0] DROPPED_WORDS   = 16'h0014;
  localparam bit [15:0] DROPPED_SYMBOLS = 16'h0018;
  localparam bit [15:0] SYMBOL_COUNT    = 16'h001C;
  localparam bit [15:0] CONFIG          = 16'h0020;

  // memory kinds
  localparam int KIND_COEF   = 0;
  localparam int KIND_STATE  = 1;
  localparam int KIND_ERRPOW = 2;

  // A peak of 2A = 0.5 sample units a level gives X = 32 a level, and g = 65536 / 0.5 puts y at 1024.
  localparam real AMPLITUDE = 0.25;
  localparam int GAIN_NOMINAL = 32 * 4096;
  localparam int COEF_UNITY = 1 << 21;

  // A level of 45 sample units gives X = 22.5 a level, which g = 186414 puts at y = 1024.
  localparam real LINK_LEVEL = 45.0;
  localparam int LINK_GAIN = 186414;

  // AHB responses as the bench records them
  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  function automatic bit [15:0] table_address(int lane, int page, int index);
    return 16'h1000 + 16'(lane * 'h100) + 16'(4 * (32 * page + index));
  endfunction

  function automatic bit [15:0] state_address(int lane, int index);
    return 16'h2000 + 16'(lane * 'h100) + 16'(8 * index);
  endfunction

  function automatic bit [15:0] errpow_address(int lane, int index);
    return 16'h2800 + 16'(lane * 'h100) + 16'(8 * index);
  endfunction

  function automatic bit [15:0] coef_address(int lane, int tap, int index);
    return 16'h4000 + 16'(lane * 'h1000) + 16'(tap * 'h100) + 16'(8 * index);
  endfunction

  function automatic bit [15:0] word_address(int kind, int lane, int tap, int index);
    case (kind)
      KIND_COEF: return coef_address(lane, tap, index);
      KIND_STATE: return state_address(lane, index);
      default: return errpow_address(lane, index);
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_COEF: return "coefficient";
      KIND_STATE: return "tone state";
      default: return "error power";
    endcase
  endfunction

  // tone served by a lane at a tone index
  function automatic int tone_of(int lane, int index);
    int pair;
    pair = 4 * (index >> 1) + lane;
    if ((index & 1) == 0) return pair;
    return (pair == 0) ? 64 : 128 - pair;
  endfunction

  function automatic int bits_of(bit [20:0] table_word);
    return (table_word[2:0] == 3'd7) ? 6 : int'(table_word[2:0]);
  endfunction

  // Deterministic generator, so that a run repeats from any simulator start state.
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // One AHB transfer, as queued by a run and completed by the master
  class ahb_item;
    bit [15:0] addr;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int resp;
    bit issued;
    bit done;
    int wait_states;
    longint address_cycle;
    longint accept_cycle;
    longint done_rx_cycle;

    function new(bit [15:0] addr, bit write, bit [31:0] wdata = '0, bit [2:0] size = 3'd2,
                 bit [1:0] trans = HTRANS_NONSEQ);
      this.addr = addr;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      this.trans = trans;
      resp = RESP_OKAY;
    endfunction

    function bit active();
      return trans[1];
    endfunction

    function string describe();
      return $sformatf("%s %04h%s", write ? "write" : "read", addr, write ? $sformatf(" = %h", wdata) : "");
    endfunction
  endclass

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  typedef struct {
    int level_re [128];
    int level_im [128];
  } sent_symbol;

  // Zero-padded DMT transmitter with a mild echo, quantized to the ADC's 8 bits.
  class dmt_source;
    int bits [128];
    real echo_gain;
    int echo_delay;
    int symbols_made;
    sent_symbol sent [$];
    int clipped;
    protected tb_random rng;
    protected real cosine [256];
    protected int pending [$];

    function new(tb_random rng);
      this.rng = rng;
      echo_gain = 0.0625;
      echo_delay = 2;
      for (int m = 0; m < 256; m++) cosine[m] = $cos(2.0 * PI * m / 256.0);
      foreach (bits[k]) bits[k] = 0;
      symbols_made = 0;
      clipped = 0;
    endfunction

    // Restart at a symbol boundary, which the lane sees at sample count 0.
    function void restart();
      pending.delete();
      sent.delete();
      symbols_made = 0;
    endfunction

    virtual function void make_symbol();
      real x [288];
      real y;
      int n_re, n_im, m_re, m_im;
      real a_re, a_im;
      sent_symbol levels;
      foreach (x[n]) x[n] = 0.0;

      // sum the loaded tones over the 256 data samples
      for (int k = 0; k < 128; k++) begin
        levels.level_re[k] = 0;
        levels.level_im[k] = 0;
        if (bits[k] == 0 || k == 0) continue;
        n_re = (bits[k] + 1) / 2;
        n_im = bits[k] / 2;
        m_re = 1 << n_re;
        m_im = 1 << n_im;
        levels.level_re[k] = 2 * rng.below(m_re) - (m_re - 1);
        levels.level_im[k] = (n_im == 0) ? 0 : 2 * rng.below(m_im) - (m_im - 1);
        a_re = 2.0 * AMPLITUDE * levels.level_re[k];
        a_im = 2.0 * AMPLITUDE * levels.level_im[k];
        for (int n = 0; n < 256; n++) begin
          x[n] += a_re * cosine[(k * n) & 255] - a_im * cosine[((k * n) - 64) & 255];
        end
      end

      // add the echo, which spills into the zero-pad tail, and quantize
      for (int n = 0; n < 288; n++) begin
        y = x[n];
        if (n >= echo_delay) y += echo_gain * x[n - echo_delay];
        pending.push_back(quantize(y));
      end
      sent.push_back(levels);
      symbols_made++;
    endfunction

    // Round to the ADC's 8 bits, counting the samples that clip.
    protected function int quantize(real y);
      int sample;
      sample = (y >= 0.0) ? int'($floor(y + 0.5)) : -int'($floor(-y + 0.5));
      if (sample > 127 || sample < -128) clipped++;
      if (sample > 127) sample = 127;
      if (sample < -128) sample = -128;
      return sample;
    endfunction

    function bit [63:0] next_word();
      bit [63:0] word;
      int sample;
      if (pending.size() < 8) make_symbol();
      for (int i = 0; i < 8; i++) begin
        sample = pending.pop_front();
        word[8 * i +: 8] = 8'(sample);
      end
      return word;
    endfunction
  endclass

  // A 64-QAM link: levels -7 to 7 at 45 units on tones 1 to 127, 256 samples and 32 zeros a symbol,
  // through the channel 1 + 0.22 z^-1 - 0.08 z^-2.
  class link_source extends dmt_source;
    real channel [3] = '{1.0, 0.22, -0.08};

    function new(tb_random rng);
      super.new(rng);
      foreach (bits[k]) bits[k] = (k == 0) ? 0 : 6;
    endfunction

    // channel response at a tone
    function void response(int k, output real h_re, output real h_im);
      h_re = 0.0;
      h_im = 0.0;
      foreach (channel[n]) begin
        h_re += channel[n] * $cos(2.0 * PI * k * n / 256.0);
        h_im -= channel[n] * $sin(2.0 * PI * k * n / 256.0);
      end
    endfunction

    virtual function void make_symbol();
      real x [288];
      real y;
      real a_re, a_im;
      sent_symbol levels;
      foreach (x[n]) x[n] = 0.0;

      // draw the points and sum the tones
      levels.level_re[0] = 0;
      levels.level_im[0] = 0;
      for (int k = 1; k < 128; k++) begin
        levels.level_re[k] = 2 * rng.below(8) - 7;
        levels.level_im[k] = 2 * rng.below(8) - 7;
        a_re = 2.0 * LINK_LEVEL * levels.level_re[k] / 256.0;
        a_im = 2.0 * LINK_LEVEL * levels.level_im[k] / 256.0;
        for (int n = 0; n < 256; n++) begin
          x[n] += a_re * cosine[(k * n) & 255] - a_im * cosine[((k * n) - 64) & 255];
        end
      end

      // pass the channel, whose memory ends within the zero pad
      for (int n = 0; n < 288; n++) begin
        y = 0.0;
        foreach (channel[i]) if (n >= i) y += channel[i] * x[n - i];
        pending.push_back(quantize(y));
      end
      sent.push_back(levels);
      symbols_made++;
    endfunction
  endclass

  // Expected FEC words with the bits of tainted tones masked out
  class fec_expect;
    rx_model model;
    bit taint [4][32];
    bit [63:0] word [$];
    bit [63:0] mask [$];
    longint index [$];
    longint words_made;
    longint bits_made;
    longint end_bit [$];
    protected bit [63:0] partial_mask;
    protected int partial_bits;

    function new(rx_model model);
      this.model = model;
      clear_taint();
      reset();
    endfunction

    function void clear_taint();
      foreach (taint[lane, c]) taint[lane][c] = 0;
    endfunction

    // the packer stream restarts at bit 0
    function void reset();
      word.delete();
      mask.delete();
      index.delete();
      end_bit.delete();
      words_made = 0;
      bits_made = 0;
      partial_mask = '0;
      partial_bits = 0;
    endfunction

    // Lay out the mask of a symbol just processed, in the packer's order.
    function string add_symbol();
      int nb;
      int page;
      page = model.active_page;
      for (int c = 0; c < 32; c++) begin
        for (int lane = 0; lane < 4; lane++) begin
          nb = bits_of(model.table_word[lane][32 * page + c]);
          for (int b = 0; b < nb; b++) begin
            partial_mask[partial_bits] = !taint[lane][c];
            partial_bits++;
            bits_made++;
            if (partial_bits == 64) begin
              mask.push_back(partial_mask);
              partial_bits = 0;
            end
          end
        end
      end
      end_bit.push_back(bits_made);
      while (model.words_ready() > 0) begin
        word.push_back(model.pop_word());
        index.push_back(words_made);
        words_made++;
      end
      if (bits_made != model.stream_bits() || mask.size() != word.size())
        return $sformatf("mask layout lost step with the model (%0d against %0d bits)", bits_made, model.stream_bits());
      return "";
    endfunction

    function bit fits(int position, bit [63:0] got);
      return ((got ^ word[position]) & mask[position]) == 0;
    endfunction
  endclass

endpackage

// Tone lane loop testbench
module rx_tone_lane_tb;
  import rx_pkg::*;

  parameter int TAPS = 6;
  parameter int SYMBOLS = 400;

  localparam int TAIL = TAPS - 1;

  // unit timing in cycles after the cycle in which a tone enters the equalizer
  localparam int COEF_READ = 2;
  localparam int Z_OUT = 8;
  localparam int AHEAD_OUT = Z_OUT - LOOK_AHEAD;
  localparam int SLICE_READ = AHEAD_OUT + 2;
  localparam int E_OUT = Z_OUT + SLICE_LATENCY;
  localparam int STEP_TAKEN = E_OUT - 1;
  localparam int DECIDE = Z_OUT + 1;
  localparam int COEF_WRITE = 16;
  localparam int STATE_WRITE = 16;
  localparam int POWER_READ = 16;
  localparam int POWER_WRITE = 19;

  // memories of the model
  localparam int M_STATE = TAPS;
  localparam int M_POWER = TAPS + 1;
  localparam int M_TABLE = TAPS + 2;
  localparam int MEMS = TAPS + 3;
  localparam int HIST = 4;
  localparam int NEVER = -1000000;
  localparam int HOST_TIMEOUT = 200;
  // An access that finds the lane idle has its port at once. A tone state commit with the lane
  // enabled reads the word before it writes, so allow for a read and a write after the lane stops.
  localparam int IDLE_LIMIT = 10;
  localparam logic [45:0] POWER_MAX = {46{1'b1}};

  // one tone of one symbol
  class tone_record;
    int arrive;
    int index;
    logic [31:0] x;
    logic [8:0] tail [TAIL];
    logic page;
    logic tone_freeze;
    logic frozen;
    logic [45:0] coef [TAPS];
    logic [31:0] z;
    logic [45:0] state;
    logic [20:0] table_word;
    logic [33:0] e;
    logic update;
    logic [2:0] bits_count;
    logic [5:0] bits_data;
    logic [7:0] decision;
  endclass

  // one host access
  class host_op;
    int unit;
    bit write;
    int mem;
    int index;
    logic [45:0] data;
    int start;
    bit keep;
    int phase;
    int hold_until;
    int aim;
    int queued;
    bit idle_reported;
  endclass

  logic clk = 1'b0;
  logic rst;
  int cycle = 0;

  logic tone_valid;
  logic [4:0] tone_index;
  logic [31:0] tone_x;
  logic [1:0] tone_tag;
  logic tone_page;
  logic tone_freeze;
  logic [4*TAIL*9-1:0] tail_queue;
  logic [3:0] mu_w;
  logic [3:0] mu_b;
  logic freeze;
  logic lane_enable;
  logic ahead_valid;
  logic [4:0] ahead_index;
  logic ahead_page;
  logic z_valid;
  logic [4:0] z_index;
  logic [31:0] z;
  logic z_freeze;
  logic e_valid;
  logic [4:0] e_index;
  logic [33:0] e;
  logic e_update;
  logic bits_valid;
  logic [2:0] bits_count;
  logic [5:0] bits_data;
  logic pteq_req;
  logic pteq_write;
  logic [2:0] pteq_tap;
  logic [4:0] pteq_index;
  logic [45:0] pteq_wdata;
  logic pteq_ack;
  logic [45:0] pteq_rdata;
  logic slicer_req;
  logic slicer_write;
  logic [1:0] slicer_sel;
  logic [5:0] slicer_index;
  logic [45:0] slicer_wdata;
  logic slicer_ack;
  logic [45:0] slicer_rdata;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rx_pteq #(.TAPS(TAPS), .LANE(0)) u_pteq (
    .clk         (clk),
    .rst         (rst),
    .tone_valid  (tone_valid),
    .tone_index  (tone_index),
    .tone_x      (tone_x),
    .tone_tag    (tone_tag),
    .tone_page   (tone_page),
    .tone_freeze (tone_freeze),
    .tail_queue  (tail_queue),
    .mu_w        (mu_w),
    .ahead_valid (ahead_valid),
    .ahead_index (ahead_index),
    .ahead_page  (ahead_page),
    .z_valid     (z_valid),
    .z_index     (z_index),
    .z           (z),
    .z_freeze    (z_freeze),
    .e_valid     (e_valid),
    .e_index     (e_index),
    .e           (e),
    .e_update    (e_update),
    .host_req    (pteq_req),
    .host_write  (pteq_write),
    .host_tap    (pteq_tap),
    .host_index  (pteq_index),
    .host_wdata  (pteq_wdata),
    .host_ack    (pteq_ack),
    .host_rdata  (pteq_rdata)
  );

  rx_slicer #(.LANE(0)) u_slicer (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid),
    .ahead_index (ahead_index),
    .ahead_page  (ahead_page),
    .z_valid     (z_valid),
    .z_index     (z_index),
    .z           (z),
    .z_freeze    (z_freeze),
    .freeze      (freeze),
    .mu_b        (mu_b),
    .lane_enable (lane_enable),
    .e_valid     (e_valid),
    .e_index     (e_index),
    .e           (e),
    .e_update    (e_update),
    .bits_valid  (bits_valid),
    .bits_count  (bits_count),
    .bits_data   (bits_data),
    .host_req    (slicer_req),
    .host_write  (slicer_write),
    .host_sel    (slicer_sel),
    .host_index  (slicer_index),
    .host_wdata  (slicer_wdata),
    .host_ack    (slicer_ack),
    .host_rdata  (slicer_rdata)
  );

  // results

  int checks = 0;
  int errors = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("[%0d] FAIL %s", cycle, what);
      if (errors >= 20) begin
        $display("%0d checks, %0d failed", checks, errors);
        $fatal(1, "too many failures, stopping");
      end
    end
  endfunction

  // arithmetic of the specification

  function automatic longint sx(input logic [63:0] value, input int width);
    return longint'(value << (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint sgn(input longint value);
    return (value >= 0) ? 1 : -1;
  endfunction

  // step divided by 2^mu, rounded to nearest with halves away from zero, from its magnitude
  function automatic longint round_step(input longint value, input int mu);
    longint magnitude;
    if (mu == 0) begin
      return value;
    end
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (longint'(1) <<< (mu - 1))) >>> mu;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] model_z(input tone_record t);
    longint acc_real;
    longint acc_imag;
    longint x_real;
    longint x_imag;
    longint w_real;
    longint w_imag;
    longint x_tail;
    x_real = sx(64'(t.x[15:0]), 16);
    x_imag = sx(64'(t.x[31:16]), 16);
    w_real = sx(64'(t.coef[0][22:0]), 23) >>> 7;
    w_imag = sx(64'(t.coef[0][45:23]), 23) >>> 7;
    acc_real = w_real * x_real - w_imag * x_imag;
    acc_imag = w_real * x_imag + w_imag * x_real;
    for (int i = 1; i < TAPS; i++) begin
      x_tail = 64 * sx(64'(t.tail[i-1]), 9);
      w_real = sx(64'(t.coef[i][22:0]), 23) >>> 7;
      w_imag = sx(64'(t.coef[i][45:23]), 23) >>> 7;
      acc_real += w_real * x_tail;
      acc_imag += w_imag * x_tail;
    end
    return {16'(sat((acc_imag + 8192) >>> 14, 16)), 16'(sat((acc_real + 8192) >>> 14, 16))};
  endfunction

  function automatic void model_slice(input longint y, input int bits,
                                      output longint level, output longint symbol);
    longint m;
    if (bits == 0) begin
      level = 0;
      symbol = 0;
    end else begin
      m = longint'(1) <<< bits;
      symbol = (y >>> 11) + m / 2;
      if (symbol < 0) begin
        symbol = 0;
      end
      if (symbol > m - 1) begin
        symbol = m - 1;
      end
      level = 2 * symbol - (m - 1);
    end
  endfunction

  function automatic void model_decide(input tone_record t);
    longint b_real;
    longint b_imag;
    longint q_real;
    longint q_imag;
    longint fb_real;
    longint fb_imag;
    longint u_real;
    longint u_imag;
    longint gain;
    longint y_real;
    longint y_imag;
    longint level_real;
    longint level_imag;
    longint symbol_real;
    longint symbol_imag;
    longint e_real;
    longint e_imag;
    int nb;
    int bits_real;
    int bits_imag;
    b_real = sx(64'(t.state[18:0]), 19);
    b_imag = sx(64'(t.state[37:19]), 19);
    q_real = sx(64'(t.state[41:38]), 4);
    q_imag = sx(64'(t.state[45:42]), 4);
    fb_real = (b_real >>> 3) * q_real - (b_imag >>> 3) * q_imag;
    fb_imag = (b_real >>> 3) * q_imag + (b_imag >>> 3) * q_real;
    u_real = sat(sx(64'(t.z[15:0]), 16) - fb_real, 16);
    u_imag = sat(sx(64'(t.z[31:16]), 16) - fb_imag, 16);
    gain = longint'(t.table_word[20:3]);
    y_real = sat((gain * u_real + 2048) >>> 12, 16);
    y_imag = sat((gain * u_imag + 2048) >>> 12, 16);
    nb = int'(t.table_word[2:0]);
    if (nb == 7) begin
      nb = 6;
    end
    bits_real = (nb + 1) / 2;
    bits_imag = nb / 2;
    model_slice(y_real, bits_real, level_real, symbol_real);
    model_slice(y_imag, bits_imag, level_imag, symbol_imag);
    e_real = 1024 * level_real - y_real;
    e_imag = 1024 * level_imag - y_imag;
    t.e = {17'(e_imag), 17'(e_real)};
    t.update = (t.table_word[2:0] != 3'd0) && !t.frozen;
    t.bits_count = 3'(nb);
    t.bits_data = 6'((symbol_real << bits_imag) | symbol_imag);
    t.decision = {4'(level_imag), 4'(level_real)};
  endfunction

  function automatic logic [45:0] model_coef_update(input tone_record t, input int tap,
                                                    input int mu);
    longint e_real;
    longint e_imag;
    longint w_real;
    longint w_imag;
    longint s_real;
    longint s_imag;
    longint step_real;
    longint step_imag;
    e_real = sx(64'(t.e[16:0]), 17);
    e_imag = sx(64'(t.e[33:17]), 17);
    w_real = sx(64'(t.coef[tap][22:0]), 23);
    w_imag = sx(64'(t.coef[tap][45:23]), 23);
    if (tap == 0) begin
      s_real = sgn(sx(64'(t.x[15:0]), 16));
      s_imag = sgn(sx(64'(t.x[31:16]), 16));
      step_real = e_real * s_real + e_imag * s_imag;
      step_imag = e_imag * s_real - e_real * s_imag;
    end else begin
      s_real = sgn(64 * sx(64'(t.tail[tap-1]), 9));
      step_real = e_real * s_real;
      step_imag = e_imag * s_real;
    end
    w_real = sat(w_real + round_step(step_real, mu), 23);
    w_imag = sat(w_imag + round_step(step_imag, mu), 23);
    return {23'(w_imag), 23'(w_real)};
  endfunction

  function automatic logic [45:0] model_state_update(input tone_record t, input int mu);
    longint e_real;
    longint e_imag;
    longint b_real;
    longint b_imag;
    longint s_real;
    longint s_imag;
    longint step_real;
    longint step_imag;
    e_real = sx(64'(t.e[16:0]), 17);
    e_imag = sx(64'(t.e[33:17]), 17);
    b_real = sx(64'(t.state[18:0]), 19);
    b_imag = sx(64'(t.state[37:19]), 19);
    s_real = sgn(sx(64'(t.state[41:38]), 4));
    s_imag = sgn(sx(64'(t.state[45:42]), 4));
    if (t.update) begin
      step_real = e_real * s_real + e_imag * s_imag;
      step_imag = e_imag * s_real - e_real * s_imag;
      b_real = sat(b_real - round_step(step_real, mu), 19);
      b_imag = sat(b_imag - round_step(step_imag, mu), 19);
    end
    return {t.decision, 19'(b_imag), 19'(b_real)};
  endfunction

  function automatic logic [45:0] model_power_update(input tone_record t, input logic [45:0] power);
    longint e_real;
    longint e_imag;
    logic [47:0] sum;
    e_real = sx(64'(t.e[16:0]), 17);
    e_imag = sx(64'(t.e[33:17]), 17);
    sum = 48'(power) + 48'(e_real * e_real + e_imag * e_imag);
    return (sum > 48'(POWER_MAX)) ? POWER_MAX : sum[45:0];
  endfunction

  // model memories with a short history, so that a read at any recent edge can
  // be answered

  logic [45:0] hist_value [MEMS][64][HIST];
  int hist_edge [MEMS][64][HIST];
  bit hist_lane [MEMS][64][HIST];

  function automatic void word_write(input int mem, input int index, input logic [45:0] value,
                                     input int at, input bit lane);
    for (int h = HIST - 1; h > 0; h--) begin
      hist_value[mem][index][h] = hist_value[mem][index][h-1];
      hist_edge[mem][index][h] = hist_edge[mem][index][h-1];
      hist_lane[mem][index][h] = hist_lane[mem][index][h-1];
    end
    hist_value[mem][index][0] = value;
    hist_edge[mem][index][0] = at;
    hist_lane[mem][index][0] = lane;
  endfunction

  // value seen by a read at edge 'at', which sees writes of earlier edges
  function automatic logic [45:0] word_at(input int mem, input int index, input int at);
    for (int h = 0; h < HIST; h++) begin
      if (hist_edge[mem][index][h] < at) begin
        check(hist_edge[mem][index][h] != NEVER,
              $sformatf("read of memory %0d word %0d before it was written", mem, index));
        return hist_value[mem][index][h];
      end
    end
    check(1'b0, $sformatf("history of memory %0d word %0d too short", mem, index));
    return '0;
  endfunction

  function automatic logic [45:0] word_now(input int mem, input int index);
    return hist_value[mem][index][0];
  endfunction

  function automatic bit lane_wrote_at(input int mem, input int index, input int at);
    for (int h = 0; h < HIST; h++) begin
      if (hist_edge[mem][index][h] == at && hist_lane[mem][index][h]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stimulus state

  tone_record active [$];
  tone_record ahead_expect [$];
  tone_record z_expect [$];
  tone_record e_expect [$];

  bit schedule_on = 1'b0;
  bit random_host = 1'b0;
  bit random_controls = 1'b0;
  int tones_left = 0;
  int gap_left = 0;
  int symbol_count = 0;
  int symbol_start = NEVER;
  logic [1:0] symbol_tag;
  logic symbol_page;
  logic symbol_freeze;
  logic [8:0] tail_entry [4][TAIL];
  logic freeze_hist [1024];
  logic [3:0] mu_w_hist [1024];
  logic [3:0] mu_b_hist [1024];

  host_op pending [2][$];
  host_op current [2];
  bit hold_req [2];
  bit after_ack [2];

  // coverage
  int cov_read_phase [2][36];
  int cov_write_phase [2][36];
  int cov_override_phase [MEMS][36];
  int cov_override_frozen = 0;
  int cov_override_update = 0;
  int cov_override_power = 0;
  int cov_override_keep = 0;
  int cov_merge_write = 0;
  int cov_deferred [MEMS];
  int cov_read_flight [MEMS];
  int cov_table_write = 0;
  int cov_back_to_back = 0;
  int cov_aimed_override = 0;
  int cov_aimed_direct = 0;
  int cov_aimed_read = 0;
  int lane_busy_last = 0;
  int idle_wait_longest = 0;

  // random words

  function automatic logic [45:0] random_coef(input int tap);
    int mode;
    logic signed [22:0] w_real;
    logic signed [22:0] w_imag;
    mode = $urandom_range(0, 9);
    if (mode < 2) begin
      return {$urandom(), $urandom()};
    end
    if (tap == 0) begin
      w_real = 23'(2097152 + $signed($urandom_range(0, 1048576)) - 524288);
      w_imag = 23'($signed($urandom_range(0, 1048576)) - 524288);
    end else begin
      w_real = 23'($signed($urandom_range(0, 131072)) - 65536);
      w_imag = 23'($signed($urandom_range(0, 131072)) - 65536);
    end
    if (mode == 2) begin
      w_real = $urandom_range(0, 1) ? 23'h3ffff0 : 23'h400008;
    end
    if (mode == 3) begin
      w_imag = $urandom_range(0, 1) ? 23'h3ffff0 : 23'h400008;
    end
    return {w_imag, w_real};
  endfunction

  function automatic logic [45:0] random_state();
    logic signed [18:0] b_real;
    logic signed [18:0] b_imag;
    logic [3:0] q_real;
    logic [3:0] q_imag;
    if ($urandom_range(0, 7) == 0) begin
      return {$urandom(), $urandom()};
    end
    b_real = 19'($signed($urandom_range(0, 16384)) - 8192);
    b_imag = 19'($signed($urandom_range(0, 16384)) - 8192);
    if ($urandom_range(0, 3) == 0) begin
      b_real = $urandom_range(0, 1) ? 19'h3fff8 : 19'h40004;
    end
    if ($urandom_range(0, 3) == 0) begin
      b_imag = $urandom_range(0, 1) ? 19'h3fff8 : 19'h40004;
    end
    q_real = 4'(2 * $urandom_range(0, 7) - 7);
    q_imag = ($urandom_range(0, 4) == 0) ? 4'd0 : 4'(2 * $urandom_range(0, 7) - 7);
    return {q_imag, q_real, b_imag, b_real};
  endfunction

  function automatic logic [45:0] random_table();
    logic [17:0] gain;
    int mode;
    mode = $urandom_range(0, 9);
    if (mode == 0) begin
      gain = 18'($urandom());
    end else if (mode == 1) begin
      gain = '0;
    end else begin
      gain = 18'(3072 + $urandom_range(0, 2048));
    end
    return {25'd0, gain, 3'($urandom_range(0, 7))};
  endfunction

  function automatic logic [45:0] random_power();
    if ($urandom_range(0, 4) == 0) begin
      return POWER_MAX - 46'($urandom_range(0, 1 << 20));
    end
    return {$urandom(), $urandom()} >> $urandom_range(0, 40);
  endfunction

  function automatic logic [31:0] random_x();
    if ($urandom_range(0, 4) == 0) begin
      return $urandom();
    end
    return {16'($signed($urandom_range(0, 16000)) - 8000), 16'($signed($urandom_range(0, 16000)) - 8000)};
  endfunction

  function automatic logic [45:0] random_word(input int mem);
    if (mem < TAPS) begin
      return random_coef(mem);
    end else if (mem == M_STATE) begin
      return random_state();
    end else if (mem == M_POWER) begin
      return random_power();
    end
    return random_table();
  endfunction

  // host requests

  function automatic int symbol_phase();
    int phase;
    phase = cycle - symbol_start;
    return (phase >= 0 && phase < 36) ? phase : -1;
  endfunction

  function automatic host_op make_op(input bit write, input int mem, input int index);
    host_op op;
    op = new();
    op.unit = (mem < TAPS) ? 0 : 1;
    op.write = write;
    op.mem = mem;
    op.index = index;
    op.data = random_word(mem);
    op.aim = -1;
    op.queued = cycle;
    if (mem == M_TABLE) begin
      op.data = {25'd0, op.data[20:0]};
    end
    return op;
  endfunction

  // pick a tone that is read but not yet written back in the given memory,
  // or one whose write-back is due within a few cycles
  function automatic int flight_index(input int mem, input bit closing);
    int first;
    int last;
    int options [$];
    if (mem < TAPS) begin
      first = 0;
      last = COEF_WRITE - 3;
    end else if (mem == M_STATE) begin
      first = AHEAD_OUT;
      last = STATE_WRITE - 3;
    end else begin
      first = POWER_READ - 2;
      last = POWER_WRITE - 3;
    end
    if (closing) begin
      first = last - 3;
    end
    foreach (active[k]) begin
      if (cycle - active[k].arrive >= first && cycle - active[k].arrive <= last) begin
        options.push_back(active[k].index);
      end
    end
    if (options.size() == 0) begin
      return -1;
    end
    return options[$urandom_range(0, options.size() - 1)];
  endfunction

  function automatic host_op random_op(input int unit);
    int mem;
    int index;
    bit write;
    int phase;
    phase = symbol_phase();
    write = $urandom_range(0, 1);
    if (unit == 0) begin
      mem = $urandom_range(0, TAPS - 1);
    end else begin
      mem = M_STATE + $urandom_range(0, 2);
    end
    // steer towards phases that still lack a read, a write or an override
    if (phase >= 0 && cov_read_phase[unit][phase] == 0) begin
      write = 1'b0;
    end else if (phase >= 0 && cov_write_phase[unit][phase] == 0) begin
      write = 1'b1;
    end
    if (phase >= 0 && unit == 0 && cov_override_phase[0][phase] == 0 && $urandom_range(0, 3) != 0) begin
      write = 1'b1;
      mem = 0;
    end
    if (phase >= 0 && unit == 1 && cov_override_phase[M_STATE][phase] == 0 && $urandom_range(0, 3) != 0) begin
      write = 1'b1;
      mem = M_STATE;
    end
    index = $urandom_range(0, 31);
    if (mem == M_TABLE) begin
      index = $urandom_range(0, 63);
    end else if ($urandom_range(0, 2) != 0) begin
      index = flight_index(mem, !write && $urandom_range(0, 1) == 0);
      if (index < 0) begin
        index = $urandom_range(0, 31);
      end
    end
    // A coefficient read meets a write-back of its word only after the last
    // tone of a symbol, so aim one at the tone written back then.
    if (unit == 0 && phase >= 12 && phase <= 34 && cov_deferred[0] < 4 && $urandom_range(0, 1) == 0) begin
      write = 1'b0;
      index = ((phase + 1 > 32) ? phase + 1 : 32) - (COEF_WRITE - 2);
    end
    return make_op(write, mem, index);
  endfunction

  // true where the current phase still lacks an access of the unit
  function automatic bit phase_hole(input int unit);
    int phase;
    phase = symbol_phase();
    if (phase < 0) begin
      return 1'b0;
    end
    if (cov_read_phase[unit][phase] == 0 || cov_write_phase[unit][phase] == 0) begin
      return 1'b1;
    end
    return (unit == 0) ? (cov_override_phase[0][phase] == 0) : (cov_override_phase[M_STATE][phase] == 0);
  endfunction

  task automatic drive_host(input int unit, input host_op op);
    if (unit == 0) begin
      pteq_req <= 1'b1;
      pteq_write <= op.write;
      pteq_tap <= 3'(op.mem);
      pteq_index <= 5'(op.index);
      pteq_wdata <= op.data;
    end else begin
      slicer_req <= 1'b1;
      slicer_write <= op.write;
      slicer_sel <= (op.mem == M_STATE) ? SEL_STATE : ((op.mem == M_POWER) ? SEL_ERRPOW : SEL_TABLE);
      slicer_index <= 6'(op.index);
      slicer_wdata <= op.data;
    end
  endtask

  task automatic release_host(input int unit);
    if (unit == 0) begin
      pteq_req <= 1'b0;
      pteq_wdata <= 'x;
    end else begin
      slicer_req <= 1'b0;
      slicer_wdata <= 'x;
    end
  endtask

  // model steps, once a cycle at the falling edge

  // cycles in which a commit finds the tone in flight, from the cycle in which
  // its read is decided to the cycle before its write-back is decided
  function automatic bit commit_window(input tone_record t, input int mem, input int at);
    int first;
    int last;
    if (mem < TAPS) begin
      first = 0;
      last = COEF_WRITE - 3;
    end else if (mem == M_STATE) begin
      first = AHEAD_OUT;
      last = STATE_WRITE - 3;
    end else if (mem == M_POWER) begin
      first = POWER_READ - 2;
      last = POWER_WRITE - 3;
    end else begin
      return 1'b0;
    end
    return (at - t.arrive >= first) && (at - t.arrive <= last);
  endfunction

  function automatic bit flight_window(input tone_record t, input int mem,
                                       output int read_edge, output int write_edge);
    if (mem < TAPS) begin
      read_edge = t.arrive + COEF_READ;
      write_edge = t.arrive + COEF_WRITE;
    end else if (mem == M_STATE) begin
      read_edge = t.arrive + SLICE_READ;
      write_edge = t.arrive + STATE_WRITE;
    end else if (mem == M_POWER) begin
      read_edge = t.arrive + POWER_READ;
      write_edge = t.arrive + POWER_WRITE;
    end else begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic tone_events();
    tone_record t;
    int age;
    for (int k = 0; k < active.size(); k++) begin
      t = active[k];
      age = cycle - t.arrive;
      if (age == COEF_READ) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          t.coef[tap] = word_at(tap, t.index, cycle);
        end
        t.z = model_z(t);
        z_expect.push_back(t);
      end
      // decide once freeze has been taken with z, from the words read with the look-ahead
      if (age == DECIDE) begin
        t.frozen = t.tone_freeze | freeze_hist[(t.arrive + Z_OUT) % 1024];
        t.state = word_at(M_STATE, t.index, t.arrive + SLICE_READ);
        t.table_word = 21'(word_at(M_TABLE, {t.page, 5'(t.index)}, t.arrive + SLICE_READ));
        model_decide(t);
        e_expect.push_back(t);
      end
      if (age == COEF_WRITE) begin
        if (t.update) begin
          for (int tap = 0; tap < TAPS; tap++) begin
            word_write(tap, t.index, model_coef_update(t, tap, int'(mu_w_hist[(t.arrive + STEP_TAKEN) % 1024])),
                       cycle, 1'b1);
          end
        end
      end
      if (age == STATE_WRITE) begin
        word_write(M_STATE, t.index, model_state_update(t, int'(mu_b_hist[(t.arrive + STEP_TAKEN) % 1024])),
                   cycle, 1'b1);
      end
      if (age == POWER_WRITE) begin
        word_write(M_POWER, t.index, model_power_update(t, word_at(M_POWER, t.index, t.arrive + POWER_READ)),
                   cycle, 1'b1);
      end
    end
    while (active.size() > 0 && cycle - active[0].arrive > POWER_WRITE) begin
      void'(active.pop_front());
    end
    if (active.size() > 0 || tones_left > 0) begin
      lane_busy_last = cycle;
    end
  endtask

  task automatic output_checks();
    tone_record t;
    // look-ahead to the slicer
    if (ahead_expect.size() > 0 && ahead_expect[0].arrive + AHEAD_OUT < cycle) begin
      check(1'b0, $sformatf("look-ahead of tone %0d missing", ahead_expect[0].index));
      void'(ahead_expect.pop_front());
    end
    if (ahead_valid) begin
      if (ahead_expect.size() == 0) begin
        check(1'b0, "ahead_valid without a tone");
      end else begin
        t = ahead_expect.pop_front();
        check(cycle == t.arrive + AHEAD_OUT, $sformatf("look-ahead of tone %0d at cycle %0d, expected %0d",
                                                       t.index, cycle, t.arrive + AHEAD_OUT));
        check(ahead_index == 5'(t.index), $sformatf("ahead_index %0d, expected %0d", ahead_index, t.index));
        check(ahead_page == t.page, $sformatf("tone %0d ahead_page %0d, expected %0d",
                                              t.index, ahead_page, t.page));
      end
    end
    // equalizer output
    if (z_expect.size() > 0 && z_expect[0].arrive + Z_OUT < cycle) begin
      check(1'b0, $sformatf("z of tone %0d missing", z_expect[0].index));
      void'(z_expect.pop_front());
    end
    if (z_valid) begin
      if (z_expect.size() == 0) begin
        check(1'b0, "z_valid without a tone");
      end else begin
        t = z_expect.pop_front();
        check(cycle == t.arrive + Z_OUT, $sformatf("z of tone %0d at cycle %0d, expected %0d",
                                                   t.index, cycle, t.arrive + Z_OUT));
        check(z_index == 5'(t.index), $sformatf("z_index %0d, expected %0d", z_index, t.index));
        check(z == t.z, $sformatf("tone %0d z %h, expected %h", t.index, z, t.z));
        check(z_freeze == t.tone_freeze, $sformatf("tone %0d z_freeze %0d, expected %0d",
                                                   t.index, z_freeze, t.tone_freeze));
      end
    end
    // slicer output
    if (e_expect.size() > 0 && e_expect[0].arrive + E_OUT < cycle) begin
      check(1'b0, $sformatf("error of tone %0d missing", e_expect[0].index));
      void'(e_expect.pop_front());
    end
    check(e_valid == bits_valid, "bits_valid differs from e_valid");
    if (e_valid) begin
      if (e_expect.size() == 0) begin
        check(1'b0, "e_valid without a tone");
      end else begin
        t = e_expect.pop_front();
        check(cycle == t.arrive + E_OUT, $sformatf("error of tone %0d at cycle %0d", t.index, cycle));
        check(e_index == 5'(t.index), $sformatf("e_index %0d, expected %0d", e_index, t.index));
        check(e == t.e, $sformatf("tone %0d e %h, expected %h (state %h table %h z %h)",
                                  t.index, e, t.e, t.state, t.table_word, t.z));
        check(e_update == t.update, $sformatf("tone %0d e_update %0d, expected %0d",
                                              t.index, e_update, t.update));
        check(bits_count == t.bits_count, $sformatf("tone %0d bits_count %0d, expected %0d",
                                                    t.index, bits_count, t.bits_count));
        check(bits_data == t.bits_data, $sformatf("tone %0d bits_data %h, expected %h",
                                                  t.index, bits_data, t.bits_data));
      end
    end
  endtask

  task automatic host_ack_events(input int unit);
    host_op op;
    logic ack;
    logic [45:0] rdata;
    logic [45:0] expected;
    logic [45:0] value;
    int read_edge;
    int write_edge;
    int tone_read;
    int tone_write;
    int idle_wait;
    bit override;
    ack = (unit == 0) ? pteq_ack : slicer_ack;
    rdata = (unit == 0) ? pteq_rdata : slicer_rdata;
    op = current[unit];
    if (op == null) begin
      check(!ack, $sformatf("host_ack of unit %0d without a request", unit));
      return;
    end
    idle_wait = cycle - ((op.start > lane_busy_last) ? op.start : lane_busy_last);
    if (!ack) begin
      check(cycle - op.start < HOST_TIMEOUT, $sformatf("host access of unit %0d timed out", unit));
      if (!op.idle_reported) begin
        check(idle_wait <= IDLE_LIMIT,
              $sformatf("host access of unit %0d to memory %0d word %0d still open %0d cycles after the lane went idle",
                        unit, op.mem, op.index, idle_wait));
        op.idle_reported = idle_wait > IDLE_LIMIT;
      end
      if (cycle - op.start >= HOST_TIMEOUT) begin
        current[unit] = null;
      end
      return;
    end
    if (idle_wait > idle_wait_longest) begin
      idle_wait_longest = idle_wait;
    end
    if (!op.write) begin
      // the read happened two edges before the acknowledge
      read_edge = cycle - 2;
      expected = word_at(op.mem, op.index, read_edge);
      check(rdata == expected, $sformatf("host read of memory %0d word %0d: %h, expected %h",
                                         op.mem, op.index, rdata, expected));
      if (lane_wrote_at(op.mem, op.index, read_edge - 1) && op.start <= read_edge - 3) begin
        cov_deferred[op.mem]++;
      end
      foreach (active[k]) begin
        if (active[k].index == op.index && flight_window(active[k], op.mem, tone_read, tone_write)) begin
          if (tone_read < read_edge && read_edge < tone_write) begin
            cov_read_flight[op.mem]++;
          end
        end
      end
      if (op.phase >= 0) begin
        cov_read_phase[unit][op.phase]++;
      end
      if (op.aim >= 0) begin
        cov_aimed_read++;
      end
    end else begin
      // the write landed at this edge; it must not land inside a tone's flight
      override = 1'b0;
      foreach (active[k]) begin
        if (active[k].index == op.index && flight_window(active[k], op.mem, tone_read, tone_write)) begin
          check(!(tone_read <= cycle && cycle < tone_write),
                $sformatf("host write to memory %0d word %0d landed while tone in flight", op.mem, op.index));
          if (cycle == tone_write) begin
            override = 1'b1;
            if (op.mem < TAPS) begin
              if (active[k].update) begin
                cov_override_update++;
              end else begin
                cov_override_frozen++;
              end
            end
          end
        end
      end
      if (op.hold_until != NEVER) begin
        check(cycle == op.hold_until, $sformatf("commit to memory %0d word %0d in flight acknowledged at %0d, not at its write-back %0d",
                                                op.mem, op.index, cycle, op.hold_until));
      end
      value = op.data;
      if (op.keep) begin
        value = word_now(op.mem, op.index);
        value = {value[45:38], op.data[37:0]};
        if (override) begin
          cov_override_keep++;
        end else begin
          cov_merge_write++;
        end
      end
      word_write(op.mem, op.index, value, cycle, 1'b0);
      if (override && op.phase >= 0) begin
        cov_override_phase[op.mem][op.phase]++;
      end
      if (override && op.mem == M_POWER) begin
        cov_override_power++;
      end
      if (op.aim >= 0) begin
        if (override) begin
          cov_aimed_override++;
        end else begin
          cov_aimed_direct++;
        end
      end
      if (op.mem == M_TABLE) begin
        cov_table_write++;
      end
      if (op.phase >= 0) begin
        cov_write_phase[unit][op.phase]++;
      end
    end
    current[unit] = null;
    hold_req[unit] = 1'b1;
  endtask

  task automatic host_issue(input int unit);
    host_op op;
    if (current[unit] != null) begin
      return;
    end
    if (hold_req[unit]) begin
      // the request stays up in the acknowledge cycle, as a registered requester leaves it
      hold_req[unit] = 1'b0;
      after_ack[unit] = 1'b1;
      return;
    end
    // hold an aimed access back until its phase of the next symbol
    if (pending[unit].size() > 0 && pending[unit][0].aim >= 0) begin
      if (symbol_start < pending[unit][0].queued || cycle - symbol_start < pending[unit][0].aim) begin
        after_ack[unit] = 1'b0;
        release_host(unit);
        return;
      end
      check(cycle - symbol_start == pending[unit][0].aim,
            $sformatf("aimed host access issued at phase %0d, not at %0d", cycle - symbol_start,
                      pending[unit][0].aim));
    end
    if (pending[unit].size() == 0
        && !(random_host && (phase_hole(unit) || $urandom_range(0, after_ack[unit] ? 2 : 5) == 0))) begin
      after_ack[unit] = 1'b0;
      release_host(unit);
      return;
    end
    if (after_ack[unit]) begin
      cov_back_to_back++;
    end
    after_ack[unit] = 1'b0;
    if (pending[unit].size() > 0) begin
      op = pending[unit].pop_front();
    end else begin
      op = random_op(unit);
    end
    op.start = cycle;
    op.phase = symbol_phase();
    op.hold_until = NEVER;
    foreach (active[k]) begin
      int tone_read;
      int tone_write;
      if (op.write && active[k].index == op.index && commit_window(active[k], op.mem, cycle)) begin
        void'(flight_window(active[k], op.mem, tone_read, tone_write));
        op.hold_until = tone_write;
      end
    end
    op.keep = op.write && (op.mem == M_STATE) && lane_enable;
    current[unit] = op;
    drive_host(unit, op);
  endtask

  task automatic drive_tones();
    tone_record t;
    if (tones_left == 0 && gap_left == 0 && schedule_on) begin
      // start a symbol
      symbol_tag = 2'(symbol_count);
      symbol_page = 1'($urandom_range(0, 1));
      symbol_freeze = ($urandom_range(0, 7) == 0);
      for (int i = 0; i < TAIL; i++) begin
        tail_entry[symbol_tag][i] = 9'($urandom());
      end
      tones_left = 32;
      gap_left = 4;
      if ($urandom_range(0, 9) == 0) begin
        gap_left += $urandom_range(1, 40);
      end
      symbol_start = cycle;
      symbol_count++;
    end else if (tones_left == 0 && gap_left > 0) begin
      gap_left--;
    end
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < TAIL; i++) begin
        tail_queue[(g * TAIL + i) * 9 +: 9] <= tail_entry[g][i];
      end
    end
    if (tones_left > 0) begin
      t = new();
      t.arrive = cycle;
      t.index = 32 - tones_left;
      t.x = random_x();
      t.page = symbol_page;
      t.tone_freeze = symbol_freeze;
      for (int i = 0; i < TAIL; i++) begin
        t.tail[i] = tail_entry[symbol_tag][i];
      end
      active.push_back(t);
      ahead_expect.push_back(t);
      tone_valid <= 1'b1;
      tone_index <= 5'(t.index);
      tone_x <= t.x;
      tone_tag <= symbol_tag;
      tone_page <= t.page;
      tone_freeze <= t.tone_freeze;
      tones_left--;
    end else begin
      tone_valid <= 1'b0;
      tone_index <= 'x;
      tone_x <= 'x;
    end
  endtask

  task automatic drive_controls();
    logic next_freeze;
    logic [3:0] next_mu_w;
    logic [3:0] next_mu_b;
    next_freeze = freeze;
    next_mu_w = mu_w;
    next_mu_b = mu_b;
    if (random_controls) begin
      if ($urandom_range(0, 60) == 0) begin
        next_freeze = ~freeze;
      end
      if ($urandom_range(0, 40) == 0) begin
        next_mu_w = 4'($urandom_range(0, 1) ? $urandom_range(0, 15) : $urandom_range(0, 3));
      end
      if ($urandom_range(0, 40) == 0) begin
        next_mu_b = 4'($urandom_range(0, 1) ? $urandom_range(0, 15) : $urandom_range(0, 3));
      end
      if ($urandom_range(0, 50) == 0) begin
        lane_enable = ~lane_enable;
      end
    end
    freeze = next_freeze;
    mu_w = next_mu_w;
    mu_b = next_mu_b;
    freeze_hist[cycle % 1024] = next_freeze;
    mu_w_hist[cycle % 1024] = next_mu_w;
    mu_b_hist[cycle % 1024] = next_mu_b;
  endtask

  bit running = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      output_checks();
      tone_events();
      host_ack_events(0);
      host_ack_events(1);
      drive_tones();
      drive_controls();
      host_issue(0);
      host_issue(1);
    end
  end

  // test sequence

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_host_idle();
    while (pending[0].size() > 0 || pending[1].size() > 0 || current[0] != null || current[1] != null) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_drain();
    schedule_on = 1'b0;
    while (tones_left > 0 || active.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic write_all();
    for (int index = 0; index < 32; index++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        pending[0].push_back(make_op(1'b1, tap, index));
      end
      pending[1].push_back(make_op(1'b1, M_STATE, index));
      pending[1].push_back(make_op(1'b1, M_POWER, index));
    end
    for (int index = 0; index < 64; index++) begin
      pending[1].push_back(make_op(1'b1, M_TABLE, index));
    end
  endtask

  task automatic read_all();
    for (int index = 0; index < 32; index++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        pending[0].push_back(make_op(1'b0, tap, index));
      end
      pending[1].push_back(make_op(1'b0, M_STATE, index));
      pending[1].push_back(make_op(1'b0, M_POWER, index));
    end
    for (int index = 0; index < 64; index++) begin
      pending[1].push_back(make_op(1'b0, M_TABLE, index));
    end
  endtask

  // Start one symbol with a tone state access held for one phase of it, and let the lane go idle
  // after it, so that a commit left waiting for the tone's next read shows.
  task automatic aimed_access(input bit write, input int index, input int aim, input bit enable,
                              input bit frozen);
    host_op op;
    lane_enable = enable;
    freeze = frozen;
    wait_cycles(2);
    op = make_op(write, M_STATE, index);
    op.aim = aim;
    pending[1].push_back(op);
    schedule_on = 1'b1;
    while (tones_left == 0) begin
      @(posedge clk);
    end
    schedule_on = 1'b0;
    wait_drain();
    wait_host_idle();
  endtask

  task automatic aimed_accesses();
    int indices [6] = '{0, 1, 6, 11, 20, 31};
    int accesses = 0;

    // start in each of the three cycles before the look-ahead, in its cycle and in the two after it
    foreach (indices[k]) begin
      for (int offset = -3; offset <= 2; offset++) begin
        aimed_access(1'b1, indices[k], indices[k] + AHEAD_OUT + offset, 1'b1, accesses % 2 == 1);
        aimed_access(1'b1, indices[k], indices[k] + AHEAD_OUT + offset, 1'b0, accesses % 2 == 0);
        aimed_access(1'b0, indices[k], indices[k] + AHEAD_OUT + offset, 1'b1, 1'b0);
        accesses += 3;
      end
    end

    // commit to a tone already written back while later tones still arrive
    for (int index = 0; index < 4; index++) begin
      aimed_access(1'b1, index, 20 + AHEAD_OUT, 1'b1, 1'b0);
      aimed_access(1'b1, index, 20 + AHEAD_OUT, 1'b0, 1'b0);
      accesses += 2;
    end
    freeze = 1'b0;
    $display("[%0d] %0d aimed accesses: %0d commits held for the write-back, %0d written directly, %0d reads",
             cycle, accesses, cov_aimed_override, cov_aimed_direct, cov_aimed_read);
  endtask

  function automatic void require(input bit ok, input string what);
    check(ok, $sformatf("coverage: %s", what));
  endfunction

  task automatic report_coverage();
    int missing;
    for (int unit = 0; unit < 2; unit++) begin
      missing = 0;
      for (int p = 0; p < 36; p++) begin
        missing += (cov_read_phase[unit][p] == 0) + (cov_write_phase[unit][p] == 0);
      end
      require(missing == 0, $sformatf("unit %0d has %0d read or write phases without an access", unit, missing));
    end
    for (int p = 0; p < 36; p++) begin
      require(cov_override_phase[0][p] > 0, $sformatf("no coefficient override at phase %0d", p));
      require(cov_override_phase[M_STATE][p] > 0, $sformatf("no tone state override at phase %0d", p));
    end
    require(cov_override_update > 0, "coefficient override with the update on");
    require(cov_override_frozen > 0, "coefficient override with the update off");
    require(cov_override_power > 0, "error power override");
    require(cov_override_keep > 0, "tone state override keeping the decision");
    require(cov_merge_write > 0, "tone state write keeping the decision");
    require(cov_deferred[0] > 0 && cov_deferred[M_STATE] > 0, "reads deferred by a write-back");
    require(cov_read_flight[0] > 0 && cov_read_flight[M_STATE] > 0, "reads of tones in flight");
    require(cov_table_write > 0, "table writes");
    require(cov_back_to_back > 0, "back-to-back requests");
    require(cov_aimed_override > 0 && cov_aimed_direct > 0, "aimed commits held and written directly");
    $display("coverage: overrides coef %0d/%0d (update on/off), state keep %0d, power %0d; merge writes %0d",
             cov_override_update, cov_override_frozen, cov_override_keep, cov_override_power, cov_merge_write);
    $display("coverage: longest host access after the lane went idle %0d cycles", idle_wait_longest);
    $display("coverage: deferred reads coef %0d state %0d power %0d; reads in flight coef %0d state %0d power %0d",
             cov_deferred[0], cov_deferred[M_STATE], cov_deferred[M_POWER],
             cov_read_flight[0], cov_read_flight[M_STATE], cov_read_flight[M_POWER]);
  endtask

  initial begin
    for (int mem = 0; mem < MEMS; mem++) begin
      for (int index = 0; index < 64; index++) begin
        for (int h = 0; h < HIST; h++) begin
          hist_value[mem][index][h] = '0;
          hist_edge[mem][index][h] = NEVER;
          hist_lane[mem][index][h] = 1'b0;
        end
      end
    end
    rst = 1'b1;
    tone_valid = 1'b0;
    tail_queue = '0;
    mu_w = 4'd8;
    mu_b = 4'd8;
    freeze = 1'b0;
    lane_enable = 1'b0;
    pteq_req = 1'b0;
    slicer_req = 1'b0;
    wait_cycles(20);
    @(negedge clk);
    rst = 1'b0;
    running = 1'b1;

    $display("TAPS %0d, SLICE_LATENCY %0d: filling the memories through the host ports", TAPS, SLICE_LATENCY);
    write_all();
    wait_host_idle();
    read_all();
    wait_host_idle();
    $display("[%0d] initial contents checked, %0d checks so far", cycle, checks);

    $display("[%0d] tone state accesses aimed at the look-ahead of their tone", cycle);
    aimed_accesses();

    $display("[%0d] running %0d symbols with random host accesses", cycle, SYMBOLS);
    lane_enable = 1'b1;
    random_controls = 1'b1;
    random_host = 1'b1;
    schedule_on = 1'b1;
    while (symbol_count < SYMBOLS) begin
      @(posedge clk);
      if (symbol_count % 100 == 0 && tones_left == 32) begin
        $display("[%0d] symbol %0d, %0d checks, %0d failed", cycle, symbol_count, checks, errors);
      end
    end
    random_host = 1'b0;
    wait_host_idle();
    wait_drain();

    $display("[%0d] reading back every word", cycle);
    read_all();
    wait_host_idle();
    report_coverage();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

endmodule

// Per-tone equalizer with sign-data LMS
module rx_pteq
  import rx_pkg::*;
#(
  parameter int TAPS = 6,
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        tone_valid,
  input  logic [4:0]                  tone_index,
  input  logic [31:0]                 tone_x,
  input  logic [1:0]                  tone_tag,
  input  logic                        tone_page,
  input  logic                        tone_freeze,
  input  logic [4*(TAPS-1)*9-1:0]     tail_queue,
  input  logic [3:0]                  mu_w,
  output logic                        ahead_valid,
  output logic [4:0]                  ahead_index,
  output logic                        ahead_page,
  output logic                        z_valid,
  output logic [4:0]                  z_index,
  output logic [31:0]                 z,
  output logic                        z_freeze,
  input  logic                        e_valid,
  input  logic [4:0]                  e_index,
  input  logic [33:0]                 e,
  input  logic                        e_update,
  input  logic                        host_req,
  input  logic                        host_write,
  input  logic [2:0]                  host_tap,
  input  logic [4:0]                  host_index,
  input  logic [45:0]                 host_wdata,
  output logic                        host_ack,
  output logic [45:0]                 host_rdata
);

  localparam int TAIL = TAPS - 1;
  localparam int LOOP = 6 + SLICE_LATENCY;
  localparam int META = 7;
  localparam int AHEAD = META - LOOK_AHEAD;
  localparam int LIMIT = 34;
  localparam int HOST_WAIT_LIMIT = 128;

  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic       freeze;
  } meta_t;

  // input stage
  logic [TAIL*9-1:0] tail_entry;
  meta_t meta_q [META];
  logic page_q [AHEAD+1];
  logic [31:0] x_q [3];
  logic [TAIL*9-1:0] tail_q [3];

  // coefficient memories
  logic rd_en_q;
  logic [4:0] rd_addr_q;
  logic [TAPS-1:0] wr_en_q;
  logic [4:0] wr_addr_q;
  logic [45:0] wr_data_q [TAPS];
  logic [45:0] rdata [TAPS];
  logic [TAPS*46-1:0] coef_q;
  logic [TAPS*46-1:0] coef_line [LOOP];
  logic [TAPS:0] sign_line [LOOP];
  logic [TAPS:0] sign_now;
  logic [TAPS*46-1:0] coef_late;
  logic [TAPS:0] sign_late;

  // update stages
  logic signed [16:0] error_real;
  logic signed [16:0] error_imag;
  logic signed [17:0] lead_real;
  logic signed [17:0] lead_imag;
  logic signed [17:0] cross_real;
  logic signed [17:0] cross_imag;
  logic signed [18:0] step0_real;
  logic signed [18:0] step0_imag;
  logic signed [17:0] minus_real;
  logic signed [17:0] minus_imag;
  logic [3:0] mu_w_q;
  logic [14:0] half_mask_q;
  logic [14:0] below_mask_q;
  logic u1_valid;
  logic [4:0] u1_index;
  logic u1_update;
  logic [TAPS-1:1] u1_tail_sign;
  logic signed [18:0] u1_step0_real;
  logic signed [18:0] u1_step0_imag;
  logic signed [17:0] u1_pos_real;
  logic signed [17:0] u1_neg_real;
  logic signed [17:0] u1_pos_imag;
  logic signed [17:0] u1_neg_imag;
  logic u1_round0_real;
  logic u1_round0_imag;
  logic u1_round_pos_real;
  logic u1_round_neg_real;
  logic u1_round_pos_imag;
  logic u1_round_neg_imag;
  logic [45:0] new_word [TAPS];

  // host port and tones in flight
  logic [31:0] in_flight;
  logic [31:0] arrive_mask;
  logic [31:0] clear_mask;
  logic op_start;
  logic op_busy;
  logic op_rd_pending;
  logic op_wr_pending;
  logic op_inflight;
  logic [2:0] op_tap;
  logic [4:0] op_addr;
  logic [45:0] op_data;
  logic [2:0] rd_pipe;
  logic wr_pipe;
  logic arrive_hit;
  logic clear_hit;
  logic lane_write;
  logic override_hit;
  logic direct_write;
  logic host_read_go;
  logic start_inflight;
  logic [45:0] host_word;

  // select the tail entry of the symbol
  assign tail_entry = tail_queue[tone_tag*TAIL*9 +: TAIL*9];

  // Store the even stages of every delay line inverted. The kit's flops have only an inverted
  // output, so a stage that holds the complement of the one before needs no inverter.
  localparam bit META_LAST_INVERTED = (META - 1) % 2 == 0;
  localparam bit AHEAD_INVERTED = AHEAD % 2 == 0;
  localparam bit LOOP_LAST_INVERTED = (LOOP - 1) % 2 == 0;

  meta_t meta_late;

  assign meta_late = META_LAST_INVERTED ? ~meta_q[META-1] : meta_q[META-1];

  // carry tone metadata to the z outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < META; k++) begin
        meta_q[k].valid <= k % 2 == 0;
      end
      z_valid <= 1'b0;
    end else begin
      meta_q[0].valid <= ~tone_valid;
      for (int k = 1; k < META; k++) begin
        meta_q[k].valid <= ~meta_q[k-1].valid;
      end
      z_valid <= meta_late.valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_q[0].index <= ~tone_index;
    meta_q[0].freeze <= ~tone_freeze;
    for (int k = 1; k < META; k++) begin
      meta_q[k].index <= ~meta_q[k-1].index;
      meta_q[k].freeze <= ~meta_q[k-1].freeze;
    end
    z_index <= meta_late.index;
    z_freeze <= meta_late.freeze;
  end

  // The slicer takes the page only from the look-ahead, so its line ends there.
  always_ff @(posedge clk) begin
    page_q[0] <= ~tone_page;
    for (int k = 1; k <= AHEAD; k++) begin
      page_q[k] <= ~page_q[k-1];
    end
  end

  // send index and page ahead to the slicer
  assign ahead_valid = AHEAD_INVERTED ? ~meta_q[AHEAD].valid : meta_q[AHEAD].valid;
  assign ahead_index = AHEAD_INVERTED ? ~meta_q[AHEAD].index : meta_q[AHEAD].index;
  assign ahead_page = AHEAD_INVERTED ? ~page_q[AHEAD] : page_q[AHEAD];

  // delay the inputs to meet the coefficients
  always_ff @(posedge clk) begin
    x_q[0] <= ~tone_x;
    tail_q[0] <= ~tail_entry;
    for (int k = 1; k < 3; k++) begin
      x_q[k] <= ~x_q[k-1];
      tail_q[k] <= ~tail_q[k-1];
    end
  end

  // read port: tones first, host reads in free cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= tone_valid | host_read_go;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= tone_valid ? tone_index : op_addr;
  end

  // coefficient macros, one a tap
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    sram_2p_32x46 u_coef (
      .wclk  (clk),
      .rclk  (clk),
      .wen   (wr_en_q[t]),
      .waddr (wr_addr_q),
      .wdata (wr_data_q[t]),
      .ren   (rd_en_q),
      .raddr (rd_addr_q),
      .rdata (rdata[t])
    );

    always_ff @(posedge clk) begin
      coef_q[t*46 +: 46] <= rdata[t];
    end
  end

  // equalizer sum
  rx_pteq_filter #(.TAPS(TAPS)) u_filter (
    .clk  (clk),
    .coef (coef_q),
    .x    (~x_q[2]),
    .tail (~tail_q[2]),
    .z    (z)
  );

  // keep the words and input signs until the error returns
  always_comb begin
    sign_now[0] = x_q[1][15];
    sign_now[1] = x_q[1][31];
    for (int i = 0; i < TAIL; i++) begin
      sign_now[i+2] = tail_q[1][i*9+8];
    end
  end

  always_ff @(posedge clk) begin
    coef_line[0] <= ~coef_q;
    sign_line[0] <= ~sign_now;
    for (int k = 1; k < LOOP; k++) begin
      coef_line[k] <= ~coef_line[k-1];
      sign_line[k] <= ~sign_line[k-1];
    end
  end

  assign coef_late = LOOP_LAST_INVERTED ? ~coef_line[LOOP-1] : coef_line[LOOP-1];
  assign sign_late = LOOP_LAST_INVERTED ? ~sign_line[LOOP-1] : sign_line[LOOP-1];

  // form the tap 0 steps and the shared tail steps
  assign error_real = e[16:0];
  assign error_imag = e[33:17];

  always_comb begin
    lead_real = sign_late[0] ? -18'(error_real) : 18'(error_real);
    lead_imag = sign_late[0] ? -18'(error_imag) : 18'(error_imag);
    cross_real = sign_late[1] ? -18'(error_real) : 18'(error_real);
    cross_imag = sign_late[1] ? -18'(error_imag) : 18'(error_imag);
    step0_real = 19'(lead_real) + 19'(cross_imag);
    step0_imag = 19'(lead_imag) - 19'(cross_real);
    minus_real = -18'(error_real);
    minus_imag = -18'(error_imag);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= e_valid;
    end
  end

  // The step size comes from a register across the lane, so it is taken into
  // a local flop a cycle before the error that uses it.
  always_ff @(posedge clk) begin
    mu_w_q <= mu_w;
  end

  // decode the bit below the shift and the bits under it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      half_mask_q[i] <= 4'(i + 1) == mu_w;
      below_mask_q[i] <= 4'(i + 1) < mu_w;
    end
  end

  always_ff @(posedge clk) begin
    u1_index <= e_index;
    u1_update <= e_update;
    u1_tail_sign <= sign_late[TAPS:2];
    u1_step0_real <= step0_real >>> mu_w_q;
    u1_step0_imag <= step0_imag >>> mu_w_q;
    u1_pos_real <= 18'(error_real) >>> mu_w_q;
    u1_neg_real <= minus_real >>> mu_w_q;
    u1_pos_imag <= 18'(error_imag) >>> mu_w_q;
    u1_neg_imag <= minus_imag >>> mu_w_q;
  end

  // Round every step to nearest, halves away from zero, because the shift alone rounds
  // down and walks a settled coefficient away by one LSB every other symbol. The round
  // bits are found beside the shift and go in as the carry of the coefficient add.
  always_ff @(posedge clk) begin
    u1_round0_real <= round_up(step0_real[18], step0_real[14:0], half_mask_q, below_mask_q);
    u1_round0_imag <= round_up(step0_imag[18], step0_imag[14:0], half_mask_q, below_mask_q);
    u1_round_pos_real <= round_up(error_real[16], error_real[14:0], half_mask_q, below_mask_q);
    u1_round_neg_real <= round_up(minus_real[17], minus_real[14:0], half_mask_q, below_mask_q);
    u1_round_pos_imag <= round_up(error_imag[16], error_imag[14:0], half_mask_q, below_mask_q);
    u1_round_neg_imag <= round_up(minus_imag[17], minus_imag[14:0], half_mask_q, below_mask_q);
  end

  // add the steps to the coefficients
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      logic signed [18:0] step_real;
      logic signed [18:0] step_imag;
      logic carry_real;
      logic carry_imag;
      if (t == 0) begin
        step_real = u1_step0_real;
        step_imag = u1_step0_imag;
        carry_real = u1_round0_real;
        carry_imag = u1_round0_imag;
      end else begin
        step_real = u1_tail_sign[t] ? 19'(u1_neg_real) : 19'(u1_pos_real);
        step_imag = u1_tail_sign[t] ? 19'(u1_neg_imag) : 19'(u1_pos_imag);
        carry_real = u1_tail_sign[t] ? u1_round_neg_real : u1_round_pos_real;
        carry_imag = u1_tail_sign[t] ? u1_round_neg_imag : u1_round_pos_imag;
      end
      new_word[t][22:0] = add_sat(coef_late[t*46 +: 23], step_real, carry_real);
      new_word[t][45:23] = add_sat(coef_late[t*46+23 +: 23], step_imag, carry_imag);
    end
  end

  // write port: lane write-backs first, host writes in free cycles
  assign lane_write = u1_valid & u1_update;
  assign arrive_hit = tone_valid & (tone_index == op_addr);
  assign clear_hit = u1_valid & (u1_index == op_addr);
  assign override_hit = op_wr_pending & clear_hit;
  assign direct_write = op_wr_pending & ~op_inflight & ~arrive_hit & ~lane_write & ~clear_hit;
  assign host_read_go = op_rd_pending & ~tone_valid & ~(lane_write & (u1_index == op_addr));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        wr_en_q[t] <= lane_write | ((override_hit | direct_write) & (op_tap == 3'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= direct_write ? op_addr : u1_index;
    for (int t = 0; t < TAPS; t++) begin
      if ((override_hit | direct_write) & (op_tap == 3'(t))) begin
        wr_data_q[t] <= op_data;
      end else begin
        wr_data_q[t] <= new_word[t];
      end
    end
  end

  // mark tones from arrival to write-back
  assign arrive_mask = tone_valid ? (32'd1 << tone_index) : '0;
  assign clear_mask = u1_valid ? (32'd1 << u1_index) : '0;
  assign start_inflight = (in_flight[host_index] & ~(u1_valid & (u1_index == host_index)))
                        | (tone_valid & (tone_index == host_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight & ~clear_mask) | arrive_mask;
    end
  end

  // host requests, one at a time
  assign op_start = host_req & ~op_busy & ~host_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_busy <= 1'b0;
      op_rd_pending <= 1'b0;
      op_wr_pending <= 1'b0;
      op_inflight <= 1'b0;
      rd_pipe <= '0;
      wr_pipe <= 1'b0;
      // a write made at the first edge of the reset is still acknowledged
      host_ack <= wr_pipe;
    end else begin
      rd_pipe <= {rd_pipe[1:0], host_read_go};
      wr_pipe <= override_hit | direct_write;
      host_ack <= rd_pipe[2] | wr_pipe;
      if (op_start) begin
        op_busy <= 1'b1;
        op_rd_pending <= ~host_write;
        op_wr_pending <= host_write;
        op_inflight <= start_inflight;
      end else begin
        op_inflight <= (op_inflight | arrive_hit) & ~clear_hit;
        if (host_read_go) begin
          op_rd_pending <= 1'b0;
        end
        if (override_hit | direct_write) begin
          op_wr_pending <= 1'b0;
        end
        if (rd_pipe[2] | wr_pipe) begin
          op_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_tap <= host_tap;
      op_addr <= host_index;
      op_data <= host_wdata;
    end
  end

  // return the addressed tap
  always_comb begin
    host_word = coef_q[45:0];
    for (int t = 1; t < TAPS; t++) begin
      if (op_tap == 3'(t)) begin
        host_word = coef_q[t*46 +: 46];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pipe[2]) begin
      host_rdata <= host_word;
    end
  end

  function automatic logic [22:0] add_sat(input logic signed [22:0] value,
                                          input logic signed [18:0] step,
                                          input logic carry);
    logic signed [23:0] sum;
    sum = 24'(value) + 24'(step) + 24'(carry);
    if (sum > 24'sd4194303) begin
      return 23'h3fffff;
    end else if (sum < -24'sd4194304) begin
      return 23'h400000;
    end
    return sum[22:0];
  endfunction

  // A shifted value rounds up when the bit below the shift is set, unless the value
  // is negative and the bits under that one are clear (a negative half).
  function automatic logic round_up(input logic negative,
                                    input logic [14:0] low,
                                    input logic [14:0] half,
                                    input logic [14:0] below);
    logic half_set;
    logic below_set;
    half_set = |(low & half);
    below_set = |(low & below);
    return half_set & (~negative | below_set);
  endfunction

  // The checks wait for a reset of four cycles. The flops that they read start from any value, and
  // so does the reset itself until its synchronizer has been clocked.
  logic reset_seen;
  logic [1:0] reset_cycles;

  initial begin
    reset_seen = 1'b0;
    reset_cycles = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // Checks below use their own counters, which synthesis drops with the assertions.
  logic [15:0] check_cycle;
  logic [15:0] read_edge [32];
  logic [15:0] host_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_cycle <= '0;
      host_wait <= '0;
    end else begin
      check_cycle <= check_cycle + 16'd1;
      host_wait <= op_busy ? host_wait + 16'd1 : '0;
    end
  end

  // check the read-to-write distance of every tone
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && tone_valid) begin
      read_edge[tone_index] <= check_cycle + 16'd2;
    end
    if (!rst && reset_seen && u1_valid) begin
      assert (16'(check_cycle + 16'd2 - read_edge[u1_index]) <= 16'(LIMIT))
        else $error("rx_pteq lane %0d: tone %0d written back %0d cycles after its read",
                    LANE, u1_index, 16'(check_cycle + 16'd2 - read_edge[u1_index]));
    end
  end

  // check that errors match tones in flight and overrides are consumed
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && e_valid) begin
      assert (in_flight[e_index])
        else $error("rx_pteq lane %0d: error for tone %0d that is not in flight", LANE, e_index);
    end
    if (!rst && reset_seen && op_wr_pending && op_inflight) begin
      assert (!arrive_hit)
        else $error("rx_pteq lane %0d: tone %0d read again before its override was written", LANE, op_addr);
    end
    if (!rst && reset_seen) begin
      assert (host_wait < 16'(HOST_WAIT_LIMIT))
        else $error("rx_pteq lane %0d: host access to tone %0d not completed", LANE, op_addr);
    end
  end

endmodule

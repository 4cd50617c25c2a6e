// Decision feedback, gain, slicer and error power
module rx_slicer
  import rx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ahead_valid,
  input  logic [4:0]  ahead_index,
  input  logic        ahead_page,
  input  logic        z_valid,
  input  logic [4:0]  z_index,
  input  logic [31:0] z,
  input  logic        z_freeze,
  input  logic        freeze,
  input  logic [3:0]  mu_b,
  input  logic        lane_enable,
  output logic        e_valid,
  output logic [4:0]  e_index,
  output logic [33:0] e,
  output logic        e_update,
  output logic        bits_valid,
  output logic [2:0]  bits_count,
  output logic [5:0]  bits_data,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [1:0]  host_sel,
  input  logic [5:0]  host_index,
  input  logic [45:0] host_wdata,
  output logic        host_ack,
  output logic [45:0] host_rdata
);

  localparam int STAGES = SLICE_LATENCY;
  localparam int B_DELAY = LOOK_AHEAD + SLICE_LATENCY - 2;
  localparam int Q_DELAY = LOOK_AHEAD + SLICE_LATENCY - 3;
  localparam int LIMIT = 34;
  localparam int HOST_WAIT_LIMIT = 128;

  // tone pipeline up to the error
  logic valid_q [STAGES];
  logic [4:0] index_q [STAGES];
  logic frozen_q [STAGES];

  // memory ports
  logic state_ren_q;
  logic [4:0] state_raddr_q;
  logic state_wen_q;
  logic [4:0] state_waddr_q;
  logic [45:0] state_wdata_q;
  logic [45:0] state_rdata;
  logic [45:0] state_q;
  logic power_ren_q;
  logic [4:0] power_raddr_q;
  logic power_wen_q;
  logic [4:0] power_waddr_q;
  logic [45:0] power_wdata_q;
  logic [45:0] power_rdata;
  logic [45:0] power_q;
  logic table_ce_q;
  logic table_we_q;
  logic [5:0] table_addr_q;
  logic [20:0] table_wdata_q;
  logic [20:0] table_rdata;
  logic [20:0] table_q;

  // decision outputs
  logic [3:0] level_real;
  logic [3:0] level_imag;
  logic has_bits;
  logic [37:0] b_line [B_DELAY];
  logic [1:0] q_sign_line [Q_DELAY];

  // b update
  logic signed [16:0] error_real;
  logic signed [16:0] error_imag;
  logic signed [17:0] lead_real;
  logic signed [17:0] lead_imag;
  logic signed [17:0] cross_real;
  logic signed [17:0] cross_imag;
  logic signed [18:0] step_real;
  logic signed [18:0] step_imag;
  logic [3:0] mu_b_q;
  logic [14:0] half_mask_q;
  logic [14:0] below_mask_q;
  logic u1_valid;
  logic [4:0] u1_index;
  logic u1_update;
  logic [7:0] u1_decision;
  logic signed [18:0] u1_step_real;
  logic signed [18:0] u1_step_imag;
  logic u1_round_real;
  logic u1_round_imag;
  logic [45:0] state_word;

  // error power
  logic [33:0] square_real;
  logic [33:0] square_imag;
  logic power_valid_q [3];
  logic [4:0] power_index_q [3];
  logic [33:0] square_sum_q;
  logic [46:0] power_sum;
  logic [45:0] power_word;
  logic power_write;
  logic [4:0] power_write_index;

  // host port and tones in flight
  logic [31:0] state_flight;
  logic [31:0] power_flight;
  logic op_start;
  logic op_busy;
  logic op_write;
  logic op_rd_pending;
  logic op_wr_pending;
  logic op_inflight;
  logic op_keep;
  logic op_merged;
  logic [1:0] op_sel;
  logic [5:0] op_addr;
  logic [45:0] op_data;
  logic [2:0] rd_pipe;
  logic wr_pipe;
  logic sel_state;
  logic sel_power;
  logic sel_table;
  logic state_arrive_hit;
  logic state_clear_hit;
  logic power_arrive_hit;
  logic power_clear_hit;
  logic arrive_hit;
  logic clear_hit;
  logic read_busy;
  logic write_busy;
  logic host_read_go;
  logic override_hit;
  logic direct_write;
  logic start_inflight;
  logic [45:0] override_word;

  // Store the even stages of every delay line inverted. The kit's flops have only an inverted
  // output, so a stage that holds the complement of the one before needs no inverter.
  localparam bit STAGES_LAST_INVERTED = (STAGES - 1) % 2 == 0;
  localparam bit B_LAST_INVERTED = (B_DELAY - 1) % 2 == 0;
  localparam bit Q_LAST_INVERTED = (Q_DELAY - 1) % 2 == 0;

  logic valid_late;
  logic [4:0] index_late;
  logic frozen_late;
  logic [37:0] b_late;
  logic [1:0] q_sign_late;

  // carry tone metadata to the error outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < STAGES; k++) begin
        valid_q[k] <= k % 2 == 0;
      end
    end else begin
      valid_q[0] <= ~z_valid;
      for (int k = 1; k < STAGES; k++) begin
        valid_q[k] <= ~valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= ~z_index;
    frozen_q[0] <= ~(z_freeze | freeze);
    for (int k = 1; k < STAGES; k++) begin
      index_q[k] <= ~index_q[k-1];
      frozen_q[k] <= ~frozen_q[k-1];
    end
  end

  assign valid_late = STAGES_LAST_INVERTED ? ~valid_q[STAGES-1] : valid_q[STAGES-1];
  assign index_late = STAGES_LAST_INVERTED ? ~index_q[STAGES-1] : index_q[STAGES-1];
  assign frozen_late = STAGES_LAST_INVERTED ? ~frozen_q[STAGES-1] : frozen_q[STAGES-1];

  // tone state macro
  always_ff @(posedge clk) begin
    if (rst) begin
      state_ren_q <= 1'b0;
      state_wen_q <= 1'b0;
    end else begin
      state_ren_q <= ahead_valid | (host_read_go & sel_state);
      state_wen_q <= u1_valid | (direct_write & sel_state);
    end
  end

  always_ff @(posedge clk) begin
    state_raddr_q <= ahead_valid ? ahead_index : op_addr[4:0];
    state_waddr_q <= u1_valid ? u1_index : op_addr[4:0];
    if (override_hit & sel_state) begin
      state_wdata_q <= override_word;
    end else if (direct_write & sel_state) begin
      state_wdata_q <= op_data;
    end else begin
      state_wdata_q <= state_word;
    end
  end

  sram_2p_32x46 u_state (
    .wclk  (clk),
    .rclk  (clk),
    .wen   (state_wen_q),
    .waddr (state_waddr_q),
    .wdata (state_wdata_q),
    .ren   (state_ren_q),
    .raddr (state_raddr_q),
    .rdata (state_rdata)
  );

  // bit and gain table macro
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce_q <= 1'b0;
      table_we_q <= 1'b0;
    end else begin
      table_ce_q <= ahead_valid | ((host_read_go | direct_write) & sel_table);
      table_we_q <= ~ahead_valid & direct_write & sel_table;
    end
  end

  always_ff @(posedge clk) begin
    table_addr_q <= ahead_valid ? {ahead_page, ahead_index} : op_addr;
    table_wdata_q <= op_data[20:0];
  end

  sram_1p_64x21 u_table (
    .clk   (clk),
    .ce    (table_ce_q),
    .we    (table_we_q),
    .addr  (table_addr_q),
    .wdata (table_wdata_q),
    .rdata (table_rdata)
  );

  // The error power is read only when the error is formed, nine cycles after
  // the tone state, so that its word is held in flops for three cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      power_ren_q <= 1'b0;
      power_wen_q <= 1'b0;
    end else begin
      power_ren_q <= u1_valid | (host_read_go & sel_power);
      power_wen_q <= power_write | (direct_write & sel_power);
    end
  end

  always_ff @(posedge clk) begin
    power_raddr_q <= u1_valid ? u1_index : op_addr[4:0];
    power_waddr_q <= power_write ? power_write_index : op_addr[4:0];
    power_wdata_q <= ((override_hit | direct_write) & sel_power) ? op_data : power_word;
  end

  sram_2p_32x46 u_errpow (
    .wclk  (clk),
    .rclk  (clk),
    .wen   (power_wen_q),
    .waddr (power_waddr_q),
    .wdata (power_wdata_q),
    .ren   (power_ren_q),
    .raddr (power_raddr_q),
    .rdata (power_rdata)
  );

  // capture the read data
  always_ff @(posedge clk) begin
    state_q <= state_rdata;
    table_q <= table_rdata;
    power_q <= power_rdata;
  end

  // feedback, gain, slicing and error
  rx_slicer_decide u_decide (
    .clk        (clk),
    .bq_real    (state_q[18:3]),
    .bq_imag    (state_q[37:22]),
    .decision   (state_q[45:38]),
    .table_word (table_q),
    .z          (z),
    .level_real (level_real),
    .level_imag (level_imag),
    .error      (e),
    .has_bits   (has_bits),
    .bits_count (bits_count),
    .bits_data  (bits_data)
  );

  assign e_valid = valid_late;
  assign e_index = index_late;
  assign e_update = has_bits & ~frozen_late;
  assign bits_valid = valid_late;

  // keep b and the signs of the previous decision
  always_ff @(posedge clk) begin
    b_line[0] <= ~state_q[37:0];
    q_sign_line[0] <= ~{state_q[45], state_q[41]};
    for (int k = 1; k < B_DELAY; k++) begin
      b_line[k] <= ~b_line[k-1];
    end
    for (int k = 1; k < Q_DELAY; k++) begin
      q_sign_line[k] <= ~q_sign_line[k-1];
    end
  end

  assign b_late = B_LAST_INVERTED ? ~b_line[B_DELAY-1] : b_line[B_DELAY-1];
  assign q_sign_late = Q_LAST_INVERTED ? ~q_sign_line[Q_DELAY-1] : q_sign_line[Q_DELAY-1];

  // form the b steps
  assign error_real = e[16:0];
  assign error_imag = e[33:17];

  always_comb begin
    lead_real = q_sign_late[0] ? -18'(error_real) : 18'(error_real);
    lead_imag = q_sign_late[0] ? -18'(error_imag) : 18'(error_imag);
    cross_real = q_sign_late[1] ? -18'(error_real) : 18'(error_real);
    cross_imag = q_sign_late[1] ? -18'(error_imag) : 18'(error_imag);
    step_real = 19'(lead_real) + 19'(cross_imag);
    step_imag = 19'(lead_imag) - 19'(cross_real);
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
    mu_b_q <= mu_b;
  end

  // decode the bit below the shift and the bits under it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      half_mask_q[i] <= 4'(i + 1) == mu_b;
      below_mask_q[i] <= 4'(i + 1) < mu_b;
    end
  end

  always_ff @(posedge clk) begin
    u1_index <= e_index;
    u1_update <= e_update;
    u1_decision <= {level_imag, level_real};
    u1_step_real <= step_real >>> mu_b_q;
    u1_step_imag <= step_imag >>> mu_b_q;
  end

  // Round the b steps to nearest, halves away from zero, because the shift alone rounds
  // down and walks a settled b by one LSB every other symbol. The round bits are found
  // beside the shift and taken off with the step.
  always_ff @(posedge clk) begin
    u1_round_real <= round_up(step_real[18], step_real[14:0], half_mask_q, below_mask_q);
    u1_round_imag <= round_up(step_imag[18], step_imag[14:0], half_mask_q, below_mask_q);
  end

  // update b and append the new decision
  always_comb begin
    state_word[45:38] = u1_decision;
    if (u1_update) begin
      state_word[18:0] = sub_sat(b_late[18:0], u1_step_real, u1_round_real);
      state_word[37:19] = sub_sat(b_late[37:19], u1_step_imag, u1_round_imag);
    end else begin
      state_word[37:0] = b_late;
    end
  end

  // square the errors
  rx_square #(.WIDTH(17)) u_square_real (
    .clk (clk),
    .a   (error_real),
    .p   (square_real)
  );

  rx_square #(.WIDTH(17)) u_square_imag (
    .clk (clk),
    .a   (error_imag),
    .p   (square_imag)
  );

  // follow the tone from the power read to its write
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        power_valid_q[k] <= k % 2 == 0;
      end
    end else begin
      power_valid_q[0] <= ~u1_valid;
      power_valid_q[1] <= ~power_valid_q[0];
      power_valid_q[2] <= ~power_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    power_index_q[0] <= ~u1_index;
    power_index_q[1] <= ~power_index_q[0];
    power_index_q[2] <= ~power_index_q[1];
    square_sum_q <= square_real + square_imag;
  end

  // add and saturate the error power
  assign power_write = ~power_valid_q[2];
  assign power_write_index = ~power_index_q[2];
  assign power_sum = {1'b0, power_q} + {13'd0, square_sum_q};
  assign power_word = power_sum[46] ? {46{1'b1}} : power_sum[45:0];

  // host targets
  assign sel_state = op_sel == SEL_STATE;
  assign sel_power = op_sel == SEL_ERRPOW;
  assign sel_table = op_sel == SEL_TABLE;

  assign state_arrive_hit = ahead_valid & (ahead_index == op_addr[4:0]);
  assign state_clear_hit = u1_valid & (u1_index == op_addr[4:0]);
  assign power_arrive_hit = u1_valid & (u1_index == op_addr[4:0]);
  assign power_clear_hit = power_write & (power_write_index == op_addr[4:0]);

  always_comb begin
    arrive_hit = 1'b0;
    clear_hit = 1'b0;
    read_busy = ahead_valid;
    write_busy = ahead_valid;
    if (sel_state) begin
      arrive_hit = state_arrive_hit;
      clear_hit = state_clear_hit;
      write_busy = u1_valid;
    end else if (sel_power) begin
      arrive_hit = power_arrive_hit;
      clear_hit = power_clear_hit;
      read_busy = u1_valid;
      write_busy = power_write;
    end
  end

  // A read is deferred while the lane writes the same word, and a merge read
  // for a tone state write is dropped once the tone is in flight.
  assign host_read_go = op_rd_pending & ~read_busy & ~clear_hit
                      & ~(op_write & (op_inflight | arrive_hit));
  assign override_hit = op_wr_pending & clear_hit;
  assign direct_write = op_wr_pending & ~op_inflight & ~arrive_hit & ~write_busy & ~clear_hit
                      & (~op_keep | op_merged);
  assign override_word = op_keep ? {u1_decision, op_data[37:0]} : op_data;

  // mark tones in flight for tone state and error power
  always_ff @(posedge clk) begin
    if (rst) begin
      state_flight <= '0;
      power_flight <= '0;
    end else begin
      state_flight <= (state_flight & ~(u1_valid ? (32'd1 << u1_index) : '0))
                    | (ahead_valid ? (32'd1 << ahead_index) : '0);
      power_flight <= (power_flight & ~(power_write ? (32'd1 << power_write_index) : '0))
                    | (u1_valid ? (32'd1 << u1_index) : '0);
    end
  end

  always_comb begin
    start_inflight = 1'b0;
    if (host_sel == SEL_STATE) begin
      start_inflight = (state_flight[host_index[4:0]] & ~(u1_valid & (u1_index == host_index[4:0])))
                     | (ahead_valid & (ahead_index == host_index[4:0]));
    end else if (host_sel == SEL_ERRPOW) begin
      start_inflight = (power_flight[host_index[4:0]]
                        & ~(power_write & (power_write_index == host_index[4:0])))
                     | (u1_valid & (u1_index == host_index[4:0]));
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
      op_merged <= 1'b0;
      rd_pipe <= '0;
      wr_pipe <= 1'b0;
      // a write made at the first edge of the reset is still acknowledged
      host_ack <= wr_pipe;
    end else begin
      rd_pipe <= {rd_pipe[1:0], host_read_go};
      wr_pipe <= override_hit | direct_write;
      host_ack <= (rd_pipe[2] & ~op_write) | wr_pipe;
      if (op_start) begin
        op_busy <= 1'b1;
        op_rd_pending <= ~host_write | (lane_enable & (host_sel == SEL_STATE));
        op_wr_pending <= host_write;
        op_inflight <= start_inflight;
        op_merged <= 1'b0;
      end else begin
        op_inflight <= (op_inflight | arrive_hit) & ~clear_hit;
        if (host_read_go) begin
          op_rd_pending <= 1'b0;
        end
        if (rd_pipe[2] & op_write) begin
          op_merged <= 1'b1;
        end
        if (override_hit | direct_write) begin
          op_wr_pending <= 1'b0;
          op_rd_pending <= 1'b0;
        end
        if ((rd_pipe[2] & ~op_write) | wr_pipe) begin
          op_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_write <= host_write;
      op_keep <= host_write & lane_enable & (host_sel == SEL_STATE);
      op_sel <= host_sel;
      op_addr <= host_index;
      op_data <= host_wdata;
    end else if (rd_pipe[2] & op_write) begin
      op_data[45:38] <= state_q[45:38];
    end
  end

  // return the addressed word
  always_ff @(posedge clk) begin
    if (rd_pipe[2] & ~op_write) begin
      if (sel_state) begin
        host_rdata <= state_q;
      end else if (sel_power) begin
        host_rdata <= power_q;
      end else begin
        host_rdata <= {25'd0, table_q};
      end
    end
  end

  function automatic logic [18:0] sub_sat(input logic signed [18:0] value,
                                          input logic signed [18:0] step,
                                          input logic borrow);
    logic signed [19:0] difference;
    difference = 20'(value) - 20'(step) - 20'(borrow);
    if (difference > 20'sd262143) begin
      return 19'h3ffff;
    end else if (difference < -20'sd262144) begin
      return 19'h40000;
    end
    return difference[18:0];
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
  logic [15:0] state_read_edge [32];
  logic [15:0] power_read_edge [32];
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
    if (!rst && reset_seen && ahead_valid) begin
      state_read_edge[ahead_index] <= check_cycle + 16'd2;
    end
    if (!rst && reset_seen && u1_valid) begin
      power_read_edge[u1_index] <= check_cycle + 16'd2;
      assert (16'(check_cycle + 16'd2 - state_read_edge[u1_index]) <= 16'(LIMIT))
        else $error("rx_slicer lane %0d: tone state %0d written back late", LANE, u1_index);
    end
    if (!rst && reset_seen && power_write) begin
      assert (16'(check_cycle + 16'd2 - power_read_edge[power_write_index]) <= 16'(LIMIT))
        else $error("rx_slicer lane %0d: error power %0d written back late", LANE, power_write_index);
    end
  end

  // check that overrides are consumed and host accesses end
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && op_wr_pending && op_inflight) begin
      assert (!arrive_hit)
        else $error("rx_slicer lane %0d: word %0d read again before its override was written", LANE, op_addr);
    end
    if (!rst && reset_seen) begin
      assert (host_wait < 16'(HOST_WAIT_LIMIT))
        else $error("rx_slicer lane %0d: host access to word %0d not completed", LANE, op_addr);
    end
  end

endmodule

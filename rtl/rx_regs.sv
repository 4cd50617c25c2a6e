// Registers, counters and host decode
module rx_regs
  import rx_pkg::*;
  import rx_clocking_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          req_valid,
  input  logic                          req_write,
  input  logic [15:2]                   req_addr,
  input  logic [31:0]                   req_wdata,
  output logic                          req_ack,
  output logic                          req_error,
  output logic [31:0]                   req_rdata,
  output logic [REGIONS-1:0]            region_hold,

  output logic                          lane_enable,
  output logic                          freeze,
  output logic [8:0]                    offset,
  output logic                          offset_write,
  output logic [3:0]                    mu_w,
  output logic [3:0]                    mu_b,
  output logic                          sym_page,
  input  logic                          sym_start,
  input  logic                          sym_dropped,
  input  logic                          word_dropped,

  output logic                          host_write,
  output logic [2:0]                    host_tap,
  output logic [1:0]                    host_sel,
  output logic [5:0]                    host_index,
  output logic [45:0]                   host_wdata,
  output logic [LANES-1:0]              pteq_req,
  input  logic [LANES-1:0]              pteq_ack,
  input  logic [LANES*POWER_WIDTH-1:0]  pteq_rdata,
  output logic [LANES-1:0]              slicer_req,
  input  logic [LANES-1:0]              slicer_ack,
  input  logic [LANES*POWER_WIDTH-1:0]  slicer_rdata
);

  localparam logic [3:0] LANE_CTRL_WORD = 4'd0;
  localparam logic [3:0] OFFSET_WORD = 4'd1;
  localparam logic [3:0] STEP_WORD = 4'd2;
  localparam logic [3:0] BIT_SWAP_WORD = 4'd3;
  localparam logic [3:0] STATUS_WORD = 4'd4;
  localparam logic [3:0] DROPPED_WORDS_WORD = 4'd5;
  localparam logic [3:0] DROPPED_SYMBOLS_WORD = 4'd6;
  localparam logic [3:0] SYMBOL_COUNT_WORD = 4'd7;
  localparam logic [3:0] CONFIG_WORD = 4'd8;
  localparam logic [7:0] STEP_RESET = 8'h88;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    LANE
  } state_t;

  state_t state;

  logic [15:2] command_addr;
  logic command_write;
  logic [31:0] command_wdata;
  logic command_live;

  logic in_registers;
  logic in_tables;
  logic in_state;
  logic in_error_power;
  logic in_coefficients;
  logic in_slicer;
  logic high_half;
  logic [1:0] command_lane;
  logic memory_access;
  logic mapped;
  logic [3:0] register_word;

  logic register_write;
  logic register_read;
  logic [31:0] register_rdata;
  logic swap_pending;
  logic active_page;
  logic overflow;
  logic [15:0] dropped_words;
  logic [15:0] dropped_symbols;
  logic [31:0] symbol_count;
  logic sym_start_q;
  logic sym_dropped_q;
  logic word_dropped_q;
  logic symbol_event;
  logic symbol_drop_event;
  logic word_drop_event;
  logic clear_dropped_words;
  logic clear_dropped_symbols;
  logic clear_symbol_count;

  logic [13:0] read_hold;
  logic [31:0] write_hold;
  logic lane_is_slicer;
  logic [1:0] lane_select;
  logic lane_table;
  logic lane_ack;
  logic [45:0] lane_rdata;
  logic [31:0] lane_answer;
  logic lane_wait;

  // take a request once, never in the cycle after its acknowledge
  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid && !req_ack) begin
      command_addr <= req_addr;
      command_write <= req_write;
      command_wdata <= req_wdata;
    end
  end

  // decode the held command
  assign register_word = command_addr[5:2];
  assign in_registers = (command_addr[15:6] == '0) & (register_word <= CONFIG_WORD);
  assign in_tables = command_addr[15:10] == 6'b000100;
  assign in_state = command_addr[15:10] == 6'b001000;
  assign in_error_power = command_addr[15:10] == 6'b001010;
  assign in_coefficients = (command_addr[15:14] == 2'b01) & (command_addr[11:8] < 4'(TAPS));
  assign in_slicer = in_tables | in_state | in_error_power;
  assign high_half = command_addr[2];
  assign mapped = in_registers | in_slicer | in_coefficients;
  assign command_lane = in_coefficients ? command_addr[13:12] : command_addr[9:8];

  // tables are single words; 46-bit words touch memory on a low read or a high write
  assign memory_access = in_tables
                       | ((in_state | in_error_power | in_coefficients) & (command_write == high_half));

  assign register_write = (state == DECODE) & in_registers & command_write;

  // A read takes effect only in the cycle of its answer, and not when the bridge has withdrawn it
  assign register_read = (state == DECODE) & in_registers & ~command_write & command_live & req_valid;

  // read the registers
  always_comb begin
    register_rdata = '0;
    case (register_word)
      LANE_CTRL_WORD: register_rdata = {30'd0, freeze, lane_enable};
      OFFSET_WORD: register_rdata = {23'd0, offset};
      STEP_WORD: register_rdata = {24'd0, mu_b, mu_w};
      BIT_SWAP_WORD: register_rdata = {30'd0, active_page, swap_pending};
      STATUS_WORD: register_rdata = {31'd0, overflow};
      DROPPED_WORDS_WORD: register_rdata = {16'd0, dropped_words};
      DROPPED_SYMBOLS_WORD: register_rdata = {16'd0, dropped_symbols};
      SYMBOL_COUNT_WORD: register_rdata = symbol_count;
      CONFIG_WORD: register_rdata = 32'(TAPS);
      default: register_rdata = '0;
    endcase
  end

  // pick the acknowledge and word of the lane port in use
  assign lane_ack = lane_is_slicer ? slicer_ack[lane_select] : pteq_ack[lane_select];
  assign lane_rdata = lane_is_slicer ? slicer_rdata[lane_select*POWER_WIDTH +: POWER_WIDTH]
                                     : pteq_rdata[lane_select*POWER_WIDTH +: POWER_WIDTH];

  // answer of a lane access
  assign lane_answer = command_write ? '0
                     : lane_table ? {11'd0, lane_rdata[20:0]}
                     : lane_rdata[31:0];

  // Run the access. One that has reached a lane port is finished even if
  // the bridge drops the request, but is then not acknowledged, so that a
  // later request cannot take its acknowledge. A lane access is still
  // acknowledged through an rx reset if its port's acknowledge is seen at
  // the first or second edge of the reset, because the port has then
  // written the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      command_live <= 1'b0;
      lane_wait <= (state == LANE) & command_live & req_valid & ~lane_ack;
      req_ack <= (((state == LANE) & command_live & req_valid) | lane_wait) & lane_ack;
      req_error <= 1'b0;
      req_rdata <= lane_answer;
      region_hold <= '0;
      pteq_req <= '0;
      slicer_req <= '0;
      read_hold <= '0;
      write_hold <= '0;
    end else begin
      lane_wait <= 1'b0;
      req_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && !req_ack) begin
            command_live <= 1'b1;
            region_hold[REGION_CONTROL] <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          command_live <= command_live & req_valid;
          if (in_registers) begin
            req_ack <= command_live & req_valid;
            req_error <= 1'b0;
            req_rdata <= command_write ? '0 : register_rdata;
            region_hold <= '0;
            state <= IDLE;
          end else if (!mapped) begin
            req_ack <= command_live & req_valid;
            req_error <= 1'b1;
            req_rdata <= '0;
            region_hold <= '0;
            state <= IDLE;
          end else if (!memory_access) begin
            if (command_write) begin
              write_hold <= command_wdata;
            end
            req_ack <= command_live & req_valid;
            req_error <= 1'b0;
            req_rdata <= command_write ? '0 : {18'd0, read_hold};
            region_hold <= '0;
            state <= IDLE;
          end else begin
            if (in_slicer) begin
              slicer_req[command_lane] <= 1'b1;
              region_hold[REGION_SLICER] <= 1'b1;
            end else begin
              pteq_req[command_lane] <= 1'b1;
              region_hold[REGION_EQUALIZER] <= 1'b1;
            end
            state <= LANE;
          end
        end
        LANE: begin
          command_live <= command_live & req_valid;
          if (lane_ack) begin
            pteq_req <= '0;
            slicer_req <= '0;
            if (!command_write && !lane_table) begin
              read_hold <= lane_rdata[45:32];
            end
            req_ack <= command_live & req_valid;
            req_error <= 1'b0;
            req_rdata <= lane_answer;
            region_hold <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drive the shared lane command with each access
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      lane_is_slicer <= in_slicer;
      lane_select <= command_lane;
      lane_table <= in_tables;
      host_write <= command_write;
      host_tap <= command_addr[10:8];
      host_index <= in_tables ? command_addr[7:2] : {1'b0, command_addr[7:3]};
      if (in_tables) begin
        host_sel <= SEL_TABLE;
      end else if (in_error_power) begin
        host_sel <= SEL_ERRPOW;
      end else begin
        host_sel <= SEL_STATE;
      end
      if (in_tables) begin
        host_wdata <= {25'd0, command_wdata[20:0]};
      end else begin
        host_wdata <= {command_wdata[13:0], write_hold};
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 1'b0;
      freeze <= 1'b0;
      offset <= '0;
      offset_write <= 1'b0;
      mu_w <= STEP_RESET[3:0];
      mu_b <= STEP_RESET[7:4];
    end else begin
      offset_write <= register_write & (register_word == OFFSET_WORD);
      if (register_write && register_word == LANE_CTRL_WORD) begin
        lane_enable <= command_wdata[0];
        freeze <= command_wdata[1];
      end
      if (register_write && register_word == OFFSET_WORD) begin
        offset <= command_wdata[8:0];
      end
      if (register_write && register_word == STEP_WORD) begin
        mu_w <= command_wdata[3:0];
        mu_b <= command_wdata[7:4];
      end
    end
  end

  // Take each event on its rising edge. No unit raises one in two
  // consecutive cycles, but a pulse launched at the last edge of its region
  // stays high until the region's next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_start_q <= 1'b0;
      sym_dropped_q <= 1'b0;
      word_dropped_q <= 1'b0;
    end else begin
      sym_start_q <= sym_start;
      sym_dropped_q <= sym_dropped;
      word_dropped_q <= word_dropped;
    end
  end

  assign symbol_event = sym_start & ~sym_start_q;
  assign symbol_drop_event = sym_dropped & ~sym_dropped_q;
  assign word_drop_event = word_dropped & ~word_dropped_q;

  // The page given with a symbol start becomes active with it. A request
  // written in the same cycle waits for the next start.
  assign sym_page = active_page ^ swap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      active_page <= 1'b0;
    end else begin
      if (symbol_event) begin
        active_page <= sym_page;
      end
      if (register_write && register_word == BIT_SWAP_WORD && command_wdata[0]) begin
        swap_pending <= 1'b1;
      end else if (symbol_event) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // Clear each counter in the cycle that answers its read. An event in that cycle counts into the
  // next interval, and an overflow wins over a clear of STATUS, so that no event is lost.
  assign clear_dropped_words = register_read & (register_word == DROPPED_WORDS_WORD);
  assign clear_dropped_symbols = register_read & (register_word == DROPPED_SYMBOLS_WORD);
  assign clear_symbol_count = register_read & (register_word == SYMBOL_COUNT_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (word_drop_event) begin
      overflow <= 1'b1;
    end else if (register_write && register_word == STATUS_WORD && command_wdata[0]) begin
      overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_words <= '0;
    end else if (clear_dropped_words) begin
      dropped_words <= 16'(word_drop_event);
    end else if (word_drop_event && dropped_words != '1) begin
      dropped_words <= dropped_words + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_symbols <= '0;
    end else if (clear_dropped_symbols) begin
      dropped_symbols <= 16'(symbol_drop_event);
    end else if (symbol_drop_event && dropped_symbols != '1) begin
      dropped_symbols <= dropped_symbols + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
    end else if (clear_symbol_count) begin
      symbol_count <= 32'(symbol_event);
    end else if (symbol_event) begin
      symbol_count <= symbol_count + 1'b1;
    end
  end

endmodule

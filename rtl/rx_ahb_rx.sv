// Bridge rx half
module rx_ahb_rx
  import rx_clocking_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               request_toggle,
  input  logic [REGIONS-1:0] request_regions,
  output logic               answer_toggle,
  output logic               answer_error,
  output logic [31:0]        answer_data,
  output logic               ready,

  output logic [REGIONS-1:0] region_req,
  output logic               req_valid,
  input  logic               req_ack,
  input  logic               req_error,
  input  logic [31:0]        req_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    BUSY
  } state_t;

  state_t state;
  logic request_sync;
  logic request_taken;
  logic [1:0] settle_count;
  logic [1:0] reset_count;

  rx_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // Mark the first two cycles of a reset, for the wait below. A shift of ones, not a count, so
  // that it is known after two cycles of a reset from power-up.
  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else begin
      reset_count <= {reset_count[0], 1'b1};
    end
  end

  // While in reset, follow the request toggle and answer each new request
  // ERROR, so that a request which arrives during reset is dropped and none
  // runs later. A request that has reached the register unit is not answered
  // until its acknowledge has had time to come through the reset, because a
  // lane port can perform a write at the first edge of the reset and
  // acknowledge it at the next. The error flag changes only with the toggle,
  // so that an answer still crossing into hclk keeps its value.
  always_ff @(posedge clk) begin
    if (rst) begin
      region_req <= '0;
      req_valid <= 1'b0;
      if (state == BUSY && req_ack) begin
        answer_data <= req_rdata;
        answer_error <= req_error;
        answer_toggle <= request_taken;
        state <= IDLE;
      end else if (state == BUSY && !reset_count[1]) begin
        state <= BUSY;
      end else begin
        state <= IDLE;
        request_taken <= request_sync;
        // set even when equal, so that the toggle is known after a reset from power-up
        answer_toggle <= request_sync;
        if (answer_toggle != request_sync) begin
          answer_error <= 1'b1;
          answer_data <= '0;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_sync != request_taken) begin
            request_taken <= request_sync;
            region_req <= request_regions;
            state <= OPEN;
          end
        end
        OPEN: begin
          req_valid <= 1'b1;
          state <= BUSY;
        end
        BUSY: begin
          if (req_ack) begin
            req_valid <= 1'b0;
            region_req <= '0;
            answer_data <= req_rdata;
            answer_error <= req_error;
            answer_toggle <= request_taken;
            state <= IDLE;
          end else if (!req_valid) begin
            // A reset shorter than its wait above leaves the request
            // withdrawn, so answer it ERROR rather than hold the bus.
            region_req <= '0;
            answer_data <= '0;
            answer_error <= 1'b1;
            answer_toggle <= request_taken;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold ready low a few cycles past reset, so that even a short reset is
  // seen in the hclk domain.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
      ready <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 1'b1;
      end
      ready <= settle_count == 2'd3;
    end
  end

endmodule

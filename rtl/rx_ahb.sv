// AHB-Lite slave and bridge
module rx_ahb
  import rx_clocking_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic               hclk,
  input  logic               hrst,
  input  logic               rx_in_reset_h,
  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,

  input  logic               clk_free,
  input  logic               bridge_rx_rst,
  output logic [REGIONS-1:0] region_req,
  output logic               req_valid,
  output logic               req_write,
  output logic [15:2]        req_addr,
  output logic [31:0]        req_wdata,
  input  logic               req_ack,
  input  logic               req_error,
  input  logic [31:0]        req_rdata
);

  localparam logic [8:0] OFFSET_LIMIT = 9'd287;
  localparam logic [3:0] OFFSET_WORD = 4'd1;
  localparam logic [3:0] CONFIG_WORD = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    SEND,
    WAIT,
    ERROR
  } state_t;

  state_t state;

  logic bus_accept;
  logic early_valid;
  logic early_held;
  logic [15:0] early_addr;
  logic early_write;
  logic [2:0] early_size;
  logic early_rx_reset;
  logic reset_last;
  logic early_pending;
  logic early_take;
  logic [15:0] phase_addr;
  logic phase_write;
  logic [2:0] phase_size;
  logic phase_refused;
  logic ready_out;

  logic accept;
  logic in_registers;
  logic in_tables;
  logic in_state;
  logic in_error_power;
  logic in_coefficients;
  logic tap_valid;
  logic mapped;
  logic read_only;
  logic memory_half;
  logic bad_transfer;
  logic [REGIONS-1:0] address_regions;

  logic [15:2] transfer_addr;
  logic transfer_write;
  logic transfer_offset;
  logic [REGIONS-1:0] transfer_regions;
  logic [31:0] transfer_wdata;
  logic offset_bad;

  logic request_toggle;
  logic [REGIONS-1:0] request_regions;
  logic answer_toggle;
  logic answer_sync;
  logic answer_error;
  logic [31:0] answer_data;
  logic ready;
  logic ready_sync;
  logic link_armed;
  logic bridge_busy;
  logic can_send;
  logic send;

  assign bus_accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // The slave is still held in reset at the first two edges after hresetn
  // rises, where the master may already have an address phase accepted.
  // These flops take every address phase without a reset, and one taken at
  // those edges holds ahb_hreadyout low until the slave leaves reset and
  // starts it. The master drives IDLE while hresetn is low, so nothing is
  // held over a reset, and after power-up they clear within two edges.
  always_ff @(posedge hclk) begin
    early_valid <= bus_accept;
    early_held <= early_valid & ~ahb_hready;
    if (ahb_hready) begin
      early_addr <= ahb_haddr;
      early_write <= ahb_hwrite;
      early_size <= ahb_hsize;
      early_rx_reset <= rx_in_reset_h;
    end
    reset_last <= hrst;
  end

  assign early_pending = early_valid | early_held;
  assign early_take = early_pending & reset_last;
  assign ahb_hreadyout = ready_out & ~(early_pending & (hrst | reset_last));

  // pick the address phase, live or held
  assign accept = bus_accept | early_take;
  assign phase_addr = early_take ? early_addr : ahb_haddr;
  assign phase_write = early_take ? early_write : ahb_hwrite;
  assign phase_size = early_take ? early_size : ahb_hsize;
  assign phase_refused = rx_in_reset_h | (early_take & early_rx_reset);

  // decode the address phase
  assign in_registers = (phase_addr[15:6] == '0) & (phase_addr[5:2] <= CONFIG_WORD);
  assign in_tables = phase_addr[15:10] == 6'b000100;
  assign in_state = phase_addr[15:10] == 6'b001000;
  assign in_error_power = phase_addr[15:10] == 6'b001010;
  assign in_coefficients = phase_addr[15:14] == 2'b01;
  assign tap_valid = phase_addr[11:8] < 4'(TAPS);
  assign mapped = in_registers | in_tables | in_state | in_error_power
                | (in_coefficients & tap_valid);
  assign read_only = in_registers & (phase_addr[5:2] == CONFIG_WORD);
  assign bad_transfer = (phase_size != 3'd2) | (phase_addr[1:0] != 2'd0) | ~mapped
                      | (phase_write & read_only);

  // A 46-bit word reaches memory on a low-half read and a high-half write
  // only, so the other halves open no lane region.
  assign memory_half = phase_write == phase_addr[2];

  // pick the regions that the access needs clocked
  assign address_regions[REGION_INPUT] = in_registers;
  assign address_regions[REGION_FFT] = 1'b0;
  assign address_regions[REGION_EQUALIZER] = in_coefficients & memory_half;
  assign address_regions[REGION_SLICER] = in_tables | ((in_state | in_error_power) & memory_half);
  assign address_regions[REGION_CONTROL] = 1'b1;

  // hold the transfer for its data phase
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      transfer_addr <= phase_addr[15:2];
      transfer_write <= phase_write;
      transfer_offset <= in_registers & (phase_addr[5:2] == OFFSET_WORD);
      transfer_regions <= address_regions;
    end
    if (state == DATA) begin
      transfer_wdata <= ahb_hwdata;
    end
  end

  assign offset_bad = transfer_write & transfer_offset & (ahb_hwdata[8:0] > OFFSET_LIMIT);

  // Send only over a link seen up since the last hclk reset, and never
  // while an earlier request is still unanswered. Write data taken after
  // hresetn falls, from a bus the master may already have dropped, is sent at
  // the earliest at the edge at which the synchronized reset falls. The
  // request and the rx half's reset copy leave at that edge through
  // synchronizers of equal length, and the rx half raises req_valid a cycle
  // after it takes a request, so the reset drops the request.
  assign bridge_busy = request_toggle != answer_sync;
  assign can_send = link_armed & ready_sync & ~bridge_busy & ~rx_in_reset_h;
  assign send = ~hrst & can_send
              & ((state == SEND) | ((state == DATA) & ~transfer_write));

  // slave state and registered outputs
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= IDLE;
      ready_out <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hrdata <= '0;
          ready_out <= ~accept;
          ahb_hresp <= accept & (bad_transfer | phase_refused);
          if (accept) begin
            state <= (bad_transfer | phase_refused) ? ERROR : DATA;
          end
        end
        DATA: begin
          if (offset_bad | rx_in_reset_h) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (can_send && !transfer_write) begin
            state <= WAIT;
          end else begin
            state <= SEND;
          end
        end
        SEND: begin
          if (rx_in_reset_h) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (can_send) begin
            state <= WAIT;
          end
        end
        // A sent request is always answered, also through an rx reset,
        // and only the answer tells whether it was performed.
        WAIT: begin
          if (!bridge_busy) begin
            if (answer_error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              ready_out <= 1'b1;
              ahb_hrdata <= transfer_write ? '0 : answer_data;
              state <= IDLE;
            end
          end
        end
        ERROR: begin
          ready_out <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // flip the request toggle with the held bus registers
  always_ff @(posedge hclk) begin
    if (hrst) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      req_addr <= transfer_addr;
      req_write <= transfer_write;
      req_wdata <= transfer_wdata;
      request_regions <= transfer_regions;
    end
  end

  // arm the link once the rx half is seen in reset
  always_ff @(posedge hclk) begin
    if (hrst) begin
      link_armed <= 1'b0;
    end else if (!ready_sync) begin
      link_armed <= 1'b1;
    end
  end

  rx_sync u_answer_sync (
    .clk (hclk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  rx_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_sync)
  );

  // rx half, on the ungated trunk
  rx_ahb_rx u_rx (
    .clk             (clk_free),
    .rst             (bridge_rx_rst),
    .request_toggle  (request_toggle),
    .request_regions (request_regions),
    .answer_toggle   (answer_toggle),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .ready           (ready),
    .region_req      (region_req),
    .req_valid       (req_valid),
    .req_ack         (req_ack),
    .req_error       (req_error),
    .req_rdata       (req_rdata)
  );

endmodule

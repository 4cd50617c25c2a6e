// Simulation model of fakeregfile_32x46
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [32];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Arm the check after 16 read-clock edges in a row with both ports idle. Until reset has acted, the
  // enables hold power-up values for up to 4 edges, and the shortest reset leaves at least 36 idle edges.
  localparam int ARM_EDGES = 16;

  logic       armed;
  logic [4:0] idle_edges;

  initial begin
    armed = 1'b0;
    idle_edges = '0;
  end

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      idle_edges <= (idle_edges == 5'(ARM_EDGES)) ? idle_edges : idle_edges + 5'd1;
      if (idle_edges == 5'(ARM_EDGES - 1)) begin
        armed <= 1'b1;
      end
    end else begin
      idle_edges <= '0;
    end
  end

  // fail a run in which the check never armed
  final begin
    if (!armed) begin
      $error("%m: read and write check never armed");
    end
  end

  // a read and a write of one address on one edge give undefined data
  always @(posedge rclk) begin
    if (ren_in) begin
      assert (!(armed && wen_in && waddr_in == raddr_in && wclk === 1'b1))
        else $error("%m: read and write of address %0d on one edge", raddr_in);
      rdata_out <= mem[raddr_in];
    end
  end

endmodule

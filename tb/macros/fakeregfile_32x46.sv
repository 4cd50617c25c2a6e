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

  // Arm the check on the first edge with both ports idle, because until reset acts the enables hold power-up values
  logic armed = 1'b0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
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

// Slicer macro models of the table proof
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out,
  output logic [27:0] pins
);

  // The proof drives read_value from an input that both copies share, which stands for the
  // addressed word. That holds while the copies agree on pins, which the proof compares.
  logic [20:0] read_value;

  proof_word_21 u_word (
    .value (read_value)
  );

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

  assign pins = {ce_in & we_in, addr_in, (ce_in & we_in) ? wd_in : 21'd0};

endmodule

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  output logic [56:0] pins
);

  // Read data are free in every cycle and the same in both copies. The macro's registered
  // data, equal in both while the pins agree, are one case of that.
  logic [45:0] read_value;

  proof_word_46 u_word (
    .value (read_value)
  );

  assign rdata_out = read_value;
  assign pins = {ren_in, ren_in ? raddr_in : 5'd0, wen_in, wen_in ? waddr_in : 5'd0,
                 wen_in ? (wdata_in & wmask_in) : 46'd0};

endmodule

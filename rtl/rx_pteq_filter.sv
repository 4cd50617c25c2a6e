// Equalizer products and sum
module rx_pteq_filter #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic [TAPS*46-1:0]       coef,
  input  logic [31:0]              x,
  input  logic [(TAPS-1)*9-1:0]    tail,
  output logic [31:0]              z
);

  localparam int TAIL = TAPS - 1;
  localparam int GROUP = (TAPS + 1) / 2;
  localparam int ACC_WIDTH = 34;
  localparam int SUM_WIDTH = 28;

  logic signed [15:0] wq_real [TAPS];
  logic signed [15:0] wq_imag [TAPS];
  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;
  logic signed [24:0] prod_tail_real [TAIL];
  logic signed [24:0] prod_tail_imag [TAIL];
  logic signed [SUM_WIDTH-1:0] term_real [TAPS];
  logic signed [SUM_WIDTH-1:0] term_imag [TAPS];
  logic signed [SUM_WIDTH-1:0] group_real [2];
  logic signed [SUM_WIDTH-1:0] group_imag [2];
  logic signed [SUM_WIDTH-1:0] first_real_q;
  logic signed [SUM_WIDTH-1:0] first_imag_q;
  logic signed [SUM_WIDTH-1:0] second_real_q;
  logic signed [SUM_WIDTH-1:0] second_imag_q;
  logic signed [ACC_WIDTH-1:0] half_real_q [2];
  logic signed [ACC_WIDTH-1:0] half_imag_q [2];
  logic signed [ACC_WIDTH-15:0] acc_real;
  logic signed [ACC_WIDTH-15:0] acc_imag;

  // take the top 16 bits of each coefficient part
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      wq_real[t] = coef[t*46+7 +: 16];
      wq_imag[t] = coef[t*46+30 +: 16];
    end
  end

  // tap 0 complex product
  rx_mult #(.A_WIDTH(16), .B_WIDTH(16), .STAGES(3)) u_mult_rr (
    .clk (clk),
    .a   (wq_real[0]),
    .b   (x[15:0]),
    .p   (prod_rr)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(16), .STAGES(3)) u_mult_ii (
    .clk (clk),
    .a   (wq_imag[0]),
    .b   (x[31:16]),
    .p   (prod_ii)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(16), .STAGES(3)) u_mult_ri (
    .clk (clk),
    .a   (wq_real[0]),
    .b   (x[31:16]),
    .p   (prod_ri)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(16), .STAGES(3)) u_mult_ir (
    .clk (clk),
    .a   (wq_imag[0]),
    .b   (x[15:0]),
    .p   (prod_ir)
  );

  // tail products, one cycle ahead of tap 0
  for (genvar i = 0; i < TAIL; i++) begin : g_tail
    rx_mult #(.A_WIDTH(16), .B_WIDTH(9), .STAGES(2)) u_mult_real (
      .clk (clk),
      .a   (wq_real[i+1]),
      .b   (tail[i*9 +: 9]),
      .p   (prod_tail_real[i])
    );

    rx_mult #(.A_WIDTH(16), .B_WIDTH(9), .STAGES(2)) u_mult_imag (
      .clk (clk),
      .a   (wq_imag[i+1]),
      .b   (tail[i*9 +: 9]),
      .p   (prod_tail_imag[i])
    );
  end

  // The tail terms are in units of 64, so the rounding constant 8192 enters
  // the first group as 128.
  always_comb begin
    term_real[0] = SUM_WIDTH'(128);
    term_imag[0] = SUM_WIDTH'(128);
    for (int i = 0; i < TAIL; i++) begin
      term_real[i+1] = SUM_WIDTH'(prod_tail_real[i]);
      term_imag[i+1] = SUM_WIDTH'(prod_tail_imag[i]);
    end
  end

  // add the tail terms in two groups
  always_comb begin
    group_real[0] = '0;
    group_imag[0] = '0;
    group_real[1] = '0;
    group_imag[1] = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (k < GROUP) begin
        group_real[0] = group_real[0] + term_real[k];
        group_imag[0] = group_imag[0] + term_imag[k];
      end else begin
        group_real[1] = group_real[1] + term_real[k];
        group_imag[1] = group_imag[1] + term_imag[k];
      end
    end
  end

  // With two taps the first group is the rounding constant alone, so it needs no flops
  if (GROUP > 1) begin : g_first_flops
    always_ff @(posedge clk) begin
      first_real_q <= group_real[0];
      first_imag_q <= group_imag[0];
    end
  end else begin : g_first_constant
    assign first_real_q = group_real[0];
    assign first_imag_q = group_imag[0];
  end

  always_ff @(posedge clk) begin
    second_real_q <= group_real[1];
    second_imag_q <= group_imag[1];
  end

  // join each group with one tap 0 product
  always_ff @(posedge clk) begin
    half_real_q[0] <= ACC_WIDTH'(prod_rr) + (ACC_WIDTH'(first_real_q) <<< 6);
    half_real_q[1] <= (ACC_WIDTH'(second_real_q) <<< 6) - ACC_WIDTH'(prod_ii);
    half_imag_q[0] <= ACC_WIDTH'(prod_ri) + (ACC_WIDTH'(first_imag_q) <<< 6);
    half_imag_q[1] <= (ACC_WIDTH'(second_imag_q) <<< 6) + ACC_WIDTH'(prod_ir);
  end

  // final sum, shift and saturation
  assign acc_real = (ACC_WIDTH-14)'((half_real_q[0] + half_real_q[1]) >>> 14);
  assign acc_imag = (ACC_WIDTH-14)'((half_imag_q[0] + half_imag_q[1]) >>> 14);

  always_ff @(posedge clk) begin
    z[15:0] <= saturate(acc_real);
    z[31:16] <= saturate(acc_imag);
  end

  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-15:0] shifted);
    if (shifted > 32767) begin
      return 16'h7fff;
    end else if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

endmodule

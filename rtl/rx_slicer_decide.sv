// Decision feedback, gain, slicing and error
module rx_slicer_decide (
  input  logic        clk,
  input  logic signed [15:0] bq_real,
  input  logic signed [15:0] bq_imag,
  input  logic [7:0]  decision,
  input  logic [20:0] table_word,
  input  logic [31:0] z,
  output logic [3:0]  level_real,
  output logic [3:0]  level_imag,
  output logic [33:0] error,
  output logic        has_bits,
  output logic [2:0]  bits_count,
  output logic [5:0]  bits_data
);

  localparam int NB_DELAY = 6;

  logic signed [3:0] q_real;
  logic signed [3:0] q_imag;
  logic signed [19:0] fb_rr;
  logic signed [19:0] fb_ii;
  logic signed [19:0] fb_ri;
  logic signed [19:0] fb_ir;
  logic [17:0] gain_q [3];
  logic [2:0] nb_q [NB_DELAY];
  logic signed [15:0] u_real_q;
  logic signed [15:0] u_imag_q;
  logic signed [23:0] gu_real;
  logic signed [23:0] gu_imag;
  logic [10:0] unused_real_low;
  logic [10:0] unused_imag_low;
  logic [2:0] nb;
  logic [1:0] bits_real;
  logic [1:0] bits_imag;
  logic [3:0] level_r;
  logic [3:0] level_i;
  logic [16:0] error_r;
  logic [16:0] error_i;
  logic [2:0] symbol_r;
  logic [2:0] symbol_i;

  // feedback products of b and the previous decision
  assign q_real = decision[3:0];
  assign q_imag = decision[7:4];

  rx_mult #(.A_WIDTH(16), .B_WIDTH(4), .STAGES(2)) u_mult_rr (
    .clk (clk),
    .a   (bq_real),
    .b   (q_real),
    .p   (fb_rr)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(4), .STAGES(2)) u_mult_ii (
    .clk (clk),
    .a   (bq_imag),
    .b   (q_imag),
    .p   (fb_ii)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(4), .STAGES(2)) u_mult_ri (
    .clk (clk),
    .a   (bq_real),
    .b   (q_imag),
    .p   (fb_ri)
  );

  rx_mult #(.A_WIDTH(16), .B_WIDTH(4), .STAGES(2)) u_mult_ir (
    .clk (clk),
    .a   (bq_imag),
    .b   (q_real),
    .p   (fb_ir)
  );

  // Store alternate stages inverted. The kit's flops have only an inverted output, so a stage that
  // holds the complement of the one before needs no inverter. Gain and bit count are inverted in
  // their even stages.
  localparam bit NB_LAST_INVERTED = (NB_DELAY - 1) % 2 == 0;

  logic [17:0] gain_late;
  logic [2:0] nb_late;

  // hold gain and bit count until they are needed
  always_ff @(posedge clk) begin
    gain_q[0] <= ~table_word[20:3];
    gain_q[1] <= ~gain_q[0];
    gain_q[2] <= ~gain_q[1];
    nb_q[0] <= ~table_word[2:0];
    for (int k = 1; k < NB_DELAY; k++) begin
      nb_q[k] <= ~nb_q[k-1];
    end
  end

  assign gain_late = ~gain_q[2];
  assign nb_late = NB_LAST_INVERTED ? ~nb_q[NB_DELAY-1] : nb_q[NB_DELAY-1];

  // Subtract the feedback from z in the cycle in which z arrives. z comes from the equalizer's
  // output flop in another clock region, so nothing but the subtraction and the saturation may
  // sit on its path.
  always_ff @(posedge clk) begin
    u_real_q <= sat16(22'($signed(z[15:0])) - 22'(fb_rr) + 22'(fb_ii));
    u_imag_q <= sat16(22'($signed(z[31:16])) - 22'(fb_ri) - 22'(fb_ir));
  end

  // Apply the gain, zero-extended to a signed operand. The product is rounded
  // at bit 11, so the bits below it are not read.
  rx_mult #(.A_WIDTH(19), .B_WIDTH(16), .STAGES(3)) u_mult_gain_real (
    .clk (clk),
    .a   ({1'b0, gain_late}),
    .b   (u_real_q),
    .p   ({gu_real, unused_real_low})
  );

  rx_mult #(.A_WIDTH(19), .B_WIDTH(16), .STAGES(3)) u_mult_gain_imag (
    .clk (clk),
    .a   ({1'b0, gain_late}),
    .b   (u_imag_q),
    .p   ({gu_imag, unused_imag_low})
  );

  // split the bit count over the two axes
  assign nb = (nb_late == 3'd7) ? 3'd6 : nb_late;
  assign bits_real = 2'((nb + 3'd1) >> 1);
  assign bits_imag = 2'(nb >> 1);

  // slice each axis and form its error
  always_comb begin
    slice(gu_real, bits_real, level_r, symbol_r, error_r);
    slice(gu_imag, bits_imag, level_i, symbol_i, error_i);
  end

  always_ff @(posedge clk) begin
    level_real <= level_r;
    level_imag <= level_i;
    error <= {error_i, error_r};
    has_bits <= nb_late != 3'd0;
    bits_count <= nb;
    bits_data <= 6'((6'(symbol_r) << bits_imag) | 6'(symbol_i));
  end

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // The level is found from the unsaturated y, which gives the same result
  // as the saturated one because the largest level is 7.
  task automatic slice(input logic signed [23:0] product,
                       input logic [1:0] bits,
                       output logic [3:0] level,
                       output logic [2:0] symbol,
                       output logic [16:0] err);
    logic signed [22:0] v;
    logic signed [15:0] y;
    logic signed [11:0] high;
    logic signed [4:0] top;
    logic signed [4:0] half;
    v = product[23:1] + 23'(product[0]);
    y = (v > 23'sd32767) ? 16'sh7fff : ((v < -23'sd32768) ? -16'sd32768 : v[15:0]);
    high = v[22:11];
    half = 5'sd1 <<< bits;
    top = half - 5'sd1;
    half = half >>> 1;
    if (bits == 2'd0) begin
      level = 4'd0;
    end else if (high >= 12'(half)) begin
      level = top[3:0];
    end else if (high < -12'(half)) begin
      level = -top[3:0];
    end else begin
      level = {high[2:0], 1'b1};
    end
    symbol = 3'((5'(signed'(level)) + top) >>> 1);
    err = 17'(signed'({level, 10'd0})) - 17'(y);
  endtask

endmodule

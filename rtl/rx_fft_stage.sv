// FFT stage of one path pair
module rx_fft_stage
  import rx_fft_twiddle_pkg::*;
#(
  parameter int STAGE = 1,
  parameter bit ODD = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_sum,
  output logic [31:0] out_difference
);

  rx_fft_delay #(
    .WIDTH (2),
    .DEPTH (1),
    .RESET (1'b1)
  ) u_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({in_valid, in_first}),
    .out_data ({out_valid, out_first})
  );

  // the last stage of the even pair has W[0] = 1 on every cycle, so its product is left out
  if (STAGE == 5 && !ODD) begin : g_unit
    rx_fft_butterfly u_butterfly (
      .clk            (clk),
      .in_a           (in_a),
      .in_b           (in_b),
      .out_sum        (out_sum),
      .out_difference (out_difference),
      .out_part_sum   ()
    );
  end else if (STAGE == 5 && ODD) begin : g_fixed
    logic [31:0] difference;
    logic [15:0] negated_real;

    rx_fft_butterfly u_butterfly (
      .clk            (clk),
      .in_a           (in_a),
      .in_b           (in_b),
      .out_sum        (out_sum),
      .out_difference (difference),
      .out_part_sum   ()
    );

    // The last stage of the odd pair has W[32] = -j on every cycle, so its product is a swap and a
    // negation. The product's rounding adds nothing here, and only -32768 clips.
    assign negated_real = (difference[15:0] == 16'h8000) ? 16'h7FFF : 16'(-$signed(difference[15:0]));

    // delay by the five stages of the product
    rx_fft_delay #(
      .WIDTH (32),
      .DEPTH (5)
    ) u_align (
      .clk      (clk),
      .rst      (rst),
      .in_data  ({negated_real, difference[31:16]}),
      .out_data (out_difference)
    );
  end else begin : g_product
    logic [31:0] difference;
    logic [16:0] part_sum;
    logic [4:0]  index;
    logic [5:0]  exponent;
    logic [47:0] factor;
    logic [4:0]  source;

    rx_fft_butterfly u_butterfly (
      .clk            (clk),
      .in_a           (in_a),
      .in_b           (in_b),
      .out_sum        (out_sum),
      .out_difference (difference),
      .out_part_sum   (part_sum)
    );

    // twiddle exponent (n mod h) 2^s of the word on path a; n0 is the pair, n1 the top time bit
    rx_fft_index u_index (
      .clk   (clk),
      .rst   (rst),
      .valid (in_valid),
      .first (in_first),
      .index (index)
    );

    assign source = {index[3:0], index[4]};

    // Stages 3 and 4 use four factors or fewer, so they hold only the exponent bits that change and
    // look the factor up behind them; the product then sees each factor bit as a constant or a
    // function of at most two bits. Stages 1 and 2 hold the factor itself, since a larger table on
    // the product's path became the lane's latest path.
    if (STAGE >= 3) begin : g_select
      localparam int SELECT_WIDTH = 5 - STAGE;
      logic [SELECT_WIDTH-1:0] select;

      always_ff @(posedge clk) begin
        select <= source[SELECT_WIDTH-1:0];
      end

      assign exponent = 6'({select, ODD} << STAGE);
      assign factor = transform_twiddle(exponent);
    end else begin : g_table
      assign exponent = 6'({source, ODD} << STAGE);

      always_ff @(posedge clk) begin
        factor <= transform_twiddle(exponent);
      end
    end

    rx_fft_cmul u_product (
      .clk         (clk),
      .in_data     (difference),
      .in_part_sum (part_sum),
      .in_factor   (factor),
      .out_data    (out_difference)
    );
  end

endmodule

// FFT butterfly testbench
module rx_butterfly_tb;

  parameter int RANDOM_PAIRS = 50000;

  // part values around the saturation and clip points
  localparam int EDGES = 14;
  localparam int EDGE_VALUE [EDGES] = '{-32768, -32767, -32256, -32255, -16384, -2, -1, 0, 1, 2,
                                        16383, 32256, 32766, 32767};

  logic        clk = 1'b0;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] out_sum;
  logic [31:0] out_difference;
  logic [16:0] out_part_sum;

  always #5 clk = ~clk;

  rx_fft_butterfly u_butterfly (
    .clk            (clk),
    .in_a           (in_a),
    .in_b           (in_b),
    .out_sum        (out_sum),
    .out_difference (out_difference),
    .out_part_sum   (out_part_sum)
  );

  int passed = 0;
  int failed = 0;
  int saturated = 0;

  // half(a, b) = sat16((a + b + 1) >>> 1)
  function automatic int half(input int a, input int b);
    int value;
    value = (a + b + 1) >>> 1;
    if (value > 32767) begin
      saturated++;
      return 32767;
    end
    if (value < -32768) begin
      saturated++;
      return -32768;
    end
    return value;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  // apply one pair of operands and compare the results of the next edge
  task automatic apply(input int ar, input int ai, input int br, input int bi);
    int sum_real;
    int sum_imag;
    int difference_real;
    int difference_imag;
    int part_sum;
    string operands;
    in_a = {16'(ai), 16'(ar)};
    in_b = {16'(bi), 16'(br)};
    sum_real = half(ar, br);
    sum_imag = half(ai, bi);
    difference_real = half(ar, -br);
    difference_imag = half(ai, -bi);
    part_sum = difference_real + difference_imag;
    @(posedge clk);
    #1;
    operands = $sformatf("a (%0d, %0d) b (%0d, %0d)", ar, ai, br, bi);
    check(out_sum == {16'(sum_imag), 16'(sum_real)},
          $sformatf("sum of %s: (%0d, %0d), expected (%0d, %0d)", operands, $signed(out_sum[15:0]),
                    $signed(out_sum[31:16]), sum_real, sum_imag));
    check(out_difference == {16'(difference_imag), 16'(difference_real)},
          $sformatf("difference of %s: (%0d, %0d), expected (%0d, %0d)", operands,
                    $signed(out_difference[15:0]), $signed(out_difference[31:16]),
                    difference_real, difference_imag));
    check(out_part_sum == 17'(part_sum),
          $sformatf("part sum of %s: %0d, expected %0d", operands, $signed(out_part_sum), part_sum));
  endtask

  function automatic int random_part();
    if ($urandom_range(0, 3) == 0) begin
      return EDGE_VALUE[$urandom_range(0, EDGES - 1)];
    end
    return int'($urandom_range(0, 65535)) - 32768;
  endfunction

  initial begin
    in_a = '0;
    in_b = '0;
    @(posedge clk);

    // every pair of edge values in all four parts
    $display("%0d operand pairs from %0d edge values a part", EDGES ** 4, EDGES);
    foreach (EDGE_VALUE[ar]) begin
      foreach (EDGE_VALUE[ai]) begin
        foreach (EDGE_VALUE[br]) begin
          foreach (EDGE_VALUE[bi]) begin
            apply(EDGE_VALUE[ar], EDGE_VALUE[ai], EDGE_VALUE[br], EDGE_VALUE[bi]);
          end
        end
      end
    end
    $display("  %0d passed, %0d failed so far", passed, failed);

    // random pairs over the whole range
    $display("%0d random operand pairs", RANDOM_PAIRS);
    for (int n = 0; n < RANDOM_PAIRS; n++) begin
      apply(random_part(), random_part(), random_part(), random_part());
    end

    $display("saturated halves in the reference: %0d", saturated);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Error squarer testbench
module rx_square_tb;

  localparam int WIDTH = 17;
  localparam int LATENCY = 3;
  localparam int VALUES = 1 << WIDTH;
  // odd, so that the second pass visits every value once in a scattered order
  localparam int STRIDE = 40503;

  logic                    clk = 1'b0;
  logic signed [WIDTH-1:0] a;
  logic [2*WIDTH-1:0]      p;

  always #5 clk = ~clk;

  rx_square #(.WIDTH(WIDTH)) u_square (
    .clk (clk),
    .a   (a),
    .p   (p)
  );

  int passed = 0;
  int failed = 0;
  longint applied [$];

  // apply one value and compare the square of the value applied LATENCY edges earlier
  task automatic apply(input longint value);
    longint expected;
    a = WIDTH'(value);
    @(posedge clk);
    #1;
    applied.push_back(value);
    if (applied.size() == LATENCY) begin
      expected = applied[0] * applied[0];
      if (p == (2*WIDTH)'(expected)) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL square of %0d: %0d, expected %0d", applied[0], p, expected);
        end
      end
      void'(applied.pop_front());
    end
  endtask

  function automatic longint signed_value(input logic [WIDTH-1:0] code);
    return longint'($signed(code));
  endfunction

  initial begin
    a = '0;

    // every input in counting order
    $display("all %0d inputs in order", VALUES);
    for (int code = 0; code < VALUES; code++) begin
      apply(signed_value(WIDTH'(code)));
    end

    // every input again, each after different neighbours
    $display("all %0d inputs in a scattered order", VALUES);
    for (int n = 0; n < VALUES; n++) begin
      apply(signed_value(WIDTH'(n * STRIDE)));
    end
    for (int n = 0; n < LATENCY - 1; n++) begin
      apply(0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

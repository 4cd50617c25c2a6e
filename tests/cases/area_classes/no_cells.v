// A netlist without cells
module rx_lane(a, y);
  input a;
  output y;
  assign y = a;
endmodule

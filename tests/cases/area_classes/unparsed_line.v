// A statement that is neither a declaration nor a cell
module rx_lane(a, y);
  input a;
  output y;
  always @(a) y = a;
  INVx1_ASAP7_75t_L _1_ (
    .Y(y),
    .A(a)
  );
endmodule

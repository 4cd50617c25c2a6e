// A cell whose pin list is cut off
module rx_lane(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (
    .Y(y),
    .A(a)

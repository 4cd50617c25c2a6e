// Two cells drive one net
module rx_lane(a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_L _1_ (
    .Y(n1),
    .A(a)
  );
  BUFx2_ASAP7_75t_L _2_ (
    .Y(n1),
    .A(a)
  );
  INVx1_ASAP7_75t_L _3_ (
    .Y(y),
    .A(n1)
  );
endmodule

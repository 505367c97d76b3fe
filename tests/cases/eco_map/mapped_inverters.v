// The new logic mapped with a pair of inverters on one input
module eco_logic(i0, i1, o0);
  input i0;
  input i1;
  output o0;
  wire _01_;
  wire _02_;
  INVx1_TEST _1_ (
    .Y(_01_),
    .A(i1)
  );
  INVx1_TEST _2_ (
    .Y(_02_),
    .A(_01_)
  );
  NOR2xp5_TEST _3_ (
    .Y(o0),
    .A(i0),
    .B(_02_)
  );
endmodule

module block (clk,
    d,
    q,
    a);
 input clk;
 input d;
 output q;
 input [1:0] a;

 wire _0_;
 wire _1_;

 AND3x1_ASAP7_75t_R _2_ (.A(d),
    .B(a[0]),
    .C(a[1]),
    .Y(_0_));
 DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(_1_));
 INVx2_ASAP7_75t_R _3_ (.A(_1_),
    .Y(q));
endmodule

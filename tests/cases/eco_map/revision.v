// Revised RTL's synthesis: r1 now loads a & b & c
module top (clk, scan_en, a, b, c, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output y;
  wire n1x;
  wire n2x;
  wire d1;
  wire q1;
  wire q2;
  wire gclk;
  wire [3:0] rdata;
  NAND2xp5_TEST _10_ (.A(b), .B(a), .Y(n1x));
  INVx1_TEST _11_ (.A(c), .Y(n2x));
  NOR2xp5_TEST _12_ (.A(n1x), .B(n2x), .Y(d1));
  DFFx1_TEST \r1$_DFF_P_  (.CLK(clk), .D(d1), .Q(q1));
  ICGx1_TEST u_gate (.CLK(clk), .ENA(a), .SE(scan_en), .GCLK(gclk));
  DFFx1_TEST r2 (.CLK(gclk), .D(n2x), .Q(q2));
  AND2x2_TEST _13_ (.A(q1), .B(q2), .Y(y));
  RAM4_TEST u_ram (.clk(clk), .wdata({q2, n2x, a, b}), .rdata(rdata));
endmodule

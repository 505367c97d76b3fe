module block (clk,
    scan_en,
    scan_in,
    in_data,
    out_data);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] in_data;
 output out_data;

 wire net_in0;
 wire net_in1;
 wire net_si;
 wire net_h10;
 wire q0;
 wire q0_held;
 wire q1;
 wire q1_held;
 wire q1_buffered;
 wire n1;
 wire n3;
 wire n_write;
 wire clknet_0_clk;
 wire [1:0] read_data;

 BUFx2_ASAP7_75t_R input1 (.A(in_data[0]),
    .Y(net_in0));
 BUFx2_ASAP7_75t_R input2 (.A(in_data[1]),
    .Y(net_in1));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in),
    .Y(net_si));
 BUFx2_ASAP7_75t_R output4 (.A(q1_buffered),
    .Y(out_data));
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));

 SDFHx1_ASAP7_75t_R \u_in.data[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net_h10),
    .SE(scan_en),
    .SI(net_si),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_in.data[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net_in1),
    .SE(scan_en),
    .SI(q0_held),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \u_core.sum$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n3),
    .SE(scan_en),
    .SI(q1),
    .QN());
 INVx2_ASAP7_75t_R _1_ (.A(q1_held),
    .Y(n1));
 NAND2xp5_ASAP7_75t_R remap5 (.A(q0),
    .B(n1),
    .Y(n3));

 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(q1_held));
 HB1xp67_ASAP7_75t_R hold10 (.A(net_in0),
    .Y(net_h10));
 HB1xp67_ASAP7_75t_R hold12 (.A(q0),
    .Y(q0_held));
 HB1xp67_ASAP7_75t_R recover_undo1 (.A(q1),
    .Y(q1_buffered));
 HB2xp67_ASAP7_75t_R recover_undo2 (.A(read_data[0]),
    .Y(n_write));

 fakeregfile_2x2 \u_ram.u_macro  (.rdata_out(read_data),
    .wdata_in({n_write,
    q0}),
    .wclk(clknet_0_clk));

 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
endmodule

// Idle activity testbench

`timescale 1ns/1ps

module power_idle_tb;

  localparam real CLK_PERIOD_NS = 0.9009;
  localparam real HCLK_PERIOD_NS = 2.0;
  parameter int RESET_CYCLES = 16;
  parameter int SETTLE_CYCLES = 400;
  parameter int WINDOW_CYCLES = 2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic in_ready;
  logic out_valid;
  logic [511:0] out_data;
  logic [15:0] out_addr;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [16:0] scan_out;

  // Hold every input at its idle value: no beat, the egress always ready and
  // only IDLE transfers on the bus with the block unselected
  sru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (512'd0),
    .in_tag        (16'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_addr      (out_addr),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Edges are placed from absolute time so that the 900.9 ps period does not
  // round to the time precision and drift against the fabric clock.
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + CLK_PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 0.313;
    forever begin
      #(edge_ns - $realtime);
      hclk = ~hclk;
      edge_ns = edge_ns + HCLK_PERIOD_NS / 2.0;
    end
  end

  // Resets
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("idle-power: rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    $display("idle-power: hresetn released at %0.3f ns", $realtime);
  end

  // Count egress beats, of which an idle block has none
  int busy_cycles = 0;
  always @(posedge clk)
    if (rst_n && out_valid)
      busy_cycles++;

  // Dump the window after the settling time
  string dump_file;
  real window_start_ns;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "idle.vcd";
    wait (rst_n && hresetn);
    repeat (SETTLE_CYCLES) @(negedge clk);
    window_start_ns = $realtime;
    $display("idle-power: in_ready %b, out_valid %b, ahb_hreadyout %b after %0d settling cycles",
             in_ready, out_valid, ahb_hreadyout, SETTLE_CYCLES);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("idle-power: window of %0d clk cycles starts at %0.3f ns", WINDOW_CYCLES, window_start_ns);
    repeat (WINDOW_CYCLES) @(negedge clk);
    $dumpflush;
    $display("idle-power: window from %0.3f to %0.3f ns, %0d clk cycles", window_start_ns, $realtime, WINDOW_CYCLES);
    if (busy_cycles != 0) begin
      $display("idle-power: FAIL, out_valid was asserted in %0d cycles without any ingress beat", busy_cycles);
      $fatal(1, "egress not idle");
    end
    if (!in_ready) begin
      $display("idle-power: FAIL, in_ready is low at the end of the window");
      $fatal(1, "ingress not ready");
    end
    $display("idle-power: PASS");
    $finish;
  end

endmodule

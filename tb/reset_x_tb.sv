// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.9009;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h53525510;
  localparam logic [31:0] STATUS_IDLE = 32'h00000020;
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;

  logic in_valid = 1'bx;
  logic in_ready;
  logic [511:0] in_data = 'x;
  logic [15:0] in_tag = 'x;
  logic out_valid;
  logic out_ready = 1'bx;
  logic [511:0] out_data;
  logic [15:0] out_addr;

  logic ahb_hsel = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // HREADY of the interconnect is X until the bus leaves reset, then follows
  // the only subordinate
  logic bus_ready_known = 1'b0;
  assign ahb_hready = bus_ready_known ? ahb_hreadyout : 1'bx;

  sru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_addr      (out_addr),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // Edges are placed from absolute time so that the 900.9 ps period does not
  // round to the time precision and the clocks drift against each other.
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

  // Checks
  int failures = 0;
  int checks = 0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;

  task automatic fail(string message);
    failures++;
    $display("reset-x: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
    if (failures >= 10) begin
      $display("reset-x: FAIL, stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic expect_known(string name, logic value);
    checks++;
    if ($isunknown(value))
      fail($sformatf("%s is %b", name, value));
  endtask

  task automatic expect_value(string name, logic value, logic expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s is %b, expected %b", name, value, expected));
  endtask

  // Sample mid-cycle, where every output has settled from the last edge
  always @(negedge clk) begin
    if (!rst_n) begin
      expect_value("in_ready in reset", in_ready, 1'b0);
      expect_value("out_valid in reset", out_valid, 1'b0);
    end else if (core_checking) begin
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      expect_value("ahb_hreadyout in reset", ahb_hreadyout, 1'b1);
    end else if (fabric_checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Bus idle between transfers, with the address and data left unknown
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    logic ready;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      @(posedge hclk);
    end while (ready !== 1'b1);
    #(DRIVE_DELAY_NS);
    bus_idle();
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      data = ahb_hrdata;
      response = ahb_hresp;
      @(posedge hclk);
    end while (ready !== 1'b1);
  endtask

  // Stimulus
  initial begin
    int unsigned release_ps;
    logic [31:0] data;
    logic response;

    // Hold both resets from power-up, with every register and input unknown
    // but HTRANS, which AHB-Lite keeps IDLE in reset
    $display("reset-x: both resets held for %0d hclk cycles from power-up", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge hclk);

    // Release hresetn in step with hclk and rst_n at a random point of clk
    #(DRIVE_DELAY_NS);
    bus_idle();
    bus_ready_known = 1'b1;
    hresetn = 1'b1;
    $display("reset-x: hresetn released at %0.3f ns", $realtime);
    release_ps = $urandom_range(900, 0);
    @(posedge clk);
    #(release_ps * 1ps);
    in_valid = 1'b0;
    out_ready = 1'b1;
    rst_n = 1'b1;
    $display("reset-x: rst_n released at %0.3f ns, %0d ps after a clk edge", $realtime, release_ps);

    // Check the control outputs once the synchronizers have passed
    repeat (SETTLE_CYCLES) @(posedge hclk);
    core_checking = 1'b1;
    fabric_checking = 1'b1;
    $display("reset-x: checking control outputs for %0d clk cycles from %0.3f ns", CHECK_CYCLES, $realtime);
    repeat (CHECK_CYCLES) @(posedge clk);

    // Read ID and STATUS, which exercises the data phase
    ahb_read(ID_OFFSET, data, response);
    expect_value("ID read response", response, 1'b0);
    checks++;
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    ahb_read(STATUS_OFFSET, data, response);
    expect_value("STATUS read response", response, 1'b0);
    checks++;
    if (data !== STATUS_IDLE)
      fail($sformatf("STATUS reads %h, expected %h", data, STATUS_IDLE));

    // The core must have left reset and taken the configuration
    @(negedge clk);
    expect_value("in_ready after the configuration", in_ready, 1'b1);
    repeat (8) @(posedge clk);

    if (failures == 0 && checks > 2 * CHECK_CYCLES) begin
      $display("reset-x: PASS, %0d checks", checks);
    end else begin
      $display("reset-x: FAIL, %0d failures in %0d checks", failures, checks);
      $error("reset checks failed");
    end
    $finish;
  end

endmodule

// Clock gating lockstep testbench

`timescale 1ns/1ps

module gating_lockstep_tb;

  localparam real CLK_PERIOD_NS = 0.9009;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  parameter int CYCLES = 100000;
  parameter int RESET_GAP = 2500;
  parameter int REPORT_GAP = 10000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [15:0]  in_tag = '0;
  logic         out_ready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;

  // outputs of the gated RTL and of the frozen RTL
  logic         in_ready [2];
  logic         out_valid [2];
  logic [511:0] out_data [2];
  logic [15:0]  out_addr [2];
  logic         ahb_hreadyout [2];
  logic [31:0]  ahb_hrdata [2];
  logic         ahb_hresp [2];
  logic [16:0]  scan_out [2];

  // The bus follows the gated block's HREADYOUT; a difference stops the run
  // at its first check.
  logic ahb_hready;
  assign ahb_hready = ahb_hreadyout[0];

  sru gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready[0]),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready),
    .out_data      (out_data[0]),
    .out_addr      (out_addr[0]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[0]),
    .ahb_hrdata    (ahb_hrdata[0]),
    .ahb_hresp     (ahb_hresp[0]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out[0])
  );

  frozen_sru frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready[1]),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready),
    .out_data      (out_data[1]),
    .out_addr      (out_addr[1]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[1]),
    .ahb_hrdata    (ahb_hrdata[1]),
    .ahb_hresp     (ahb_hresp[1]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out[1])
  );

  // Clocks
  // Edges are placed from absolute time so that the 900.9 ps period does not
  // round to the time precision.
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

  // Compare
  int mismatches = 0;
  int checks = 0;

  task automatic compare(string name, logic [527:0] gated_value, logic [527:0] frozen_value);
    checks++;
    if (gated_value !== frozen_value) begin
      mismatches++;
      if (mismatches <= 10)
        $display("gating-lockstep: %s differs at %0.3f ns: gated %h, frozen %h", name, $realtime,
                 gated_value, frozen_value);
      if (mismatches == 10) begin
        $display("gating-lockstep: FAIL, stopped after %0d differences", mismatches);
        $error("gated and frozen RTL differ");
        $finish;
      end
    end
  endtask

  // Sample mid-cycle, where every output has settled from the last edge
  always @(negedge clk) begin
    compare("in_ready", 528'(in_ready[0]), 528'(in_ready[1]));
    compare("out_valid", 528'(out_valid[0]), 528'(out_valid[1]));
    compare("out_addr", 528'(out_addr[0]), 528'(out_addr[1]));
    compare("out_data", 528'(out_data[0]), 528'(out_data[1]));
    compare("scan_out", 528'(scan_out[0]), 528'(scan_out[1]));
  end

  always @(negedge hclk) begin
    compare("ahb_hreadyout", 528'(ahb_hreadyout[0]), 528'(ahb_hreadyout[1]));
    compare("ahb_hresp", 528'(ahb_hresp[0]), 528'(ahb_hresp[1]));
    compare("ahb_hrdata", 528'(ahb_hrdata[0]), 528'(ahb_hrdata[1]));
  end

  // Count what the run reached
  int cycle = 0;
  int beats_taken = 0;
  int beats_sent = 0;
  int stalled = 0;
  int tiles_sent = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int aborts = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_valid && in_ready[0] === 1'b1)
      beats_taken++;
    if (out_valid[0] === 1'b1 && out_ready) begin
      beats_sent++;
      if (out_addr[0][14] === 1'b1)
        tiles_sent++;
    end
    if (out_valid[0] === 1'b1 && !out_ready)
      stalled++;
  end

  // Ingress stream
  // Whole tiles alternate between the buffers: single-slice spills, and
  // two-slice tiles of a spill and a reduce. A few beats carry a random tag,
  // which is mostly dropped, and the tiles restart after a reset or an abort.
  logic [3:0] next_tile = 4'd0;
  int unsigned stream_buffer = 0;
  int unsigned stream_slices = 1;
  int unsigned stream_slice = 0;
  int unsigned stream_beat = 0;
  logic [3:0] stream_tile = 4'd0;
  logic stream_format = 1'b0;
  bit restart = 1'b1;
  int offer_percent = 90;

  function automatic logic [15:0] stream_tag();
    logic op;
    logic last;
    logic [7:0] beat;
    op = (stream_slice != 0);
    last = (stream_slice == stream_slices - 1);
    // step through each row group in a shuffled column order
    beat = {stream_beat[7:6], 6'(stream_beat[5:0] * 37)};
    return {op, last, 1'(stream_buffer), stream_format, stream_tile, beat};
  endfunction

  task automatic next_stream_tile();
    stream_buffer = stream_buffer ^ 1;
    stream_slices = ($urandom_range(2, 0) == 0) ? 2 : 1;
    stream_slice = 0;
    stream_beat = 0;
    stream_tile = next_tile;
    stream_format = 1'($urandom_range(1, 0));
    next_tile = next_tile + 4'd1;
  endtask

  task automatic new_offer();
    if (restart) begin
      next_stream_tile();
      restart = 1'b0;
    end
    in_valid = ($urandom_range(99, 0) < offer_percent);
    for (int word = 0; word < 16; word++)
      in_data[32 * word +: 32] = $urandom();
    if ($urandom_range(99, 0) < 3) begin
      in_tag = 16'($urandom());
      in_tag[15] = ($urandom_range(3, 0) != 0);
    end else begin
      in_tag = stream_tag();
    end
  endtask

  task automatic beat_taken();
    if (in_tag === stream_tag()) begin
      stream_beat++;
      if (stream_beat == 256) begin
        stream_beat = 0;
        stream_slice++;
        if (stream_slice == stream_slices)
          next_stream_tile();
      end
    end
  endtask

  // A beat holds while it is offered and not taken
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (in_valid && in_ready[0] === 1'b1)
        beat_taken();
      if (!in_valid || in_ready[0] === 1'b1 || !rst_n) begin
        #(DRIVE_DELAY_NS);
        new_offer();
      end
    end
  end

  // Egress back-pressure in bursts, with the drain sometimes stopped for long
  initial begin
    int hold;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (hold > 0) begin
        hold--;
      end else begin
        case ($urandom_range(9, 0))
          0: begin out_ready = 1'b0; hold = $urandom_range(40, 8); end
          1, 2: begin out_ready = 1'b0; hold = $urandom_range(3, 0); end
          default: begin out_ready = 1'b1; hold = $urandom_range(30, 0); end
        endcase
      end
    end
  end

  // Bus transfers
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] ERROR_OFFSET = 12'h00C;
  localparam logic [11:0] ABORT_OFFSET = 12'h014;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = ($urandom_range(49, 0) == 0) ? 3'b001 : 3'b010;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hready !== 1'b1 && hresetn);
  endtask

  initial begin
    wait (hresetn);
    forever begin
      int pick;
      repeat ($urandom_range(12, 0)) @(posedge hclk);
      if (!hresetn) begin
        wait (hresetn);
        continue;
      end
      pick = $urandom_range(199, 0);
      if (pick < 1) begin
        aborts++;
        ahb_transfer(1'b1, ABORT_OFFSET, 32'h3);
        restart = 1'b1;
      end else if (pick < 8) begin
        ahb_transfer(1'b1, CTRL_OFFSET, 32'($urandom_range(3, 0)));
        repeat ($urandom_range(200, 20)) @(posedge hclk);
        ahb_transfer(1'b1, CTRL_OFFSET, 32'h3);
      end else if (pick < 20) begin
        ahb_transfer(1'b1, ERROR_OFFSET, 32'($urandom_range(15, 0)));
      end else begin
        ahb_transfer(1'b0, 12'($urandom_range(9, 0) * 4), 32'd0);
      end
    end
  end

  // Resets
  // The core reset asserts and releases at random points of the clk period,
  // so that it meets every enable in flight. The fabric reset follows hclk.
  initial begin
    repeat (8) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    @(posedge clk);
    #($urandom_range(900, 0) * 1ps);
    rst_n = 1'b1;
    $display("gating-lockstep: both resets released at %0.3f ns", $realtime);
    forever begin
      repeat ($urandom_range(RESET_GAP * 3 / 2, RESET_GAP / 2)) @(posedge clk);
      if ($urandom_range(3, 0) == 0) begin
        fabric_resets++;
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b0;
        repeat ($urandom_range(10, 1)) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
      end else begin
        core_resets++;
        #($urandom_range(900, 0) * 1ps);
        rst_n = 1'b0;
        restart = 1'b1;
        repeat ($urandom_range(20, 2)) @(posedge clk);
        #($urandom_range(900, 0) * 1ps);
        rst_n = 1'b1;
      end
    end
  end

  // Run and report
  initial begin
    $display("gating-lockstep: comparing the gated RTL with the frozen RTL for %0d clk cycles", CYCLES);
    while (cycle + REPORT_GAP <= CYCLES) begin
      repeat (REPORT_GAP) @(posedge clk);
      $display("gating-lockstep: cycle %0d, %0d beats taken, %0d sent, %0d tiles sent, %0d stalled cycles, %0d core and %0d fabric resets, %0d aborts",
               cycle, beats_taken, beats_sent, tiles_sent, stalled, core_resets, fabric_resets, aborts);
    end
    if (mismatches == 0 && tiles_sent > 0 && core_resets > 0 && fabric_resets > 0 && stalled > 0) begin
      $display("gating-lockstep: PASS, %0d checks", checks);
    end else begin
      $display("gating-lockstep: FAIL, %0d differences in %0d checks, %0d tiles sent, %0d core and %0d fabric resets",
               mismatches, checks, tiles_sent, core_resets, fabric_resets);
      $error("lockstep failed");
    end
    $finish;
  end

endmodule

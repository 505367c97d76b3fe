// SRU top-level testbench
module sru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sru_tb_pkg::*;

  // clocks, resets and test inputs
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // ingress and egress
  logic in_valid = 1'b0;
  logic in_ready;
  logic [511:0] in_data = '0;
  logic [15:0] in_tag = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [511:0] out_data;
  logic [15:0] out_addr;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic hready_force_high = 1'b0;
  logic hready_force_low = 1'b0;

  assign ahb_hready = hready_force_low ? 1'b0 : (hready_force_high ? 1'b1 : ahb_hreadyout);

  sru dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_addr(out_addr),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sru_tb_ahb_checker u_ahb_checker (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // ------------------------------------------------------------------
  // run control
  // ------------------------------------------------------------------

  string test_name;
  longint unsigned rng_state [4];
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  longint last_progress = 0;
  bit progress_check = 1'b1;
  real clk_period_ns = 0.9009;

  localparam int RNG_TEST = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_FILL = 2;
  localparam int RNG_BUS = 3;

  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, time %0t, cycle %0d)", message, test_name, $time, cycle);
    $error("%s", message);
    $finish;
  endtask

  function automatic int unsigned random32(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32(RNG_TEST) % limit);
  endfunction

  function automatic logic [511:0] random_wide(int stream);
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = random32(stream);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------

  // Edges are placed from absolute time, so the 900.9 ps period does not
  // round away and the two clocks keep drifting against each other.
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + clk_period_ns / 2.0;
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
      edge_ns = edge_ns + 1.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // reference model: tiles
  // ------------------------------------------------------------------

  localparam int SLOTS = 16;
  localparam int QUEUE_DEPTH = 8;

  logic [31:0] slot_data [SLOTS][4096];
  bit slot_used [SLOTS];
  int slot_serial [SLOTS];
  int slot_tile [SLOTS];
  bit slot_format [SLOTS];
  bit slot_buffer [SLOTS];
  bit slot_last_started [SLOTS];
  bit slot_last_op [SLOTS];
  bit slot_closed [SLOTS];
  int slot_group_count [SLOTS][4];
  int slot_sent [SLOTS];
  longint slot_last_accept [SLOTS];
  longint slot_first_sent [SLOTS];

  // fill context of each buffer
  bit fill_open [2];
  int fill_slot [2];
  bit fill_active [2];
  bit fill_op [2];
  bit fill_last [2];
  bit fill_map [2][256];
  int fill_count [2];

  // tiles of each buffer in the order opened
  int drain_queue [2][QUEUE_DEPTH];
  int drain_head [2];
  int drain_count [2];
  int aborted_slot [2];

  // registers as the core should hold them
  logic [3:0] model_error;
  logic [15:0] model_error_tag;
  bit model_error_tag_valid;
  int model_dropped;
  int model_drained;

  // run statistics
  int tiles_opened;
  int tiles_sent;
  int beats_accepted;
  int beats_sent;
  longint first_accept_cycle;
  longint last_accept_cycle;
  bit overlap_expected [1024];
  bit gapless_expected [1024];
  int last_egress_buffer;
  string egress_trace;

  function automatic int group_beats(bit format);
    return format ? 32 : 64;
  endfunction

  function automatic int tile_beats(bit format);
    return format ? 128 : 256;
  endfunction

  function automatic string buffer_name(bit buffer);
    return buffer ? "B" : "A";
  endfunction

  task automatic model_clear();
    for (int slot = 0; slot < SLOTS; slot++)
      slot_used[slot] = 1'b0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      fill_open[buffer] = 1'b0;
      fill_active[buffer] = 1'b0;
      drain_head[buffer] = 0;
      drain_count[buffer] = 0;
      aborted_slot[buffer] = -1;
    end
    model_error = '0;
    model_error_tag = '0;
    model_error_tag_valid = 1'b0;
    model_dropped = 0;
    model_drained = 0;
    last_egress_buffer = -1;
  endtask

  task automatic allocate_slot(output int slot);
    slot = -1;
    for (int index = 0; index < SLOTS; index++)
      if (!slot_used[index] && slot < 0)
        slot = index;
    if (slot < 0)
      fail("reference model ran out of tile slots");
    slot_used[slot] = 1'b1;
    slot_serial[slot] = tiles_opened;
    tiles_opened++;
    slot_last_started[slot] = 1'b0;
    slot_closed[slot] = 1'b0;
    slot_sent[slot] = 0;
    slot_first_sent[slot] = -1;
    for (int group = 0; group < 4; group++)
      slot_group_count[slot][group] = 0;
  endtask

  function automatic int drain_front(int buffer);
    if (drain_count[buffer] == 0)
      return -1;
    return drain_queue[buffer][drain_head[buffer]];
  endfunction

  task automatic drain_push(int buffer, int slot);
    if (drain_count[buffer] == QUEUE_DEPTH)
      fail("reference model drain queue overflow");
    drain_queue[buffer][(drain_head[buffer] + drain_count[buffer]) % QUEUE_DEPTH] = slot;
    drain_count[buffer]++;
  endtask

  task automatic drain_pop(int buffer);
    slot_used[drain_front(buffer)] = 1'b0;
    drain_head[buffer] = (drain_head[buffer] + 1) % QUEUE_DEPTH;
    drain_count[buffer]--;
  endtask

  task automatic model_drop(logic [15:0] tag, int kind);
    model_error[kind] = 1'b1;
    model_dropped++;
    if (!model_error_tag_valid) begin
      model_error_tag_valid = 1'b1;
      model_error_tag = tag;
    end
  endtask

  // Apply an accepted beat in acceptance order, which is the issue order.
  task automatic model_accept(logic [15:0] tag, logic [511:0] data);
    bit op, last, buffer, format;
    int tile, beat, slot, group;

    op = tag[15];
    last = tag[14];
    buffer = tag[13];
    format = tag[12];
    tile = int'(tag[11:8]);
    beat = int'(tag[7:0]);
    group = beat / 64;

    // outcome checks in the order of the interface
    if (!fill_open[buffer]) begin
      if (op == OP_REDUCE) begin
        model_drop(tag, ERR_EMPTY);
        return;
      end
      allocate_slot(slot);
      slot_tile[slot] = tile;
      slot_format[slot] = format;
      slot_buffer[slot] = buffer;
      fill_open[buffer] = 1'b1;
      fill_slot[buffer] = slot;
      fill_active[buffer] = 1'b0;
      drain_push(buffer, slot);
    end else begin
      slot = fill_slot[buffer];
      if (tile != slot_tile[slot]) begin
        model_drop(tag, ERR_TILE);
        return;
      end
      if (fill_active[buffer] && fill_map[buffer][beat]) begin
        model_drop(tag, ERR_REPEAT);
        return;
      end
      if (fill_active[buffer] && (op != fill_op[buffer] || last != fill_last[buffer])) begin
        model_drop(tag, ERR_SLICE);
        return;
      end
    end

    // start of a slice
    if (!fill_active[buffer]) begin
      fill_active[buffer] = 1'b1;
      fill_op[buffer] = op;
      fill_last[buffer] = last;
      fill_count[buffer] = 0;
      for (int index = 0; index < 256; index++)
        fill_map[buffer][index] = 1'b0;
      if (last) begin
        slot_last_started[slot] = 1'b1;
        slot_last_op[slot] = op;
      end
    end

    // apply the sixteen elements
    for (int lane = 0; lane < 16; lane++) begin
      int element;
      element = 64 * beat_row(beat, lane) + beat % 64;
      if (op == OP_SPILL)
        slot_data[slot][element] = data[32 * lane +: 32];
      else
        slot_data[slot][element] = fp32_add(slot_data[slot][element], data[32 * lane +: 32]);
    end
    fill_map[buffer][beat] = 1'b1;
    fill_count[buffer]++;
    slot_last_accept[slot] = cycle;
    if (last)
      slot_group_count[slot][group]++;

    // end of the slice, and of the tile after its last slice
    if (fill_count[buffer] == 256) begin
      fill_active[buffer] = 1'b0;
      if (last) begin
        slot_closed[slot] = 1'b1;
        fill_open[buffer] = 1'b0;
      end
    end
  endtask

  // ABORT of a buffer, once the core has taken it
  task automatic model_abort(int buffer);
    fill_open[buffer] = 1'b0;
    fill_active[buffer] = 1'b0;
    if (aborted_slot[buffer] >= 0)
      slot_used[aborted_slot[buffer]] = 1'b0;
    aborted_slot[buffer] = -1;
    while (drain_count[buffer] > 0) begin
      if (aborted_slot[buffer] < 0 && drain_count[buffer] > 0) begin
        aborted_slot[buffer] = drain_front(buffer);
        drain_head[buffer] = (drain_head[buffer] + 1) % QUEUE_DEPTH;
        drain_count[buffer]--;
      end else begin
        drain_pop(buffer);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // egress checking
  // ------------------------------------------------------------------

  task automatic check_beat_data(int slot, int row, int segment, logic [511:0] data);
    int mismatches;
    mismatches = 0;
    if (!slot_format[slot]) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] expected;
        expected = slot_data[slot][64 * row + 16 * segment + lane];
        if (data[32 * lane +: 32] !== expected) begin
          if (mismatches < 4)
            $display("  lane %0d element (%0d,%0d): expected %08h, got %08h", lane, row,
                     16 * segment + lane, expected, data[32 * lane +: 32]);
          mismatches++;
        end
      end
    end else begin
      for (int lane = 0; lane < 32; lane++) begin
        logic [15:0] expected;
        expected = fp32_to_bf16(slot_data[slot][64 * row + 16 * segment + lane]);
        if (data[16 * lane +: 16] !== expected) begin
          if (mismatches < 4)
            $display("  lane %0d element (%0d,%0d): expected %04h (from %08h), got %04h", lane,
                     row, 16 * segment + lane, expected,
                     slot_data[slot][64 * row + 16 * segment + lane], data[16 * lane +: 16]);
          mismatches++;
        end
      end
    end
    if (mismatches != 0)
      fail($sformatf("egress data: %0d lanes wrong in tile %0d buffer %s row %0d segment %0d",
                     mismatches, slot_tile[slot], buffer_name(slot_buffer[slot]), row, segment));
  endtask

  function automatic logic [15:0] expected_addr(int slot, int position);
    int row, segment, count;
    count = tile_beats(slot_format[slot]);
    if (slot_format[slot]) begin
      row = position / 2;
      segment = 2 * (position % 2);
    end else begin
      row = position / 4;
      segment = position % 4;
    end
    return {position == 0, position == count - 1, slot_buffer[slot], slot_format[slot],
            4'(slot_tile[slot]), 6'(row), 2'(segment)};
  endfunction

  function automatic string describe_addr(logic [15:0] addr);
    return $sformatf("first %0d last %0d buffer %s format %0d tile %0d row %0d segment %0d",
                     addr[15], addr[14], buffer_name(addr[13]), addr[12], addr[11:8], addr[7:2],
                     addr[1:0]);
  endfunction

  task automatic check_egress(logic [15:0] addr, logic [511:0] data);
    int buffer, slot, position, row, group;
    logic [15:0] expected;

    if ($isunknown(addr) || $isunknown(data))
      fail("egress beat with unknown bits");
    buffer = addr[13];

    // beats of an aborted tile that were read before the abort
    if (aborted_slot[buffer] >= 0) begin
      slot = aborted_slot[buffer];
      position = slot_sent[slot];
      expected = expected_addr(slot, position);
      expected[14] = 1'b0;
      if (position < tile_beats(slot_format[slot]) && addr === expected) begin
        if (slot_group_count[slot][int'(addr[7:2]) / 16] != 64)
          fail("a beat of an aborted tile was sent from a row group that was never written");
        check_beat_data(slot, int'(addr[7:2]), int'(addr[1:0]), data);
        slot_sent[slot]++;
        last_egress_buffer = buffer;
        return;
      end
      slot_used[slot] = 1'b0;
      aborted_slot[buffer] = -1;
    end

    slot = drain_front(buffer);
    if (slot < 0)
      fail($sformatf("egress beat with no tile to drain in buffer %s: %s", buffer_name(buffer),
                     describe_addr(addr)));
    position = slot_sent[slot];
    expected = expected_addr(slot, position);
    if (addr !== expected)
      fail($sformatf("egress address: expected %s, got %s", describe_addr(expected),
                     describe_addr(addr)));
    row = int'(addr[7:2]);
    group = row / 16;

    // a row group is sent only once its last-slice writes are complete
    if (!slot_last_started[slot] || slot_group_count[slot][group] != 64 ||
        (slot_last_op[slot] == OP_REDUCE && !slot_closed[slot]))
      fail($sformatf("row group %0d of tile %0d in buffer %s sent before it was written", group,
                     slot_tile[slot], buffer_name(buffer)));

    // buffers change only at row-group boundaries
    if (position % group_beats(slot_format[slot]) == 0)
      egress_trace = {egress_trace, $sformatf("%s%0d ", buffer_name(buffer), group)};
    if (last_egress_buffer >= 0 && last_egress_buffer != buffer) begin
      int other;
      other = drain_front(1 - buffer);
      if (position % group_beats(slot_format[slot]) != 0)
        fail($sformatf("egress turned to buffer %s inside a row group", buffer_name(buffer)));
      if (other >= 0 && slot_sent[other] % group_beats(slot_format[other]) != 0)
        fail($sformatf("egress left buffer %s inside a row group",
                       buffer_name(1 - buffer)));
    end
    last_egress_buffer = buffer;

    check_beat_data(slot, row, int'(addr[1:0]), data);
    if (position == 0)
      slot_first_sent[slot] = cycle;
    slot_sent[slot]++;
    beats_sent++;
    if (slot_sent[slot] == tile_beats(slot_format[slot])) begin
      if (overlap_expected[slot_serial[slot] % 1024] && slot_first_sent[slot] > slot_last_accept[slot])
        fail($sformatf("tile %0d in buffer %s: no row group drained before its last beat arrived",
                       slot_tile[slot], buffer_name(buffer)));
      // a tile that is ready as a whole drains at one beat a cycle while out_ready is high
      if (gapless_expected[slot_serial[slot] % 1024] &&
          cycle - slot_first_sent[slot] + 1 != tile_beats(slot_format[slot]))
        fail($sformatf("tile %0d in buffer %s took %0d cycles to send its %0d beats", slot_tile[slot],
                       buffer_name(buffer), cycle - slot_first_sent[slot] + 1,
                       tile_beats(slot_format[slot])));
      model_drained++;
      tiles_sent++;
      drain_pop(buffer);
    end
  endtask

  // ------------------------------------------------------------------
  // ingress driver and port monitors
  // ------------------------------------------------------------------

  logic [15:0] pending_tag [$];
  logic [511:0] pending_data [$];
  int pending_idle [$];
  bit beat_taken = 1'b0;
  bit drop_offer = 1'b0;
  bit random_ready = 1'b0;
  int ready_low_percent = 50;
  int ready_burst = 0;

  task automatic push_beat(logic [15:0] tag, logic [511:0] data, int idle);
    pending_tag.push_back(tag);
    pending_data.push_back(data);
    pending_idle.push_back(idle);
  endtask

  task automatic flush_ingress();
    pending_tag.delete();
    pending_data.delete();
    pending_idle.delete();
  endtask

  // Stimulus changes on the falling edge, half a period from the sampling edge.
  always @(negedge clk) begin
    if (beat_taken || drop_offer) begin
      in_valid = 1'b0;
      beat_taken = 1'b0;
      drop_offer = 1'b0;
    end
    if (!in_valid && pending_tag.size() > 0) begin
      if (pending_idle[0] > 0) begin
        pending_idle[0]--;
      end else begin
        in_tag = pending_tag.pop_front();
        in_data = pending_data.pop_front();
        void'(pending_idle.pop_front());
        in_valid = 1'b1;
      end
    end
    if (!in_valid) begin
      in_tag = 16'(random32(RNG_FILL));
      in_data = random_wide(RNG_FILL);
    end

    // egress back-pressure in bursts
    if (random_ready) begin
      if (ready_burst > 0) begin
        ready_burst--;
      end else begin
        out_ready = (random32(RNG_READY) % 100) >= ready_low_percent;
        ready_burst = int'(random32(RNG_READY) % 8);
        if (random32(RNG_READY) % 32 == 0)
          ready_burst = int'(random32(RNG_READY) % 64);
      end
    end
  end

  int egress_handshakes = 0;
  longint last_send_cycle = 0;
  longint egress_idle = 0;
  longint idle_at_tile_end = 0;
  longint tile_gap = 0;
  logic stall_seen = 1'b0;
  logic [15:0] stall_addr;
  logic [511:0] stall_data;
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    // ports held low in reset
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid not low while rst_n is low");
    if (rst_n && core_reset_seen && $isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid unknown out of reset");

    // ingress handshake
    if (in_valid && in_ready === 1'b1) begin
      if (beats_accepted == 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      beats_accepted++;
      last_progress = cycle;
      model_accept(in_tag, in_data);
      beat_taken = 1'b1;
    end

    // egress stability under back-pressure
    if (stall_seen && rst_n) begin
      if (out_valid !== 1'b1)
        fail("out_valid withdrawn before the beat was taken");
      if (out_addr !== stall_addr || out_data !== stall_data)
        fail("out_addr or out_data changed while out_valid was high and out_ready low");
    end
    stall_seen = rst_n && out_valid === 1'b1 && !out_ready;
    stall_addr = out_addr;
    stall_data = out_data;

    // count idle egress cycles with out_ready high, and the most between two tiles
    if (rst_n && out_ready && out_valid !== 1'b1)
      egress_idle++;
    if (out_valid === 1'b1 && out_ready) begin
      if (out_addr[15] && egress_idle - idle_at_tile_end > tile_gap)
        tile_gap = egress_idle - idle_at_tile_end;
      if (out_addr[14])
        idle_at_tile_end = egress_idle;
      last_send_cycle = cycle;
    end

    // egress handshake
    if (out_valid === 1'b1 && out_ready) begin
      egress_handshakes++;
      last_progress = cycle;
      check_egress(out_addr, out_data);
    end

    // watchdogs
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    if (progress_check && cycle - last_progress > 20000 &&
        (pending_tag.size() > 0 || in_valid || drain_count[0] > 0 || drain_count[1] > 0))
      fail("watchdog: no beat taken or sent for 20000 cycles with work outstanding");
  end

  // Both ports must fall with rst_n, not at the next edge.
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid still high 1 ps after rst_n fell");
  end

  // ------------------------------------------------------------------
  // AHB-Lite manager
  // ------------------------------------------------------------------

  localparam int TRANSFER_MAX = 32;

  bit transfer_write [TRANSFER_MAX];
  bit transfer_select [TRANSFER_MAX];
  logic [11:0] transfer_addr [TRANSFER_MAX];
  logic [2:0] transfer_size [TRANSFER_MAX];
  logic [1:0] transfer_trans [TRANSFER_MAX];
  logic [31:0] transfer_wdata [TRANSFER_MAX];
  logic [31:0] transfer_rdata [TRANSFER_MAX];
  logic transfer_resp [TRANSFER_MAX];
  bit transfer_done [TRANSFER_MAX];
  int transfer_count = 0;
  bit ahb_busy = 1'b0;
  bit ahb_drive_now = 1'b0;
  bit ahb_lost = 1'b0;

  task automatic ahb_lock();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    transfer_count = 0;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'b010,
                         logic [1:0] trans = 2'b10, bit select = 1'b1);
    transfer_write[transfer_count] = write;
    transfer_select[transfer_count] = select;
    transfer_addr[transfer_count] = addr;
    transfer_size[transfer_count] = size;
    transfer_trans[transfer_count] = trans;
    transfer_wdata[transfer_count] = wdata;
    transfer_done[transfer_count] = 1'b0;
    transfer_count++;
  endtask

  task automatic ahb_drive_address(int index);
    if (index >= 0) begin
      ahb_hsel = transfer_select[index];
      ahb_haddr = transfer_addr[index];
      ahb_htrans = transfer_trans[index];
      ahb_hwrite = transfer_write[index];
      ahb_hsize = transfer_size[index];
    end else begin
      // idle cycles carry random fields, which must be ignored
      ahb_hsel = 1'(random32(RNG_BUS));
      ahb_haddr = 12'(random32(RNG_BUS));
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'(random32(RNG_BUS));
      ahb_hsize = 3'(random32(RNG_BUS));
    end
  endtask

  // Run the listed transfers back to back, each address phase overlapping
  // the previous data phase.
  task automatic ahb_run();
    int next, data;
    next = 0;
    data = -1;
    ahb_lost = 1'b0;
    if (!ahb_drive_now)
      @(negedge hclk);
    ahb_drive_now = 1'b0;
    ahb_drive_address(0);
    ahb_hwdata = random32(RNG_BUS);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_lost = 1'b1;
        break;
      end
      if (ahb_hready === 1'b1) begin
        if (data >= 0) begin
          transfer_rdata[data] = ahb_hrdata;
          transfer_resp[data] = ahb_hresp;
          transfer_done[data] = 1'b1;
        end
        data = (next < transfer_count) ? next : -1;
        if (next < transfer_count)
          next++;
      end
      if (data < 0 && next >= transfer_count)
        break;
      @(negedge hclk);
      hready_force_high = 1'b0;
      ahb_drive_address((next < transfer_count) ? next : -1);
      ahb_hwdata = (data >= 0 && transfer_write[data]) ? transfer_wdata[data] : random32(RNG_BUS);
    end
    @(negedge hclk);
    ahb_drive_address(-1);
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp,
                            input logic [2:0] size = 3'b010);
    ahb_lock();
    ahb_add(write, addr, wdata, size);
    ahb_execute();
    rdata = transfer_rdata[0];
    resp = transfer_resp[0];
    if (ahb_lost)
      resp = 1'bx;
    ahb_unlock();
  endtask

  // One process runs every transfer list, so the bus engine exists once.
  bit ahb_start = 1'b0;
  bit ahb_finished = 1'b0;

  initial forever begin
    wait (ahb_start);
    ahb_run();
    ahb_start = 1'b0;
    ahb_finished = 1'b1;
  end

  task automatic ahb_execute();
    ahb_finished = 1'b0;
    ahb_start = 1'b1;
    wait (ahb_finished);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    logic resp;
    reg_access(1'b1, addr, value, rdata, resp);
    if (resp !== 1'b0)
      fail($sformatf("write to offset %03h: response %0b, expected OKAY", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic resp;
    reg_access(1'b0, addr, 32'h0, value, resp);
    if (resp !== 1'b0)
      fail($sformatf("read of offset %03h: response %0b, expected OKAY", addr, resp));
    if ($isunknown(value))
      fail($sformatf("read of offset %03h returned unknown bits %08h", addr, value));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  // Wait until a register reads the expected value, as a status crossing takes time.
  task automatic reg_poll(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name,
                          int attempts = 100);
    logic [31:0] value;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      reg_read(addr, value);
      if ((value & mask) === (expected & mask))
        return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("%s still reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // stimulus helpers
  // ------------------------------------------------------------------

  // One set of element values for each tile that is being built.
  logic [31:0] values [4][4096];
  int order [256];
  int idle_before [256];
  int next_tile_id = 1;

  function automatic int new_tile_id();
    int id;
    id = next_tile_id;
    next_tile_id = (next_tile_id + 1) % 16;
    return id;
  endfunction

  // Random FP32 element: mostly normal numbers around one exponent, so that
  // sums align, cancel and round, with a few special values.
  function automatic logic [31:0] random_element(int special_percent);
    int pick;
    logic [31:0] raw;
    raw = random32(RNG_TEST);
    if (random_below(100) < special_percent) begin
      pick = random_below(12);
      case (pick)
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return {raw[31], 8'h00, raw[22:0] | 23'd1};
        3: return {raw[31], 8'hFF, 23'h0};
        4: return {raw[31], 8'hFF, raw[22:0] | 23'd1};
        5: return {raw[31], 8'hFE, raw[22:0]};
        6: return {raw[31], 8'h01, raw[22:0]};
        7: return {raw[31], 8'h7F, 23'h0};
        8: return {raw[31], 8'h01, 23'h0};
        9: return {raw[31], 8'hFE, 7'h7F, raw[15:0] | 16'h8000};
        10: return {raw[31:16], 16'h8000};
        default: return {raw[31], 8'h80, raw[22:1], 1'b0};
      endcase
    end
    return {raw[31], 8'(112 + random_below(32)), raw[22:0]};
  endfunction

  task automatic fill_values_now(int special_percent, int set);
    for (int element = 0; element < 4096; element++)
      values[set][element] = random_element(special_percent);
  endtask

  function automatic logic [511:0] beat_data(int beat, int set = 0);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[32 * lane +: 32] = values[set][64 * beat_row(beat, lane) + beat % 64];
    return data;
  endfunction

  localparam int ORDER_ASCENDING = 0;
  localparam int ORDER_DESCENDING = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int ORDER_GROUP_SHUFFLE = 3;

  task automatic make_order_now(int kind);
    for (int index = 0; index < 256; index++) begin
      order[index] = (kind == ORDER_DESCENDING) ? 255 - index : index;
      idle_before[index] = 0;
    end
    if (kind == ORDER_RANDOM) begin
      for (int index = 255; index > 0; index--) begin
        int other, swap;
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
    if (kind == ORDER_GROUP_SHUFFLE) begin
      for (int index = 255; index > 0; index--) begin
        int other, swap;
        if (index % 64 != 0) begin
          other = 64 * (index / 64) + random_below(index % 64 + 1);
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end
    end
  endtask

  task automatic random_idles_now(int percent, int longest);
    for (int index = 0; index < 256; index++)
      idle_before[index] = (random_below(100) < percent) ? 1 + random_below(longest) : 0;
  endtask

  // Queue positions first to last of the current order, from one value set.
  task automatic push_range_now(bit buffer, int tile, bit format, bit op, bit last, int first,
                                int final_index, int set);
    for (int index = first; index <= final_index; index++)
      push_beat(make_tag(op, last, buffer, format, tile, order[index]), beat_data(order[index], set),
                idle_before[index]);
  endtask

  // Queue a whole tile: a spill, then reduces, the last slice flagged.
  task automatic push_tile_now(bit buffer, int tile, bit format, int slices, int order_kind,
                               int special_percent, int idle_percent);
    for (int slice = 0; slice < slices; slice++) begin
      fill_values_now(special_percent, 0);
      make_order_now(order_kind);
      if (idle_percent > 0)
        random_idles_now(idle_percent, 4);
      push_range_now(buffer, tile, format, (slice == 0) ? OP_SPILL : OP_REDUCE, slice == slices - 1,
                     0, 255, 0);
    end
  endtask

  // One process builds all stimulus, so each generator is compiled once and
  // not copied into every loop of the runs that call it.
  localparam int BUILD_VALUES = 0;
  localparam int BUILD_ORDER = 1;
  localparam int BUILD_IDLES = 2;
  localparam int BUILD_RANGE = 3;
  localparam int BUILD_TILE = 4;

  int stimulus_command;
  int stimulus_argument [8];
  bit stimulus_start = 1'b0;
  bit stimulus_finished = 1'b0;

  initial forever begin
    wait (stimulus_start);
    case (stimulus_command)
      BUILD_VALUES: fill_values_now(stimulus_argument[0], stimulus_argument[1]);
      BUILD_ORDER: make_order_now(stimulus_argument[0]);
      BUILD_IDLES: random_idles_now(stimulus_argument[0], stimulus_argument[1]);
      BUILD_RANGE: push_range_now(1'(stimulus_argument[0]), stimulus_argument[1], 1'(stimulus_argument[2]),
                                1'(stimulus_argument[3]), 1'(stimulus_argument[4]), stimulus_argument[5],
                                stimulus_argument[6], stimulus_argument[7]);
      default: push_tile_now(1'(stimulus_argument[0]), stimulus_argument[1], 1'(stimulus_argument[2]),
                             stimulus_argument[3], stimulus_argument[4], stimulus_argument[5], stimulus_argument[6]);
    endcase
    stimulus_start = 1'b0;
    stimulus_finished = 1'b1;
  end

  task automatic build_stimulus(int command, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0,
                                int a4 = 0, int a5 = 0, int a6 = 0, int a7 = 0);
    stimulus_command = command;
    stimulus_argument = '{a0, a1, a2, a3, a4, a5, a6, a7};
    stimulus_finished = 1'b0;
    stimulus_start = 1'b1;
    wait (stimulus_finished);
  endtask

  task automatic fill_values(int special_percent, int set = 0);
    build_stimulus(BUILD_VALUES, special_percent, set);
  endtask

  task automatic make_order(int kind);
    build_stimulus(BUILD_ORDER, kind);
  endtask

  task automatic random_idles(int percent, int longest);
    build_stimulus(BUILD_IDLES, percent, longest);
  endtask

  task automatic push_range(bit buffer, int tile, bit format, bit op, bit last, int first,
                            int final_index, int set = 0);
    build_stimulus(BUILD_RANGE, buffer, tile, format, op, last, first, final_index, set);
  endtask

  task automatic push_slice(bit buffer, int tile, bit format, bit op, bit last, int set = 0);
    build_stimulus(BUILD_RANGE, buffer, tile, format, op, last, 0, 255, set);
  endtask

  task automatic push_tile(bit buffer, int tile, bit format, int slices, int order_kind,
                           int special_percent = 1, int idle_percent = 0);
    build_stimulus(BUILD_TILE, buffer, tile, format, slices, order_kind, special_percent, idle_percent);
  endtask

  task automatic wait_ingress_done();
    while (pending_tag.size() > 0 || in_valid)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_ingress_done();
    while (drain_count[0] > 0 || drain_count[1] > 0)
      @(posedge clk);
    repeat (16) @(posedge clk);
  endtask

  // Wait until no beat has been taken or sent for the given number of cycles.
  task automatic wait_quiet(int cycles);
    longint start;
    wait_ingress_done();
    start = cycle;
    while (cycle - ((last_progress > start) ? last_progress : start) < cycles)
      @(posedge clk);
  endtask

  // Compare the status registers with the model once the crossing has caught up.
  task automatic check_registers(string where, logic [31:0] status_mask = 32'hFFFF_FFFF);
    logic [31:0] status;
    int slot;
    repeat (80) @(posedge hclk);
    status = 32'h0;
    status[ST_A_FILL] = fill_open[0];
    status[ST_B_FILL] = fill_open[1];
    // A_DRAIN: a drain context with a row group that is ready or has been read
    for (int buffer = 0; buffer < 2; buffer++) begin
      slot = drain_front(buffer);
      if (slot >= 0 && slot_last_started[slot]) begin
        for (int group = 0; group < 4; group++)
          if (slot_group_count[slot][group] == 64 &&
              (slot_last_op[slot] == OP_SPILL || slot_closed[slot]))
            status[buffer ? ST_B_DRAIN : ST_A_DRAIN] = 1'b1;
      end
    end
    status[ST_QUEUE_EMPTY] = 1'b1;
    reg_expect(REG_STATUS, status, {where, ": STATUS"}, status_mask);
    reg_expect(REG_ERROR, {28'h0, model_error}, {where, ": ERROR"});
    reg_expect(REG_ERROR_TAG, {15'h0, model_error_tag_valid,
                               model_error_tag_valid ? model_error_tag : 16'h0},
               {where, ": ERROR_TAG"});
    reg_expect(REG_DROPPED, 32'(model_dropped % 65536), {where, ": DROPPED"});
    reg_expect(REG_DRAINED, 32'(model_drained % 65536), {where, ": DRAINED"});
    $display("[%0d] %s: registers match (ERROR %01h, DROPPED %0d, DRAINED %0d)", cycle, where,
             model_error, model_dropped, model_drained);
  endtask

  task automatic clear_errors(logic [3:0] bits);
    reg_write(REG_ERROR, {28'h0, bits});
    model_error = model_error & ~bits;
    if (model_error == 0)
      model_error_tag_valid = 1'b0;
  endtask

  task automatic expect_trace(string expected, string where);
    if (egress_trace != expected)
      fail($sformatf("%s: drain order '%s', expected '%s'", where, egress_trace, expected));
    $display("[%0d] %s: drain order %s", cycle, where, egress_trace);
  endtask

  task automatic set_out_ready(bit value);
    @(negedge clk);
    random_ready = 1'b0;
    out_ready = value;
  endtask

  // Let exactly count beats out, then hold out_ready low.
  task automatic release_beats(int count);
    int target;
    target = egress_handshakes + count;
    @(negedge clk);
    random_ready = 1'b0;
    while (egress_handshakes < target) begin
      out_ready = 1'b1;
      @(negedge clk);
    end
    out_ready = 1'b0;
  endtask

  task automatic progress(string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // reference self-test
  // ------------------------------------------------------------------

  function automatic real fp32_to_real(logic [31:0] value);
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'b0});
  endfunction

  // Round a double to a normal binary32 value; 0 if the result is not normal.
  function automatic bit real_to_fp32(logic [63:0] wide, output logic [31:0] value);
    int exponent;
    logic [24:0] mantissa;
    exponent = int'(wide[62:52]) - 1023 + 127;
    mantissa = {2'b01, wide[51:29]};
    if (wide[28] && (wide[27:0] != 0 || wide[29]))
      mantissa = mantissa + 25'd1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    value = {wide[63], exponent[7:0], mantissa[22:0]};
    return exponent >= 1 && exponent <= 254 && wide[62:52] != 0;
  endfunction

  task automatic self_test();
    logic [31:0] add_cases [15][3];
    logic [15:0] bf16_cases [8][2];
    int checked;

    // hand-computed sums
    add_cases = '{
      '{32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000},   // 1 + 1
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},   // 1 + 2^-24, tie to even
      '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},   // odd, tie rounds up
      '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},   // x - x is +0
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},   // -0 + -0
      '{32'h8000_0000, 32'h0000_0000, 32'h0000_0000},   // -0 + +0
      '{32'h0040_0000, 32'h3F80_0000, 32'h3F80_0000},   // subnormal operand
      '{32'h0080_0001, 32'h8080_0000, 32'h0000_0000},   // tiny difference flushes to +0
      '{32'h8080_0001, 32'h0080_0000, 32'h8000_0000},   // and keeps the sign of the sum
      '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},   // overflow
      '{32'h7F80_0000, 32'hFF80_0000, CANONICAL_NAN},   // inf - inf
      '{32'h7FA0_0001, 32'h3F80_0000, CANONICAL_NAN},   // signalling NaN operand
      '{32'hFF80_0000, 32'h3F80_0000, 32'hFF80_0000},   // -inf + 1
      '{32'h4040_0000, 32'hBF80_0000, 32'h4000_0000},   // 3 - 1
      '{32'h3F80_0000, 32'hB380_0001, 32'h3F7F_FFFF}    // 1 - (2^-24 + ulp) rounds down
    };
    foreach (add_cases[index]) begin
      logic [31:0] sum_ab, sum_ba;
      sum_ab = fp32_add(add_cases[index][0], add_cases[index][1]);
      sum_ba = fp32_add(add_cases[index][1], add_cases[index][0]);
      if (sum_ab !== add_cases[index][2] || sum_ba !== add_cases[index][2])
        fail($sformatf("reference self-test: %08h + %08h gave %08h and %08h, expected %08h",
                       add_cases[index][0], add_cases[index][1], sum_ab, sum_ba,
                       add_cases[index][2]));
    end

    // hand-computed BF16 conversions
    bf16_cases = '{
      '{16'h3F80, 16'h3F80},   // 0x3F808000 is a tie, stays even
      '{16'h3F81, 16'h3F82},   // 0x3F818000 is a tie, rounds up to even
      '{16'h7F7F, 16'h7F80},   // 0x7F7FFFFF rounds past the largest value
      '{16'h0000, 16'h8000},   // -subnormal becomes -0
      '{16'h7F80, 16'h7F80},   // infinity stays
      '{16'h7F80, 16'h7FC0},   // NaN 0x7F800001 keeps its top bits, quiet bit set
      '{16'h4049, 16'h4049},   // pi 0x40490FDB rounds down
      '{16'hC2F6, 16'hC2F7}    // -123.5 0xC2F70000 is exact
    };
    begin
      logic [31:0] inputs [8];
      inputs = '{32'h3F80_8000, 32'h3F81_8000, 32'h7F7F_FFFF, 32'h8000_0001, 32'h7F80_0000,
                 32'h7F80_0001, 32'h4049_0FDB, 32'hC2F7_0000};
      foreach (inputs[index])
        if (fp32_to_bf16(inputs[index]) !== bf16_cases[index][1])
          fail($sformatf("reference self-test: BF16 of %08h gave %04h, expected %04h",
                         inputs[index], fp32_to_bf16(inputs[index]), bf16_cases[index][1]));
    end

    // random normal sums against the simulator's double arithmetic; rounding
    // the exact double sum once more to binary32 gives the correctly rounded sum
    checked = 0;
    for (int trial = 0; trial < 3000; trial++) begin
      logic [31:0] a, b, sum, expected;
      logic [63:0] wide;
      a = random32(RNG_TEST);
      b = random32(RNG_TEST);
      if (trial % 2 == 0)
        b[30:23] = a[30:23] - 8'(random_below(26));
      if (a[30:23] == 0 || a[30:23] == 255 || b[30:23] == 0 || b[30:23] == 255)
        continue;
      wide = $realtobits(fp32_to_real(a) + fp32_to_real(b));
      if (!real_to_fp32(wide, expected))
        continue;
      sum = fp32_add(a, b);
      if (sum !== expected)
        fail($sformatf("reference self-test: %08h + %08h gave %08h, double arithmetic gives %08h",
                       a, b, sum, expected));
      checked++;
    end
    $display("reference self-test passed: %0d hand cases, %0d random sums", $size(add_cases) +
             $size(bf16_cases), checked);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  // Release hresetn on a falling hclk edge, as the fabric times it.
  task automatic release_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    release_fabric_reset();
    repeat (10) @(posedge clk);
    release_core_reset();
    core_reset_seen = 1'b1;
    last_progress = cycle;
    progress("out of reset");
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  task automatic run_workload();
    real rate;
    int reported;
    bit buffer_of [8];
    bit format_of [8];
    int slices_of [8];

    // mixed split-K tiles in both formats
    buffer_of = '{0, 1, 0, 1, 0, 1, 0, 1};
    format_of = '{1, 0, 0, 1, 1, 0, 0, 1};
    slices_of = '{3, 1, 2, 4, 1, 1, 4, 2};
    // Tiles open in the order queued, so a tile's serial number is its index.
    // A reduced tile is ready as a whole once it closes.
    for (int tile = 0; tile < 8; tile++) begin
      gapless_expected[tile] = slices_of[tile] > 1;
      push_tile(buffer_of[tile], new_tile_id(), format_of[tile], slices_of[tile],
                (tile % 3 == 2) ? ORDER_GROUP_SHUFFLE : ORDER_ASCENDING, 0);
    end

    // two-slice reduced tiles in A alternating with spilled tiles in B, all FP32
    for (int repeat_index = 0; repeat_index < 10; repeat_index++) begin
      gapless_expected[8 + 2 * repeat_index] = 1'b1;
      push_tile(1'b0, new_tile_id(), 1'b0, 2, ORDER_ASCENDING, 0);
      push_tile(1'b1, new_tile_id(), 1'b0, 1, ORDER_ASCENDING, 0);
    end
    progress($sformatf("workload: %0d beats queued back to back, 28 tiles", pending_tag.size()));

    reported = 0;
    while (pending_tag.size() > 0) begin
      @(posedge clk);
      if (tiles_sent / 4 != reported) begin
        reported = tiles_sent / 4;
        progress($sformatf("workload: %0d beats taken, %0d tiles sent", beats_accepted, tiles_sent));
      end
    end
    wait_drained();
    if (tiles_sent != 28)
      fail($sformatf("workload: %0d tiles sent, expected 28", tiles_sent));

    rate = 16.0 * beats_accepted / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE elements_per_cycle %0.3f", rate);
    if (rate < 15.9)
      $display("WARNING elements_per_cycle %0.3f is below the goal of 15.9", rate);
    check_registers("workload");
  endtask

  // Queue one slice that opens with the head beats and closes with the tail
  // beats (tail[0] last). head[0] follows its previous operation at the gap,
  // and the next beat follows head[0] after the pause.
  task automatic push_hazard_slice(bit buffer, int tile, bit format, bit op, bit last, int gap,
                                   int head [4], int tail [4], int pause = 0);
    bit used [256];
    int shuffled [256];
    int position;
    for (int beat = 0; beat < 256; beat++)
      used[beat] = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (head[index] >= 0)
        used[head[index]] = 1'b1;
      used[tail[index]] = 1'b1;
    end
    make_order(ORDER_RANDOM);
    shuffled = order;
    position = 0;
    for (int index = 0; index < 4; index++)
      if (head[index] >= 0) begin
        order[position] = head[index];
        position++;
      end
    for (int index = 0; index < 256; index++)
      if (!used[shuffled[index]]) begin
        order[position] = shuffled[index];
        position++;
      end
    for (int index = 0; index < 4; index++)
      order[255 - index] = tail[index];
    if (head[0] >= 0)
      idle_before[0] = gap - 1;
    idle_before[1] = pause;
    push_slice(buffer, tile, format, op, last);
  endtask

  task automatic pick_keys(output int keys [4], input int avoid [4]);
    for (int index = 0; index < 4; index++) begin
      bit clash;
      do begin
        keys[index] = random_below(256);
        clash = 1'b0;
        for (int other = 0; other < index; other++)
          if (keys[other] == keys[index])
            clash = 1'b1;
        for (int other = 0; other < 4; other++)
          if (avoid[other] == keys[index])
            clash = 1'b1;
      end while (clash);
    end
  endtask

  // A tile whose slices follow ops[0] to ops[count - 1]. Each slice opens with
  // the previous slice's last four beats in reverse order, the first of them
  // at the gap given for that boundary.
  task automatic push_hazard_tile(bit buffer, bit format, bit ops [4], int count, int gaps [4],
                                  int special_percent, int pause = 0);
    int tile;
    int head [4];
    int tail [4];
    tile = new_tile_id();
    head = '{-1, -1, -1, -1};
    for (int slice = 0; slice < count; slice++) begin
      pick_keys(tail, head);
      fill_values(special_percent);
      push_hazard_slice(buffer, tile, format, ops[slice], slice == count - 1,
                        (slice == 0) ? 1 : gaps[slice], head, tail, (slice == 0) ? 0 : pause);
      head = tail;
    end
  endtask

  task automatic run_hazard_gaps();
    bit ops_reduce [4];
    bit ops_spill [4];
    bit ops_spill_reduce [4];
    int gaps [4];
    int pause_gaps [4];
    ops_reduce = '{OP_SPILL, OP_SPILL, OP_REDUCE, OP_REDUCE};
    ops_spill = '{OP_SPILL, OP_REDUCE, OP_SPILL, OP_SPILL};
    ops_spill_reduce = '{OP_SPILL, OP_REDUCE, OP_SPILL, OP_SPILL};
    pause_gaps = '{2, 4, 5, 6};
    for (int gap = 1; gap <= 7; gap++) begin
      progress($sformatf("hazard_gaps: gap %0d, spill-spill-reduce-reduce in A, spill-reduce-spill in B",
                         gap));
      gaps = '{0, gap, gap, gap};
      // odd gaps carry many special values through the adder
      push_hazard_tile(1'b0, 1'b0, ops_reduce, 4, gaps, (gap % 2 == 1) ? 30 : 3);
      gaps = '{0, 8 - gap, gap, 0};
      push_hazard_tile(1'b1, 1'(gap % 2), ops_spill, 3, gaps, (gap % 2 == 1) ? 30 : 3);
      wait_ingress_done();
    end

    // A forwarded reduce followed by idle cycles must write its sum once.
    // Gap 2 waits and then forwards from the write register, gaps 4, 5 and 6
    // forward from the write register and the two history registers.
    foreach (pause_gaps[index]) begin
      progress($sformatf("hazard_gaps: gap %0d, then 24 idle cycles, spill-reduce in A",
                         pause_gaps[index]));
      gaps = '{0, pause_gaps[index], 0, 0};
      push_hazard_tile(1'b0, 1'b0, ops_spill_reduce, 2, gaps, 0, 24);
      wait_ingress_done();
    end
    wait_drained();
    if (tiles_sent != 18)
      fail($sformatf("hazard_gaps: %0d tiles sent, expected 18", tiles_sent));
    check_registers("hazard_gaps");
  endtask

  task automatic run_interleave();
    int tile_a, tile_b;
    int previous [256];
    for (int pass = 0; pass < 3; pass++) begin
      progress($sformatf("interleave: pass %0d, %s", pass,
                         (pass == 0) ? "A then B, beat by beat" :
                         (pass == 1) ? "B then A, beat by beat" : "A and B in random order"));
      tile_a = new_tile_id();
      tile_b = new_tile_id();
      for (int slice = 0; slice < 3; slice++) begin
        bit op, last;
        op = (slice == 0) ? OP_SPILL : OP_REDUCE;
        last = slice == 2;
        make_order(ORDER_RANDOM);

        // open the slice with the previous slice's last beats
        if (slice > 0)
          for (int index = 0; index < 8; index++) begin
            int position;
            position = 0;
            while (order[position] != previous[255 - index])
              position++;
            order[position] = order[index];
            order[index] = previous[255 - index];
          end
        previous = order;

        fill_values((pass == 2) ? 30 : 2, 0);
        fill_values((pass == 2) ? 30 : 2, 1);
        for (int index = 0; index < 256; index++) begin
          logic [15:0] tag_a, tag_b;
          tag_a = make_tag(op, last, 1'b0, 1'b0, tile_a, order[index]);
          tag_b = make_tag(op, last, 1'b1, 1'b1, tile_b, order[index]);
          if (pass == 1 || (pass == 2 && random_below(2) == 1)) begin
            push_beat(tag_b, beat_data(order[index], 1), 0);
            push_beat(tag_a, beat_data(order[index], 0), 0);
          end else begin
            push_beat(tag_a, beat_data(order[index], 0), 0);
            push_beat(tag_b, beat_data(order[index], 1), 0);
          end
        end
      end
      wait_drained();
    end
    if (tiles_sent != 6)
      fail($sformatf("interleave: %0d tiles sent, expected 6", tiles_sent));
    check_registers("interleave");
  endtask

  task automatic run_beat_errors();
    int tile, other_tile;
    logic [15:0] tag;

    // beats in any order are legal
    progress("beat_errors: two-slice tiles with their beats in random order");
    push_tile(1'b0, new_tile_id(), 1'b0, 2, ORDER_RANDOM, 40);
    push_tile(1'b1, new_tile_id(), 1'b1, 2, ORDER_RANDOM, 40);
    wait_drained();
    check_registers("random order");

    // a repeated beat is dropped and the first copy kept
    progress("beat_errors: repeated beat");
    tile = new_tile_id();
    fill_values(1);
    make_order(ORDER_ASCENDING);
    push_range(1'b1, tile, 1'b0, OP_SPILL, 1'b1, 0, 37);
    push_beat(make_tag(OP_SPILL, 1'b1, 1'b1, 1'b0, tile, 37), random_wide(RNG_TEST), 0);
    push_range(1'b1, tile, 1'b0, OP_SPILL, 1'b1, 38, 255);
    wait_drained();
    check_registers("repeated beat");
    clear_errors(4'b0001);
    check_registers("REPEAT cleared");

    // a last flag in two slices: the tile closes after the first, so the
    // reduces are dropped and the spills open a new tile with the same id
    progress("beat_errors: last-slice flag repeated");
    tile = new_tile_id();
    push_tile(1'b0, tile, 1'b0, 1, ORDER_ASCENDING);
    fill_values(1);
    make_order(ORDER_RANDOM);
    push_slice(1'b0, tile, 1'b0, OP_REDUCE, 1'b1);
    fill_values(1);
    make_order(ORDER_GROUP_SHUFFLE);
    push_slice(1'b0, tile, 1'b1, OP_SPILL, 1'b1);
    wait_drained();
    if (tiles_sent != 5)
      fail($sformatf("beat_errors: %0d tiles sent, expected 5", tiles_sent));
    check_registers("repeated last flag");

    // a reduce into the empty buffer B
    progress("beat_errors: reduce into an empty buffer");
    fill_values(1);
    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 3, 99), beat_data(99), 0);
    wait_quiet(50);

    // wrong tile id and slice mismatches inside a two-slice tile
    progress("beat_errors: wrong tile id, slice mismatch and their priorities");
    tile = new_tile_id();
    other_tile = (tile + 5) % 16;
    fill_values(1);
    make_order(ORDER_RANDOM);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b0, 0, 99);
    push_beat(make_tag(OP_SPILL, 1'b0, 1'b0, 1'b0, other_tile, order[150]), random_wide(RNG_TEST), 0);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b0, 100, 255);
    // a new slice that starts with a beat of another tile
    push_beat(make_tag(OP_REDUCE, 1'b1, 1'b0, 1'b0, other_tile, 7), random_wide(RNG_TEST), 0);
    fill_values(1);
    make_order(ORDER_RANDOM);
    push_range(1'b0, tile, 1'b0, OP_REDUCE, 1'b1, 0, 49);
    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b0, 1'b0, tile, order[200]), random_wide(RNG_TEST), 0);
    push_range(1'b0, tile, 1'b0, OP_REDUCE, 1'b1, 50, 59);
    push_beat(make_tag(OP_SPILL, 1'b1, 1'b0, 1'b0, tile, order[210]), random_wide(RNG_TEST), 0);
    push_range(1'b0, tile, 1'b0, OP_REDUCE, 1'b1, 60, 69);
    // repeated and of the wrong operation: REPEAT comes first
    push_beat(make_tag(OP_SPILL, 1'b0, 1'b0, 1'b0, tile, order[10]), random_wide(RNG_TEST), 0);
    push_range(1'b0, tile, 1'b0, OP_REDUCE, 1'b1, 70, 79);
    // repeated and of another tile: TILE comes first
    push_beat(make_tag(OP_REDUCE, 1'b1, 1'b0, 1'b0, other_tile, order[20]), random_wide(RNG_TEST), 0);
    push_range(1'b0, tile, 1'b0, OP_REDUCE, 1'b1, 80, 255);
    wait_drained();
    if (model_error != 4'b1111)
      fail("beat_errors: the sequence did not raise every error in the reference model");
    check_registers("all four errors");

    // clearing one bit keeps the others and the recorded tag
    progress("beat_errors: clear ERROR bit by bit");
    clear_errors(4'b0100);
    check_registers("TILE cleared");
    clear_errors(4'b1011);
    check_registers("ERROR cleared");

    // the next drop records its own tag
    fill_values(1);
    push_beat(make_tag(OP_REDUCE, 1'b1, 1'b1, 1'b1, 12, 201), beat_data(201), 0);
    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 13, 5), beat_data(5), 0);
    wait_quiet(50);
    check_registers("new tag after clear");
  endtask

  task automatic run_abandon_abort();
    int tile, slot, sent;

    // spilled tile with one beat of row group 3 never sent
    progress("abandon_abort: spilled tile in A missing beat 200");
    tile = new_tile_id();
    fill_values(1);
    make_order(ORDER_ASCENDING);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 199);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 201, 255);
    wait_quiet(300);
    slot = drain_front(0);
    if (slot < 0 || slot_sent[slot] != 192)
      fail("abandon_abort: the three complete row groups of the open tile were not all sent");
    check_registers("abandoned spill");
    progress("abandon_abort: ABORT A");
    reg_write(REG_ABORT, 32'h1);
    reg_poll(REG_STATUS, 32'h0, 32'h6, "STATUS after ABORT A");
    model_abort(0);
    wait_quiet(100);
    push_tile(1'b0, new_tile_id(), 1'b0, 1, ORDER_RANDOM);
    push_tile(1'b0, new_tile_id(), 1'b1, 2, ORDER_ASCENDING);
    wait_drained();
    check_registers("A after ABORT");

    // reduced tile whose last slice misses a beat: nothing may drain
    progress("abandon_abort: reduced tile in B missing beat 17 of its last slice");
    tile = new_tile_id();
    fill_values(1);
    make_order(ORDER_ASCENDING);
    push_slice(1'b1, tile, 1'b0, OP_SPILL, 1'b0);
    fill_values(1);
    make_order(ORDER_RANDOM);
    for (int index = 0; index < 256; index++)
      if (order[index] != 17)
        push_beat(make_tag(OP_REDUCE, 1'b1, 1'b1, 1'b0, tile, order[index]), beat_data(order[index]), 0);
    wait_quiet(300);
    check_registers("abandoned reduce");
    progress("abandon_abort: ABORT B");
    reg_write(REG_ABORT, 32'h2);
    reg_poll(REG_STATUS, 32'h0, 32'h18, "STATUS after ABORT B");
    model_abort(1);
    push_tile(1'b1, new_tile_id(), 1'b1, 2, ORDER_GROUP_SHUFFLE);
    wait_drained();
    check_registers("B after ABORT");

    // ABORT of B once two row groups of its open tile have drained; the next
    // tile in B must drain from row 0
    // The bus and the crossing set the cycle on which the abort reaches the
    // drain, so the case is repeated at four core-clock offsets.
    for (int offset = 0; offset < 4; offset++) begin
      progress($sformatf("abandon_abort: ABORT B after row groups 0 and 1 drained, offset %0d", offset));
      tile = new_tile_id();
      fill_values(1);
      make_order(ORDER_ASCENDING);
      push_range(1'b1, tile, 1'b0, OP_SPILL, 1'b1, 0, 127);
      wait_quiet(100);
      slot = drain_front(1);
      if (slot < 0 || slot_sent[slot] != 128)
        fail("abandon_abort: row groups 0 and 1 of the open tile in B were not both sent");
      repeat (offset) @(posedge clk);
      reg_write(REG_ABORT, 32'h2);
      reg_poll(REG_STATUS, 32'h0, 32'h18, "STATUS after ABORT B part-way through its drain");
      model_abort(1);
      push_tile(1'b1, new_tile_id(), 1'b0, 1, ORDER_RANDOM);
      wait_drained();
    end
    check_registers("B after ABORT part-way through its drain");

    // ABORT of A as the drain reads the last beats of A's row group 0, with
    // out_ready pulsed every other cycle so that each read waits for a credit.
    // The write and the crossing set the cycle on which the abort takes
    // effect, so the reads are started at a range of offsets before it.
    for (int offset = 0; offset < 12; offset++) begin
      int next_tile;
      progress($sformatf("abandon_abort: ABORT A as row group 0 finishes draining, offset %0d", offset));
      tile = new_tile_id();
      next_tile = new_tile_id();
      fill_values(1, 0);
      fill_values(1, 1);
      make_order(ORDER_ASCENDING);
      set_out_ready(1'b0);
      push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 255, 0);
      wait_ingress_done();
      repeat (30) @(posedge clk);
      slot = drain_front(0);
      release_beats(50);

      // Send beat 64 of the new tile first. It waits for row group 1, which
      // is not read before the abort, so no beat of the new tile issues early.
      for (int index = 0; index < 64; index++)
        order[index + 1] = index;
      order[0] = 64;
      model_abort(0);
      fork
        begin
          repeat (12) @(posedge clk);
          fork
            reg_write(REG_ABORT, 32'h1);
            push_range(1'b0, next_tile, 1'b0, OP_SPILL, 1'b1, 0, 255, 1);
          join
        end
        begin
          repeat (offset) @(posedge clk);
          repeat (12) begin
            set_out_ready(1'b1);
            set_out_ready(1'b0);
          end
        end
      join
      set_out_ready(1'b1);
      wait_drained();
      sent = slot_sent[slot];
      progress($sformatf("abandon_abort: %0d beats of the aborted tile were sent", sent));
      if (sent < 57 || sent > 69)
        fail($sformatf("abandon_abort: %0d beats of the aborted tile sent, expected 57 to 69", sent));
    end
    check_registers("A after ABORT as row group 0 finished");

    // ABORT of a tile that is being drained behind back-pressure: only the
    // beats already read, at most the egress queue and its reads in flight,
    // may still be sent
    for (int buffer = 0; buffer < 2; buffer++) begin
      progress($sformatf("abandon_abort: ABORT %s while its tile drains behind back-pressure",
                         buffer_name(buffer)));
      set_out_ready(1'b0);
      push_tile(1'(buffer), new_tile_id(), 1'(buffer), 2, ORDER_ASCENDING);
      wait_ingress_done();
      repeat (200) @(posedge clk);
      reg_write(REG_ABORT, buffer ? 32'h2 : 32'h1);
      reg_poll(REG_STATUS, 32'h0, buffer ? 32'h18 : 32'h6, "STATUS after ABORT while draining");
      slot = drain_front(buffer);
      model_abort(buffer);
      set_out_ready(1'b1);
      wait_quiet(100);
      sent = slot_sent[slot];
      progress($sformatf("abandon_abort: %0d beats of the aborted tile were sent", sent));
      if (sent == 0 || sent > 16)
        fail($sformatf("abandon_abort: %0d beats of the aborted tile sent, expected 1 to 16", sent));
      push_tile(1'(buffer), new_tile_id(), 1'b0, 2, ORDER_RANDOM);
      push_tile(1'(1 - buffer), new_tile_id(), 1'b0, 1, ORDER_ASCENDING);
      wait_drained();
      check_registers("after ABORT while draining");
    end
  endtask

  // Stop the background register reads and wait for the last one to finish.
  bit background_reads = 1'b0;

  task automatic start_background_reads();
    background_reads = 1'b1;
    fork
      begin
        logic [31:0] value;
        logic resp;
        while (background_reads) begin
          // a read cut off by hresetn is lost, and only a completed one is checked
          reg_access(1'b0, REG_ID, 32'h0, value, resp);
          if (!ahb_lost && (resp !== 1'b0 || value !== ID_VALUE))
            fail($sformatf("ID read %08h with response %0b during traffic", value, resp));
          repeat (1 + random32(RNG_BUS) % 3) @(posedge hclk);
        end
      end
    join_none
  endtask

  task automatic stop_background_reads();
    background_reads = 1'b0;
    while (ahb_busy)
      @(posedge hclk);
    repeat (4) @(posedge hclk);
  endtask

  // Assert rst_n between clock edges and forget every tile, as the core does.
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    flush_ingress();
    drop_offer = 1'b1;
    model_clear();
    progress("rst_n asserted");
  endtask

  // Release rst_n with an ingress beat offered at once and an AHB read in the
  // first hclk cycle; returns once both are done.
  task automatic release_core_reset_busy(int tile, logic [31:0] ctrl_expected);
    logic [31:0] value;
    fill_values(1);
    make_order(ORDER_ASCENDING);
    @(negedge clk);
    rst_n = 1'b1;
    in_tag = make_tag(OP_SPILL, 1'b1, 1'b0, 1'b0, tile, order[0]);
    in_data = beat_data(order[0]);
    in_valid = 1'b1;
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 1, 255);
    progress("rst_n released with a beat offered");
    ahb_drive_now = 1'b1;
    reg_read(REG_CTRL, value);
    if (value !== ctrl_expected)
      fail($sformatf("CTRL read %08h in the first hclk cycle after rst_n rose", value));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int taken;

    // traffic on both buffers, with back-pressure and register reads
    progress("core_reset: traffic in A and B with back-pressure and register reads");
    fill_values(1);
    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 4, 10), beat_data(10), 0);
    push_tile(1'b0, new_tile_id(), 1'b0, 2, ORDER_ASCENDING);
    push_tile(1'b1, new_tile_id(), 1'b1, 1, ORDER_GROUP_SHUFFLE);
    push_tile(1'b0, new_tile_id(), 1'b1, 1, ORDER_RANDOM);
    push_tile(1'b1, new_tile_id(), 1'b0, 2, ORDER_ASCENDING);
    random_ready = 1'b1;
    ready_low_percent = 30;
    start_background_reads();
    while (beats_accepted < 700 || beats_sent < 40)
      @(posedge clk);

    // reset in mid-traffic
    assert_core_reset();
    reg_poll(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during rst_n");
    stop_background_reads();
    reg_write(REG_ERROR, 32'hF);
    reg_write(REG_ABORT, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL during rst_n");
    start_background_reads();
    repeat (150) @(posedge clk);
    stop_background_reads();
    set_out_ready(1'b1);
    release_core_reset_busy(new_tile_id(), 32'h3);
    wait_ingress_done();
    progress("core_reset: the first tile after reset was taken");

    // traffic after the reset
    push_tile(1'b1, new_tile_id(), 1'b0, 2, ORDER_RANDOM);
    push_tile(1'b0, new_tile_id(), 1'b1, 1, ORDER_ASCENDING);
    wait_drained();
    check_registers("after rst_n");

    // a reset during which CTRL turns ingress off
    progress("core_reset: second reset, with INGRESS_EN written to 0 while in reset");
    push_tile(1'b0, new_tile_id(), 1'b0, 1, ORDER_ASCENDING);
    push_tile(1'b1, new_tile_id(), 1'b0, 2, ORDER_ASCENDING);
    random_ready = 1'b1;
    while (beats_accepted < 1200)
      @(posedge clk);
    assert_core_reset();
    reg_write(REG_CTRL, 32'h2);
    repeat (100) @(posedge clk);
    set_out_ready(1'b1);
    taken = beats_accepted;
    release_core_reset_busy(new_tile_id(), 32'h2);
    repeat (300) @(posedge clk);
    if (beats_accepted != taken)
      fail("a beat was taken after rst_n, before the core had INGRESS_EN = 0 or while it was 0");
    reg_write(REG_CTRL, 32'h3);
    wait_drained();
    check_registers("after second rst_n");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    int taken;

    // an error that the fabric side will clear after its reset
    progress("fabric_reset: core traffic in A and B, an EMPTY error first");
    fill_values(1);
    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 4, 10), beat_data(10), 0);
    for (int tile = 0; tile < 6; tile++)
      push_tile(1'(tile % 2), new_tile_id(), 1'(tile / 2 % 2), 1 + tile % 2, ORDER_GROUP_SHUFFLE);
    random_ready = 1'b1;
    ready_low_percent = 20;
    reg_poll(REG_ERROR, 32'h2, 32'hF, "ERROR before hresetn");
    while (beats_accepted < 500)
      @(posedge clk);

    // hresetn alone, while register reads are running
    start_background_reads();
    repeat (7) @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    progress("hresetn asserted");
    taken = beats_accepted;
    repeat (20) @(posedge hclk);
    if (beats_accepted == taken)
      fail("no beat was taken while only hresetn was asserted");
    stop_background_reads();

    // release with a write whose address phase ends at the first edge, with
    // ahb_hready high as if another subordinate had held the data phase
    @(negedge hclk);
    hresetn = 1'b1;
    hready_force_high = 1'b1;
    ahb_drive_now = 1'b1;
    reg_write(REG_ERROR, 32'h2);
    model_error = 4'b0;
    model_error_tag_valid = 1'b0;
    progress("hresetn released with an ERROR write in its first cycle");
    taken = beats_accepted;
    repeat (4) @(posedge clk);
    if (pending_tag.size() > 0 && beats_accepted == taken)
      fail("no ingress beat was taken right after hresetn rose");
    reg_expect(REG_CTRL, 32'h3, "CTRL after hresetn");
    reg_poll(REG_ERROR, 32'h0, 32'hF, "ERROR after the write in the first cycle");

    // CTRL returns to its reset value in the core after hresetn
    progress("fabric_reset: INGRESS_EN off, then hresetn turns it back on");
    reg_write(REG_CTRL, 32'h2);
    repeat (100) @(posedge clk);
    taken = beats_accepted;
    repeat (200) @(posedge clk);
    if (pending_tag.size() == 0)
      fail("fabric_reset: traffic ran out before the INGRESS_EN check");
    if (beats_accepted != taken)
      fail("a beat was taken while INGRESS_EN was 0");
    @(posedge hclk);
    #0.7;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    release_fabric_reset();
    taken = beats_accepted;
    repeat (400) @(posedge clk);
    if (beats_accepted == taken)
      fail("INGRESS_EN did not return to 1 after hresetn");
    reg_expect(REG_CTRL, 32'h3, "CTRL after second hresetn");
    wait_drained();
    check_registers("after hresetn");
  endtask

  task automatic run_backpressure();
    int tile_count;
    int tile_a, tile_b;

    // A beat for a row group that cannot drain waits, and is checked only after
    // the drain has read the group; the beats behind it wait too.
    progress("backpressure: a beat waits behind a closed tile that cannot drain");
    tile_a = new_tile_id();
    tile_b = new_tile_id();
    set_out_ready(1'b0);
    push_tile(1'b0, tile_a, 1'b0, 1, ORDER_ASCENDING);
    wait_ingress_done();
    repeat (100) @(posedge clk);
    fill_values(1, 1);
    push_beat(make_tag(OP_REDUCE, 1'b1, 1'b0, 1'b0, tile_a, 3), beat_data(3, 1), 0);
    make_order(ORDER_ASCENDING);
    push_range(1'b1, tile_b, 1'b0, OP_SPILL, 1'b1, 0, 7, 1);
    repeat (300) @(posedge clk);
    reg_expect(REG_STATUS, 32'h04, "STATUS with beats waiting");
    reg_expect(REG_DROPPED, 32'h0, "DROPPED with the beat still waiting");
    set_out_ready(1'b1);
    push_range(1'b1, tile_b, 1'b0, OP_SPILL, 1'b1, 8, 255, 1);
    wait_drained();
    check_registers("waiting beat dropped");
    clear_errors(4'b0010);
    tile_count = 2;

    // random back-pressure; the first round is made of special values only
    random_ready = 1'b1;
    for (int round = 0; round < 3; round++) begin
      ready_low_percent = (round == 0) ? 30 : (round == 1) ? 60 : 85;
      progress($sformatf("backpressure: out_ready low %0d%% of the time", ready_low_percent));
      for (int tile = 0; tile < 4; tile++) begin
        push_tile(1'(random_below(2)), new_tile_id(), 1'(random_below(2)), 1 + random_below(2),
                  random_below(4), (round == 0) ? 100 : 2, 20);
        tile_count++;
      end
      wait_drained();
    end
    if (tiles_sent != tile_count)
      fail($sformatf("backpressure: %0d tiles sent, expected %0d", tiles_sent, tile_count));
    set_out_ready(1'b1);
    check_registers("backpressure");
  endtask

  task automatic expect_error_response(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] value;
    logic resp;
    reg_access(write, addr, 32'h0, value, resp, size);
    if (resp !== 1'b1)
      fail($sformatf("%s: response %0b, expected ERROR", what, resp));
  endtask

  task automatic run_ahb_regs();
    logic [31:0] value;
    int waits;
    int taken, sent;
    int tile;
    logic [11:0] bad_offsets [6];

    // reset values, with the core held in reset
    progress("ahb_regs: reset values");
    rst_n = 1'b0;
    model_clear();
    reg_poll(REG_STATUS, 32'h21, 32'hFFFF_FFFF, "STATUS in core reset");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h3, "CTRL");
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_ERROR_TAG, 32'h0, "ERROR_TAG");
    reg_expect(REG_ABORT, 32'h0, "ABORT");
    reg_expect(REG_DRAINED, 32'h0, "DRAINED");
    reg_expect(REG_DROPPED, 32'h0, "DROPPED");
    release_core_reset();
    reg_poll(REG_STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS out of reset");

    // CTRL holds its two bits
    progress("ahb_regs: CTRL read and write");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing all ones");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing 1");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, "CTRL after writing FFFFFFFE");
    reg_write(REG_CTRL, 32'h3);

    // read-only registers ignore writes, ABORT reads 0
    progress("ahb_regs: read-only and write-only registers");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_TAG, 32'hFFFF_FFFF);
    reg_write(REG_DRAINED, 32'hFFFF_FFFF);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(REG_ABORT, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h20, "STATUS after a write");
    reg_expect(REG_ERROR_TAG, 32'h0, "ERROR_TAG after a write");
    reg_expect(REG_DRAINED, 32'h0, "DRAINED after a write");
    reg_expect(REG_DROPPED, 32'h0, "DROPPED after a write");
    reg_expect(REG_ABORT, 32'h0, "ABORT");

    // INGRESS_EN holds beats back
    progress("ahb_regs: INGRESS_EN = 0 holds ingress");
    reg_write(REG_CTRL, 32'h2);
    repeat (60) @(posedge clk);
    taken = beats_accepted;
    push_tile(1'b0, new_tile_id(), 1'b0, 1, ORDER_ASCENDING);
    repeat (300) @(posedge clk);
    if (beats_accepted != taken)
      fail("a beat was taken while INGRESS_EN was 0");
    reg_write(REG_CTRL, 32'h3);
    wait_drained();

    // EGRESS_EN holds the drain back
    progress("ahb_regs: EGRESS_EN = 0 holds egress");
    reg_write(REG_CTRL, 32'h1);
    repeat (60) @(posedge clk);
    sent = beats_sent;
    push_tile(1'b1, new_tile_id(), 1'b1, 1, ORDER_RANDOM);
    wait_ingress_done();
    repeat (300) @(posedge clk);
    if (beats_sent != sent)
      fail("a beat was sent while EGRESS_EN was 0");
    reg_write(REG_CTRL, 32'h3);
    wait_drained();
    check_registers("after CTRL");

    // ERROR is write-one-to-clear
    progress("ahb_regs: ERROR write-one-to-clear");
    tile = new_tile_id();
    fill_values(1);
    make_order(ORDER_ASCENDING);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 9);
    push_beat(make_tag(OP_SPILL, 1'b1, 1'b0, 1'b0, tile, 9), beat_data(9), 0);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 10, 255);
    push_beat(make_tag(OP_REDUCE, 1'b1, 1'b1, 1'b0, tile, 3), beat_data(3), 0);
    wait_drained();
    check_registers("REPEAT and EMPTY");
    reg_write(REG_ERROR, 32'h0);
    check_registers("ERROR after writing 0");
    clear_errors(4'b0001);
    check_registers("REPEAT cleared");
    clear_errors(4'b1110);
    check_registers("EMPTY cleared");

    // ERROR response to a bad offset or size, and nothing changes
    progress("ahb_regs: ERROR responses");
    tile = new_tile_id();
    fill_values(1);
    make_order(ORDER_RANDOM);
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 127);
    wait_ingress_done();
    bad_offsets = '{12'h020, 12'h024, 12'h034, 12'h100, 12'h804, 12'hFFC};
    foreach (bad_offsets[index]) begin
      expect_error_response(1'b0, bad_offsets[index], 3'b010, $sformatf("read of %03h", bad_offsets[index]));
      reg_access(1'b1, bad_offsets[index], (bad_offsets[index] == 12'h034) ? 32'h3 : 32'h0, value,
                 value[0], 3'b010);
      if (value[0] !== 1'b1)
        fail($sformatf("write of %03h: expected an ERROR response", bad_offsets[index]));
    end
    expect_error_response(1'b1, REG_CTRL, 3'b000, "byte write of CTRL");
    expect_error_response(1'b1, REG_CTRL, 3'b001, "halfword write of CTRL");
    expect_error_response(1'b1, REG_ABORT, 3'b011, "doubleword write of ABORT");
    expect_error_response(1'b0, REG_ID, 3'b000, "byte read of ID");
    expect_error_response(1'b0, REG_ID, 3'b001, "halfword read of ID");
    reg_expect(REG_CTRL, 32'h3, "CTRL after refused writes");
    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 128, 255);
    wait_drained();

    // back-to-back transfers, an ERROR among them, and wait states on writes
    progress("ahb_regs: back-to-back transfers");
    waits = u_ahb_checker.wait_states;
    ahb_lock();
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_add(1'b0, REG_CTRL, 32'h0);
    ahb_add(1'b1, REG_CTRL, 32'h3);
    ahb_add(1'b0, REG_CTRL, 32'h0, 3'b010, 2'b11);
    ahb_add(1'b0, REG_ID, 32'h0, 3'b010, 2'b11);
    ahb_add(1'b0, 12'h040, 32'h0);
    ahb_add(1'b0, REG_ID, 32'h0);
    ahb_add(1'b1, REG_ERROR, 32'h0);
    ahb_add(1'b0, REG_DROPPED, 32'h0, 3'b010, 2'b11);
    ahb_add(1'b1, REG_CTRL, 32'h2);
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_add(1'b1, REG_CTRL, 32'h3);
    ahb_add(1'b0, REG_CTRL, 32'h0);
    ahb_add(1'b0, REG_ABORT, 32'h0, 3'b010, 2'b01);
    ahb_add(1'b0, 12'h100, 32'h0, 3'b010, 2'b00);
    ahb_add(1'b0, REG_STATUS, 32'h0);
    ahb_execute();
    for (int index = 0; index < transfer_count; index++) begin
      logic expected_resp;
      expected_resp = (index == 5);
      if (transfer_resp[index] !== expected_resp)
        fail($sformatf("back-to-back transfer %0d: response %0b, expected %0b", index,
                       transfer_resp[index], expected_resp));
    end
    if (transfer_rdata[1] !== 32'h1 || transfer_rdata[3] !== 32'h3 || transfer_rdata[12] !== 32'h3)
      fail($sformatf("back-to-back CTRL reads %08h %08h %08h, expected 1, 3 and 3",
                     transfer_rdata[1], transfer_rdata[3], transfer_rdata[12]));
    if (transfer_rdata[4] !== ID_VALUE || transfer_rdata[6] !== ID_VALUE)
      fail("back-to-back ID reads wrong");
    if (transfer_rdata[8] !== 32'(model_dropped) || transfer_rdata[15] !== 32'h20)
      fail($sformatf("back-to-back DROPPED %08h or STATUS %08h wrong", transfer_rdata[8], transfer_rdata[15]));
    ahb_unlock();
    if (u_ahb_checker.wait_states == waits)
      fail("consecutive CTRL writes got no wait state");
    progress($sformatf("ahb_regs: %0d wait states in the back-to-back transfers",
                       u_ahb_checker.wait_states - waits));

    // a transfer that is not selected, or sampled with ahb_hready low, is ignored
    progress("ahb_regs: unselected transfer and ahb_hready low");
    ahb_lock();
    ahb_add(1'b1, REG_CTRL, 32'h0, 3'b010, 2'b10, 1'b0);
    ahb_execute();
    ahb_unlock();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    hready_force_low = 1'b1;
    @(negedge hclk);
    hready_force_low = 1'b0;
    ahb_drive_address(-1);
    ahb_hwdata = 32'h0;
    repeat (2) @(negedge hclk);
    reg_expect(REG_CTRL, 32'h3, "CTRL after ignored writes");

    check_registers("ahb_regs");
  endtask

  task automatic push_groups(bit buffer, int tile, bit format, int first_group, int last_group,
                             int set);
    make_order(ORDER_GROUP_SHUFFLE);
    push_range(buffer, tile, format, OP_SPILL, 1'b1, 64 * first_group, 64 * last_group + 63, set);
  endtask

  task automatic run_drain_switch();
    int tile_1, tile_2, tile_3;

    // the drain must turn to B while A's open tile waits behind a queued beat
    progress("drain_switch: 64 beats of tile 1 in A, all of tile 2 in B, one beat of tile 3 in B, rest of tile 1");
    tile_1 = new_tile_id();
    tile_2 = new_tile_id();
    tile_3 = new_tile_id();
    fill_values(1, 0);
    fill_values(1, 1);
    fill_values(1, 2);
    make_order(ORDER_ASCENDING);
    egress_trace = "";
    push_range(1'b0, tile_1, 1'b0, OP_SPILL, 1'b1, 0, 63, 0);
    wait_ingress_done();
    push_range(1'b1, tile_2, 1'b0, OP_SPILL, 1'b1, 0, 255, 1);
    push_range(1'b1, tile_3, 1'b0, OP_SPILL, 1'b1, 0, 0, 2);
    push_range(1'b0, tile_1, 1'b0, OP_SPILL, 1'b1, 64, 255, 0);
    wait_ingress_done();
    progress("drain_switch: every beat taken, no deadlock");
    push_range(1'b1, tile_3, 1'b0, OP_SPILL, 1'b1, 1, 255, 2);
    wait_drained();
    expect_trace("A0 B0 B1 B2 B3 A1 A2 A3 B0 B1 B2 B3 ", "drain_switch");

    // a closed tile goes before the row group of an open tile being drained
    progress("drain_switch: closed tile in A overtakes the open tile in B");
    tile_1 = new_tile_id();
    tile_2 = new_tile_id();
    fill_values(1, 0);
    fill_values(1, 1);
    set_out_ready(1'b0);
    push_groups(1'b1, tile_1, 1'b0, 0, 0, 1);
    wait_ingress_done();
    repeat (100) @(posedge clk);
    gapless_expected[tiles_opened % 1024] = 1'b1;
    push_groups(1'b0, tile_2, 1'b1, 0, 3, 0);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    push_groups(1'b1, tile_1, 1'b0, 1, 1, 1);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    egress_trace = "";
    set_out_ready(1'b1);
    wait_quiet(100);
    push_groups(1'b1, tile_1, 1'b0, 2, 3, 1);
    wait_drained();
    expect_trace("B0 A0 A1 A2 A3 B1 B2 B3 ", "closed tile first");

    // a closed tile being drained is finished before an open one
    progress("drain_switch: closed tile in A is finished before the open tile in B");
    tile_1 = new_tile_id();
    tile_2 = new_tile_id();
    fill_values(1, 0);
    fill_values(1, 1);
    set_out_ready(1'b0);
    gapless_expected[tiles_opened % 1024] = 1'b1;
    push_groups(1'b0, tile_1, 1'b0, 0, 3, 0);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    push_groups(1'b1, tile_2, 1'b1, 0, 0, 1);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    egress_trace = "";
    set_out_ready(1'b1);
    wait_quiet(100);
    push_groups(1'b1, tile_2, 1'b1, 1, 3, 1);
    wait_drained();
    expect_trace("A0 A1 A2 A3 B0 B1 B2 B3 ", "closed tile finished");

    // between two open tiles the drain stays on its own buffer
    progress("drain_switch: open tiles in both buffers");
    tile_1 = new_tile_id();
    tile_2 = new_tile_id();
    fill_values(1, 0);
    fill_values(1, 1);
    set_out_ready(1'b0);
    push_groups(1'b1, tile_1, 1'b0, 0, 1, 1);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    push_groups(1'b0, tile_2, 1'b0, 0, 0, 0);
    wait_ingress_done();
    repeat (50) @(posedge clk);
    egress_trace = "";
    set_out_ready(1'b1);
    wait_quiet(100);
    push_groups(1'b1, tile_1, 1'b0, 2, 3, 1);
    wait_quiet(100);
    push_groups(1'b0, tile_2, 1'b0, 1, 3, 0);
    wait_drained();
    expect_trace("B0 B1 A0 B2 B3 A1 A2 A3 ", "open tiles");
    check_registers("drain_switch");
  endtask

  task automatic run_back_to_back();
    localparam int STREAM_TILES = 16;
    int kinds [6];
    int first_tile, second_tile;
    int sent_before, stream_beats;
    longint stream_start;
    real stream_rate;
    progress("back_to_back: six tiles in A, then four in B, with no gap between tiles");
    kinds = '{ORDER_ASCENDING, ORDER_DESCENDING, ORDER_RANDOM, ORDER_GROUP_SHUFFLE,
              ORDER_DESCENDING, ORDER_ASCENDING};
    for (int tile = 0; tile < 6; tile++)
      push_tile(1'b0, new_tile_id(), 1'(tile % 2), (tile % 3 == 2) ? 2 : 1, kinds[tile]);
    for (int tile = 0; tile < 4; tile++)
      push_tile(1'b1, new_tile_id(), 1'(tile / 2), (tile == 1) ? 3 : 1, kinds[5 - tile]);
    wait_drained();
    if (tiles_sent != 10)
      fail($sformatf("back_to_back: %0d tiles sent, expected 10", tiles_sent));
    check_registers("back_to_back");

    // Send a second single-slice spill into A right behind the first, row
    // groups in order. Its first beat issues while the first tile still holds
    // the drain context, so its own context is held until that one closes.
    for (int held = 0; held < 2; held++) begin
      int slot;
      progress($sformatf("back_to_back: two single-slice spills in A, second context held, out_ready %s",
                         held ? "held low" : "high"));
      first_tile = new_tile_id();
      second_tile = new_tile_id();
      fill_values(1, 0);
      fill_values(1, 1);
      make_order(ORDER_ASCENDING);
      egress_trace = "";
      push_range(1'b0, first_tile, 1'b0, OP_SPILL, 1'b1, 0, 255, 0);
      push_range(1'b0, second_tile, 1'(held), OP_SPILL, 1'b1, 0, 255, 1);

      // Hold the first tile's last row group. The second tile's beats for
      // row group 3 then wait at the head, and both tiles stay open.
      if (held) begin
        while (drain_count[0] == 0)
          @(posedge clk);
        slot = drain_front(0);
        while (slot_sent[slot] < 200)
          @(posedge clk);
        set_out_ready(1'b0);
        repeat (300) @(posedge clk);
        reg_expect(REG_STATUS, 32'h06, "STATUS with the first tile held and the second open");
        if (slot_sent[slot] >= 256 || pending_tag.size() == 0)
          fail("back_to_back: the first tile finished or the second was taken whole while out_ready was low");
        set_out_ready(1'b1);
      end
      wait_drained();
      expect_trace("A0 A1 A2 A3 A0 A1 A2 A3 ", "held drain context");
      check_registers("held drain context");
    end

    // Queue two single-slice spills into A with egress off, and turn it on
    // 400 cycles later. The second tile's row group 0 is complete long before
    // the first tile's last beat, so its first beat must follow at once. In
    // the second round a closed tile in B goes between them.
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        progress("back_to_back: two spills in A queued with egress off, then egress on");
      else
        progress("back_to_back: spills in A, B and A queued with egress off, then egress on");
      first_tile = new_tile_id();
      second_tile = new_tile_id();
      reg_write(REG_CTRL, 32'h1);
      fill_values(1, 0);
      fill_values(1, 1);
      make_order(ORDER_ASCENDING);
      egress_trace = "";
      sent_before = egress_handshakes;
      push_range(1'b0, first_tile, 1'b0, OP_SPILL, 1'b1, 0, 255, 0);
      if (round == 1)
        push_range(1'b1, new_tile_id(), 1'b1, OP_SPILL, 1'b1, 0, 255, 1);
      push_range(1'b0, second_tile, 1'b0, OP_SPILL, 1'b1, 0, 255, 1);
      repeat (400) @(posedge clk);
      reg_write(REG_CTRL, 32'h3);
      while (egress_handshakes == sent_before)
        @(negedge clk);
      tile_gap = 0;
      wait_drained();
      expect_trace(round ? "A0 A1 A2 A3 B0 B1 B2 B3 A0 A1 A2 A3 " : "A0 A1 A2 A3 A0 A1 A2 A3 ",
                   "egress turned on");
      progress($sformatf("back_to_back: at most %0d idle egress cycles between two tiles", tile_gap));
      if (tile_gap != 0)
        fail($sformatf("back_to_back: out_valid low for %0d cycles with out_ready high between two tiles",
                       tile_gap));
      check_registers("egress turned on");
    end

    // Stream spills into A at full rate. Egress must send one beat a cycle
    // from the first tile's first beat to the last tile's last beat.
    progress($sformatf("back_to_back: %0d single-slice spills in A back to back", STREAM_TILES));
    sent_before = egress_handshakes;
    for (int tile = 0; tile < STREAM_TILES; tile++)
      push_tile(1'b0, new_tile_id(), 1'b0, 1, ORDER_ASCENDING, 0);
    while (egress_handshakes == sent_before)
      @(negedge clk);
    stream_start = last_send_cycle;
    wait_drained();
    stream_beats = egress_handshakes - sent_before;
    stream_rate = 16.0 * stream_beats / real'(last_send_cycle - stream_start + 1);
    progress($sformatf("back_to_back: %0d beats sent in %0d cycles, %0.3f elements a cycle", stream_beats,
                       last_send_cycle - stream_start + 1, stream_rate));
    if (stream_beats != 256 * STREAM_TILES || last_send_cycle - stream_start + 1 != stream_beats)
      fail($sformatf("back_to_back: egress of one buffer ran at %0.3f elements a cycle, expected 16.000",
                     stream_rate));
    check_registers("stream into one buffer");
    if (tiles_sent != 19 + STREAM_TILES)
      fail($sformatf("back_to_back: %0d tiles sent, expected %0d", tiles_sent, 19 + STREAM_TILES));
  endtask

  task automatic run_overlap();
    int tile;
    for (int round = 0; round < 3; round++) begin
      progress($sformatf("overlap: round %0d, spilled tiles with ingress gaps", round));
      for (int tile_index = 0; tile_index < 2; tile_index++) begin
        tile = new_tile_id();
        fill_values(1);
        make_order(ORDER_GROUP_SHUFFLE);
        random_idles(30, 6);
        push_slice(1'(tile_index), tile, 1'(round % 2), OP_SPILL, 1'b1);
      end
      wait_drained();

      // a long pause before the last row group: the first three must drain meanwhile
      tile = new_tile_id();
      overlap_expected[tiles_opened % 1024] = 1'b1;
      fill_values(1);
      make_order(ORDER_GROUP_SHUFFLE);
      random_idles(10, 3);
      idle_before[192] = 400;
      push_slice(1'(round % 2), tile, 1'(round == 1), OP_SPILL, 1'b1);
      wait_drained();
    end
    if (tiles_sent != 9)
      fail($sformatf("overlap: %0d tiles sent, expected 9", tiles_sent));
    check_registers("overlap");
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++)
      rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << (8 * stream + 1)) ^ 64'(stream + 1);
    foreach (test_name[index])
      rng_state[RNG_TEST] = rng_state[RNG_TEST] * 31 + 64'(test_name[index]);
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);

    self_test();
    model_clear();
    tiles_opened = 0;
    tiles_sent = 0;
    beats_accepted = 0;
    beats_sent = 0;
    egress_trace = "";
    foreach (overlap_expected[index]) begin
      overlap_expected[index] = 1'b0;
      gapless_expected[index] = 1'b0;
    end

    start_up();
    reg_expect(REG_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": run_workload();
      "hazard_gaps": run_hazard_gaps();
      "interleave": run_interleave();
      "beat_errors": run_beat_errors();
      "abandon_abort": run_abandon_abort();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "ahb_regs": run_ahb_regs();
      "drain_switch": run_drain_switch();
      "back_to_back": run_back_to_back();
      "overlap": run_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d beats taken, %0d beats sent, %0d tiles sent, %0d cycles", beats_accepted,
             beats_sent, tiles_sent, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

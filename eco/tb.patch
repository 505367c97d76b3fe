diff --git a/tb/sru_tb.sv b/tb/sru_tb.sv
index 00c6063..e7ddfeb 100644
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -103,6 +103,33 @@ module sru_tb;
     $finish;
   endtask
 
+  // Checks of the revision, each under its own name
+  // With +keep_going a failed one is reported and the run goes on, so that
+  // each of them can be seen to fail on the base RTL.
+  bit keep_going = 1'b0;
+  int checks_failed = 0;
+  string check_names [8] = '{"dropped_saturates", "dropped_fabric_reset", "dropped_core_reset",
+                             "read_only_write", "read_only_write_traffic", "read_only_write_held",
+                             "read_only_write_core_reset", "read_only_write_fabric_reset"};
+
+  task automatic check(string name, bit ok, string message);
+    bit known;
+    known = 1'b0;
+    foreach (check_names[index])
+      if (check_names[index] == name)
+        known = 1'b1;
+    if (!known)
+      fail($sformatf("check %s is not in the list of named checks", name));
+    if (ok)
+      return;
+    if (keep_going) begin
+      $display("BENCH FAIL %s: %s (test %s, time %0t, cycle %0d)", name, message, test_name, $time, cycle);
+      checks_failed++;
+    end else begin
+      fail($sformatf("%s: %s", name, message));
+    end
+  endtask
+
   function automatic int unsigned random32(int stream);
     longint unsigned x;
     x = rng_state[stream];
@@ -197,6 +224,11 @@ module sru_tb;
   int model_dropped;
   int model_drained;
 
+  // DROPPED holds at 0xFFFF
+  function automatic logic [31:0] dropped_expected();
+    return (model_dropped > 32'hFFFF) ? 32'hFFFF : 32'(model_dropped);
+  endfunction
+
   // run statistics
   int tiles_opened;
   int tiles_sent;
@@ -652,6 +684,7 @@ module sru_tb;
   logic [31:0] transfer_rdata [TRANSFER_MAX];
   logic transfer_resp [TRANSFER_MAX];
   bit transfer_done [TRANSFER_MAX];
+  int transfer_waits [TRANSFER_MAX];
   int transfer_count = 0;
   bit ahb_busy = 1'b0;
   bit ahb_drive_now = 1'b0;
@@ -724,6 +757,10 @@ module sru_tb;
         data = (next < transfer_count) ? next : -1;
         if (next < transfer_count)
           next++;
+        if (data >= 0)
+          transfer_waits[data] = 0;
+      end else if (data >= 0) begin
+        transfer_waits[data]++;
       end
       if (data < 0 && next >= transfer_count)
         break;
@@ -1003,8 +1040,10 @@ module sru_tb;
   endtask
 
   // Compare the status registers with the model once the crossing has caught up.
-  task automatic check_registers(string where, logic [31:0] status_mask = 32'hFFFF_FFFF);
+  task automatic check_registers(string where, logic [31:0] status_mask = 32'hFFFF_FFFF,
+                                 string dropped_check = "");
     logic [31:0] status;
+    logic [31:0] dropped;
     int slot;
     repeat (80) @(posedge hclk);
     status = 32'h0;
@@ -1026,7 +1065,14 @@ module sru_tb;
     reg_expect(REG_ERROR_TAG, {15'h0, model_error_tag_valid,
                                model_error_tag_valid ? model_error_tag : 16'h0},
                {where, ": ERROR_TAG"});
-    reg_expect(REG_DROPPED, 32'(model_dropped % 65536), {where, ": DROPPED"});
+    if (dropped_check == "") begin
+      reg_expect(REG_DROPPED, dropped_expected(), {where, ": DROPPED"});
+    end else begin
+      reg_read(REG_DROPPED, dropped);
+      check(dropped_check, dropped === dropped_expected(),
+            $sformatf("%s: DROPPED reads %08h, expected %08h after %0d drops", where, dropped,
+                      dropped_expected(), model_dropped));
+    end
     reg_expect(REG_DRAINED, 32'(model_drained % 65536), {where, ": DRAINED"});
     $display("[%0d] %s: registers match (ERROR %01h, DROPPED %0d, DRAINED %0d)", cycle, where,
              model_error, model_dropped, model_drained);
@@ -1493,6 +1539,92 @@ module sru_tb;
     push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 13, 5), beat_data(5), 0);
     wait_quiet(50);
     check_registers("new tag after clear");
+    run_dropped_count();
+  endtask
+
+  // Queue reduces into the empty buffer B, one a cycle, each dropped with EMPTY
+  task automatic push_drops(int count);
+    for (int index = 0; index < count; index++)
+      push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 3, index % 256), '0, 0);
+  endtask
+
+  task automatic run_dropped_count();
+    int tile;
+    int start;
+    logic [31:0] value;
+
+    // past 65,536 drops at the fastest rate
+    progress($sformatf("beat_errors: %0d drops back to back, DROPPED from %0d to past 65,536",
+                       65538 - model_dropped, model_dropped));
+    start = cycle;
+    push_drops(65538 - model_dropped);
+    wait_quiet(50);
+    progress($sformatf("beat_errors: %0d drops in %0d cycles", model_dropped, cycle - start));
+    check_registers("past 65,536 drops", 32'hFFFF_FFFF, "dropped_saturates");
+
+    // more drops of other kinds after a clear, so that a new tag is taken
+    progress("beat_errors: REPEAT, TILE and EMPTY drops with DROPPED at 0xFFFF");
+    clear_errors(4'b1111);
+    tile = new_tile_id();
+    fill_values(1);
+    make_order(ORDER_ASCENDING);
+    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 63);
+    push_beat(make_tag(OP_SPILL, 1'b1, 1'b0, 1'b0, tile, 5), random_wide(RNG_TEST), 0);
+    push_beat(make_tag(OP_SPILL, 1'b1, 1'b0, 1'b0, (tile + 3) % 16, 70), random_wide(RNG_TEST), 0);
+    push_drops(20);
+    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 64, 255);
+    wait_drained();
+    check_registers("more drops at 0xFFFF", 32'hFFFF_FFFF, "dropped_saturates");
+
+    // hresetn alone while beats are dropped: DROPPED reads 0 until the
+    // first status word, then 0xFFFF again
+    progress("beat_errors: hresetn alone with DROPPED at 0xFFFF and drops going on");
+    push_drops(600);
+    repeat (50) @(posedge clk);
+    @(posedge hclk);
+    #0.4;
+    hresetn = 1'b0;
+    repeat (8) @(posedge hclk);
+    release_fabric_reset();
+    value = 32'h0;
+    for (int attempt = 0; attempt < 40 && value == 32'h0; attempt++)
+      reg_read(REG_DROPPED, value);
+    check("dropped_fabric_reset", value === 32'hFFFF,
+          $sformatf("DROPPED reads %08h after hresetn, expected 0000ffff", value));
+    while (pending_tag.size() > 0) begin
+      reg_read(REG_DROPPED, value);
+      check("dropped_fabric_reset", value === 32'hFFFF,
+            $sformatf("DROPPED reads %08h as drops go on after hresetn, expected 0000ffff", value));
+    end
+    wait_quiet(50);
+    check_registers("after hresetn at 0xFFFF", 32'hFFFF_FFFF, "dropped_fabric_reset");
+
+    // rst_n alone in mid-traffic: the count restarts from 0 and counts again
+    progress("beat_errors: rst_n alone with DROPPED at 0xFFFF, a tile in A and drops in B");
+    tile = new_tile_id();
+    fill_values(1);
+    make_order(ORDER_ASCENDING);
+    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 0, 127);
+    push_drops(300);
+    push_range(1'b0, tile, 1'b0, OP_SPILL, 1'b1, 128, 255);
+    start = beats_accepted;
+    while (beats_accepted < start + 200)
+      @(posedge clk);
+    reg_read(REG_DROPPED, value);
+    check("dropped_core_reset", value === 32'hFFFF,
+          $sformatf("DROPPED reads %08h in mid-traffic before rst_n, expected 0000ffff", value));
+    assert_core_reset();
+    reg_poll(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during rst_n");
+    reg_read(REG_DROPPED, value);
+    check("dropped_core_reset", value === 32'h0,
+          $sformatf("DROPPED reads %08h during rst_n, expected 0", value));
+    repeat (20) @(posedge clk);
+    release_core_reset_busy(new_tile_id(), 32'h3);
+    wait_drained();
+    check_registers("after rst_n from 0xFFFF", 32'hFFFF_FFFF, "dropped_core_reset");
+    push_drops(37);
+    wait_quiet(50);
+    check_registers("37 drops after rst_n", 32'hFFFF_FFFF, "dropped_core_reset");
   endtask
 
   task automatic run_abandon_abort();
@@ -1641,6 +1773,8 @@ module sru_tb;
     end
   endtask
 
+  localparam logic [11:0] READ_ONLY [5] = '{REG_ID, REG_STATUS, REG_ERROR_TAG, REG_DRAINED, REG_DROPPED};
+
   // Stop the background register reads and wait for the last one to finish.
   bit background_reads = 1'b0;
 
@@ -1756,6 +1890,29 @@ module sru_tb;
     reg_write(REG_CTRL, 32'h3);
     wait_drained();
     check_registers("after second rst_n");
+
+    // a write to each read-only register in the first hclk cycle after rst_n rises
+    foreach (READ_ONLY[index]) begin
+      progress($sformatf("core_reset: rst_n in mid-traffic, then a write to offset %03h in the first cycle",
+                         READ_ONLY[index]));
+      push_tile(1'(index % 2), new_tile_id(), 1'b0, 1, ORDER_RANDOM);
+      fill_values(1);
+      push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 9, 3), beat_data(3), 0);
+      taken = beats_accepted;
+      while (beats_accepted < taken + 60)
+        @(posedge clk);
+      assert_core_reset();
+      repeat (30) @(posedge clk);
+      @(negedge clk);
+      rst_n = 1'b1;
+      ahb_drive_now = 1'b1;
+      expect_read_only_error("read_only_write_core_reset", READ_ONLY[index], 32'hFFFF_FFFF,
+                             "first cycle after rst_n");
+      reg_expect(REG_ID, ID_VALUE, "ID after a write in the first cycle after rst_n");
+      push_tile(1'(1 - index % 2), new_tile_id(), 1'b1, 1, ORDER_ASCENDING);
+      wait_drained();
+      check_registers("read-only write after rst_n");
+    end
   endtask
 
   task automatic run_fabric_reset();
@@ -1825,6 +1982,34 @@ module sru_tb;
     reg_expect(REG_CTRL, 32'h3, "CTRL after second hresetn");
     wait_drained();
     check_registers("after hresetn");
+
+    // A write to each read-only register in the first cycle after hresetn
+    // rises waits for the fabric side to leave reset, then gets ERROR.
+    random_ready = 1'b1;
+    foreach (READ_ONLY[index]) begin
+      progress($sformatf("fabric_reset: hresetn in mid-traffic, then a write to offset %03h in the first cycle",
+                         READ_ONLY[index]));
+      push_tile(1'(index % 2), new_tile_id(), 1'(index / 2 % 2), 1, ORDER_GROUP_SHUFFLE);
+      taken = beats_accepted;
+      while (beats_accepted < taken + 40)
+        @(posedge clk);
+      @(posedge hclk);
+      #0.6;
+      hresetn = 1'b0;
+      repeat (6) @(posedge hclk);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_drive_now = 1'b1;
+      expect_read_only_error("read_only_write_fabric_reset", READ_ONLY[index], 32'hFFFF_FFFF,
+                             "first cycle after hresetn", 1'b1);
+      reg_expect(REG_ID, ID_VALUE, "ID after a write in the first cycle after hresetn");
+      reg_expect(REG_CTRL, 32'h3, "CTRL after hresetn");
+      if (pending_tag.size() == 0)
+        fail("fabric_reset: traffic ran out before the read-only write");
+      wait_drained();
+    end
+    set_out_ready(1'b1);
+    check_registers("read-only writes after hresetn");
   endtask
 
   task automatic run_backpressure();
@@ -1880,6 +2065,23 @@ module sru_tb;
       fail($sformatf("%s: response %0b, expected ERROR", what, resp));
   endtask
 
+  // Write a read-only register and expect the ERROR response, in two cycles
+  // unless wait states are allowed ahead of it
+  task automatic expect_read_only_error(string name, logic [11:0] addr, logic [31:0] value,
+                                        string where, bit waits_allowed = 1'b0);
+    logic resp;
+    int waits;
+    ahb_lock();
+    ahb_add(1'b1, addr, value);
+    ahb_execute();
+    resp = ahb_lost ? 1'bx : transfer_resp[0];
+    waits = transfer_waits[0];
+    ahb_unlock();
+    check(name, resp === 1'b1 && (waits == 1 || (waits_allowed && waits > 1)),
+          $sformatf("%s: write of read-only offset %03h got response %0b after %0d wait states, expected ERROR in two cycles",
+                    where, addr, resp, waits));
+  endtask
+
   task automatic run_ahb_regs();
     logic [31:0] value;
     int waits;
@@ -1914,13 +2116,13 @@ module sru_tb;
     reg_expect(REG_CTRL, 32'h2, "CTRL after writing FFFFFFFE");
     reg_write(REG_CTRL, 32'h3);
 
-    // read-only registers ignore writes, ABORT reads 0
+    // read-only registers refuse writes, ABORT reads 0
     progress("ahb_regs: read-only and write-only registers");
-    reg_write(REG_ID, 32'h0);
-    reg_write(REG_STATUS, 32'hFFFF_FFFF);
-    reg_write(REG_ERROR_TAG, 32'hFFFF_FFFF);
-    reg_write(REG_DRAINED, 32'hFFFF_FFFF);
-    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
+    expect_read_only_error("read_only_write", REG_ID, 32'h0, "idle");
+    expect_read_only_error("read_only_write", REG_STATUS, 32'hFFFF_FFFF, "idle");
+    expect_read_only_error("read_only_write", REG_ERROR_TAG, 32'hFFFF_FFFF, "idle");
+    expect_read_only_error("read_only_write", REG_DRAINED, 32'hFFFF_FFFF, "idle");
+    expect_read_only_error("read_only_write", REG_DROPPED, 32'hFFFF_FFFF, "idle");
     reg_write(REG_ABORT, 32'h0);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     reg_expect(REG_STATUS, 32'h20, "STATUS after a write");
@@ -2058,6 +2260,50 @@ module sru_tb;
     repeat (2) @(negedge hclk);
     reg_expect(REG_CTRL, 32'h3, "CTRL after ignored writes");
 
+    // a write to each read-only register while tiles and drops go on
+    progress("ahb_regs: writes to the read-only registers in mid-traffic");
+    push_tile(1'b0, new_tile_id(), 1'b0, 2, ORDER_RANDOM);
+    fill_values(1);
+    push_beat(make_tag(OP_REDUCE, 1'b0, 1'b1, 1'b0, 6, 40), beat_data(40), 0);
+    push_tile(1'b1, new_tile_id(), 1'b1, 1, ORDER_ASCENDING);
+    taken = beats_accepted;
+    while (beats_accepted < taken + 100)
+      @(posedge clk);
+    foreach (READ_ONLY[index]) begin
+      expect_read_only_error("read_only_write_traffic", READ_ONLY[index], random32(RNG_BUS), "mid-traffic");
+      reg_expect(REG_ID, ID_VALUE, "ID after a write in mid-traffic");
+    end
+    if (pending_tag.size() == 0)
+      fail("ahb_regs: traffic ran out before the read-only writes were done");
+    wait_drained();
+    check_registers("read-only writes in mid-traffic");
+
+    // A read-only write behind a held CTRL write takes its address phase when
+    // the held one ends, and gets its ERROR response in its own data phase.
+    progress("ahb_regs: read-only writes beside held CTRL writes");
+    ahb_lock();
+    ahb_add(1'b1, REG_CTRL, 32'h1);
+    ahb_add(1'b1, REG_CTRL, 32'h3);
+    ahb_add(1'b1, REG_DROPPED, 32'h0);
+    ahb_add(1'b1, REG_CTRL, 32'h2);
+    ahb_add(1'b1, REG_STATUS, 32'h0);
+    ahb_add(1'b0, REG_CTRL, 32'h0);
+    ahb_execute();
+    if (transfer_waits[1] == 0 || transfer_waits[3] == 0)
+      fail($sformatf("ahb_regs: CTRL writes behind a command were not held (%0d and %0d wait states)",
+                     transfer_waits[1], transfer_waits[3]));
+    if (transfer_resp[0] !== 1'b0 || transfer_resp[1] !== 1'b0 || transfer_resp[3] !== 1'b0 ||
+        transfer_resp[5] !== 1'b0)
+      fail("ahb_regs: a CTRL access beside a read-only write did not get OKAY");
+    check("read_only_write_held", transfer_resp[2] === 1'b1 && transfer_waits[2] == 1 &&
+          transfer_resp[4] === 1'b1 && transfer_waits[4] == 1,
+          $sformatf("read-only writes after held writes got %0b and %0b after %0d and %0d wait states, expected ERROR in two cycles",
+                    transfer_resp[2], transfer_resp[4], transfer_waits[2], transfer_waits[4]));
+    if (transfer_rdata[5] !== 32'h2)
+      fail($sformatf("ahb_regs: CTRL reads %08h after held writes, expected 2", transfer_rdata[5]));
+    ahb_unlock();
+    reg_write(REG_CTRL, 32'h3);
+
     check_registers("ahb_regs");
   endtask
 
@@ -2255,7 +2501,15 @@ module sru_tb;
       rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << (8 * stream + 1)) ^ 64'(stream + 1);
     foreach (test_name[index])
       rng_state[RNG_TEST] = rng_state[RNG_TEST] * 31 + 64'(test_name[index]);
+    keep_going = $test$plusargs("keep_going");
     $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);
+    begin
+      string names;
+      names = "";
+      foreach (check_names[index])
+        names = {names, " ", check_names[index]};
+      $display("named checks:%s", names);
+    end
 
     self_test();
     model_clear();
@@ -2290,7 +2544,10 @@ module sru_tb;
 
     $display("%0d beats taken, %0d beats sent, %0d tiles sent, %0d cycles", beats_accepted,
              beats_sent, tiles_sent, cycle);
-    $display("BENCH PASS");
+    if (checks_failed > 0)
+      $display("BENCH FAIL %0d named checks failed", checks_failed);
+    else
+      $display("BENCH PASS");
     $finish;
   end
 

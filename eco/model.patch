diff --git a/model/ownership.py b/model/ownership.py
index 42b7656..ec09875 100644
--- a/model/ownership.py
+++ b/model/ownership.py
@@ -211,6 +211,10 @@ class Ownership:
         return context is not None and (self.ready(index) != 0 or context.groups_read > 0)
 
 
+# DROPPED holds here until a core reset
+DROPPED_MAX = 0xFFFF
+
+
 class ErrorFlags:
     def __init__(self):
         self.error = 0
@@ -226,7 +230,7 @@ class ErrorFlags:
             if remaining == 0 or self.tag is None:
                 self.tag = drop_tag
             self.error = remaining | drop_bit
-            self.dropped = (self.dropped + 1) & 0xFFFF
+            self.dropped = min(self.dropped + 1, DROPPED_MAX)
         else:
             self.error = remaining
             if self.error == 0:
diff --git a/model/registers.py b/model/registers.py
index c7cefd3..c512fe2 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -23,6 +23,7 @@ STATUS_SYNC_BUSY = 1 << 6
 HANDSHAKE_CYCLES = 4
 
 COMMAND_REGISTERS = {OFFSET_CTRL: "ctrl", OFFSET_ERROR: "error_clear", OFFSET_ABORT: "abort"}
+READ_ONLY = {OFFSET_ID, OFFSET_STATUS, OFFSET_ERROR_TAG, OFFSET_DRAINED, OFFSET_DROPPED}
 
 
 @dataclass
@@ -110,10 +111,10 @@ class AhbRegisters:
         transfer = self.transfer
         if transfer is None:
             return 1
-        if transfer.error:
-            return int(self.error_phase == 2)
         if self.fabric_reset:
             return 0
+        if transfer.error:
+            return int(self.error_phase == 2)
         if transfer.write and transfer.offset in COMMAND_REGISTERS and self.sync_busy():
             return 0
         return 1
@@ -139,12 +140,14 @@ class AhbRegisters:
             self.error_phase = 0
 
         # Take an address phase
+        # A write to a read-only register is refused like a bad size or offset.
+        # The ERROR response starts once the fabric side has left reset.
         if hsel and htrans & HTRANS_NONSEQ and hready:
             offset = haddr & 0xFFC
-            error = hsize != HSIZE_WORD or offset >= OFFSET_LIMIT
+            error = hsize != HSIZE_WORD or offset >= OFFSET_LIMIT or (bool(hwrite) and offset in READ_ONLY)
             self.transfer = Transfer(offset=offset, write=bool(hwrite), error=error)
             self.error_phase = 1 if error else 0
-        elif self.transfer is not None and self.transfer.error:
+        elif self.transfer is not None and self.transfer.error and not self.fabric_reset:
             self.error_phase = 2
 
         # Release the synchronized fabric reset after two edges
@@ -158,5 +161,5 @@ class AhbRegisters:
 
         # Drive the outputs for the coming cycle
         self.hreadyout = self.ready_next()
-        self.hresp = int(self.transfer is not None and self.transfer.error)
+        self.hresp = int(self.transfer is not None and self.transfer.error and not self.fabric_reset)
         self.hrdata = self.read(self.transfer.offset) if self.transfer and not self.transfer.write else 0
diff --git a/tests/test_ownership.py b/tests/test_ownership.py
index 7e506af..efa81cb 100644
--- a/tests/test_ownership.py
+++ b/tests/test_ownership.py
@@ -317,8 +317,13 @@ def test_drop_in_the_cycle_of_a_clear_sets_its_bit_and_tag():
     assert flags.error_tag() == 0x14321
 
 
-def test_dropped_count_wraps():
+def test_dropped_count_holds_at_0xffff():
     flags = ErrorFlags()
-    flags.dropped = 0xFFFF
-    flags.update(ERROR_EMPTY, 0x8000)
-    assert flags.dropped == 0
+    for _ in range(65538):
+        flags.update(ERROR_EMPTY, 0x8000)
+    assert flags.dropped == 0xFFFF
+
+    # The flags and the tag still follow each drop
+    flags.update(clear=0xF)
+    flags.update(ERROR_TILE, 0x1234)
+    assert (flags.error, flags.error_tag(), flags.dropped) == (ERROR_TILE, 0x11234, 0xFFFF)
diff --git a/tests/test_registers.py b/tests/test_registers.py
index 54938bf..2354603 100644
--- a/tests/test_registers.py
+++ b/tests/test_registers.py
@@ -1,9 +1,11 @@
 # AHB-Lite registers and the fabric reset
 
-from model.registers import (CTRL_RESET, HSIZE_WORD, OFFSET_ABORT, OFFSET_CTRL, OFFSET_DROPPED,
-                             OFFSET_ERROR, OFFSET_ERROR_TAG, OFFSET_ID, OFFSET_STATUS,
+from model.registers import (CTRL_RESET, HSIZE_WORD, OFFSET_ABORT, OFFSET_CTRL, OFFSET_DRAINED,
+                             OFFSET_DROPPED, OFFSET_ERROR, OFFSET_ERROR_TAG, OFFSET_ID, OFFSET_STATUS,
                              STATUS_SYNC_BUSY, AhbRegisters)
 
+READ_ONLY = [OFFSET_ID, OFFSET_STATUS, OFFSET_ERROR_TAG, OFFSET_DRAINED, OFFSET_DROPPED]
+
 TIMEOUT = 64
 
 
@@ -28,6 +30,34 @@ def transfer(registers, address, write=False, value=0, hsize=HSIZE_WORD, first_e
     return waits, error, data
 
 
+# Run transfers back to back, each address phase in the previous data phase,
+# and return each one's wait states and response
+def back_to_back(registers, transfers):
+    results = []
+    data = None
+    waits = error = 0
+    queued = list(transfers)
+    while queued or data is not None:
+        if data is not None:
+            waits += not registers.hreadyout
+            error |= registers.hresp
+        hready = registers.hreadyout
+        address = queued[0] if queued and hready else None
+        if address is not None:
+            offset, write, _ = address
+            registers.edge(hsel=1, haddr=offset, htrans=2, hwrite=int(write), hready=hready,
+                           hwdata=data[2] if data is not None else 0)
+        else:
+            registers.edge(hready=hready, hwdata=data[2] if data is not None else 0)
+        assert registers.edges < 1000, "transfers never ended"
+        if hready:
+            if data is not None:
+                results.append((waits, error))
+            data = queued.pop(0) if address is not None else None
+            waits = error = 0
+    return results
+
+
 def test_write_in_the_first_cycle_after_hresetn_rises_takes_effect():
     registers = AhbRegisters()
     for _ in range(3):
@@ -80,11 +110,44 @@ def test_bad_transfers_get_the_error_response():
     assert [name for _, name, _ in registers.commands] == ["ctrl"]
 
 
-def test_read_only_write_is_ignored():
+def test_read_only_write_gets_the_error_response():
     registers = AhbRegisters()
     settle(registers)
-    assert transfer(registers, OFFSET_ID, write=True, value=0)[:2] == (0, 0)
+    registers.core.dropped = 0xFFFF
+    for offset in READ_ONLY:
+        print(f"write of read-only offset {offset:03x}")
+        assert transfer(registers, offset, write=True, value=0)[:2] == (1, 1)
     assert transfer(registers, OFFSET_ID)[2] == 0x53525510
+    assert transfer(registers, OFFSET_DROPPED)[2] == 0xFFFF
+    assert [name for _, name, _ in registers.commands] == ["ctrl"]
+
+
+def test_read_only_write_behind_a_held_write_gets_its_own_error_response():
+    registers = AhbRegisters()
+    settle(registers)
+    results = back_to_back(registers, [(OFFSET_CTRL, True, 1), (OFFSET_CTRL, True, 3),
+                                       (OFFSET_DROPPED, True, 0), (OFFSET_CTRL, True, 2),
+                                       (OFFSET_STATUS, True, 0)])
+    print(f"wait states and responses: {results}")
+    assert results[0] == (0, 0)
+    assert results[1][0] > 0 and results[1][1] == 0
+    assert results[2] == (1, 1)
+    assert results[3][0] > 0 and results[3][1] == 0
+    assert results[4] == (1, 1)
+    settle(registers)
+    assert [(name, value) for _, name, value in registers.commands] == [
+        ("ctrl", CTRL_RESET), ("ctrl", 1), ("ctrl", 3), ("ctrl", 2)]
+
+
+def test_read_only_write_in_the_first_cycle_after_hresetn_waits_then_gets_error():
+    for offset in READ_ONLY:
+        registers = AhbRegisters()
+        for _ in range(3):
+            registers.edge(hresetn=0)
+        waits, error, _ = transfer(registers, offset, write=True, value=0xFFFF_FFFF)
+        print(f"offset {offset:03x}: ERROR after {waits} wait states")
+        assert waits >= 2 and error
+        assert registers.ctrl == CTRL_RESET
 
 
 def test_commands_reach_the_core_in_order():

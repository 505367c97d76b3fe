diff --git a/rtl/sru_ahb_regs.sv b/rtl/sru_ahb_regs.sv
index 46b1e91..d2a9aab 100644
--- a/rtl/sru_ahb_regs.sv
+++ b/rtl/sru_ahb_regs.sv
@@ -55,6 +55,7 @@ module sru_ahb_regs #(
 
   logic       address_valid;
   logic       address_error;
+  logic       address_read_only;
   logic       data_active;
   logic       data_write;
   logic       data_error;
@@ -73,6 +74,9 @@ module sru_ahb_regs #(
 
   assign address_valid = ahb_hsel & ahb_htrans[1];
   assign address_error = (ahb_hsize != SIZE_WORD) | (ahb_haddr[11:5] != 7'd0);
+  assign address_read_only = (ahb_haddr[4:2] == INDEX_ID) | (ahb_haddr[4:2] == INDEX_STATUS)
+                             | (ahb_haddr[4:2] == INDEX_ERROR_TAG) | (ahb_haddr[4:2] == INDEX_DRAINED)
+                             | (ahb_haddr[4:2] == INDEX_DROPPED);
 
   // Capture the address phase under hresetn itself
   // The fabric releases hresetn in step with hclk, so a transfer whose
@@ -88,10 +92,11 @@ module sru_ahb_regs #(
     end
   end
 
+  // Refuse a write to a read-only register as a bad transfer is refused
   always_ff @(posedge hclk) begin
     if (ahb_hready) begin
       data_write <= ahb_hwrite;
-      data_error <= address_error;
+      data_error <= address_error | (ahb_hwrite & address_read_only);
     end
   end
 
diff --git a/rtl/sru_ingress.sv b/rtl/sru_ingress.sv
index b30be9e..63cc703 100644
--- a/rtl/sru_ingress.sv
+++ b/rtl/sru_ingress.sv
@@ -522,10 +522,12 @@ module sru_ingress (
     error_tag <= head_tag;
   end
 
-  // count dropped beats
+  // count dropped beats, holding at 0xFFFF
+  // The count stops by closing its clock gate, so that a metal-only change
+  // leaves the adder and its register as they are.
   sru_clock_gate u_dropped_gate (
     .clk         (clk),
-    .enable      (drop || !rst_n),
+    .enable      ((drop && !(&dropped_count)) || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (dropped_clk)
   );

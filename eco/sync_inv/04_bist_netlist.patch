diff -ru a/tests/bist_netlist/bist_netlist_tb.sv b/tests/bist_netlist/bist_netlist_tb.sv
--- a/tests/bist_netlist/bist_netlist_tb.sv
+++ b/tests/bist_netlist/bist_netlist_tb.sv
@@ -162,19 +162,30 @@
     #100;
 
     read_register(ADDR_ID, value);
-    if (value !== 32'h5752_0201) begin
+    if (value !== 32'h5752_0301) begin
       $fatal(1, "FAIL ID reads %h, so the SPI port does not answer", value);
     end
 
+    // Active-low syncs, set during the sweep as the host does for such a
+    // panel. With no input raster both sync pins then sit high.
+    write_register(ADDR_CTRL, 32'h0000_0008);
+
     // Sweep after reset
     wait_status(READY, 1'b1, "READY after reset");
+    read_register(ADDR_CTRL, value);
+    if (value !== 32'h0000_0008) begin
+      fail($sformatf("CTRL reads %h after SYNC_INV was set", value));
+    end
+    if (VOUT_HSYNC !== 1'b1 || VOUT_VSYNC !== 1'b1) begin
+      fail($sformatf("VOUT_HSYNC %b VOUT_VSYNC %b with SYNC_INV set", VOUT_HSYNC, VOUT_VSYNC));
+    end
     read_register(ADDR_BIST_FAIL, value);
     if (value !== 32'd0) begin
       fail($sformatf("BIST_FAIL reads %h before any run", value));
     end
 
-    // March run
-    write_register(ADDR_CTRL, 32'h0000_0004);
+    // March run, keeping SYNC_INV by read-modify-write
+    write_register(ADDR_CTRL, 32'h0000_000C);
     start_time = $realtime;
     read_register(ADDR_STATUS, status);
     if (status[REFUSED] !== 1'b0) begin
@@ -222,6 +233,13 @@
     if (FAULT_N !== !status[BIST_ERROR]) begin
       fail($sformatf("FAULT_N is %b with BIST_ERROR %b", FAULT_N, status[BIST_ERROR]));
     end
+    read_register(ADDR_CTRL, value);
+    if (value !== 32'h0000_0008) begin
+      fail($sformatf("CTRL reads %h after the run, so SYNC_INV was not kept", value));
+    end
+    if (VOUT_HSYNC !== 1'b1 || VOUT_VSYNC !== 1'b1) begin
+      fail($sformatf("VOUT_HSYNC %b VOUT_VSYNC %b after the run with SYNC_INV set", VOUT_HSYNC, VOUT_VSYNC));
+    end
 
     if (errors == 0 && stuck_macro >= 0) begin
       $display("%s stuck: BIST_FAIL 0x%03h, bit %0d alone, %0d cycles", macro_name(stuck_macro),

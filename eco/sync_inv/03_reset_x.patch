--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -177,6 +177,7 @@
   // ----------------------------------------------------------------------------
 
   logic [31:0] value;
+  int          hsync_lows;
 
   initial begin
     $timeformat(-9, 1, " ns", 0);
@@ -222,7 +223,7 @@
 
     // First access after reset
     read_register(7'h00, value);
-    if (value !== 32'h5752_0201) begin
+    if (value !== 32'h5752_0301) begin
       fail($sformatf("ID reads %h as the first frame after reset", value));
     end
 
@@ -245,6 +246,42 @@
     if (hsync_rises == 0) begin
       fail("VOUT_HSYNC never followed VIN_HSYNC after reset");
     end
+
+    // Active-low syncs. Over one line VOUT_HSYNC is low for its 8-cycle
+    // pulse alone and VOUT_VSYNC stays high.
+    write_register(7'h01, 32'h0000_0008);
+    read_register(7'h01, value);
+    if (value !== 32'h0000_0008) begin
+      fail($sformatf("CTRL reads %h after SYNC_INV is set", value));
+    end
+    hsync_lows = 0;
+    repeat (LINE_CYCLES) begin
+      @(negedge pclk_in);
+      if (VOUT_HSYNC === 1'b0) begin
+        hsync_lows++;
+      end
+      if (VOUT_VSYNC !== 1'b1) begin
+        fail($sformatf("VOUT_VSYNC is %b with SYNC_INV set", VOUT_VSYNC));
+      end
+    end
+    if (hsync_lows != 8) begin
+      fail($sformatf("VOUT_HSYNC is low for %0d cycles of a line with SYNC_INV set, expected 8", hsync_lows));
+    end
+
+    // RST_N takes both sync pins low at once and clears SYNC_INV
+    @(negedge pclk_in);
+    #2;
+    rst_n    = 1'b0;
+    in_reset = 1'b1;
+    #300;
+    rst_n    = 1'b1;
+    in_reset = 1'b0;
+    #60;
+    read_register(7'h01, value);
+    if (value !== 32'h0) begin
+      fail($sformatf("CTRL reads %h as the first frame after RST_N, expected 0", value));
+    end
+
     if (errors == 0) begin
       $display("PASS reset from X: no unknown control output, VOUT_HSYNC rises %0d", hsync_rises);
     end else begin

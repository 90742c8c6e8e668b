diff --git a/tests/reset_x/reset_x_tb.sv b/tests/reset_x/reset_x_tb.sv
index a7a3a52..d5337fe 100644
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -222,19 +222,24 @@ module reset_x_tb;
 
     // First access after reset
     read_register(7'h00, value);
-    if (value !== 32'h5752_0001) begin
+    if (value !== 32'h5752_0101) begin
       fail($sformatf("ID reads %h as the first frame after reset", value));
     end
 
     // Every mapped register once the sweep is over
     #15000;
-    for (int address = 0; address <= 9; address++) begin
+    for (int address = 0; address <= 10; address++) begin
       read_register(address[6:0], value);
       $display("register 0x%02h reads %h", address, value);
       if ($isunknown(value)) begin
         fail($sformatf("register 0x%02h reads %b after reset", address, value));
       end
     end
+
+    // No VIN_VSYNC has come, so no output frame has been counted
+    if (value !== 32'h0) begin
+      fail($sformatf("FRAME_COUNT reads %h after reset, expected 0", value));
+    end
     #(LINE_CYCLES * 2 * PCLK_HALF_NS);
 
     if (hsync_rises == 0) begin

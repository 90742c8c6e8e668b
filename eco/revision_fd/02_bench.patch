diff --git a/tb/dolerite_wrp_tb.sv b/tb/dolerite_wrp_tb.sv
index ba767fe..035d6db 100644
--- a/tb/dolerite_wrp_tb.sv
+++ b/tb/dolerite_wrp_tb.sv
@@ -53,7 +53,7 @@ module dolerite_wrp_tb;
   localparam int BIST_ERROR    = 12;
   localparam int REFUSED       = 16;
 
-  localparam logic [31:0] CHIP_ID = 32'h5752_0201;
+  localparam logic [31:0] CHIP_ID = 32'h5752_FD01;
 
   // ----------------------------------------------------------------------------
   // Pins

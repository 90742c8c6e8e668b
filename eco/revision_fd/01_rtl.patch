diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 638fe04..37aa80c 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -54,7 +54,7 @@ module reg_file (
   localparam logic [6:0] ADDR_FRAME_COUNT = 7'h0A;
 
   localparam logic [15:0] CHIP_PART       = 16'h5752;
-  localparam logic [7:0]  CHIP_REVISION   = 8'h02;
+  localparam logic [7:0]  CHIP_REVISION   = 8'hFD;
   localparam logic [7:0]  CHIP_DESIGN     = 8'h01;
   localparam logic [8:0]  MESH_LAST_WORD  = 9'd415;
 

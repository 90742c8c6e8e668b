diff --git a/tests/bist_netlist/bist_netlist_tb.sv b/tests/bist_netlist/bist_netlist_tb.sv
index d17e804..d1caa8b 100644
--- a/tests/bist_netlist/bist_netlist_tb.sv
+++ b/tests/bist_netlist/bist_netlist_tb.sv
@@ -156,7 +156,7 @@ module bist_netlist_tb;
     #100;
 
     read_register(ADDR_ID, value);
-    if (value !== 32'h5752_0001) begin
+    if (value !== 32'h5752_0101) begin
       $fatal(1, "FAIL ID reads %h, so the SPI port does not answer", value);
     end
 

diff --git a/tests/bist_netlist/bist_netlist_tb.sv b/tests/bist_netlist/bist_netlist_tb.sv
index e790fbf..94fc4be 100644
--- a/tests/bist_netlist/bist_netlist_tb.sv
+++ b/tests/bist_netlist/bist_netlist_tb.sv
@@ -162,7 +162,7 @@ module bist_netlist_tb;
     #100;
 
     read_register(ADDR_ID, value);
-    if (value !== 32'h5752_0201) begin
+    if (value !== 32'h5752_FD01) begin
       $fatal(1, "FAIL ID reads %h, so the SPI port does not answer", value);
     end
 

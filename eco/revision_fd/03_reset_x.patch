diff --git a/tests/reset_x/reset_x_tb.sv b/tests/reset_x/reset_x_tb.sv
index 391e3f0..18c56de 100644
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -222,7 +222,7 @@ module reset_x_tb;
 
     // First access after reset
     read_register(7'h00, value);
-    if (value !== 32'h5752_0201) begin
+    if (value !== 32'h5752_FD01) begin
       fail($sformatf("ID reads %h as the first frame after reset", value));
     end
 

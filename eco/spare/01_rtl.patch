diff --git a/design.json b/design.json
index 385b07c..a1fa1f1 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,8 @@
     "rtl/normalizer.sv",
     "rtl/vout_timing.sv",
     "rtl/spi_slave.sv",
+    "rtl/spare_cluster.sv",
+    "rtl/metal_revision.sv",
     "rtl/reg_file.sv",
     "rtl/mbist_ctrl.sv",
     "rtl/wrp_core.sv",
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
new file mode 100644
index 0000000..8a30874
--- /dev/null
+++ b/rtl/metal_revision.sv
@@ -0,0 +1,26 @@
+// ==============================================================================
+// metal_revision.sv
+// REVISION field set by metal alone
+// ==============================================================================
+
+// Each bit has a tie cell of either value, side by side. The one that drives
+// the bit gives the revision, so a metal change that swaps the two sets any
+// revision without a new base layer. The keeps hold the tie that drives
+// nothing.
+module metal_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    (* keep *) logic high;
+    (* keep *) logic low;
+
+    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
+    (* keep *) sg13g2_tielo u_low  (.L_LO(low));
+
+    assign revision[bit_index] = REVISION[bit_index] ? high : low;
+  end
+
+endmodule
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 31a36e0..638fe04 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -53,9 +53,24 @@ module reg_file (
   localparam logic [6:0] ADDR_DROP_COUNT  = 7'h09;
   localparam logic [6:0] ADDR_FRAME_COUNT = 7'h0A;
 
-  localparam logic [31:0] CHIP_ID         = 32'h5752_0101;
+  localparam logic [15:0] CHIP_PART       = 16'h5752;
+  localparam logic [7:0]  CHIP_REVISION   = 8'h02;
+  localparam logic [7:0]  CHIP_DESIGN     = 8'h01;
   localparam logic [8:0]  MESH_LAST_WORD  = 9'd415;
 
+  // ----------------------------------------------------------------------------
+  // Revision
+  // ----------------------------------------------------------------------------
+
+  // The read mux takes REVISION from tie cells, so that metal alone can change it.
+  (* keep *) logic [7:0] revision;
+
+  metal_revision #(
+    .REVISION (CHIP_REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // ----------------------------------------------------------------------------
   // Request crossing
   // ----------------------------------------------------------------------------
@@ -386,7 +401,7 @@ module reg_file (
 
   always_comb begin
     case (cmd_addr_q)
-      ADDR_ID:          read_word = CHIP_ID;
+      ADDR_ID:          read_word = {CHIP_PART, revision, CHIP_DESIGN};
       ADDR_CTRL:        read_word = {31'd0, warp_en_q};
       ADDR_STATUS:      read_word = status_word;
       ADDR_FAULT_MASK:  read_word = {19'd0, fault_mask_q, 8'd0};
diff --git a/rtl/spare_cluster.sv b/rtl/spare_cluster.sv
new file mode 100644
index 0000000..97a6ef9
--- /dev/null
+++ b/rtl/spare_cluster.sv
@@ -0,0 +1,59 @@
+// ==============================================================================
+// spare_cluster.sv
+// Spare cells for metal-only ECOs
+// ==============================================================================
+
+// Every input is tied and every output is left open. The flip-flop enters as
+// the plain cell that the scan swap replaces, so that it joins scan enable and
+// a chain like any register, and it sits on the clock of its domain.
+module spare_cluster (
+  input logic clk
+);
+
+  logic tie_high;
+  logic tie_low_a;
+  logic tie_low_b;
+
+  // Ties, at most eight loads each
+  (* keep *) sg13g2_tiehi u_tie_high  (.L_HI(tie_high));
+  (* keep *) sg13g2_tielo u_tie_low_a (.L_LO(tie_low_a));
+  (* keep *) sg13g2_tielo u_tie_low_b (.L_LO(tie_low_b));
+
+  // Register bit
+  (* keep *) sg13g2_dfrbp_1 u_flop (
+    .CLK     (clk),
+    .D       (tie_low_a),
+    .RESET_B (tie_high),
+    .Q       (),
+    .Q_N     ()
+  );
+
+  (* keep *) sg13g2_mux2_1 u_mux (
+    .A0 (tie_low_a),
+    .A1 (tie_low_a),
+    .S  (tie_low_a),
+    .X  ()
+  );
+
+  // Gates
+  (* keep *) sg13g2_nand2_1 u_nand (.A(tie_low_a), .B(tie_low_a), .Y());
+  (* keep *) sg13g2_nor2_1  u_nor  (.A(tie_high), .B(tie_high), .Y());
+  (* keep *) sg13g2_xor2_1  u_xor  (.A(tie_low_b), .B(tie_low_b), .X());
+
+  (* keep *) sg13g2_a21oi_1 u_aoi (
+    .A1 (tie_low_b),
+    .A2 (tie_low_b),
+    .B1 (tie_low_b),
+    .Y  ()
+  );
+
+  (* keep *) sg13g2_o21ai_1 u_oai (
+    .A1 (tie_high),
+    .A2 (tie_high),
+    .B1 (tie_high),
+    .Y  ()
+  );
+
+  (* keep *) sg13g2_inv_1 u_inv (.A(tie_low_b), .Y());
+
+endmodule
diff --git a/rtl/wrp_core.sv b/rtl/wrp_core.sv
index 744ed13..304e44b 100644
--- a/rtl/wrp_core.sv
+++ b/rtl/wrp_core.sv
@@ -661,4 +661,23 @@ module wrp_core #(
   assign vout_rgb[23:8] = vout_rgb_video[23:8];
   assign vout_rgb[7:0]  = test_mode ? scan_out : vout_rgb_video[7:0];
 
+  // ----------------------------------------------------------------------------
+  // Spare cells
+  // ----------------------------------------------------------------------------
+
+  // Each cluster's flip-flop is clocked by the domain around it. The layout
+  // places the clusters on their grid and the video and SPI clusters beside
+  // their logic.
+  localparam int SPARE_CORE_CLUSTERS = 47;
+
+  spare_cluster u_spare_video_in_0  (.clk(pclk));
+  spare_cluster u_spare_video_in_1  (.clk(pclk));
+  spare_cluster u_spare_video_out_0 (.clk(pclk));
+  spare_cluster u_spare_video_out_1 (.clk(pclk));
+  spare_cluster u_spare_spi         (.clk(sck_clk));
+
+  for (genvar cluster = 0; cluster < SPARE_CORE_CLUSTERS; cluster++) begin : g_spare_core
+    spare_cluster u_spare (.clk(core_clk));
+  end
+
 endmodule

diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 638fe04..2c075e0 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -34,7 +34,8 @@ module reg_file (
   input  logic [8:0]  bist_fail,
   input  logic [15:0] bist_cycles,
   input  logic        frame_toggle,
-  output logic        fault_n
+  output logic        fault_n,
+  output logic        sync_inv
 );
 
   // ----------------------------------------------------------------------------
@@ -54,7 +55,7 @@ module reg_file (
   localparam logic [6:0] ADDR_FRAME_COUNT = 7'h0A;
 
   localparam logic [15:0] CHIP_PART       = 16'h5752;
-  localparam logic [7:0]  CHIP_REVISION   = 8'h02;
+  localparam logic [7:0]  CHIP_REVISION   = 8'h03;
   localparam logic [7:0]  CHIP_DESIGN     = 8'h01;
   localparam logic [8:0]  MESH_LAST_WORD  = 9'd415;
 
@@ -174,6 +175,22 @@ module reg_file (
 
   assign warp_en = warp_en_q;
 
+  // Every CTRL write loads SYNC_INV, also one whose other fields are refused.
+  logic sync_inv_q;
+  logic sync_inv_next;
+
+  assign sync_inv_next = write_ctrl ? cmd_data_q[3] : sync_inv_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_inv_q <= 1'b0;
+    end else begin
+      sync_inv_q <= sync_inv_next;
+    end
+  end
+
+  assign sync_inv = sync_inv_q;
+
   logic bist_start_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -402,7 +419,7 @@ module reg_file (
   always_comb begin
     case (cmd_addr_q)
       ADDR_ID:          read_word = {CHIP_PART, revision, CHIP_DESIGN};
-      ADDR_CTRL:        read_word = {31'd0, warp_en_q};
+      ADDR_CTRL:        read_word = {28'd0, sync_inv_q, 2'd0, warp_en_q};
       ADDR_STATUS:      read_word = status_word;
       ADDR_FAULT_MASK:  read_word = {19'd0, fault_mask_q, 8'd0};
       ADDR_MESH_ADDR:   read_word = {23'd0, mesh_addr_q};
diff --git a/rtl/spare_cluster.sv b/rtl/spare_cluster.sv
index 97a6ef9..65e0b33 100644
--- a/rtl/spare_cluster.sv
+++ b/rtl/spare_cluster.sv
@@ -5,8 +5,20 @@
 
 // Every input is tied and every output is left open. The flip-flop enters as
 // the plain cell that the scan swap replaces, so that it joins scan enable and
-// a chain like any register, and it sits on the clock of its domain.
-module spare_cluster (
+// a chain like any register, and it sits on the clock of its domain. A cell
+// that a metal ECO has taken into function is marked used and loses its keep,
+// so that synthesis drops it and the netlist holds the cells of the ECO's
+// layout under their own names.
+module spare_cluster #(
+  parameter bit USED_FLOP = 1'b0,
+  parameter bit USED_MUX  = 1'b0,
+  parameter bit USED_NAND = 1'b0,
+  parameter bit USED_NOR  = 1'b0,
+  parameter bit USED_XOR  = 1'b0,
+  parameter bit USED_AOI  = 1'b0,
+  parameter bit USED_OAI  = 1'b0,
+  parameter bit USED_INV  = 1'b0
+) (
   input logic clk
 );
 
@@ -20,7 +32,7 @@ module spare_cluster (
   (* keep *) sg13g2_tielo u_tie_low_b (.L_LO(tie_low_b));
 
   // Register bit
-  (* keep *) sg13g2_dfrbp_1 u_flop (
+  (* keep = !USED_FLOP *) sg13g2_dfrbp_1 u_flop (
     .CLK     (clk),
     .D       (tie_low_a),
     .RESET_B (tie_high),
@@ -28,7 +40,7 @@ module spare_cluster (
     .Q_N     ()
   );
 
-  (* keep *) sg13g2_mux2_1 u_mux (
+  (* keep = !USED_MUX *) sg13g2_mux2_1 u_mux (
     .A0 (tie_low_a),
     .A1 (tie_low_a),
     .S  (tie_low_a),
@@ -36,24 +48,24 @@ module spare_cluster (
   );
 
   // Gates
-  (* keep *) sg13g2_nand2_1 u_nand (.A(tie_low_a), .B(tie_low_a), .Y());
-  (* keep *) sg13g2_nor2_1  u_nor  (.A(tie_high), .B(tie_high), .Y());
-  (* keep *) sg13g2_xor2_1  u_xor  (.A(tie_low_b), .B(tie_low_b), .X());
+  (* keep = !USED_NAND *) sg13g2_nand2_1 u_nand (.A(tie_low_a), .B(tie_low_a), .Y());
+  (* keep = !USED_NOR *) sg13g2_nor2_1  u_nor  (.A(tie_high), .B(tie_high), .Y());
+  (* keep = !USED_XOR *) sg13g2_xor2_1  u_xor  (.A(tie_low_b), .B(tie_low_b), .X());
 
-  (* keep *) sg13g2_a21oi_1 u_aoi (
+  (* keep = !USED_AOI *) sg13g2_a21oi_1 u_aoi (
     .A1 (tie_low_b),
     .A2 (tie_low_b),
     .B1 (tie_low_b),
     .Y  ()
   );
 
-  (* keep *) sg13g2_o21ai_1 u_oai (
+  (* keep = !USED_OAI *) sg13g2_o21ai_1 u_oai (
     .A1 (tie_high),
     .A2 (tie_high),
     .B1 (tie_high),
     .Y  ()
   );
 
-  (* keep *) sg13g2_inv_1 u_inv (.A(tie_low_b), .Y());
+  (* keep = !USED_INV *) sg13g2_inv_1 u_inv (.A(tie_low_b), .Y());
 
 endmodule
diff --git a/rtl/wrp_core.sv b/rtl/wrp_core.sv
index 304e44b..9046ffd 100644
--- a/rtl/wrp_core.sv
+++ b/rtl/wrp_core.sv
@@ -144,6 +144,7 @@ module wrp_core #(
   logic [8:0]  bist_fail;
   logic [8:0]  bist_fail_result;
   logic [15:0] bist_cycles;
+  logic        sync_inv;
   logic        frame_toggle_sync;
 
   reg_file u_regs (
@@ -177,7 +178,8 @@ module wrp_core #(
     .bist_fail           (bist_fail_result),
     .bist_cycles         (bist_cycles),
     .frame_toggle        (frame_toggle_sync),
-    .fault_n             (fault_n)
+    .fault_n             (fault_n),
+    .sync_inv            (sync_inv)
   );
 
   // ----------------------------------------------------------------------------
@@ -556,6 +558,8 @@ module wrp_core #(
   logic        vsync_start;
   logic        underflow_toggle;
   logic [23:0] vout_rgb_video;
+  logic        vout_hsync_video;
+  logic        vout_vsync_video;
 
   async_fifo #(
     .WIDTH (25),
@@ -585,8 +589,8 @@ module wrp_core #(
     .fifo_empty       (out_empty),
     .fifo_word        (out_word),
     .fifo_pop         (out_pop),
-    .vout_hsync       (vout_hsync),
-    .vout_vsync       (vout_vsync),
+    .vout_hsync       (vout_hsync_video),
+    .vout_vsync       (vout_vsync_video),
     .vout_de          (vout_de),
     .vout_rgb         (vout_rgb_video),
     .pclk_out         (pclk_out),
@@ -594,6 +598,27 @@ module wrp_core #(
     .underflow_toggle (underflow_toggle)
   );
 
+  // ----------------------------------------------------------------------------
+  // Sync polarity
+  // ----------------------------------------------------------------------------
+
+  logic sync_inv_pclk;
+
+  // Only RST_N clears the two stages. A soft reset holds the output registers
+  // at 0 and leaves the stages, so that the pins stay at the panel's inactive
+  // level. The reset is released while SYNC_INV and both stages are 0.
+  sync_2ff u_sync_inv (
+    .clk   (pclk),
+    .rst_n (rst_core_n),
+    .d     (sync_inv),
+    .q     (sync_inv_pclk)
+  );
+
+  // VOUT_VSYNC's register holds its own level, so both syncs are inverted
+  // after their output registers.
+  assign vout_hsync = vout_hsync_video ^ sync_inv_pclk;
+  assign vout_vsync = vout_vsync_video ^ sync_inv_pclk;
+
   // ----------------------------------------------------------------------------
   // Frame toggle
   // ----------------------------------------------------------------------------
@@ -670,14 +695,43 @@ module wrp_core #(
   // their logic.
   localparam int SPARE_CORE_CLUSTERS = 47;
 
-  spare_cluster u_spare_video_in_0  (.clk(pclk));
-  spare_cluster u_spare_video_in_1  (.clk(pclk));
-  spare_cluster u_spare_video_out_0 (.clk(pclk));
-  spare_cluster u_spare_video_out_1 (.clk(pclk));
-  spare_cluster u_spare_spi         (.clk(sck_clk));
+  // The metal ECO of release 2.3 takes the SYNC_INV register and its load mux
+  // from the core cluster beside the register file, the read-back gates from
+  // the next core cluster east, and the synchronizer stages and sync XORs from
+  // the video output clusters.
+  localparam int SYNC_INV_CLUSTER  = 44;
+  localparam int READ_BACK_CLUSTER = 46;
+
+  spare_cluster u_spare_video_in_0 (.clk(pclk));
+  spare_cluster u_spare_video_in_1 (.clk(pclk));
+
+  spare_cluster #(
+    .USED_FLOP (1'b1),
+    .USED_XOR  (1'b1)
+  ) u_spare_video_out_0 (
+    .clk (pclk)
+  );
+
+  spare_cluster #(
+    .USED_FLOP (1'b1),
+    .USED_XOR  (1'b1)
+  ) u_spare_video_out_1 (
+    .clk (pclk)
+  );
+
+  spare_cluster u_spare_spi (.clk(sck_clk));
 
   for (genvar cluster = 0; cluster < SPARE_CORE_CLUSTERS; cluster++) begin : g_spare_core
-    spare_cluster u_spare (.clk(core_clk));
+    spare_cluster #(
+      .USED_FLOP (cluster == SYNC_INV_CLUSTER),
+      .USED_MUX  (cluster == SYNC_INV_CLUSTER),
+      .USED_NAND (cluster == READ_BACK_CLUSTER),
+      .USED_NOR  (cluster == READ_BACK_CLUSTER),
+      .USED_AOI  (cluster == READ_BACK_CLUSTER),
+      .USED_INV  (cluster == READ_BACK_CLUSTER)
+    ) u_spare (
+      .clk (core_clk)
+    );
   end
 
 endmodule

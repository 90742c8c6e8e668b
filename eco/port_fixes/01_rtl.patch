diff --git a/design.json b/design.json
index 87f5b14..31d9f40 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/acc_bank.sv",
     "rtl/normalizer.sv",
     "rtl/vout_timing.sv",
+    "rtl/set_clear_flop.sv",
     "rtl/spi_slave.sv",
     "rtl/spare_cluster.sv",
     "rtl/metal_revision.sv",
diff --git a/rtl/mesh_interp.sv b/rtl/mesh_interp.sv
index 6935da1..2244f3b 100644
--- a/rtl/mesh_interp.sv
+++ b/rtl/mesh_interp.sv
@@ -487,7 +487,7 @@ module mesh_interp (
             token_valid      = warped;
             token_pixel      = warped;
             token_line_index = next_row;
-            count_drop       = (mode_q == MODE_IGNORED);
+            count_drop       = clearing || (mode_q == MODE_IGNORED);
           end else if (!(fetch_valid_q && (fetch_row_q == next_row[8:0])) && (fetch_flight_q == 2'd0) && !column_sent_q) begin
             fetch_restart = 1'b1;
           end
@@ -504,7 +504,7 @@ module mesh_interp (
             token_valid      = warped;
             token_pixel      = warped;
             token_line_index = line_q;
-            count_drop       = (mode_q == MODE_IGNORED);
+            count_drop       = clearing || (mode_q == MODE_IGNORED);
             if (x_q == LAST_X) begin
               token_line_end = warped;
               line_done      = 1'b1;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 2c075e0..9df5b70 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -258,10 +258,12 @@ module reg_file (
 
   assign mesh_write_done = mesh_pending_q && mesh_wr_ready;
 
-  // A load counts as complete only when it started at word 0 and ran through word
-  // 415 with no other MESH_ADDR write and no refused word in between. The
-  // interpolator takes a write within a few cycles, far inside one SPI frame, so a
-  // write is never pending when the next one lands.
+  // A load starts with a MESH_ADDR write of 0 and is complete when its words have
+  // landed in order through word 415. A MESH_ADDR write of the address that it
+  // already holds and a refused word leave the order as it was. Any other MESH_ADDR
+  // write and a BIST start end the load. The interpolator takes a write within a
+  // few cycles, far inside one SPI frame, so a write is never pending when the next
+  // one lands.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mesh_addr_q     <= 9'd0;
@@ -272,13 +274,17 @@ module reg_file (
       mesh_valid_q    <= 1'b0;
     end else begin
       if (write_mesh_addr) begin
-        mesh_addr_q     <= cmd_data_q[8:0];
-        mesh_in_order_q <= (cmd_data_q[8:0] == 9'd0);
+        mesh_addr_q <= cmd_data_q[8:0];
+        if (cmd_data_q[8:0] == 9'd0) begin
+          mesh_in_order_q <= 1'b1;
+        end else if (cmd_data_q[8:0] != mesh_addr_q) begin
+          mesh_in_order_q <= 1'b0;
+        end
       end else if (mesh_accept) begin
         mesh_addr_q    <= mesh_addr_q + 9'd1;
         mesh_wr_addr_q <= mesh_addr_q;
         mesh_wr_data_q <= cmd_data_q;
-      end else if (write_mesh_data || bist_accept) begin
+      end else if (bist_accept) begin
         mesh_in_order_q <= 1'b0;
       end
 
diff --git a/rtl/set_clear_flop.sv b/rtl/set_clear_flop.sv
new file mode 100644
index 0000000..a4e0666
--- /dev/null
+++ b/rtl/set_clear_flop.sv
@@ -0,0 +1,29 @@
+// ==============================================================================
+// set_clear_flop.sv
+// Register with asynchronous set and clear
+// ==============================================================================
+
+// The kit has an asynchronous set only on its scan flip-flop, so the cell is
+// placed here and joins a chain like the swapped registers. Its data and scan
+// inputs take its own output until the stitch puts it on a chain. Set and
+// clear must never be low together.
+module set_clear_flop (
+  input  logic clk,
+  input  logic set_n,
+  input  logic clear_n,
+  input  logic scan_en,
+  output logic q
+);
+
+  sg13g2_sdfbbp_1 u_cell (
+    .CLK     (clk),
+    .D       (q),
+    .SCD     (q),
+    .SCE     (scan_en),
+    .SET_B   (set_n),
+    .RESET_B (clear_n),
+    .Q       (q),
+    .Q_N     ()
+  );
+
+endmodule
diff --git a/rtl/spi_slave.sv b/rtl/spi_slave.sv
index da679d7..a179474 100644
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -7,6 +7,7 @@ module spi_slave (
   input  logic        sck,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        cs_n,
   input  logic        mosi,
   output logic        miso,
@@ -25,9 +26,27 @@ module spi_slave (
   // SCK is stopped between frames, so a synchronizer could not release in time for
   // the first edge. The framing logic is held while the slave is deselected and is
   // released by SPI_CS_N itself. Scan needs it released by RST_N alone.
+  //
+  // A frame that is in progress when RST_N rises must write nothing, so after
+  // RST_N the framing logic is also held by the arm register until SPI_CS_N has
+  // been high. The register is set by SPI_CS_N high and cleared by RST_N, both
+  // asynchronously, and holds its value on SCK. Only the next SPI_CS_N fall then
+  // releases the frame.
+  logic arm_set_n;
+  logic frame_armed;
   logic frame_rst_n;
 
-  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~cs_n);
+  assign arm_set_n = ~(cs_n & rst_n & ~test_mode);
+
+  set_clear_flop u_frame_arm (
+    .clk     (sck),
+    .set_n   (arm_set_n),
+    .clear_n (rst_n),
+    .scan_en (scan_en),
+    .q       (frame_armed)
+  );
+
+  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~cs_n & frame_armed);
 
   // ----------------------------------------------------------------------------
   // Receive and transmit shift
@@ -72,7 +91,9 @@ module spi_slave (
 
   // These registers keep their value across frames, so that the core can sample them
   // after SPI_CS_N has risen. The read holding register in the core is stable long
-  // before edge 16, so its value is taken here without a synchronizer.
+  // before edge 16, so its value is taken here without a synchronizer. While the
+  // framing logic is held no edge is counted, so they also keep their value when
+  // RST_N rises with SCK running.
   always_ff @(posedge sck or negedge rst_n) begin
     if (!rst_n) begin
       req_toggle <= 1'b0;
diff --git a/rtl/vin_capture.sv b/rtl/vin_capture.sv
index 92352b1..94adfe6 100644
--- a/rtl/vin_capture.sv
+++ b/rtl/vin_capture.sv
@@ -93,6 +93,8 @@ module vin_capture (
   logic [9:0] pixel_count_q;
   logic       line_taken_q;
 
+  logic       last_row_end;
+  logic       rows_done;
   logic       vsync_early;
   logic       row_extra;
   logic       line_length_bad;
@@ -103,6 +105,13 @@ module vin_capture (
   // A VSYNC that starts a frame clears the row count in the same cycle, so a DE
   // edge beside it counts as row 0 of the new frame.
   assign rows_before     = vsync_rise ? 9'd0 : row_count_q;
+
+  // Row 479 can end in the cycle in which VSYNC rises. The VSYNC clear wins then,
+  // or every line of the new frame would push a blanking marker. A line start in
+  // the cycle of row 479's DE fall is the first blank line.
+  assign last_row_end    = de_fall && line_taken_q && (row_count_q == FRAME_ROWS) && !vsync_rise;
+  assign rows_done       = rows_done_q || last_row_end;
+
   assign vsync_early     = vsync_rise && frame_seen_q && !(rows_done_q && (blank_lines_q >= MIN_BLANK));
   assign row_start       = de_rise && (frame_seen_q || vsync_rise);
   assign row_extra       = row_start && (rows_before == FRAME_ROWS);
@@ -123,7 +132,7 @@ module vin_capture (
         row_count_q   <= 9'd0;
         rows_done_q   <= 1'b0;
         blank_lines_q <= 4'd0;
-      end else if (hsync_rise && rows_done_q && (blank_lines_q != 4'hf)) begin
+      end else if (hsync_rise && rows_done && (blank_lines_q != 4'hf)) begin
         blank_lines_q <= blank_lines_q + 4'd1;
       end
 
@@ -137,13 +146,11 @@ module vin_capture (
         pixel_count_q <= pixel_count_q + 10'd1;
       end
 
-      // Row 479 can end in the cycle in which VSYNC rises. The VSYNC clear wins
-      // then, or every line of the new frame would push a blanking marker.
       if (de_fall && line_taken_q) begin
         line_taken_q <= 1'b0;
-        if ((row_count_q == FRAME_ROWS) && !vsync_rise) begin
-          rows_done_q <= 1'b1;
-        end
+      end
+      if (last_row_end) begin
+        rows_done_q <= 1'b1;
       end
     end
   end
@@ -189,7 +196,7 @@ module vin_capture (
     end else if (pixel_word) begin
       word_valid = 1'b1;
       word_kind  = carry_valid ? carry_kind : KIND_PIXEL;
-    end else if (hsync_rise && rows_done_q && !vsync_rise) begin
+    end else if (hsync_rise && rows_done && !vsync_rise) begin
       word_valid = 1'b1;
       word_kind  = KIND_MARKER;
     end
diff --git a/rtl/wrp_core.sv b/rtl/wrp_core.sv
index 9046ffd..9469855 100644
--- a/rtl/wrp_core.sv
+++ b/rtl/wrp_core.sv
@@ -107,6 +107,7 @@ module wrp_core #(
     .sck        (sck_clk),
     .rst_n      (rst_n),
     .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .cs_n       (spi_cs_n),
     .mosi       (spi_mosi),
     .miso       (spi_miso),
@@ -695,43 +696,14 @@ module wrp_core #(
   // their logic.
   localparam int SPARE_CORE_CLUSTERS = 47;
 
-  // The metal ECO of release 2.3 takes the SYNC_INV register and its load mux
-  // from the core cluster beside the register file, the read-back gates from
-  // the next core cluster east, and the synchronizer stages and sync XORs from
-  // the video output clusters.
-  localparam int SYNC_INV_CLUSTER  = 44;
-  localparam int READ_BACK_CLUSTER = 46;
-
-  spare_cluster u_spare_video_in_0 (.clk(pclk));
-  spare_cluster u_spare_video_in_1 (.clk(pclk));
-
-  spare_cluster #(
-    .USED_FLOP (1'b1),
-    .USED_XOR  (1'b1)
-  ) u_spare_video_out_0 (
-    .clk (pclk)
-  );
-
-  spare_cluster #(
-    .USED_FLOP (1'b1),
-    .USED_XOR  (1'b1)
-  ) u_spare_video_out_1 (
-    .clk (pclk)
-  );
-
-  spare_cluster u_spare_spi (.clk(sck_clk));
+  spare_cluster u_spare_video_in_0  (.clk(pclk));
+  spare_cluster u_spare_video_in_1  (.clk(pclk));
+  spare_cluster u_spare_video_out_0 (.clk(pclk));
+  spare_cluster u_spare_video_out_1 (.clk(pclk));
+  spare_cluster u_spare_spi         (.clk(sck_clk));
 
   for (genvar cluster = 0; cluster < SPARE_CORE_CLUSTERS; cluster++) begin : g_spare_core
-    spare_cluster #(
-      .USED_FLOP (cluster == SYNC_INV_CLUSTER),
-      .USED_MUX  (cluster == SYNC_INV_CLUSTER),
-      .USED_NAND (cluster == READ_BACK_CLUSTER),
-      .USED_NOR  (cluster == READ_BACK_CLUSTER),
-      .USED_AOI  (cluster == READ_BACK_CLUSTER),
-      .USED_INV  (cluster == READ_BACK_CLUSTER)
-    ) u_spare (
-      .clk (core_clk)
-    );
+    spare_cluster u_spare (.clk(core_clk));
   end
 
 endmodule

diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 0232780..31a36e0 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,6 +33,7 @@ module reg_file (
   input  logic        bist_done,
   input  logic [8:0]  bist_fail,
   input  logic [15:0] bist_cycles,
+  input  logic        frame_toggle,
   output logic        fault_n
 );
 
@@ -50,8 +51,9 @@ module reg_file (
   localparam logic [6:0] ADDR_BIST_FAIL   = 7'h07;
   localparam logic [6:0] ADDR_BIST_CYCLES = 7'h08;
   localparam logic [6:0] ADDR_DROP_COUNT  = 7'h09;
+  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h0A;
 
-  localparam logic [31:0] CHIP_ID         = 32'h5752_0001;
+  localparam logic [31:0] CHIP_ID         = 32'h5752_0101;
   localparam logic [8:0]  MESH_LAST_WORD  = 9'd415;
 
   // ----------------------------------------------------------------------------
@@ -330,6 +332,34 @@ module reg_file (
 
   assign fault_n = fault_n_q;
 
+  // ----------------------------------------------------------------------------
+  // Frame count
+  // ----------------------------------------------------------------------------
+
+  logic        write_frame_count;
+  logic        frame_pulse;
+  logic        frame_seen_q;
+  logic [15:0] frame_count_q;
+
+  assign write_frame_count = cmd_valid_q && cmd_write_q && (cmd_addr_q == ADDR_FRAME_COUNT);
+  assign frame_pulse       = frame_toggle ^ frame_seen_q;
+
+  // The pulse drives the count enable with no register in between, to keep the
+  // increment within 40 ns of the pin. A write wins over an increment.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_seen_q  <= 1'b0;
+      frame_count_q <= 16'd0;
+    end else begin
+      frame_seen_q <= frame_toggle;
+      if (write_frame_count) begin
+        frame_count_q <= cmd_data_q[15:0];
+      end else if (frame_pulse) begin
+        frame_count_q <= frame_count_q + 16'd1;
+      end
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Read holding register
   // ----------------------------------------------------------------------------
@@ -365,6 +395,7 @@ module reg_file (
       ADDR_BIST_FAIL:   read_word = {23'd0, bist_fail};
       ADDR_BIST_CYCLES: read_word = {16'd0, bist_cycles};
       ADDR_DROP_COUNT:  read_word = {16'd0, drop_count_q};
+      ADDR_FRAME_COUNT: read_word = {16'd0, frame_count_q};
       default:          read_word = 32'd0;
     endcase
   end
diff --git a/rtl/vout_timing.sv b/rtl/vout_timing.sv
index 5d4d90b..5de9b53 100644
--- a/rtl/vout_timing.sv
+++ b/rtl/vout_timing.sv
@@ -23,6 +23,7 @@ module vout_timing (
   output logic [23:0] vout_rgb,
   output logic        pclk_out,
 
+  output logic        vsync_start,
   output logic        underflow_toggle
 );
 
@@ -334,6 +335,7 @@ module vout_timing (
 
   assign vout_hsync       = vout_hsync_q;
   assign vout_vsync       = vout_vsync_q;
+  assign vsync_start      = rise_fire && !vout_vsync_q;
   assign vout_de          = vout_de_q;
   assign vout_rgb         = vout_rgb_q;
   assign underflow_toggle = underflow_toggle_q;
diff --git a/rtl/wrp_core.sv b/rtl/wrp_core.sv
index e687466..744ed13 100644
--- a/rtl/wrp_core.sv
+++ b/rtl/wrp_core.sv
@@ -58,6 +58,7 @@ module wrp_core #(
   logic video_run;
   logic rst_video_n;
   logic rst_pclk_n;
+  logic rst_frame_n;
 
   reset_sync u_rst_core (
     .clk       (core_clk),
@@ -83,6 +84,15 @@ module wrp_core #(
     .rst_n_out (rst_pclk_n)
   );
 
+  // The frame toggle takes RST_N alone, because a soft reset would lose a pulse that
+  // has already started at the pin, or add one.
+  reset_sync u_rst_frame (
+    .clk       (pclk),
+    .rst_n_in  (rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (rst_frame_n)
+  );
+
   // ----------------------------------------------------------------------------
   // SPI port
   // ----------------------------------------------------------------------------
@@ -134,6 +144,7 @@ module wrp_core #(
   logic [8:0]  bist_fail;
   logic [8:0]  bist_fail_result;
   logic [15:0] bist_cycles;
+  logic        frame_toggle_sync;
 
   reg_file u_regs (
     .clk                 (core_clk),
@@ -165,6 +176,7 @@ module wrp_core #(
     .bist_done           (bist_done),
     .bist_fail           (bist_fail_result),
     .bist_cycles         (bist_cycles),
+    .frame_toggle        (frame_toggle_sync),
     .fault_n             (fault_n)
   );
 
@@ -541,6 +553,7 @@ module wrp_core #(
   logic [24:0] out_word;
   logic        out_empty;
   logic        out_ready;
+  logic        vsync_start;
   logic        underflow_toggle;
   logic [23:0] vout_rgb_video;
 
@@ -577,9 +590,32 @@ module wrp_core #(
     .vout_de          (vout_de),
     .vout_rgb         (vout_rgb_video),
     .pclk_out         (pclk_out),
+    .vsync_start      (vsync_start),
     .underflow_toggle (underflow_toggle)
   );
 
+  // ----------------------------------------------------------------------------
+  // Frame toggle
+  // ----------------------------------------------------------------------------
+
+  logic frame_toggle_q;
+
+  // Flips on the edge that sets VOUT_VSYNC
+  always_ff @(posedge pclk or negedge rst_frame_n) begin
+    if (!rst_frame_n) begin
+      frame_toggle_q <= 1'b0;
+    end else if (vsync_start) begin
+      frame_toggle_q <= !frame_toggle_q;
+    end
+  end
+
+  sync_2ff u_frame_sync (
+    .clk   (core_clk),
+    .rst_n (rst_core_n),
+    .d     (frame_toggle_q),
+    .q     (frame_toggle_sync)
+  );
+
   // ----------------------------------------------------------------------------
   // Status crossing
   // ----------------------------------------------------------------------------

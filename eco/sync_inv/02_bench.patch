--- a/design.json
+++ b/design.json
@@ -58,17 +58,17 @@
     "data": [],
     "plusargs": [
       "+test=workload",
+      "+test=workload +sync_inv=1",
       "+test=band_edges",
       "+test=compress",
       "+test=resets",
       "+test=fifo",
       "+test=bist",
-      "+test=bist_fault",
       "+test=guards",
       "+test=abort",
-      "+test=spi",
-      "+test=first_frame +pclk_ns=40",
-      "+test=scan_mode"
+      "+test=spi,scan_mode",
+      "+test=first_frame,bist_fault +pclk_ns=40",
+      "+test=sync_inv"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/dolerite_wrp_tb.sv
+++ b/tb/dolerite_wrp_tb.sv
@@ -53,7 +53,7 @@
   localparam int BIST_ERROR    = 12;
   localparam int REFUSED       = 16;
 
-  localparam logic [31:0] CHIP_ID = 32'h5752_0201;
+  localparam logic [31:0] CHIP_ID = 32'h5752_0301;
 
   // ----------------------------------------------------------------------------
   // Pins
@@ -196,13 +196,145 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Sync polarity
+  // ----------------------------------------------------------------------------
+
+  // A CTRL write lands within 100 ns after its SCK edge 48, and the sync pins
+  // take its SYNC_INV at the second or third PCLK_IN rise after that. Before
+  // the second rise after edge 48 only the old polarity is accepted, from the
+  // third rise after the latest landing only the new one, and in between the
+  // pins change once, both together. A second write before the first has
+  // settled leaves either polarity open until the second settles.
+  localparam real CTRL_LANDING_NS = 100.0;
+
+  bit      sync_polarity;
+  bit      polarity_pending;
+  bit      polarity_target;
+  bit      polarity_target_seen;
+  bit      polarity_loose;
+  realtime polarity_write_time;
+  int      rises_after_write;
+  int      rises_after_landing;
+
+  function automatic void ctrl_write_seen(logic [31:0] data);
+    ctrl_written(data);
+    if (polarity_pending) begin
+      polarity_loose = 1'b1;
+    end
+    if (polarity_pending || data[3] != sync_polarity) begin
+      polarity_pending     = 1'b1;
+      polarity_target      = data[3];
+      polarity_target_seen = 1'b0;
+      polarity_write_time  = $realtime;
+      rises_after_write    = 0;
+      rises_after_landing  = 0;
+    end
+  endfunction
+
+  function automatic void sync_polarity_reset();
+    ctrl_reset();
+    sync_polarity    = 1'b0;
+    polarity_pending = 1'b0;
+    polarity_loose   = 1'b0;
+  endfunction
+
+  // The change settles one rise after the last one allowed, so that a pin
+  // edge of the third rise still counts as a polarity change.
+  always @(posedge PCLK_IN) begin
+    if (polarity_pending) begin
+      if (rises_after_landing >= 3) begin
+        sync_polarity    = polarity_target;
+        polarity_pending = 1'b0;
+        polarity_loose   = 1'b0;
+      end else begin
+        if ($realtime > polarity_write_time) begin
+          rises_after_write++;
+        end
+        if ($realtime > polarity_write_time + CTRL_LANDING_NS) begin
+          rises_after_landing++;
+        end
+      end
+    end
+  end
+
+  function automatic bit polarity_allowed(bit observed);
+    if (!polarity_pending) begin
+      return observed == sync_polarity;
+    end
+    if (rises_after_landing >= 3) begin
+      return observed == polarity_target;
+    end
+    if (polarity_loose) begin
+      return 1'b1;
+    end
+    if (rises_after_write < 2) begin
+      return observed == sync_polarity;
+    end
+    return observed == polarity_target || !polarity_target_seen;
+  endfunction
+
+  // Compares a sync pin with the raster level that it carries
+  task automatic check_sync_pin(string name, logic pin, logic level, longint cycle);
+    bit observed;
+    bit wanted;
+    observed = pin ^ level;
+    wanted   = polarity_pending && (polarity_target_seen || rises_after_landing >= 3) ? polarity_target : sync_polarity;
+    if ($isunknown(pin) || !polarity_allowed(observed)) begin
+      fail($sformatf("%s is %b at PCLK cycle %0d, expected %b (level %b, SYNC_INV %b)", name, pin, cycle,
+                     sync_pin(level, wanted), level, wanted));
+    end else if (polarity_pending && !polarity_loose && !polarity_target_seen && observed == polarity_target) begin
+      polarity_target_seen = 1'b1;
+      $display("SYNC_INV %0d reaches %s at the PCLK_IN rise %0d after SCK edge 48", polarity_target, name,
+               rises_after_write);
+    end
+  endtask
+
+  // Both sync pins held at fixed levels, checked at every change. The gate
+  // simulation is two-state, so a pin left free is marked by a flag, not by X.
+  bit    sync_hold_on;
+  bit    sync_hold_hsync_free;
+  bit    sync_hold_hsync;
+  bit    sync_hold_vsync;
+  string sync_hold_what;
+
+  always @(VOUT_HSYNC, VOUT_VSYNC, sync_hold_on) begin
+    if (sync_hold_on && ((!sync_hold_hsync_free && VOUT_HSYNC !== sync_hold_hsync)
+                         || VOUT_VSYNC !== sync_hold_vsync)) begin
+      fail($sformatf("%s: VOUT_HSYNC %b VOUT_VSYNC %b, expected %s and %b", sync_hold_what, VOUT_HSYNC, VOUT_VSYNC,
+                     sync_hold_hsync_free ? "either" : (sync_hold_hsync ? "1" : "0"), sync_hold_vsync));
+    end
+  end
+
+  task automatic hold_sync_pins(bit hsync, bit vsync, real duration_ns, string what);
+    sync_hold_hsync_free = 1'b0;
+    sync_hold_hsync      = hsync;
+    sync_hold_vsync      = vsync;
+    sync_hold_what       = what;
+    sync_hold_on         = 1'b1;
+    #(duration_ns);
+    sync_hold_on         = 1'b0;
+  endtask
+
+  // VOUT_VSYNC alone held, with VOUT_HSYNC free to take either level
+  task automatic hold_vsync_pin(bit vsync, real duration_ns, string what);
+    sync_hold_hsync_free = 1'b1;
+    sync_hold_vsync      = vsync;
+    sync_hold_what       = what;
+    sync_hold_on         = 1'b1;
+    #(duration_ns);
+    sync_hold_on         = 1'b0;
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Frame count monitor
   // ----------------------------------------------------------------------------
 
   // Every complete FRAME_COUNT frame is decoded at the pins. A read must
   // include each VOUT_VSYNC rise at least 40 ns before its SCK edge 8 and no
   // rise 100 ns or more after that edge. A write is placed in the same window
-  // around its edge 48, and RST_N clears the count.
+  // around its edge 48, and RST_N clears the count. A rise is the start of the
+  // active level, which is a falling pin with SYNC_INV set. Pin edges while a
+  // SYNC_INV change settles are taken as that change.
   localparam real COUNT_INCLUDED_NS = 40.0;
   localparam real COUNT_EXCLUDED_NS = 100.0;
 
@@ -220,14 +352,15 @@
   realtime     spi_edge48_time;
   bit          spi_reset_seen;
 
-  always @(posedge VOUT_VSYNC) begin
-    if (RST_N === 1'b1 && TEST_MODE === 1'b0) begin
+  always @(VOUT_VSYNC) begin
+    if (RST_N === 1'b1 && TEST_MODE === 1'b0 && !polarity_pending && (VOUT_VSYNC ^ sync_polarity) === 1'b1) begin
       vsync_rises.push_back($realtime);
       vsync_rises_total++;
     end
   end
 
   always @(negedge RST_N) begin
+    sync_polarity_reset();
     vsync_rises.delete();
     count_base       = 16'h0;
     count_base_time  = $realtime;
@@ -255,6 +388,9 @@
       end
       if (spi_edges == 48) begin
         spi_edge48_time = $realtime;
+        if (!spi_reset_seen && RST_N === 1'b1 && spi_mosi_bits[47] == 1'b1 && spi_mosi_bits[46:40] == REG_CTRL) begin
+          ctrl_write_seen(spi_mosi_bits[31:0]);
+        end
       end
     end
   end
@@ -374,6 +510,15 @@
     end
   endtask
 
+  // CTRL writes keep SYNC_INV as last written
+  task automatic write_ctrl(logic [2:0] actions);
+    write_register(REG_CTRL, ctrl_write_word(actions));
+  endtask
+
+  task automatic expect_ctrl(bit warp_en, string what);
+    expect_register(REG_CTRL, 32'hffff_ffff, ctrl_read_word(warp_en), what);
+  endtask
+
   task automatic expect_frame_count(logic [15:0] value, string what);
     expect_register(REG_FRAME_COUNT, 32'hffff_ffff, {16'h0, value}, what);
   endtask
@@ -808,17 +953,15 @@
 
     if (now > SYNC_DELAY) begin
       sync_entry = history[(now - SYNC_DELAY) % HISTORY];
-      if (sync_entry.check_sync && VOUT_HSYNC !== sync_entry.hsync) begin
-        fail($sformatf("VOUT_HSYNC is %b at PCLK cycle %0d, expected %b", VOUT_HSYNC, now, sync_entry.hsync));
+      if (sync_entry.check_sync) begin
+        check_sync_pin("VOUT_HSYNC", VOUT_HSYNC, sync_entry.hsync, now);
       end
     end
 
     if (now > OUTPUT_DELAY * LINE_CYCLES + SYNC_DELAY) begin
       video_entry = history[(now - OUTPUT_DELAY * LINE_CYCLES - SYNC_DELAY) % HISTORY];
       if (video_entry.check_video) begin
-        if (VOUT_VSYNC !== video_entry.vsync) begin
-          fail($sformatf("VOUT_VSYNC is %b at PCLK cycle %0d, expected %b", VOUT_VSYNC, now, video_entry.vsync));
-        end
+        check_sync_pin("VOUT_VSYNC", VOUT_VSYNC, video_entry.vsync, now);
         if (VOUT_DE !== video_entry.de) begin
           fail($sformatf("VOUT_DE is %b at PCLK cycle %0d, expected %b (row %0d, column %0d)",
                          VOUT_DE, now, video_entry.de, video_entry.row, $signed(video_entry.column)));
@@ -877,8 +1020,8 @@
   endtask
 
   task automatic start_warp();
-    write_register(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'h7, 32'h1, "warp enable accepted");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b1, "warp enable accepted");
     expect_status(REFUSED, 1'b0, "warp enable not refused");
   endtask
 
@@ -909,11 +1052,12 @@
   task automatic run_bist(output logic [31:0] fail_bits, output logic [31:0] cycles);
     logic [31:0] status;
     $display("FIGURE bist_start_ns %0d", longint'($realtime));
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b100);
     read_register(REG_STATUS, status);
     if (status[BIST_BUSY] !== 1'b1 || status[READY] !== 1'b0 || status[BIST_DONE] !== 1'b0) begin
       fail($sformatf("BIST did not start: STATUS 0x%08h", status));
     end
+    expect_ctrl(1'b0, "CTRL during BIST");
     pause_video_clock();
     wait_status(BIST_DONE, 1'b1, 80, "BIST end");
     $display("FIGURE bist_end_ns %0d", longint'($realtime));
@@ -926,6 +1070,7 @@
     end
     wait_status(READY, 1'b1, 10, "ready after the BIST sweep");
     expect_status(SWEEP_BUSY, 1'b0, "sweep over after BIST");
+    expect_ctrl(1'b0, "CTRL after the BIST sweep");
     read_register(REG_BIST_FAIL, fail_bits);
     read_register(REG_BIST_CYCLES, cycles);
     $display("FIGURE bist_cycles %0d", cycles[15:0]);
@@ -1081,7 +1226,7 @@
     wait_line(1, 24);
     #(pclk_period * 300);
     fork
-      write_register(REG_CTRL, 32'h3);
+      write_ctrl(3'b011);
       begin
         #(sck_period * 48.1 - 1.0);
         stop_checks();
@@ -1089,7 +1234,7 @@
         expect_no_output(20);
       end
     join
-    expect_register(REG_CTRL, 32'h7, 32'h1, "first access after SOFT_RESET");
+    expect_ctrl(1'b1, "first access after SOFT_RESET");
     expect_frame_count(16'h1235, "SOFT_RESET after one output frame adds no count");
     expect_status(MESH_VALID, 1'b1, "mesh kept by SOFT_RESET");
     wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
@@ -1115,7 +1260,7 @@
     join
     expect_frame_count(16'h0, "first access after RST_N");
     expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "write cut by RST_N");
-    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
+    expect_ctrl(1'b0, "CTRL reset");
     expect_register(REG_LINE_LOAD, 32'hffff_ffff, 32'h0, "LINE_LOAD reset");
     expect_status(MESH_VALID, 1'b0, "mesh not valid after RST_N");
     wait_status(READY, 1'b1, 10, "ready after RST_N");
@@ -1131,7 +1276,7 @@
     // SOFT_RESET with the output VSYNC of frame 4 still queued. The pulse is
     // never sent, and frame 5 is the first frame after the reset.
     wait_line(4, 3);
-    soft_reset_at($realtime + 5000.0, 32'h2);
+    soft_reset_at($realtime + 5000.0, ctrl_write_word(3'b010));
     expect_frame_count(16'h1, "queued output VSYNC dropped by SOFT_RESET");
     wait_status(READY, 1'b1, 10, "ready after SOFT_RESET with a queued VSYNC");
     write_register(REG_STATUS, 32'h0000_0400);
@@ -1142,7 +1287,7 @@
     for (int trial = 0; trial < 3; trial++) begin
       wait_output_vsync(5 + trial, 5000.0, rise_time);
       rises_before = vsync_rises_total;
-      soft_reset_at(rise_time + SOFT_RESET_AFTER_VSYNC[trial], 32'h2);
+      soft_reset_at(rise_time + SOFT_RESET_AFTER_VSYNC[trial], ctrl_write_word(3'b010));
       $display("SOFT_RESET edge 48 at %0.0f ns from the output VSYNC of frame %0d, %0d rises at the pins",
                SOFT_RESET_AFTER_VSYNC[trial], 5 + trial, vsync_rises_total - rises_before);
       if (vsync_rises_total > rises_before) begin
@@ -1251,7 +1396,7 @@
 
     // RST_N stops a run and resets its results. PCLK_IN is stopped, and RST_N
     // still clears the count.
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b100);
     expect_status(BIST_BUSY, 1'b1, "second BIST run started");
     pclk_stopped = 1'b1;
     expect_no_output(16);
@@ -1305,7 +1450,7 @@
     #(200.0);
     RST_N = 1'b1;
     #(60.0);
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b100);
     read_register(REG_STATUS, data);
     if (data[SWEEP_BUSY] !== 1'b1 || data[READY] !== 1'b0) begin
       fail($sformatf("sweep after reset not seen: STATUS 0x%08h", data));
@@ -1322,13 +1467,13 @@
     // Requests during BIST
     mesh_typical();
     load_mesh();
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b100);
     read_register(REG_STATUS, data);
     if (data[BIST_BUSY] !== 1'b1 || data[READY] !== 1'b0) begin
       fail($sformatf("BIST did not start: STATUS 0x%08h", data));
     end
-    write_register(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'h7, 32'h0, "WARP_EN during BIST refused");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b0, "WARP_EN during BIST refused");
     expect_status(REFUSED, 1'b1, "WARP_EN during BIST flagged");
     write_register(REG_STATUS, 32'h0001_0000);
     write_register(REG_MESH_ADDR, 32'h0000_0005);
@@ -1336,11 +1481,11 @@
     expect_register(REG_MESH_ADDR, 32'h1ff, 32'h5, "mesh write during BIST refused");
     expect_status(REFUSED, 1'b1, "mesh write during BIST flagged");
     write_register(REG_STATUS, 32'h0001_0000);
-    write_register(REG_CTRL, 32'h2);
+    write_ctrl(3'b010);
     expect_status(REFUSED, 1'b1, "SOFT_RESET during BIST flagged");
     expect_status(BIST_BUSY, 1'b1, "BIST goes on after a refused SOFT_RESET");
     write_register(REG_STATUS, 32'h0001_0000);
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b100);
     expect_status(REFUSED, 1'b1, "BIST start during BIST flagged");
     write_register(REG_STATUS, 32'h0001_0000);
     write_register(REG_FAULT_MASK, 32'h0000_0400);
@@ -1359,15 +1504,15 @@
 
     // Warp enable needs a mesh after BIST
     write_register(REG_STATUS, 32'h0001_0000);
-    write_register(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'h7, 32'h0, "WARP_EN without a mesh refused");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b0, "WARP_EN without a mesh refused");
     expect_status(REFUSED, 1'b1, "WARP_EN without a mesh flagged");
     write_register(REG_STATUS, 32'h0001_0000);
     load_mesh();
     start_warp();
 
     // BIST start while the warp is enabled
-    write_register(REG_CTRL, 32'h5);
+    write_ctrl(3'b101);
     expect_status(REFUSED, 1'b1, "BIST start with WARP_EN refused");
     expect_status(BIST_BUSY, 1'b0, "no BIST while the warp is enabled");
     write_register(REG_STATUS, 32'h0001_0000);
@@ -1379,8 +1524,8 @@
     check_clean_status("after the frame behind BIST");
 
     // BIST start with WARP_EN cleared while the warped frame is still in progress
-    write_register(REG_CTRL, 32'h0);
-    write_register(REG_CTRL, 32'h4);
+    write_ctrl(3'b000);
+    write_ctrl(3'b100);
     read_register(REG_STATUS, data);
     if (data[REFUSED] !== 1'b1 || data[BIST_BUSY] !== 1'b0 || data[READY] !== 1'b1) begin
       fail($sformatf("BIST start during a warped frame not refused: STATUS 0x%08h", data));
@@ -1427,7 +1572,7 @@
     // was aborted. Writes come from 100 ns before to 40 ns after a rise in
     // steps of one core cycle, so that one meets the increment in its cycle.
     // Reads come from 100 ns before to 40 ns after a rise.
-    write_register(REG_CTRL, 32'h0);
+    write_ctrl(3'b000);
     for (int k = 0; k < TRAIN_WRITES + TRAIN_READS; k++) begin
       queue_frame(1'b0, 0, 53 + k, k < TRAIN_WRITES + TRAIN_READS - 1 ? 0 : -1);
     end
@@ -1506,7 +1651,7 @@
     wait_line(1, 14);
     wait_position(LINE_CYCLES - 200);
     fork
-      write_register(REG_CTRL, 32'h2);
+      write_ctrl(3'b010);
       begin
         #(sck_period * 48.1 - 1.0);
         stop_checks();
@@ -1524,7 +1669,7 @@
     // release, so the rows are sent without an output VSYNC, and the frame
     // does not count.
     wait_line(2, 14);
-    soft_reset_at($realtime + pclk_period * (0.5 + LINE_CYCLES + 8), 32'h2);
+    soft_reset_at($realtime + pclk_period * (0.5 + LINE_CYCLES + 8), ctrl_write_word(3'b010));
     frame_dropped       = 1'b0;
     frame_unchecked     = 1'b0;
     frame_without_vsync = 1'b1;
@@ -1579,15 +1724,17 @@
     expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0, "BIST_CYCLES is read only");
     write_register(REG_STATUS, 32'hffff_ffff);
     expect_register(REG_STATUS, 32'hffff_ffff, 32'h1, "STATUS state bits ignore writes");
-    write_register(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "WARP_EN refused without a mesh");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b0, "WARP_EN refused without a mesh");
     expect_register(REG_STATUS, 32'hffff_ffff, 32'h0001_0001, "REFUSED set");
     write_register(REG_STATUS, 32'h0000_0000);
     expect_status(REFUSED, 1'b1, "a 0 does not clear REFUSED");
     write_register(REG_STATUS, 32'h0001_0000);
     expect_register(REG_STATUS, 32'hffff_ffff, 32'h1, "REFUSED cleared by a 1");
     write_register(REG_CTRL, 32'hffff_fff8);
-    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL unused bits");
+    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0000_0008, "CTRL unused bits with SYNC_INV");
+    write_register(REG_CTRL, 32'hffff_fff0);
+    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL unused bits without SYNC_INV");
     write_register(REG_FRAME_COUNT, 32'hffff_ffff);
     expect_register(REG_FRAME_COUNT, 32'hffff_ffff, 32'h0000_ffff, "FRAME_COUNT width");
     write_register(REG_FRAME_COUNT, 32'hffff_0000);
@@ -1644,10 +1791,164 @@
     write_register(REG_MESH_ADDR, 32'h0000_0010);
     write_register(REG_MESH_DATA, mesh[16]);
     expect_status(MESH_VALID, 1'b1, "MESH_VALID kept by a partial write");
-    write_register(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'hffff_ffff, 32'h1, "WARP_EN accepted with a mesh");
-    write_register(REG_CTRL, 32'h0);
-    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "WARP_EN cleared");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b1, "WARP_EN accepted with a mesh");
+    write_ctrl(3'b000);
+    expect_ctrl(1'b0, "WARP_EN cleared");
+  endtask
+
+  // Power-up of an active-low panel, then SYNC_INV through writes, resets and
+  // frames. Frame 1 is warped and cut by SOFT_RESET, frame 2 is warped and cut
+  // by RST_N, and frames 3 and 4 are bypassed around a reset of the PCLK_IN
+  // side alone, with a BIST run in frame 4. Each polarity change is checked at
+  // both pins by the monitor.
+  task automatic run_sync_inv();
+    logic [31:0] data;
+    logic [31:0] fail_bits;
+    logic [31:0] cycles;
+    logic [31:0] unused;
+    realtime     rise_time;
+    realtime     edge_time;
+
+    TEST_MODE      = 1'b0;
+    SCAN_EN        = 1'b0;
+    RST_N          = 1'b0;
+    SPI_CS_N       = 1'b1;
+    SPI_MOSI       = 1'b0;
+    SCK            = 1'b0;
+    miso_pull      = 1'b0;
+    spi_check_miso = 1'b1;
+    #(100.0);
+    hold_sync_pins(1'b0, 1'b0, 150.0, "RST_N low at power-up");
+    RST_N = 1'b1;
+    sync_check_from = pclk_cycles + 16;
+
+    // The first frame after RST_N sets SYNC_INV with a SOFT_RESET that the
+    // sweep refuses
+    #(55.0);
+    write_register(REG_CTRL, 32'h0000_000a);
+    read_register(REG_STATUS, data);
+    if (data[READY] !== 1'b0 || data[REFUSED] !== 1'b1) begin
+      fail($sformatf("SOFT_RESET in the sweep after RST_N not refused: STATUS 0x%08h", data));
+    end
+    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0000_0008, "SYNC_INV loaded by a refused SOFT_RESET");
+    expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "ID with SYNC_INV set");
+    wait_status(READY, 1'b1, 10, "ready after RST_N");
+    write_register(REG_STATUS, 32'h0001_0000);
+
+    // WARP_EN without a mesh is refused, and bit 3 is still written
+    write_register(REG_CTRL, 32'h0000_0001);
+    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "SYNC_INV cleared by a refused WARP_EN write");
+    expect_status(REFUSED, 1'b1, "WARP_EN without a mesh refused");
+    write_register(REG_CTRL, 32'h0000_0009);
+    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0000_0008, "SYNC_INV set by a refused WARP_EN write");
+    write_register(REG_STATUS, 32'h0001_0000);
+
+    mesh_typical();
+    load_mesh();
+    start_warp();
+    queue_frame(1'b1, 0, 91, 24);
+    queue_frame(1'b1, 1, 92, 16);
+    queue_frame(1'b0, 0, 93, 14);
+    queue_frame(1'b0, 0, 94);
+
+    // Changes inside the output VSYNC pulse of frame 1. A WARP_EN write with
+    // bit 3 clear sets the syncs active high, and the next write sets them low.
+    wait_output_vsync(1, 5000.0, rise_time);
+    spi_frame_at(1'b1, REG_CTRL, 32'h0000_0001, unused, rise_time + 60.0 * pclk_period, 48);
+    spi_frame_at(1'b1, REG_CTRL, 32'h0000_0009, unused, rise_time + 260.0 * pclk_period, 48);
+    expect_ctrl(1'b1, "SYNC_INV after the changes in the output VSYNC pulse");
+
+    // Changes inside output HSYNC pulses, SCK edge 48 at line position 3
+    wait_line(1, 11);
+    spi_frame_at(1'b1, REG_CTRL, 32'h0000_0001, unused, $realtime + (LINE_CYCLES + 3.5) * pclk_period, 48);
+    wait_line(1, 13);
+    spi_frame_at(1'b1, REG_CTRL, 32'h0000_0009, unused, $realtime + (LINE_CYCLES + 3.5) * pclk_period, 48);
+    expect_ctrl(1'b1, "SYNC_INV after the changes in output HSYNC pulses");
+
+    // SOFT_RESET in mid-frame, away from any sync pulse. Both pins stay high
+    // while the PCLK_IN side is in reset.
+    wait_line(1, 20);
+    edge_time = $realtime + 300.0 * pclk_period;
+    fork
+      soft_reset_at(edge_time, ctrl_write_word(3'b011));
+      begin
+        #(edge_time - 50.0 - $realtime);
+        hold_sync_pins(1'b1, 1'b1, 50.0 + CTRL_LANDING_NS + 24.0 * pclk_period, "SOFT_RESET with SYNC_INV = 1");
+      end
+    join
+    expect_ctrl(1'b1, "first access after SOFT_RESET");
+    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
+    expect_ctrl(1'b1, "first access with READY after SOFT_RESET");
+
+    // Frame 2 goes out warped with active-low syncs. RST_N in mid-row clears
+    // SYNC_INV at once, and the pins stay low until the next HSYNC pulse.
+    wait_output_rows(2, 2);
+    write_register(REG_STATUS, 32'h0000_0400);
+    check_clean_status("frame 2 with SYNC_INV = 1");
+    wait_line(2, 14);
+    wait_position(300);
+    #(pclk_period / 4.0);
+    RST_N = 1'b0;
+    expect_no_output(16);
+    #(1.0);
+    hold_sync_pins(1'b0, 1'b0, 149.0, "RST_N low with SYNC_INV = 1");
+    RST_N = 1'b1;
+    sync_check_from = pclk_cycles + 16;
+    fork
+      hold_sync_pins(1'b0, 1'b0, 400.0 * pclk_period, "after RST_N with SYNC_INV = 1");
+      begin
+        #(55.0);
+        expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "SYNC_INV in the first frame after RST_N");
+      end
+    join
+
+    // The host sets SYNC_INV again. Without a mesh frame 3 is bypassed.
+    write_register(REG_CTRL, 32'h0000_0008);
+    expect_ctrl(1'b0, "SYNC_INV set again after RST_N");
+    wait_status(READY, 1'b1, 10, "ready after RST_N in mid-frame");
+
+    // PCLK_IN stops in an output HSYNC pulse of frame 3, four cycles after
+    // the input pulse ended, and the pins hold. SOFT_RESET then resets the
+    // core side, and the PCLK_IN side no later than its first rise after
+    // PCLK_IN restarts, so that the pins sit at SYNC_INV from that rise until
+    // the next line start reaches them.
+    wait_output_rows(3, 0);
+    write_register(REG_STATUS, 32'h0000_0400);
+    wait_position(10);
+    #(1.0);
+    pclk_stopped = 1'b1;
+    #(pclk_period * 2);
+    hold_sync_pins(1'b0, 1'b1, 1000.0, "PCLK_IN stopped in an output HSYNC pulse");
+    fork
+      soft_reset_at($realtime + 5000.0, ctrl_write_word(3'b010));
+      hold_vsync_pin(1'b1, 5300.0, "SOFT_RESET with PCLK_IN stopped");
+    join
+    wait_status(READY, 1'b1, 10, "core side ready with PCLK_IN stopped");
+    expect_ctrl(1'b0, "first access with READY and PCLK_IN stopped");
+    pclk_stopped = 1'b0;
+    fork
+      begin
+        @(posedge PCLK_IN);
+        #(1.0);
+        hold_sync_pins(1'b1, 1'b1, 400.0 * pclk_period, "PCLK_IN side in reset alone");
+      end
+      expect_ctrl(1'b0, "first access after PCLK_IN restarts");
+    join
+
+    // Frame 4 is the first frame after the PCLK_IN side is released
+    wait_output_rows(4, 2);
+    write_register(REG_STATUS, 32'h0000_0400);
+    check_clean_status_no_mesh("frame 4 after the PCLK_IN side reset");
+
+    // BIST_START with bit 3 set. Frame 4 goes on bypassed through the run and
+    // its sweep, with the syncs still active low.
+    write_register(REG_STATUS, 32'h0001_1000);
+    run_bist(fail_bits, cycles);
+    if (fail_bits[8:0] != 9'h0) begin
+      fail($sformatf("BIST_FAIL reads 0x%03h on good macros with SYNC_INV = 1", fail_bits[8:0]));
+    end
+    expect_ctrl(1'b0, "SYNC_INV at the end");
   endtask
 
   // Under TEST_MODE the PCLK_IN logic runs on CORE_CLK and RST_N reaches every
@@ -1730,9 +2031,39 @@
   // Main sequence
   // ----------------------------------------------------------------------------
 
+  // A later test of a run starts after the video source has been cut and the
+  // checks stopped, and from its own reset.
+  task automatic stop_video();
+    frame_queue.delete();
+    line_kind       = LINE_IDLE;
+    frames_started  = 0;
+    frames_done     = 0;
+    vsync_sample_cycle.delete();
+    stop_checks();
+  endtask
+
+  function automatic real test_watchdog_us(string name);
+    case (name)
+      "workload":    return 40000.0;
+      "band_edges":  return 40000.0;
+      "compress":    return 40000.0;
+      "resets":      return 80000.0;
+      "fifo":        return 40000.0;
+      "abort":       return 40000.0;
+      "guards":      return 30000.0;
+      "sync_inv":    return 20000.0;
+      default:       return 10000.0;
+    endcase
+  endfunction
+
+  // +test takes a list of tests separated by commas, run in turn. With
+  // +sync_inv=1 the host sets SYNC_INV after the reset of each test.
   initial begin
     real         watchdog_us;
     logic [31:0] frame_count;
+    string       tests[$];
+    int          first;
+    int          sync_inv_option;
     $timeformat(-9, 1, " ns", 12);
     errors         = 0;
     pixel_errors   = 0;
@@ -1742,8 +2073,11 @@
     pclk_period    = 30.3;
     sck_period     = 100.0;
     core_period    = 10.0;
+    sync_inv_option = 0;
     sram_fault_pkg::faulty_macro = -1;
+    sync_polarity_reset();
     void'($value$plusargs("pclk_ns=%f", pclk_period));
+    void'($value$plusargs("sync_inv=%d", sync_inv_option));
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -1751,16 +2085,17 @@
       $display("no +period_ns given, CORE_CLK at %0.1f ns", core_period);
     end
 
-    case (test_name)
-      "workload":    watchdog_us = 40000.0;
-      "band_edges":  watchdog_us = 40000.0;
-      "compress":    watchdog_us = 40000.0;
-      "resets":      watchdog_us = 80000.0;
-      "fifo":        watchdog_us = 40000.0;
-      "abort":       watchdog_us = 40000.0;
-      "guards":      watchdog_us = 30000.0;
-      default:       watchdog_us = 10000.0;
-    endcase
+    first = 0;
+    for (int k = 0; k <= test_name.len(); k++) begin
+      if (k == test_name.len() || test_name[k] == ",") begin
+        tests.push_back(test_name.substr(first, k - 1));
+        first = k + 1;
+      end
+    end
+    watchdog_us = 0.0;
+    foreach (tests[k]) begin
+      watchdog_us += test_watchdog_us(tests[k]);
+    end
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -1769,29 +2104,39 @@
       end
     join_none
 
-    if (test_name == "scan_mode") begin
-      run_scan_mode();
-    end else if (test_name != "first_frame") begin
-      start_chip();
-    end
-    case (test_name)
-      "workload":    run_workload();
-      "band_edges":  run_band_edges();
-      "compress":    run_compress();
-      "resets":      run_resets();
-      "fifo":        run_fifo();
-      "bist":        run_bist_pass();
-      "bist_fault":  run_bist_fault();
-      "guards":      run_guards();
-      "abort":       run_abort();
-      "spi":         run_spi();
-      "first_frame": run_first_frame();
-      "scan_mode":   ;
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[k]) begin
+      if (k > 0) begin
+        stop_video();
+      end
+      if (tests[k] == "scan_mode") begin
+        run_scan_mode();
+      end else if (tests[k] != "first_frame" && tests[k] != "sync_inv") begin
+        start_chip();
+        if (sync_inv_option != 0) begin
+          write_register(REG_CTRL, 32'h0000_0008);
+          expect_ctrl(1'b0, "SYNC_INV set by +sync_inv");
+        end
+      end
+      case (tests[k])
+        "workload":    run_workload();
+        "band_edges":  run_band_edges();
+        "compress":    run_compress();
+        "resets":      run_resets();
+        "fifo":        run_fifo();
+        "bist":        run_bist_pass();
+        "bist_fault":  run_bist_fault();
+        "guards":      run_guards();
+        "abort":       run_abort();
+        "spi":         run_spi();
+        "first_frame": run_first_frame();
+        "sync_inv":    run_sync_inv();
+        "scan_mode":   ;
+        default:       fail($sformatf("unknown test %s", tests[k]));
+      endcase
+    end
 
     // Every run ends with a FRAME_COUNT read against the pins
-    if (test_name != "scan_mode") begin
+    if (tests[tests.size() - 1] != "scan_mode") begin
       read_register(REG_FRAME_COUNT, frame_count);
       $display("FRAME_COUNT reads 0x%04h at the end, %0d output VSYNC rises at the pins", frame_count[15:0],
                vsync_rises_total);
--- a/tb/wrp_reference_pkg.sv
+++ b/tb/wrp_reference_pkg.sv
@@ -213,4 +213,34 @@
     end
   endfunction
 
+  // ----------------------------------------------------------------------------
+  // Control register and sync pins
+  // ----------------------------------------------------------------------------
+
+  // CTRL.SYNC_INV as last written. Every CTRL write loads it, refused actions
+  // included, and only RST_N clears it.
+  bit ctrl_sync_inv;
+
+  function automatic void ctrl_written(logic [31:0] data);
+    ctrl_sync_inv = data[3];
+  endfunction
+
+  function automatic void ctrl_reset();
+    ctrl_sync_inv = 1'b0;
+  endfunction
+
+  // Host write with bit 3 kept, as a read-modify-write gives it
+  function automatic logic [31:0] ctrl_write_word(logic [2:0] actions);
+    return {28'h0, ctrl_sync_inv, actions};
+  endfunction
+
+  function automatic logic [31:0] ctrl_read_word(bit warp_en);
+    return {28'h0, ctrl_sync_inv, 2'b00, warp_en};
+  endfunction
+
+  // Level at VOUT_HSYNC or VOUT_VSYNC for an active-high raster level
+  function automatic logic sync_pin(logic level, bit polarity);
+    return level ^ polarity;
+  endfunction
+
 endpackage

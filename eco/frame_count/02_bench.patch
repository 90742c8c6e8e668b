diff --git a/tb/dolerite_wrp_tb.sv b/tb/dolerite_wrp_tb.sv
index 0556e93..d9285ed 100644
--- a/tb/dolerite_wrp_tb.sv
+++ b/tb/dolerite_wrp_tb.sv
@@ -22,6 +22,13 @@ module dolerite_wrp_tb;
   localparam int SYNC_DELAY    = 4;
   localparam int HISTORY       = 16384;
 
+  // SCK edge 48 of the SOFT_RESET writes against the output VSYNC rise
+  localparam real SOFT_RESET_AFTER_VSYNC [3] = '{-40.0, -20.0, 0.0};
+
+  // FRAME_COUNT writes and reads timed against the aborted frames of +test=abort
+  localparam int TRAIN_WRITES = 15;
+  localparam int TRAIN_READS  = 6;
+
   localparam logic [6:0] REG_ID          = 7'h00;
   localparam logic [6:0] REG_CTRL        = 7'h01;
   localparam logic [6:0] REG_STATUS      = 7'h02;
@@ -32,6 +39,7 @@ module dolerite_wrp_tb;
   localparam logic [6:0] REG_BIST_FAIL   = 7'h07;
   localparam logic [6:0] REG_BIST_CYCLES = 7'h08;
   localparam logic [6:0] REG_DROP_COUNT  = 7'h09;
+  localparam logic [6:0] REG_FRAME_COUNT = 7'h0a;
 
   localparam int READY         = 0;
   localparam int MESH_VALID    = 1;
@@ -45,7 +53,7 @@ module dolerite_wrp_tb;
   localparam int BIST_ERROR    = 12;
   localparam int REFUSED       = 16;
 
-  localparam logic [31:0] CHIP_ID = 32'h5752_0001;
+  localparam logic [31:0] CHIP_ID = 32'h5752_0101;
 
   // ----------------------------------------------------------------------------
   // Pins
@@ -187,6 +195,121 @@ module dolerite_wrp_tb;
     repeat (cycles) @(posedge CORE_CLK);
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Frame count monitor
+  // ----------------------------------------------------------------------------
+
+  // Every complete FRAME_COUNT frame is decoded at the pins. A read must
+  // include each VOUT_VSYNC rise at least 40 ns before its SCK edge 8 and no
+  // rise 100 ns or more after that edge. A write is placed in the same window
+  // around its edge 48, and RST_N clears the count.
+  localparam real COUNT_INCLUDED_NS = 40.0;
+  localparam real COUNT_EXCLUDED_NS = 100.0;
+
+  realtime     vsync_rises[$];
+  int          vsync_rises_total = 0;
+  logic [15:0] count_base        = 16'h0;
+  realtime     count_base_time   = 0.0;
+  bit          count_base_write  = 1'b0;
+  realtime     reset_rise_time   = 0.0;
+
+  int          spi_edges;
+  logic [47:0] spi_mosi_bits;
+  logic [31:0] spi_miso_bits;
+  realtime     spi_edge8_time;
+  realtime     spi_edge48_time;
+  bit          spi_reset_seen;
+
+  always @(posedge VOUT_VSYNC) begin
+    if (RST_N === 1'b1 && TEST_MODE === 1'b0) begin
+      vsync_rises.push_back($realtime);
+      vsync_rises_total++;
+    end
+  end
+
+  always @(negedge RST_N) begin
+    vsync_rises.delete();
+    count_base       = 16'h0;
+    count_base_time  = $realtime;
+    count_base_write = 1'b0;
+    spi_reset_seen   = 1'b1;
+  end
+
+  always @(posedge RST_N) begin
+    reset_rise_time = $realtime;
+  end
+
+  always @(negedge SPI_CS_N) begin
+    spi_edges      = 0;
+    spi_reset_seen = RST_N !== 1'b1 || $realtime - reset_rise_time < 55.0;
+  end
+
+  always @(posedge SCK) begin
+    if (SPI_CS_N === 1'b0) begin
+      spi_edges++;
+      if (spi_edges <= 48) begin
+        spi_mosi_bits[48 - spi_edges] = SPI_MOSI;
+      end
+      if (spi_edges == 8) begin
+        spi_edge8_time = $realtime;
+      end
+      if (spi_edges == 48) begin
+        spi_edge48_time = $realtime;
+      end
+    end
+  end
+
+  // After edge k the slave drives the bit that the host samples at edge k + 1.
+  always @(negedge SCK) begin
+    if (SPI_CS_N === 1'b0 && spi_edges >= 16 && spi_edges < 48) begin
+      spi_miso_bits[47 - spi_edges] = SPI_MISO;
+    end
+  end
+
+  // Rises that a read at sample_time must and may include, counted from the
+  // last write or RST_N
+  function automatic void count_window(realtime sample_time, output int low, output int high);
+    bit after_base;
+    bit maybe_after_base;
+    low  = 0;
+    high = 0;
+    foreach (vsync_rises[k]) begin
+      after_base       = !count_base_write || vsync_rises[k] >= count_base_time + COUNT_EXCLUDED_NS;
+      maybe_after_base = !count_base_write || vsync_rises[k] > count_base_time - COUNT_INCLUDED_NS;
+      if (after_base && vsync_rises[k] <= sample_time - COUNT_INCLUDED_NS) begin
+        low++;
+      end
+      if (maybe_after_base && vsync_rises[k] < sample_time + COUNT_EXCLUDED_NS) begin
+        high++;
+      end
+    end
+  endfunction
+
+  always @(posedge SPI_CS_N) begin
+    int          low;
+    int          high;
+    logic [15:0] offset;
+    if (spi_edges >= 48 && !spi_reset_seen && spi_mosi_bits[46:40] == REG_FRAME_COUNT) begin
+      if (spi_mosi_bits[47] == 1'b1) begin
+        count_base       = spi_mosi_bits[15:0];
+        count_base_time  = spi_edge48_time;
+        count_base_write = 1'b1;
+        while (vsync_rises.size() > 0 && vsync_rises[0] <= count_base_time - COUNT_INCLUDED_NS) begin
+          void'(vsync_rises.pop_front());
+        end
+      end else begin
+        count_window(spi_edge8_time, low, high);
+        offset = spi_miso_bits[15:0] - count_base;
+        if ($isunknown(spi_miso_bits) || spi_miso_bits[31:16] !== 16'h0 || int'(offset) < low
+            || int'(offset) > high) begin
+          fail($sformatf("FRAME_COUNT reads 0x%08h, expected 0x%04h to 0x%04h from the VOUT_VSYNC rises at the pins",
+                         spi_miso_bits, 16'(count_base + low), 16'(count_base + high)));
+        end
+      end
+    end
+    spi_edges = 0;
+  end
+
   // ----------------------------------------------------------------------------
   // SPI host
   // ----------------------------------------------------------------------------
@@ -220,6 +343,19 @@ module dolerite_wrp_tb;
     #(sck_period * 1.2);
   endtask
 
+  // Starts a frame so that its SCK edge edge_number rises at edge_time
+  task automatic spi_frame_at(input bit write, input logic [6:0] address, input logic [31:0] write_data,
+                              output logic [31:0] read_data, input realtime edge_time, input int edge_number);
+    realtime start;
+    start = edge_time - sck_period * (0.1 + edge_number);
+    if (start < $realtime) begin
+      fail($sformatf("SPI frame for SCK edge %0d at %0t starts too late", edge_number, edge_time));
+      start = $realtime;
+    end
+    #(start - $realtime);
+    spi_frame(write, address, write_data, read_data);
+  endtask
+
   task automatic write_register(logic [6:0] address, logic [31:0] data);
     logic [31:0] unused;
     spi_frame(1'b1, address, data, unused);
@@ -238,6 +374,10 @@ module dolerite_wrp_tb;
     end
   endtask
 
+  task automatic expect_frame_count(logic [15:0] value, string what);
+    expect_register(REG_FRAME_COUNT, 32'hffff_ffff, {16'h0, value}, what);
+  endtask
+
   task automatic expect_status(int bit_index, bit value, string what);
     expect_register(REG_STATUS, 32'h1 << bit_index, {31'h0, value} << bit_index, what);
   endtask
@@ -368,6 +508,7 @@ module dolerite_wrp_tb;
     int picture;
     int seed;
     int abort_after_row;
+    int vsync_at;
   } frame_t;
 
   typedef enum {LINE_IDLE, LINE_VSYNC, LINE_ROW, LINE_BLANK} line_kind_t;
@@ -396,7 +537,9 @@ module dolerite_wrp_tb;
   longint     sync_check_from;
   bit         frame_dropped;
   bit         frame_unchecked;
+  bit         frame_without_vsync;
   int         de_offset;
+  longint     vsync_sample_cycle [int];
 
   initial begin
     for (int k = 0; k < HISTORY; k++) begin
@@ -412,6 +555,7 @@ module dolerite_wrp_tb;
     sync_check_from = 64'h7fff_ffff_ffff_ffff;
     frame_dropped   = 1'b0;
     frame_unchecked = 1'b0;
+    frame_without_vsync = 1'b0;
     de_offset       = 40;
     VIN_HSYNC       = 1'b0;
     VIN_VSYNC       = 1'b0;
@@ -429,6 +573,7 @@ module dolerite_wrp_tb;
     slot = frames_started % 2;
     frame_dropped   = 1'b0;
     frame_unchecked = 1'b0;
+    frame_without_vsync = 1'b0;
     if (frame.check) begin
       if (frame.warped) begin
         render(slot, frame.picture, frame.seed);
@@ -509,12 +654,16 @@ module dolerite_wrp_tb;
 
     entry        = '0;
     entry.hsync  = position < HSYNC_CYCLES;
-    entry.vsync  = line_kind == LINE_VSYNC && position < VSYNC_CYCLES;
+    entry.vsync  = line_kind == LINE_VSYNC && position >= frame.vsync_at && position < frame.vsync_at + VSYNC_CYCLES;
     entry.de     = line_kind == LINE_ROW && position >= de_offset && position < de_offset + WIDTH;
     entry.slot   = slot[0];
     entry.row    = 9'(line_index);
     entry.column = 10'(position - de_offset);
 
+    if (line_kind == LINE_VSYNC && position == frame.vsync_at) begin
+      vsync_sample_cycle[frames_started] = next_cycle;
+    end
+
     VIN_HSYNC = entry.hsync;
     VIN_VSYNC = entry.vsync;
     VIN_DE    = entry.de;
@@ -533,6 +682,9 @@ module dolerite_wrp_tb;
     end else begin
       entry.check_video = frame.check && !frame_unchecked;
     end
+    if (frame_without_vsync) begin
+      entry.vsync = 1'b0;
+    end
     history[next_cycle % HISTORY] = entry;
   end
 
@@ -562,16 +714,37 @@ module dolerite_wrp_tb;
     pclk_stopped = frame_queue.size() == 0 && line_kind == LINE_IDLE;
   endtask
 
-  task automatic queue_frame(bit warped, int picture, int seed, int abort_after_row = -1);
+  task automatic queue_frame(bit warped, int picture, int seed, int abort_after_row = -1, int vsync_at = 0);
     frame_t next;
     next.warped          = warped;
     next.check           = 1'b1;
     next.picture         = picture;
     next.seed            = seed;
     next.abort_after_row = abort_after_row;
+    next.vsync_at        = vsync_at;
     frame_queue.push_back(next);
   endtask
 
+  // Waits until lead_ns before the output VSYNC of a frame rises, and gives
+  // the time of that rise. PCLK_IN must keep running until then.
+  task automatic wait_output_vsync(int frame_number, real lead_ns, output realtime rise_time);
+    longint rise_cycle;
+    longint lead_cycles;
+    while (!vsync_sample_cycle.exists(frame_number)) begin
+      @(negedge PCLK_IN);
+    end
+    rise_cycle  = vsync_sample_cycle[frame_number] + OUTPUT_DELAY * LINE_CYCLES + SYNC_DELAY;
+    lead_cycles = longint'(lead_ns / pclk_period) + 2;
+    if (pclk_cycles >= rise_cycle - lead_cycles) begin
+      fail($sformatf("output VSYNC of frame %0d is too close to wait %0.0f ns before it", frame_number, lead_ns));
+    end
+    while (pclk_cycles < rise_cycle - lead_cycles) begin
+      @(negedge PCLK_IN);
+    end
+    rise_time = $realtime + pclk_period / 2.0 + real'(rise_cycle - pclk_cycles - 1) * pclk_period;
+    #(rise_time - lead_ns - $realtime);
+  endtask
+
   // While a soft reset crosses into the PCLK_IN domain the outputs may still
   // run for a few cycles, so nothing is checked until it has landed.
   task automatic stop_checks();
@@ -596,6 +769,20 @@ module dolerite_wrp_tb;
     sync_check_from = pclk_cycles + recovery_cycles;
   endtask
 
+  // A SOFT_RESET write whose SCK edge 48 rises at edge_time
+  task automatic soft_reset_at(realtime edge_time, logic [31:0] ctrl);
+    logic [31:0] unused;
+    fork
+      spi_frame_at(1'b1, REG_CTRL, ctrl, unused, edge_time, 48);
+      begin
+        #(edge_time - 1.0 - $realtime);
+        stop_checks();
+        #(300.0);
+        expect_no_output(20);
+      end
+    join
+  endtask
+
   // After a FIFO fault the rest of the frame is not specified.
   task automatic leave_frame_unchecked();
     for (int k = 0; k < HISTORY; k++) begin
@@ -731,6 +918,8 @@ module dolerite_wrp_tb;
     wait_status(BIST_DONE, 1'b1, 80, "BIST end");
     $display("FIGURE bist_end_ns %0d", longint'($realtime));
     pclk_stopped = 1'b0;
+    read_register(REG_FRAME_COUNT, status);
+    $display("FRAME_COUNT at the end of BIST reads 0x%04h, %0d output VSYNC rises", status[15:0], vsync_rises_total);
     read_register(REG_STATUS, status);
     if (status[BIST_BUSY] !== 1'b0 || status[MESH_VALID] !== 1'b0) begin
       fail($sformatf("after BIST: STATUS 0x%08h, expected BIST_BUSY 0 and MESH_VALID 0", status));
@@ -804,6 +993,7 @@ module dolerite_wrp_tb;
     wait_output_rows(2, 4);
     check_clean_status("after the workload");
     expect_register(REG_DROP_COUNT, 32'hffff, 32'h0, "no pixel dropped");
+    expect_frame_count(16'd2, "two output frames, one with an underflow");
     report_line_load();
   endtask
 
@@ -837,6 +1027,9 @@ module dolerite_wrp_tb;
 
   task automatic run_resets();
     logic [31:0] data;
+    realtime     rise_time;
+    int          rises_before;
+    logic [15:0] count;
 
     mesh_typical();
     load_mesh();
@@ -846,7 +1039,12 @@ module dolerite_wrp_tb;
     // frame there and the chip takes the next VSYNC as a first frame.
     queue_frame(1'b1, 0, 31, 27);
     queue_frame(1'b1, 1, 32, 40);
-    queue_frame(1'b0, 0, 33);
+    queue_frame(1'b0, 0, 33, 18);
+    queue_frame(1'b0, 0, 34, 5);
+    queue_frame(1'b0, 0, 35, 9);
+    queue_frame(1'b0, 0, 36, 9);
+    queue_frame(1'b0, 0, 37, 9);
+    queue_frame(1'b0, 0, 38);
 
     // Backlog and a cut SPI frame in a checked frame
     wait_line(1, 5);
@@ -862,6 +1060,23 @@ module dolerite_wrp_tb;
     expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "read after a short read");
     write_register(REG_FAULT_MASK, 32'h0);
 
+    // PCLK_IN stopped just before the first output VSYNC. The count holds and
+    // takes a write meanwhile, and the pulse follows when PCLK_IN restarts.
+    wait_output_vsync(1, 2.2 * pclk_period, rise_time);
+    pclk_stopped = 1'b1;
+    expect_frame_count(16'h0, "PCLK_IN stopped before the first output VSYNC");
+    write_register(REG_FRAME_COUNT, 32'hffff_1234);
+    expect_frame_count(16'h1234, "FRAME_COUNT write with PCLK_IN stopped");
+    #(2000.0);
+    expect_frame_count(16'h1234, "FRAME_COUNT holds while PCLK_IN is stopped");
+    rises_before = vsync_rises_total;
+    pclk_stopped = 1'b0;
+    #(pclk_period * 8);
+    if (vsync_rises_total != rises_before + 1) begin
+      fail("no output VSYNC after PCLK_IN restarts");
+    end
+    expect_frame_count(16'h1235, "output VSYNC after PCLK_IN restarts");
+
     // Soft reset in mid-frame, after output rows 0 to 13
     wait_line(1, 24);
     #(pclk_period * 300);
@@ -875,6 +1090,7 @@ module dolerite_wrp_tb;
       end
     join
     expect_register(REG_CTRL, 32'h7, 32'h1, "first access after SOFT_RESET");
+    expect_frame_count(16'h1235, "SOFT_RESET after one output frame adds no count");
     expect_status(MESH_VALID, 1'b1, "mesh kept by SOFT_RESET");
     wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
     read_register(REG_DROP_COUNT, data);
@@ -883,6 +1099,7 @@ module dolerite_wrp_tb;
     expect_register(REG_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT cleared by a write");
     wait_output_rows(2, 20);
     check_clean_status("after the frame behind SOFT_RESET");
+    expect_frame_count(16'h1236, "frame behind SOFT_RESET counted");
 
     // RST_N in mid-frame, with an SPI write cut by it
     #(pclk_period * 200);
@@ -896,7 +1113,8 @@ module dolerite_wrp_tb;
         RST_N = 1'b1;
       end
     join
-    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "first access after RST_N");
+    expect_frame_count(16'h0, "first access after RST_N");
+    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "write cut by RST_N");
     expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
     expect_register(REG_LINE_LOAD, 32'hffff_ffff, 32'h0, "LINE_LOAD reset");
     expect_status(MESH_VALID, 1'b0, "mesh not valid after RST_N");
@@ -908,6 +1126,39 @@ module dolerite_wrp_tb;
     wait_output_rows(3, 5);
     check_clean_status_no_mesh("after the frame behind RST_N");
     report_line_load(1'b0);
+    expect_frame_count(16'h1, "first frame after RST_N counted");
+
+    // SOFT_RESET with the output VSYNC of frame 4 still queued. The pulse is
+    // never sent, and frame 5 is the first frame after the reset.
+    wait_line(4, 3);
+    soft_reset_at($realtime + 5000.0, 32'h2);
+    expect_frame_count(16'h1, "queued output VSYNC dropped by SOFT_RESET");
+    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET with a queued VSYNC");
+    write_register(REG_STATUS, 32'h0000_0400);
+
+    // SOFT_RESET landing while the output VSYNC of frames 5 to 7 crosses into
+    // the count. A pulse that started at the pin counts once.
+    count = 16'h1;
+    for (int trial = 0; trial < 3; trial++) begin
+      wait_output_vsync(5 + trial, 5000.0, rise_time);
+      rises_before = vsync_rises_total;
+      soft_reset_at(rise_time + SOFT_RESET_AFTER_VSYNC[trial], 32'h2);
+      $display("SOFT_RESET edge 48 at %0.0f ns from the output VSYNC of frame %0d, %0d rises at the pins",
+               SOFT_RESET_AFTER_VSYNC[trial], 5 + trial, vsync_rises_total - rises_before);
+      if (vsync_rises_total > rises_before) begin
+        count++;
+      end else if (SOFT_RESET_AFTER_VSYNC[trial] >= 0.0) begin
+        fail($sformatf("no output VSYNC before a SOFT_RESET at %0.0f ns", SOFT_RESET_AFTER_VSYNC[trial]));
+      end
+      expect_frame_count(count, $sformatf("SOFT_RESET edge 48 at %0.0f ns from the output VSYNC",
+                                          SOFT_RESET_AFTER_VSYNC[trial]));
+      wait_status(READY, 1'b1, 10, "ready after SOFT_RESET at an output VSYNC");
+    end
+
+    // The frame behind them is sent and counted
+    wait_output_rows(8, 2);
+    check_clean_status_no_mesh("after the SOFT_RESET at the output VSYNC");
+    expect_frame_count(count + 16'h1, "frame behind the SOFT_RESET at the output VSYNC counted");
   endtask
 
   task automatic expect_register_nonzero(logic [6:0] address, logic [31:0] mask, string what);
@@ -982,19 +1233,33 @@ module dolerite_wrp_tb;
     logic [31:0] cycles;
     mesh_typical();
     load_mesh();
+
+    // A frame arrives during the run and is ignored. The count read at the end
+    // of the run must still be 0x7fff, since the output VSYNC of that frame
+    // comes about 40 us later and carries the count into bit 15.
+    write_register(REG_FRAME_COUNT, 32'h0000_7fff);
+    queue_frame(1'b0, 0, 61);
     run_bist(fail_bits, cycles);
     if (fail_bits[8:0] != 9'h0) begin
       fail($sformatf("BIST_FAIL reads 0x%03h on good macros", fail_bits[8:0]));
     end
     expect_register(REG_STATUS, 32'h0001_ff1f, 32'h0000_0009, "status after a passing BIST");
     expect_fault_pin(1'b1, "FAULT_N after a passing BIST");
+    wait_output_rows(1, 2);
+    expect_register_nonzero(REG_DROP_COUNT, 32'hffff, "pixels of the frame during BIST dropped");
+    expect_frame_count(16'h8000, "frame ignored during BIST counted");
 
-    // RST_N stops a run and resets its results
+    // RST_N stops a run and resets its results. PCLK_IN is stopped, and RST_N
+    // still clears the count.
     write_register(REG_CTRL, 32'h4);
     expect_status(BIST_BUSY, 1'b1, "second BIST run started");
+    pclk_stopped = 1'b1;
+    expect_no_output(16);
     apply_reset();
     #(60.0);
     expect_register(REG_STATUS, 32'h0001_ff1f, 32'h0000_0010, "status in the sweep after RST_N during BIST");
+    expect_frame_count(16'h0, "RST_N with PCLK_IN stopped clears FRAME_COUNT");
+    pclk_stopped = 1'b0;
     expect_register(REG_BIST_FAIL, 32'hffff_ffff, 32'h0, "BIST_FAIL after RST_N during BIST");
     expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0, "BIST_CYCLES after RST_N during BIST");
     wait_status(READY, 1'b1, 10, "ready after RST_N during BIST");
@@ -1129,13 +1394,17 @@ module dolerite_wrp_tb;
   task automatic run_abort();
     logic [31:0] data;
     int          abort_row;
+    realtime     rise_time;
+    int          rises_before;
+    real         offset;
+    logic [15:0] value;
     abort_row = 20;
     void'($value$plusargs("abort_row=%d", abort_row));
     mesh_typical();
     load_mesh();
     start_warp();
     queue_frame(1'b1, 1, 51, abort_row);
-    queue_frame(1'b1, 0, 52);
+    queue_frame(1'b1, 0, 52, 40);
 
     // The banks are cleared during line 0 of the new frame, with READY kept
     wait_line(2, 0);
@@ -1151,6 +1420,49 @@ module dolerite_wrp_tb;
     wait_output_rows(2, 25);
     check_clean_status("after the frame behind the abort");
     report_line_load(1'b0);
+    expect_frame_count(16'd2, "aborted frame and the frame behind it counted");
+
+    // A train of bypassed frames of one row each, every one aborted by the
+    // next, gives an output VSYNC every two lines, each sent after its frame
+    // was aborted. Writes come from 100 ns before to 40 ns after a rise in
+    // steps of one core cycle, so that one meets the increment in its cycle.
+    // Reads come from 100 ns before to 40 ns after a rise.
+    write_register(REG_CTRL, 32'h0);
+    for (int k = 0; k < TRAIN_WRITES + TRAIN_READS; k++) begin
+      queue_frame(1'b0, 0, 53 + k, k < TRAIN_WRITES + TRAIN_READS - 1 ? 0 : -1);
+    end
+    for (int k = 0; k < TRAIN_WRITES; k++) begin
+      offset = -100.0 + 10.0 * k;
+      value  = k == 0 ? 16'hffff : 16'(mix(32'(k)));
+      wait_output_vsync(3 + k, 5000.0, rise_time);
+      rises_before = vsync_rises_total;
+      spi_frame_at(1'b1, REG_FRAME_COUNT, {16'h0, value}, data, rise_time + offset, 48);
+      read_register(REG_FRAME_COUNT, data);
+      if (vsync_rises_total != rises_before + 1) begin
+        fail($sformatf("no output VSYNC of frame %0d at %0t", 3 + k, rise_time));
+      end
+      if ((offset <= -100.0 && data[15:0] !== value + 16'h1) || (offset >= 40.0 && data[15:0] !== value)
+          || (data[15:0] !== value && data[15:0] !== value + 16'h1)) begin
+        fail($sformatf("write of 0x%04h with edge 48 at %0.0f ns from an output VSYNC, then FRAME_COUNT reads 0x%04h",
+                       value, offset, data[15:0]));
+      end
+    end
+    value = data[15:0];
+    for (int k = 0; k < TRAIN_READS; k++) begin
+      offset = -100.0 + 28.0 * k;
+      wait_output_vsync(3 + TRAIN_WRITES + k, 1000.0, rise_time);
+      spi_frame_at(1'b0, REG_FRAME_COUNT, 32'h0, data, rise_time + offset, 8);
+      if ((offset <= -100.0 && data[15:0] !== value) || (offset >= 40.0 && data[15:0] !== value + 16'h1)
+          || (data[15:0] !== value && data[15:0] !== value + 16'h1)) begin
+        fail($sformatf("read with edge 8 at %0.0f ns from an output VSYNC gives 0x%04h after 0x%04h",
+                       offset, data[15:0], value));
+      end
+      value = value + 16'h1;
+    end
+    wait_output_rows(3 + TRAIN_WRITES + TRAIN_READS - 1, 0);
+    expect_status(FRAME_ERROR, 1'b1, "aborted train frames flagged");
+    write_register(REG_STATUS, 32'h0000_0400);
+    expect_frame_count(value, "count after the aborted train");
   endtask
 
   task automatic wait_position(int target);
@@ -1177,13 +1489,16 @@ module dolerite_wrp_tb;
     // RST_N, with the frame queued in the first idle line
     wait_position(LINE_CYCLES - 120);
     queue_frame(1'b0, 0, 81, 14);
-    queue_frame(1'b0, 0, 82);
+    queue_frame(1'b0, 0, 82, 14);
+    queue_frame(1'b0, 0, 83, -1, 400);
     wait_position(LINE_CYCLES - 60);
     if (FAULT_N !== 1'b1) begin
       fail("FAULT_N is not high in reset");
     end
     RST_N = 1'b1;
     sync_check_from = pclk_cycles + 16;
+    #(55.0);
+    expect_frame_count(16'h0, "first access after RST_N");
     wait_status(READY, 1'b1, 20, "ready after reset");
     wait_output_rows(1, 2);
 
@@ -1202,6 +1517,22 @@ module dolerite_wrp_tb;
     wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
     wait_output_rows(2, 2);
     check_clean_status_no_mesh("after the frame behind SOFT_RESET");
+    expect_frame_count(16'd2, "frames behind RST_N and SOFT_RESET counted");
+
+    // SOFT_RESET landing in the VSYNC line of frame 3, whose VSYNC rises at
+    // position 400. That rise comes before the first line start after the
+    // release, so the rows are sent without an output VSYNC, and the frame
+    // does not count.
+    wait_line(2, 14);
+    soft_reset_at($realtime + pclk_period * (0.5 + LINE_CYCLES + 8), 32'h2);
+    frame_dropped       = 1'b0;
+    frame_unchecked     = 1'b0;
+    frame_without_vsync = 1'b1;
+    expect_frame_count(16'd2, "first access after SOFT_RESET");
+    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET in a VSYNC line");
+    wait_output_rows(3, 2);
+    check_clean_status_no_mesh("after the frame without an output VSYNC");
+    expect_frame_count(16'd2, "frame without an output VSYNC not counted");
   endtask
 
   task automatic run_spi();
@@ -1220,6 +1551,7 @@ module dolerite_wrp_tb;
     expect_register(REG_BIST_FAIL,   32'hffff_ffff, 32'h0,        "BIST_FAIL reset value");
     expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0,        "BIST_CYCLES reset value");
     expect_register(REG_DROP_COUNT,  32'hffff_ffff, 32'h0,        "DROP_COUNT reset value");
+    expect_register(REG_FRAME_COUNT, 32'hffff_ffff, 32'h0,        "FRAME_COUNT reset value");
     check_miso_released("between frames");
 
     // Access types
@@ -1256,7 +1588,15 @@ module dolerite_wrp_tb;
     expect_register(REG_STATUS, 32'hffff_ffff, 32'h1, "REFUSED cleared by a 1");
     write_register(REG_CTRL, 32'hffff_fff8);
     expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL unused bits");
-    for (int address = 'h0a; address < 'h80; address += 'h0b) begin
+    write_register(REG_FRAME_COUNT, 32'hffff_ffff);
+    expect_register(REG_FRAME_COUNT, 32'hffff_ffff, 32'h0000_ffff, "FRAME_COUNT width");
+    write_register(REG_FRAME_COUNT, 32'hffff_0000);
+    expect_register(REG_FRAME_COUNT, 32'hffff_ffff, 32'h0, "FRAME_COUNT ignores bits 31:16");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      write_register(REG_FRAME_COUNT, 32'h1 << bit_index);
+      expect_register(REG_FRAME_COUNT, 32'hffff_ffff, 32'h1 << bit_index, $sformatf("FRAME_COUNT bit %0d", bit_index));
+    end
+    for (int address = 'h0b; address < 'h80; address += 'h0b) begin
       write_register(7'(address), 32'hffff_ffff);
       expect_register(7'(address), 32'hffff_ffff, 32'h0, $sformatf("unmapped address 0x%02h", address));
     end
@@ -1279,16 +1619,22 @@ module dolerite_wrp_tb;
     end
     write_register(REG_FAULT_MASK, 32'h0);
 
-    // Frames during RST_N are ignored
+    // Frames during RST_N are ignored, and RST_N clears FRAME_COUNT
+    // VOUT_HSYNC is 0 in reset and is checked again once it follows the input.
+    write_register(REG_FRAME_COUNT, 32'h0000_a5c3);
+    sync_check_from = 64'h7fff_ffff_ffff_ffff;
     RST_N = 1'b0;
     #(100.0);
     check_miso_released("in reset");
     spi_check_miso = 1'b0;
     write_register(REG_FAULT_MASK, 32'h0000_1f00);
+    write_register(REG_FRAME_COUNT, 32'h0000_5a3c);
     spi_check_miso = 1'b1;
     RST_N = 1'b1;
     #(60.0);
     expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "write during RST_N ignored");
+    expect_frame_count(16'h0, "FRAME_COUNT after RST_N");
+    sync_check_from = pclk_cycles + 16;
     wait_status(READY, 1'b1, 10, "ready after reset");
     check_miso_released("after reset");
 
@@ -1385,7 +1731,8 @@ module dolerite_wrp_tb;
   // ----------------------------------------------------------------------------
 
   initial begin
-    real watchdog_us;
+    real         watchdog_us;
+    logic [31:0] frame_count;
     $timeformat(-9, 1, " ns", 12);
     errors         = 0;
     pixel_errors   = 0;
@@ -1442,6 +1789,13 @@ module dolerite_wrp_tb;
       "scan_mode":   ;
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // Every run ends with a FRAME_COUNT read against the pins
+    if (test_name != "scan_mode") begin
+      read_register(REG_FRAME_COUNT, frame_count);
+      $display("FRAME_COUNT reads 0x%04h at the end, %0d output VSYNC rises at the pins", frame_count[15:0],
+               vsync_rises_total);
+    end
     $display("%s: %0d core cycles, %0d output rows checked", test_name, core_cycles, output_rows_seen);
     finish_run();
   end

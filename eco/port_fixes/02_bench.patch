--- a/tb/dolerite_wrp_tb.sv
+++ b/tb/dolerite_wrp_tb.sv
@@ -22,6 +22,11 @@
   localparam int SYNC_DELAY    = 4;
   localparam int HISTORY       = 16384;
 
+  // Latest sample of a read after SCK edge 8, and latest entry of a pixel
+  // into the core after it is sampled at the pins
+  localparam real READ_SAMPLE_NS = 100.0;
+  localparam real PIXEL_ENTRY_NS = 200.0;
+
   // SCK edge 48 of the SOFT_RESET writes against the output VSYNC rise
   localparam real SOFT_RESET_AFTER_VSYNC [3] = '{-40.0, -20.0, 0.0};
 
@@ -110,6 +115,7 @@
   // ----------------------------------------------------------------------------
 
   string test_name;
+  int    sync_inv_option;
   int    errors;
   int    pixel_errors;
   int    pixels_checked;
@@ -558,10 +564,57 @@
     end
   endtask
 
+  // RST_N low for 150 ns. VOUT_HSYNC is 0 in reset and is checked again once
+  // it follows the input.
+  task automatic pulse_reset();
+    sync_check_from = 64'h7fff_ffff_ffff_ffff;
+    RST_N = 1'b0;
+    #(150.0);
+    RST_N = 1'b1;
+    sync_check_from = pclk_cycles + 16;
+  endtask
+
+  // A write frame with a RST_N pulse in it. SPI_CS_N falls, edges_before SCK
+  // edges with SPI_MOSI low follow, RST_N pulses, and the 48 edges of a whole
+  // write frame come while SPI_CS_N stays low. SPI_CS_N is then high for the
+  // shortest time between frames.
+  task automatic spi_write_across_reset(logic [6:0] address, logic [31:0] write_data, int edges_before);
+    logic [47:0] command;
+    command  = {1'b1, address, 8'h00, write_data};
+    SPI_CS_N = 1'b0;
+    SPI_MOSI = 1'b0;
+    #(sck_period * 0.6);
+    repeat (edges_before) begin
+      SCK = 1'b1;
+      #(sck_period / 2.0);
+      SCK = 1'b0;
+      #(sck_period / 2.0);
+    end
+    pulse_reset();
+    #(sck_period * 0.6);
+    for (int edge_index = 1; edge_index <= 48; edge_index++) begin
+      SPI_MOSI = command[48 - edge_index];
+      #(sck_period / 2.0);
+      SCK = 1'b1;
+      #(sck_period / 2.0);
+      SCK = 1'b0;
+    end
+    #(sck_period * 0.6);
+    SPI_CS_N = 1'b1;
+    SPI_MOSI = 1'b0;
+    #(100.0);
+  endtask
+
   // ----------------------------------------------------------------------------
   // Mesh load
   // ----------------------------------------------------------------------------
 
+  task automatic write_mesh_words(int first, int last);
+    for (int word = first; word <= last; word++) begin
+      write_register(REG_MESH_DATA, mesh[word]);
+    end
+  endtask
+
   task automatic load_mesh();
     pause_video_clock();
     write_register(REG_MESH_ADDR, 32'h0);
@@ -654,6 +707,7 @@
     int seed;
     int abort_after_row;
     int vsync_at;
+    int blank_lines;
   } frame_t;
 
   typedef enum {LINE_IDLE, LINE_VSYNC, LINE_ROW, LINE_BLANK} line_kind_t;
@@ -782,7 +836,7 @@
           end
         end
         LINE_BLANK: begin
-          if (line_index == BLANK_LINES - 1) begin
+          if (line_index == frame.blank_lines - 1) begin
             frames_done++;
             if (frame_queue.size() > 0) begin
               line_kind = LINE_VSYNC;
@@ -833,6 +887,27 @@
     history[next_cycle % HISTORY] = entry;
   end
 
+  // Sample times of the active pixels at the pins, kept while a test asks
+  realtime pixel_times[$];
+  bit      pixel_record = 1'b0;
+
+  always @(posedge PCLK_IN) begin
+    if (pixel_record && VIN_DE === 1'b1) begin
+      pixel_times.push_back($realtime);
+    end
+  end
+
+  function automatic int pixels_sampled(realtime from_time, realtime to_time);
+    int count;
+    count = 0;
+    foreach (pixel_times[k]) begin
+      if (pixel_times[k] >= from_time && pixel_times[k] <= to_time) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic int frame_line();
     return line_kind == LINE_ROW ? line_index : (line_kind == LINE_BLANK ? HEIGHT + line_index : -1);
   endfunction
@@ -859,7 +934,10 @@
     pclk_stopped = frame_queue.size() == 0 && line_kind == LINE_IDLE;
   endtask
 
-  task automatic queue_frame(bit warped, int picture, int seed, int abort_after_row = -1, int vsync_at = 0);
+  // blank_lines is the number of whole lines without DE between row 479 and
+  // the VSYNC line of the next frame.
+  task automatic queue_frame(bit warped, int picture, int seed, int abort_after_row = -1, int vsync_at = 0,
+                             int blank_lines = BLANK_LINES);
     frame_t next;
     next.warped          = warped;
     next.check           = 1'b1;
@@ -867,6 +945,7 @@
     next.seed            = seed;
     next.abort_after_row = abort_after_row;
     next.vsync_at        = vsync_at;
+    next.blank_lines     = blank_lines;
     frame_queue.push_back(next);
   endtask
 
@@ -1102,12 +1181,23 @@
   // Runs
   // ----------------------------------------------------------------------------
 
+  // DE ends on the last cycle of each line, so that the first line start
+  // after row 479 comes with its fall. Frame 1 ends with 11 whole blanking
+  // lines and VSYNC at the twelfth line start, or in the run with SYNC_INV
+  // set, with 10 and VSYNC at cycle 5 of the eleventh. Both have 11 line
+  // starts before the VSYNC edge, which is no frame error.
   task automatic run_workload();
     mesh_typical();
     load_mesh();
     start_warp();
-    queue_frame(1'b1, 0, 1);
-    queue_frame(1'b1, 0, 2);
+    de_offset = LINE_CYCLES - WIDTH;
+    if (sync_inv_option != 0) begin
+      queue_frame(1'b1, 0, 1, -1, 0, BLANK_LINES - 1);
+      queue_frame(1'b1, 0, 2, -1, 5);
+    end else begin
+      queue_frame(1'b1, 0, 1);
+      queue_frame(1'b1, 0, 2);
+    end
 
     // Backlogged line in a checked frame
     wait_line(1, 5);
@@ -1121,6 +1211,8 @@
     leave_frame_unchecked();
     hold_core(5000.0);
     wait_frames_done(1);
+    wait_line(2, 0);
+    expect_status(FRAME_ERROR, 1'b0, "VSYNC after 11 blanking line starts");
     expect_status(OUT_UNDERFLOW, 1'b1, "output underflow flagged");
     expect_status(IN_OVERFLOW, 1'b0, "no overflow from an output underflow");
     expect_fault_pin(1'b0, "OUT_UNDERFLOW drives FAULT_N");
@@ -1324,7 +1416,8 @@
     de_offset = LINE_CYCLES - WIDTH;
     queue_frame(1'b1, 1, 41, 24);
     queue_frame(1'b1, 0, 42, HEIGHT - 1);
-    queue_frame(1'b1, 0, 43);
+    queue_frame(1'b1, 0, 43, -1, 0, BLANK_LINES - 1);
+    queue_frame(1'b1, 0, 44);
 
     // Input overflow while no output row is due. The core stands still from
     // the end of row 5 to past the start of row 6, so that the FIFO is full
@@ -1371,29 +1464,104 @@
     end
     wait_output_rows(3, 9);
     check_clean_status("after the frame behind the FIFO faults");
+
+    // Frame 3 ends with 10 whole blanking lines and VSYNC at the next line
+    // start, one line start too few. Every row of frame 3 is still sent, and
+    // frame 4 is correct.
+    wait_line(4, 0);
+    expect_status(FRAME_ERROR, 1'b1, "VSYNC after 10 blanking line starts flagged");
+    expect_fault_pin(1'b0, "FRAME_ERROR drives FAULT_N");
+    write_register(REG_STATUS, 32'h0000_0400);
+    wait_output_rows(4, 2);
+    check_clean_status("after the frame behind 10 blanking lines");
   endtask
 
   task automatic run_bist_pass();
     logic [31:0] fail_bits;
     logic [31:0] cycles;
+    logic [31:0] data;
+    realtime     start_edge48;
+    realtime     low_edge8;
+    realtime     ready_edge8;
+    bit          ready_seen;
+    int          low;
+    int          high;
     mesh_typical();
     load_mesh();
 
+    // A new load from word 0 is in progress when BIST starts. The run destroys
+    // the mesh, so the last word after it does not set MESH_VALID.
+    pause_video_clock();
+    write_register(REG_MESH_ADDR, 32'h0);
+    write_mesh_words(0, MESH_WORDS - 2);
+    pclk_stopped = 1'b0;
+
     // A frame arrives during the run and is ignored. The count read at the end
     // of the run must still be 0x7fff, since the output VSYNC of that frame
-    // comes about 40 us later and carries the count into bit 15.
+    // comes about 40 us later and carries the count into bit 15. Frame 2 is
+    // bypassed, and frame 1 ends at its VSYNC.
     write_register(REG_FRAME_COUNT, 32'h0000_7fff);
-    queue_frame(1'b0, 0, 61);
+    queue_frame(1'b0, 0, 61, 14);
+    queue_frame(1'b0, 0, 62);
     run_bist(fail_bits, cycles);
     if (fail_bits[8:0] != 9'h0) begin
       fail($sformatf("BIST_FAIL reads 0x%03h on good macros", fail_bits[8:0]));
     end
     expect_register(REG_STATUS, 32'h0001_ff1f, 32'h0000_0009, "status after a passing BIST");
     expect_fault_pin(1'b1, "FAULT_N after a passing BIST");
+    write_register(REG_MESH_DATA, mesh[MESH_WORDS - 1]);
+    expect_register(REG_MESH_ADDR, 32'h1ff, MESH_WORDS, "last word of a load cut by BIST written");
+    expect_status(MESH_VALID, 1'b0, "load cut by BIST");
     wait_output_rows(1, 2);
     expect_register_nonzero(REG_DROP_COUNT, 32'hffff, "pixels of the frame during BIST dropped");
     expect_frame_count(16'h8000, "frame ignored during BIST counted");
 
+    // BIST from row 10 of bypassed frame 2. The pixels that reach the core
+    // from the landing of BIST_START to the end of the sweep are counted, and
+    // those before and after are not, since the frame is bypassed. A write
+    // lands within 100 ns after SCK edge 48, a read returns READY as it was
+    // within 100 ns after edge 8, and a pixel reaches the core within 0.2 us
+    // after it is sampled. The count is therefore at least the pixels sampled
+    // from 100 ns after edge 48 of the start to 0.2 us before edge 8 of the
+    // last read of READY = 0, and at most those from 0.2 us before that edge
+    // 48 to 100 ns after edge 8 of the first read of READY = 1. At 120 MHz
+    // the bounds are about 5,460 and 5,580.
+    wait_line(2, -1);
+    write_register(REG_DROP_COUNT, 32'h0);
+    expect_register(REG_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT cleared before the bypassed frame");
+    wait_line(2, 10);
+    pixel_times.delete();
+    pixel_record = 1'b1;
+    write_ctrl(3'b100);
+    start_edge48 = spi_edge48_time;
+    read_register(REG_STATUS, data);
+    if (data[BIST_BUSY] !== 1'b1 || data[READY] !== 1'b0 || data[REFUSED] !== 1'b0) begin
+      fail($sformatf("BIST start in a bypassed frame not accepted: STATUS 0x%08h", data));
+    end
+    low_edge8  = spi_edge8_time;
+    ready_seen = 1'b0;
+    for (int attempt = 0; attempt < 80 && !ready_seen; attempt++) begin
+      read_register(REG_STATUS, data);
+      if (data[READY] === 1'b1) begin
+        ready_seen = 1'b1;
+      end else begin
+        low_edge8 = spi_edge8_time;
+      end
+    end
+    ready_edge8 = spi_edge8_time;
+    if (!ready_seen) begin
+      fail("no READY after BIST in a bypassed frame");
+    end
+    read_register(REG_DROP_COUNT, data);
+    pixel_record = 1'b0;
+    low  = pixels_sampled(start_edge48 + CTRL_LANDING_NS, low_edge8 - PIXEL_ENTRY_NS);
+    high = pixels_sampled(start_edge48 - PIXEL_ENTRY_NS, ready_edge8 + READ_SAMPLE_NS);
+    $display("DROP_COUNT after BIST in a bypassed frame reads %0d, expected %0d to %0d", data[15:0], low, high);
+    if (data[31:16] !== 16'h0 || int'(data[15:0]) < low || int'(data[15:0]) > high) begin
+      fail($sformatf("DROP_COUNT after BIST in a bypassed frame reads %0d, expected %0d to %0d", data[15:0], low,
+                     high));
+    end
+
     // RST_N stops a run and resets its results. PCLK_IN is stopped, and RST_N
     // still clears the count.
     write_ctrl(3'b100);
@@ -1785,14 +1953,97 @@
     wait_status(READY, 1'b1, 10, "ready after reset");
     check_miso_released("after reset");
 
-    // Mesh load sets MESH_VALID and a full MESH_ADDR write restarts it
+    // A frame with RST_N low after edge 10 writes nothing, even though 48
+    // more edges follow. The frame behind it, 100 ns later, is served.
+    spi_write_across_reset(REG_MESH_ADDR, 32'h0000_01a5, 10);
+    write_register(REG_FAULT_MASK, 32'h0000_0a00);
+    wait_status(READY, 1'b1, 10, "ready after RST_N in an SPI frame");
+    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0, "write frame with RST_N after edge 10");
+    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0a00, "frame behind a frame cut by RST_N");
+
+    // The same with RST_N before edge 1
+    spi_write_across_reset(REG_MESH_ADDR, 32'h0000_00c3, 0);
+    write_register(REG_FAULT_MASK, 32'h0000_0500);
+    wait_status(READY, 1'b1, 10, "ready after RST_N before SCK edge 1");
+    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0, "write frame with RST_N before edge 1");
+    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0500, "frame behind a frame with RST_N before edge 1");
+
+    // A write whose SPI_CS_N falls 55 ns after RST_N rises lands
+    pulse_reset();
+    #(55.0);
+    write_register(REG_MESH_ADDR, 32'h0000_00ab);
+    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0000_00ab, "write 55 ns after RST_N");
+    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "FAULT_MASK after RST_N");
+    wait_status(READY, 1'b1, 10, "ready after RST_N");
+
+    // A MESH_ADDR write of another address ends a load, whether it skips
+    // words or goes back over them
     mesh_typical();
-    load_mesh();
+    pause_video_clock();
+    write_register(REG_MESH_ADDR, 32'h0);
+    write_mesh_words(0, 9);
+    write_register(REG_MESH_ADDR, 32'd410);
+    write_mesh_words(410, MESH_WORDS - 1);
+    expect_status(MESH_VALID, 1'b0, "load that skips words 10 to 409");
+    write_register(REG_MESH_ADDR, 32'h0);
+    write_mesh_words(0, 20);
+    write_register(REG_MESH_ADDR, 32'd10);
+    write_mesh_words(10, MESH_WORDS - 1);
+    expect_status(MESH_VALID, 1'b0, "load that goes back from word 20 to word 10");
+    write_ctrl(3'b001);
+    expect_ctrl(1'b0, "WARP_EN after loads out of order");
+    write_register(REG_STATUS, 32'h0001_0000);
+
+    // Row by row, with MESH_ADDR written at the start of each row. Each of
+    // these writes gives the address already held, so the load stays in order.
+    for (int row = 0; row < MESH_ROWS; row++) begin
+      write_register(REG_MESH_ADDR, 32'(MESH_COLUMNS * row));
+      write_mesh_words(MESH_COLUMNS * row, MESH_COLUMNS * row + MESH_COLUMNS - 1);
+    end
+    expect_register(REG_MESH_ADDR, 32'h1ff, MESH_WORDS, "mesh address after a load by rows");
+    expect_status(MESH_VALID, 1'b1, "mesh valid after a load by rows");
+    pclk_stopped = 1'b0;
+
+    // A later partial write keeps MESH_VALID
     write_register(REG_MESH_ADDR, 32'h0000_0010);
     write_register(REG_MESH_DATA, mesh[16]);
     expect_status(MESH_VALID, 1'b1, "MESH_VALID kept by a partial write");
-    write_ctrl(3'b001);
-    expect_ctrl(1'b1, "WARP_EN accepted with a mesh");
+    start_warp();
+    write_ctrl(3'b000);
+    expect_ctrl(1'b0, "WARP_EN cleared");
+
+    // A SOFT_RESET after word 99. Word 100 is refused in the sweep and leaves
+    // MESH_ADDR, and the load goes on in order when it is written again.
+    pulse_reset();
+    #(60.0);
+    wait_status(READY, 1'b1, 10, "ready after RST_N");
+    expect_status(MESH_VALID, 1'b0, "MESH_VALID cleared by RST_N");
+    pause_video_clock();
+    write_register(REG_MESH_ADDR, 32'h0);
+    write_mesh_words(0, 99);
+    pclk_stopped = 1'b0;
+    fork
+      write_ctrl(3'b010);
+      begin
+        #(sck_period * 48.1 - 1.0);
+        stop_checks();
+        #(300.0);
+        expect_no_output(20);
+      end
+    join
+    write_register(REG_MESH_DATA, mesh[100]);
+    read_register(REG_STATUS, data);
+    if (data[REFUSED] !== 1'b1 || data[READY] !== 1'b0 || data[SWEEP_BUSY] !== 1'b1) begin
+      fail($sformatf("mesh word in the sweep after SOFT_RESET not refused: STATUS 0x%08h", data));
+    end
+    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'd100, "MESH_ADDR after a refused mesh word");
+    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET in a load");
+    write_register(REG_STATUS, 32'h0001_0000);
+    pause_video_clock();
+    write_mesh_words(100, MESH_WORDS - 1);
+    expect_status(MESH_VALID, 1'b1, "mesh valid after a load with a refused word");
+    pclk_stopped = 1'b0;
+    start_warp();
     write_ctrl(3'b000);
     expect_ctrl(1'b0, "WARP_EN cleared");
   endtask
@@ -2052,6 +2303,8 @@
       "abort":       return 40000.0;
       "guards":      return 30000.0;
       "sync_inv":    return 20000.0;
+      "spi":         return 20000.0;
+      "bist":        return 20000.0;
       default:       return 10000.0;
     endcase
   endfunction
@@ -2063,7 +2316,6 @@
     logic [31:0] frame_count;
     string       tests[$];
     int          first;
-    int          sync_inv_option;
     $timeformat(-9, 1, " ns", 12);
     errors         = 0;
     pixel_errors   = 0;

// ==============================================================================
// dolerite_wrp_tb.sv
// Self-checking chip testbench
// ==============================================================================

module dolerite_wrp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wrp_reference_pkg::*;

  // ----------------------------------------------------------------------------
  // Raster and register constants
  // ----------------------------------------------------------------------------

  localparam int LINE_CYCLES   = 864;
  localparam int HSYNC_CYCLES  = 8;
  localparam int VSYNC_CYCLES  = 432;
  localparam int BLANK_LINES   = 11;
  localparam int OUTPUT_DELAY  = 10;
  localparam int SYNC_DELAY    = 4;
  localparam int HISTORY       = 16384;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_FAULT_MASK  = 7'h03;
  localparam logic [6:0] REG_MESH_ADDR   = 7'h04;
  localparam logic [6:0] REG_MESH_DATA   = 7'h05;
  localparam logic [6:0] REG_LINE_LOAD   = 7'h06;
  localparam logic [6:0] REG_BIST_FAIL   = 7'h07;
  localparam logic [6:0] REG_BIST_CYCLES = 7'h08;
  localparam logic [6:0] REG_DROP_COUNT  = 7'h09;

  localparam int READY         = 0;
  localparam int MESH_VALID    = 1;
  localparam int BIST_BUSY     = 2;
  localparam int BIST_DONE     = 3;
  localparam int SWEEP_BUSY    = 4;
  localparam int IN_OVERFLOW   = 8;
  localparam int OUT_UNDERFLOW = 9;
  localparam int FRAME_ERROR   = 10;
  localparam int MESH_RANGE    = 11;
  localparam int BIST_ERROR    = 12;
  localparam int REFUSED       = 16;

  localparam logic [31:0] CHIP_ID = 32'h5752_0001;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic        PCLK_IN;
  logic        VIN_HSYNC;
  logic        VIN_VSYNC;
  logic        VIN_DE;
  logic [23:0] VIN_RGB;
  wire         PCLK_OUT;
  wire         VOUT_HSYNC;
  wire         VOUT_VSYNC;
  wire         VOUT_DE;
  wire  [23:0] VOUT_RGB;
  logic        SCK;
  logic        SPI_CS_N;
  logic        SPI_MOSI;
  wire         SPI_MISO;
  logic        CORE_CLK;
  logic        RST_N;
  logic        TEST_MODE;
  logic        SCAN_EN;
  wire         FAULT_N;

  // A weak pull on MISO shows whether the pad drives it.
  logic miso_pull;
  assign (weak0, weak1) SPI_MISO = miso_pull;

  dolerite_wrp dut (
    .PCLK_IN    (PCLK_IN),
    .VIN_HSYNC  (VIN_HSYNC),
    .VIN_VSYNC  (VIN_VSYNC),
    .VIN_DE     (VIN_DE),
    .VIN_RGB    (VIN_RGB),
    .PCLK_OUT   (PCLK_OUT),
    .VOUT_HSYNC (VOUT_HSYNC),
    .VOUT_VSYNC (VOUT_VSYNC),
    .VOUT_DE    (VOUT_DE),
    .VOUT_RGB   (VOUT_RGB),
    .SCK        (SCK),
    .SPI_CS_N   (SPI_CS_N),
    .SPI_MOSI   (SPI_MOSI),
    .SPI_MISO   (SPI_MISO),
    .CORE_CLK   (CORE_CLK),
    .RST_N      (RST_N),
    .TEST_MODE  (TEST_MODE),
    .SCAN_EN    (SCAN_EN),
    .FAULT_N    (FAULT_N)
  );

  // ----------------------------------------------------------------------------
  // Run control and error reporting
  // ----------------------------------------------------------------------------

  string test_name;
  int    errors;
  int    pixel_errors;
  int    pixels_checked;
  real   core_period;
  real   pclk_period;
  real   sck_period;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("pixels checked %0d, pixel mismatches %0d, errors %0d", pixels_checked, pixel_errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real core_hold_ns;
  longint core_cycles;

  // A hold stretches one low phase of CORE_CLK, so that the core stands still
  // while the video pins keep running.
  initial begin
    CORE_CLK     = 1'b0;
    core_hold_ns = 0.0;
    #3.1;
    forever begin
      #(core_period / 2.0);
      if (CORE_CLK == 1'b1 && core_hold_ns > 0.0) begin
        CORE_CLK = 1'b0;
        #(core_hold_ns);
        core_hold_ns = 0.0;
        #(core_period / 2.0);
        CORE_CLK = 1'b1;
      end else begin
        CORE_CLK = ~CORE_CLK;
      end
    end
  end

  always @(posedge CORE_CLK) begin
    core_cycles <= core_cycles + 1;
  end

  // PCLK_IN may stop low while no frame is sent, which the interface allows.
  // Mesh loads and BIST runs stop it, because every pixel clock edge costs
  // simulation time.
  bit pclk_stopped;

  initial begin
    PCLK_IN      = 1'b0;
    pclk_stopped = 1'b0;
    #7.7;
    forever begin
      #(pclk_period / 2.0);
      PCLK_IN = ~PCLK_IN;
      if (PCLK_IN == 1'b0 && pclk_stopped) begin
        wait (!pclk_stopped);
      end
    end
  end

  task automatic hold_core(real duration_ns);
    core_hold_ns = duration_ns;
    while (core_hold_ns > 0.0) begin
      #(core_period);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge CORE_CLK);
  endtask

  // ----------------------------------------------------------------------------
  // SPI host
  // ----------------------------------------------------------------------------

  bit spi_check_miso;

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, input int edges = 48);
    logic [47:0] command;
    command   = {write, address, 8'h00, write == 1'b1 ? write_data : 32'h0};
    read_data = 32'h0;
    SPI_CS_N  = 1'b0;
    SPI_MOSI  = command[47];
    #(sck_period * 0.6);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      SPI_MOSI = command[48 - edge_index];
      #(sck_period / 2.0);
      if (edge_index >= 17 && edge_index <= 48) begin
        read_data[48 - edge_index] = SPI_MISO;
      end
      if (spi_check_miso && (SPI_MISO !== 1'b0) && (edge_index <= 16 || edge_index > 48 || write == 1'b1)) begin
        fail($sformatf("SPI_MISO is %b before SCK edge %0d, expected 0", SPI_MISO, edge_index));
      end
      SCK = 1'b1;
      #(sck_period / 2.0);
      SCK = 1'b0;
    end
    #(sck_period * 0.6);
    SPI_CS_N = 1'b1;
    SPI_MOSI = 1'b0;
    #(sck_period * 1.2);
  endtask

  task automatic write_register(logic [6:0] address, logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
    end
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    expect_register(REG_STATUS, 32'h1 << bit_index, {31'h0, value} << bit_index, what);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_frames, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit_frames; attempt++) begin
      read_register(REG_STATUS, data);
      if (data[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not reach %0d", what, bit_index, value));
  endtask

  task automatic expect_fault_pin(bit value, string what);
    #(5 * core_period);
    if (FAULT_N !== value) begin
      fail($sformatf("%s: FAULT_N is %b, expected %b", what, FAULT_N, value));
    end
  endtask

  task automatic check_miso_released(string what);
    miso_pull = 1'b1;
    #1;
    if (SPI_MISO !== 1'b1) begin
      fail($sformatf("%s: SPI_MISO is driven while SPI_CS_N is high", what));
    end
    miso_pull = 1'b0;
    #1;
    if (SPI_MISO !== 1'b0) begin
      fail($sformatf("%s: SPI_MISO is driven while SPI_CS_N is high", what));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Mesh load
  // ----------------------------------------------------------------------------

  task automatic load_mesh();
    pause_video_clock();
    write_register(REG_MESH_ADDR, 32'h0);
    for (int word = 0; word < MESH_WORDS; word++) begin
      write_register(REG_MESH_DATA, mesh[word]);
    end
    expect_register(REG_MESH_ADDR, 32'h1ff, MESH_WORDS, "mesh address after a load");
    expect_status(MESH_VALID, 1'b1, "mesh valid after a load");
    pclk_stopped = 1'b0;
  endtask

  function automatic int to_fixed(real pixels);
    return $rtoi(pixels * 16.0 + (pixels >= 0.0 ? 0.5 : -0.5));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Typical windshield correction: barrel and keystone, dy across most of the band
  function automatic void mesh_typical();
    real xn;
    real yn;
    for (int j = 0; j < MESH_ROWS; j++) begin
      for (int i = 0; i < MESH_COLUMNS; i++) begin
        xn = (32.0 * i - 400.0) / 400.0;
        yn = (32.0 * j - 240.0) / 240.0;
        set_point(i, j,
                  to_fixed(9.0 * xn * yn + 5.0 * xn * xn * xn - 2.5 * xn),
                  clamp(to_fixed(-4.8 + 2.6 * xn * xn - 1.1 * yn), -128, -17));
      end
    end
  endfunction

  // Band edges in the top rows of one mesh. The left half has floor(dy) = -8
  // with folds of several depths in x, the right edge floor(dy) = -2 with dx up
  // to +48 pixels. Mesh rows 2 and 3 leave the band, so that no contribution
  // lands from about line 42 (right) or 60 (left) until about line 100, and the
  // rows in between must come out black.
  function automatic void mesh_band_edges();
    int dx16;
    int dy16;
    int fold;
    for (int j = 0; j < MESH_ROWS; j++) begin
      for (int i = 0; i < MESH_COLUMNS; i++) begin
        fold = (i % 2 == 0) ? 1 : -1;
        if (i < 13) begin
          dx16 = fold * (160 + 96 * ((i + j) % 4));
          dy16 = ((i + j) % 2 == 0) ? -128 : -113;
        end else if (i < 21) begin
          dx16 = 24 * (i - 13) + 5 * j;
          dy16 = ((i + j) % 2 == 0) ? -80 : -64;
        end else begin
          dx16 = (i >= 23) ? 768 : 256 * (i - 20);
          dy16 = ((i + j) % 2 == 0) ? -17 : -32;
        end
        if (j == 2 || j == 3) begin
          dy16 = 0;
        end
        set_point(i, j, dx16, dy16);
      end
    end
  endfunction

  // Four times magnification of input columns 0 to 96, with small fractions
  // that truncate many weights to 0, and eight input columns into one output
  // column from there on. Rows are squeezed and stretched in turn.
  function automatic void mesh_compress();
    int dx16;
    for (int j = 0; j < MESH_ROWS; j++) begin
      for (int i = 0; i < MESH_COLUMNS; i++) begin
        if (i < 3) begin
          dx16 = 1536 * i + 1 + (i + j) % 3;
        end else begin
          dx16 = 5952 - 448 * i;
        end
        set_point(i, j, dx16, (j % 2 == 0) ? -17 : -128);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Video source
  // ----------------------------------------------------------------------------

  typedef struct {
    bit warped;
    bit check;
    int picture;
    int seed;
    int abort_after_row;
  } frame_t;

  typedef enum {LINE_IDLE, LINE_VSYNC, LINE_ROW, LINE_BLANK} line_kind_t;

  typedef struct packed {
    logic        check_sync;
    logic        check_video;
    logic        hsync;
    logic        vsync;
    logic        de;
    logic        slot;
    logic [8:0]  row;
    logic [9:0]  column;
  } history_t;

  frame_t     frame_queue[$];
  frame_t     frame;
  line_kind_t line_kind;
  int         line_index;
  int         position;
  int         frames_started;
  int         frames_done;
  int         slot;
  longint     pclk_cycles;
  history_t   history [HISTORY];
  longint     sync_check_from;
  bit         frame_dropped;
  bit         frame_unchecked;
  int         de_offset;

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      history[k] = '0;
    end
    line_kind       = LINE_IDLE;
    line_index      = 0;
    position        = LINE_CYCLES - 1;
    frames_started  = 0;
    frames_done     = 0;
    slot            = 0;
    pclk_cycles     = 0;
    sync_check_from = 64'h7fff_ffff_ffff_ffff;
    frame_dropped   = 1'b0;
    frame_unchecked = 1'b0;
    de_offset       = 40;
    VIN_HSYNC       = 1'b0;
    VIN_VSYNC       = 1'b0;
    VIN_DE          = 1'b0;
    VIN_RGB         = 24'h0;
  end

  always @(posedge PCLK_IN) begin
    pclk_cycles <= pclk_cycles + 1;
  end

  task automatic start_frame();
    frame = frame_queue.pop_front();
    frames_started++;
    slot = frames_started % 2;
    frame_dropped   = 1'b0;
    frame_unchecked = 1'b0;
    if (frame.check) begin
      if (frame.warped) begin
        render(slot, frame.picture, frame.seed);
        $display("frame %0d: warped, picture %0d, %0d pixels out of band, %0d contributions capped, %0d black pixels",
                 frames_started, frame.picture, out_of_band_pixels, capped_contributions, zero_weight_pixels);
      end else begin
        render_black(slot);
        $display("frame %0d: black", frames_started);
      end
    end
  endtask

  function automatic void suppress_output_rows(longint first_cycle);
    for (longint cycle = first_cycle; cycle <= pclk_cycles; cycle++) begin
      history[cycle % HISTORY].de = 1'b0;
    end
  endfunction

  // A VSYNC right after row 479 may or may not let rows 470 to 479 out.
  function automatic void skip_output_rows(longint first_cycle);
    for (longint cycle = first_cycle; cycle <= pclk_cycles; cycle++) begin
      history[cycle % HISTORY].check_video = 1'b0;
    end
  endfunction

  // Inputs for edge n are driven half a period before it, at the falling edge.
  always @(negedge PCLK_IN) begin
    longint   next_cycle;
    history_t entry;
    next_cycle = pclk_cycles + 1;
    position++;

    if (position == LINE_CYCLES) begin
      position = 0;
      case (line_kind)
        LINE_IDLE: begin
          if (frame_queue.size() > 0) begin
            line_kind = LINE_VSYNC;
            start_frame();
          end
        end
        LINE_VSYNC: begin
          line_kind  = LINE_ROW;
          line_index = 0;
        end
        LINE_ROW: begin
          if (line_index == frame.abort_after_row) begin
            frames_done++;
            if (frame.check && line_index == HEIGHT - 1) begin
              skip_output_rows(next_cycle - OUTPUT_DELAY * LINE_CYCLES);
            end else if (frame.check) begin
              suppress_output_rows(next_cycle - OUTPUT_DELAY * LINE_CYCLES);
            end
            line_kind = LINE_VSYNC;
            start_frame();
          end else if (line_index == HEIGHT - 1) begin
            line_kind  = LINE_BLANK;
            line_index = 0;
          end else begin
            line_index++;
          end
        end
        LINE_BLANK: begin
          if (line_index == BLANK_LINES - 1) begin
            frames_done++;
            if (frame_queue.size() > 0) begin
              line_kind = LINE_VSYNC;
              start_frame();
            end else begin
              line_kind = LINE_IDLE;
            end
          end else begin
            line_index++;
          end
        end
      endcase
    end

    entry        = '0;
    entry.hsync  = position < HSYNC_CYCLES;
    entry.vsync  = line_kind == LINE_VSYNC && position < VSYNC_CYCLES;
    entry.de     = line_kind == LINE_ROW && position >= de_offset && position < de_offset + WIDTH;
    entry.slot   = slot[0];
    entry.row    = 9'(line_index);
    entry.column = 10'(position - de_offset);

    VIN_HSYNC = entry.hsync;
    VIN_VSYNC = entry.vsync;
    VIN_DE    = entry.de;
    if (entry.de) begin
      VIN_RGB = source_pixel(frame.picture, frame.seed, position - de_offset, line_index);
    end else begin
      VIN_RGB = 24'(mix(32'(next_cycle)));
    end

    // A frame cut by a reset sends no further rows and no VSYNC.
    entry.check_sync = next_cycle >= sync_check_from;
    if (line_kind == LINE_IDLE || frame_dropped) begin
      entry.check_video = next_cycle >= sync_check_from;
      entry.de          = 1'b0;
      entry.vsync       = 1'b0;
    end else begin
      entry.check_video = frame.check && !frame_unchecked;
    end
    history[next_cycle % HISTORY] = entry;
  end

  function automatic int frame_line();
    return line_kind == LINE_ROW ? line_index : (line_kind == LINE_BLANK ? HEIGHT + line_index : -1);
  endfunction

  task automatic wait_line(int frame_number, int line);
    while (frames_started != frame_number || frame_line() != line) begin
      @(negedge PCLK_IN);
    end
  endtask

  task automatic wait_frames_done(int count);
    while (frames_done < count) begin
      @(negedge PCLK_IN);
    end
  endtask

  // Output row R leaves during input line R + 10, so rows 0 to last_row have
  // been compared once line last_row + 11 starts.
  task automatic wait_output_rows(int frame_number, int last_row);
    wait_line(frame_number, last_row + OUTPUT_DELAY + 1);
  endtask

  task automatic pause_video_clock();
    pclk_stopped = frame_queue.size() == 0 && line_kind == LINE_IDLE;
  endtask

  task automatic queue_frame(bit warped, int picture, int seed, int abort_after_row = -1);
    frame_t next;
    next.warped          = warped;
    next.check           = 1'b1;
    next.picture         = picture;
    next.seed            = seed;
    next.abort_after_row = abort_after_row;
    frame_queue.push_back(next);
  endtask

  // While a soft reset crosses into the PCLK_IN domain the outputs may still
  // run for a few cycles, so nothing is checked until it has landed.
  task automatic stop_checks();
    for (int k = 0; k < HISTORY; k++) begin
      history[k].check_video = 1'b0;
      history[k].check_sync  = 1'b0;
    end
    frame_unchecked = 1'b1;
    sync_check_from = 64'h7fff_ffff_ffff_ffff;
  endtask

  // After a reset no row of the frame in progress may leave, and HSYNC is
  // checked again once it has had time to recover.
  task automatic expect_no_output(int recovery_cycles);
    for (int k = 0; k < HISTORY; k++) begin
      history[k].check_video = 1'b1;
      history[k].de          = 1'b0;
      history[k].vsync       = 1'b0;
      history[k].check_sync  = 1'b0;
    end
    frame_dropped   = 1'b1;
    sync_check_from = pclk_cycles + recovery_cycles;
  endtask

  // After a FIFO fault the rest of the frame is not specified.
  task automatic leave_frame_unchecked();
    for (int k = 0; k < HISTORY; k++) begin
      history[k].check_video = 1'b0;
    end
    frame_unchecked = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------------------

  int unsigned output_rows_seen;

  // Outputs that change after edge n are sampled at the falling edge that
  // follows, where PCLK_OUT rises.
  always @(negedge PCLK_IN) begin
    longint   now;
    history_t sync_entry;
    history_t video_entry;
    logic [23:0] wanted;
    now = pclk_cycles;

    if (now > SYNC_DELAY) begin
      sync_entry = history[(now - SYNC_DELAY) % HISTORY];
      if (sync_entry.check_sync && VOUT_HSYNC !== sync_entry.hsync) begin
        fail($sformatf("VOUT_HSYNC is %b at PCLK cycle %0d, expected %b", VOUT_HSYNC, now, sync_entry.hsync));
      end
    end

    if (now > OUTPUT_DELAY * LINE_CYCLES + SYNC_DELAY) begin
      video_entry = history[(now - OUTPUT_DELAY * LINE_CYCLES - SYNC_DELAY) % HISTORY];
      if (video_entry.check_video) begin
        if (VOUT_VSYNC !== video_entry.vsync) begin
          fail($sformatf("VOUT_VSYNC is %b at PCLK cycle %0d, expected %b", VOUT_VSYNC, now, video_entry.vsync));
        end
        if (VOUT_DE !== video_entry.de) begin
          fail($sformatf("VOUT_DE is %b at PCLK cycle %0d, expected %b (row %0d, column %0d)",
                         VOUT_DE, now, video_entry.de, video_entry.row, $signed(video_entry.column)));
        end
        wanted = video_entry.de ? expected[video_entry.slot][video_entry.row][video_entry.column] : 24'h0;
        if (video_entry.de) begin
          pixels_checked++;
          if (video_entry.column == WIDTH - 1) begin
            output_rows_seen++;
          end
        end
        if (VOUT_RGB !== wanted) begin
          pixel_errors++;
          if (pixel_errors <= 12) begin
            $display("ERROR at %0t: output row %0d column %0d is %06h, expected %06h",
                     $time, video_entry.row, video_entry.column, VOUT_RGB, wanted);
          end
          if (pixel_errors == 1) begin
            errors++;
          end
        end
      end
    end
  end

  // PCLK_OUT is checked when it changes, and a stuck PCLK_OUT falls behind the
  // count of PCLK_IN edges. A check delayed after each edge would add a
  // timestep per edge, about a fifth of the run time.
  longint  pclk_in_edges     = 0;
  longint  pclk_out_edges    = 0;
  realtime pclk_in_edge_time = 0.0;

  always @(PCLK_IN) begin
    pclk_in_edges++;
    pclk_in_edge_time = $realtime;
    if (TEST_MODE == 1'b0 && pclk_in_edges > pclk_out_edges + 1) begin
      fail("PCLK_OUT is not the inverse of PCLK_IN");
    end
  end

  always @(PCLK_OUT) begin
    pclk_out_edges++;
    if (TEST_MODE == 1'b0 && $time > 0 && (PCLK_OUT !== ~PCLK_IN || $realtime - pclk_in_edge_time > 0.5)) begin
      fail("PCLK_OUT is not the inverse of PCLK_IN");
    end
  end

  // ----------------------------------------------------------------------------
  // Common sequences
  // ----------------------------------------------------------------------------

  task automatic apply_reset();
    RST_N = 1'b0;
    #(200.3);
    RST_N = 1'b1;
  endtask

  task automatic start_warp();
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h7, 32'h1, "warp enable accepted");
    expect_status(REFUSED, 1'b0, "warp enable not refused");
  endtask

  // LINE_LOAD changes only at the end of a warped frame. A run that stops
  // inside its frames reads the reset value 0.
  task automatic report_line_load(bit frame_ended = 1'b1);
    logic [31:0] load;
    read_register(REG_LINE_LOAD, load);
    $display("FIGURE cycles_per_kpixel %0d", 1000 * int'(load[15:0]) / 800);
    if (frame_ended && load[15:0] != 16'd2400) begin
      fail($sformatf("LINE_LOAD reads %0d, expected 2400 for a stall-free core", load[15:0]));
    end
    if (!frame_ended && load[15:0] != 16'd0) begin
      fail($sformatf("LINE_LOAD reads %0d before any warped frame has ended, expected 0", load[15:0]));
    end
  endtask

  task automatic check_clean_status(string what);
    expect_register(REG_STATUS, 32'h0001_ff17, 32'h0000_0003, what);
    expect_fault_pin(1'b1, what);
  endtask

  task automatic check_clean_status_no_mesh(string what);
    expect_register(REG_STATUS, 32'h0001_ff17, 32'h0000_0001, what);
    expect_fault_pin(1'b1, what);
  endtask

  task automatic run_bist(output logic [31:0] fail_bits, output logic [31:0] cycles);
    logic [31:0] status;
    $display("FIGURE bist_start_ns %0d", longint'($realtime));
    write_register(REG_CTRL, 32'h4);
    read_register(REG_STATUS, status);
    if (status[BIST_BUSY] !== 1'b1 || status[READY] !== 1'b0 || status[BIST_DONE] !== 1'b0) begin
      fail($sformatf("BIST did not start: STATUS 0x%08h", status));
    end
    pause_video_clock();
    wait_status(BIST_DONE, 1'b1, 80, "BIST end");
    $display("FIGURE bist_end_ns %0d", longint'($realtime));
    pclk_stopped = 1'b0;
    read_register(REG_STATUS, status);
    if (status[BIST_BUSY] !== 1'b0 || status[MESH_VALID] !== 1'b0) begin
      fail($sformatf("after BIST: STATUS 0x%08h, expected BIST_BUSY 0 and MESH_VALID 0", status));
    end
    wait_status(READY, 1'b1, 10, "ready after the BIST sweep");
    expect_status(SWEEP_BUSY, 1'b0, "sweep over after BIST");
    read_register(REG_BIST_FAIL, fail_bits);
    read_register(REG_BIST_CYCLES, cycles);
    $display("FIGURE bist_cycles %0d", cycles[15:0]);
    if (cycles[15:0] >= 25000 || cycles[15:0] < 20480) begin
      fail($sformatf("BIST_CYCLES reads %0d, expected 20480 to 24999", cycles[15:0]));
    end
  endtask

  task automatic start_chip();
    TEST_MODE = 1'b0;
    SCAN_EN   = 1'b0;
    RST_N     = 1'b0;
    SPI_CS_N  = 1'b1;
    SPI_MOSI  = 1'b0;
    SCK       = 1'b0;
    miso_pull = 1'b0;
    spi_check_miso = 1'b1;
    #(250.0);
    if (FAULT_N !== 1'b1) begin
      fail("FAULT_N is not high in reset");
    end
    RST_N = 1'b1;
    #(60.0);
    wait_status(READY, 1'b1, 20, "ready after reset");
    sync_check_from = pclk_cycles + 16;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    mesh_typical();
    load_mesh();
    start_warp();
    queue_frame(1'b1, 0, 1);
    queue_frame(1'b1, 0, 2);

    // Backlogged line in a checked frame
    wait_line(1, 5);
    #(pclk_period * 100);
    hold_core(200.0);

    // Output underflow while no input row arrives. Output rows 0 to 474 are
    // compared, and the rest of the frame is left unchecked.
    wait_line(1, HEIGHT + 5);
    #(pclk_period * 300);
    leave_frame_unchecked();
    hold_core(5000.0);
    wait_frames_done(1);
    expect_status(OUT_UNDERFLOW, 1'b1, "output underflow flagged");
    expect_status(IN_OVERFLOW, 1'b0, "no overflow from an output underflow");
    expect_fault_pin(1'b0, "OUT_UNDERFLOW drives FAULT_N");
    write_register(REG_FAULT_MASK, 32'h0000_0200);
    expect_fault_pin(1'b1, "OUT_UNDERFLOW masked");
    write_register(REG_FAULT_MASK, 32'h0000_1d00);
    expect_fault_pin(1'b0, "OUT_UNDERFLOW unmasked alone");
    write_register(REG_STATUS, 32'h0000_0200);
    expect_fault_pin(1'b1, "OUT_UNDERFLOW cleared");
    write_register(REG_FAULT_MASK, 32'h0);

    // The output side realigns on the first pixel of the next frame. The
    // underflow came after the last input row, so LINE_LOAD holds every row of
    // the first frame, the backlogged one included.
    wait_output_rows(2, 4);
    check_clean_status("after the workload");
    expect_register(REG_DROP_COUNT, 32'hffff, 32'h0, "no pixel dropped");
    report_line_load();
  endtask

  task automatic run_band_edges();
    mesh_band_edges();
    load_mesh();
    start_warp();
    queue_frame(1'b1, 1, 11);
    wait_output_rows(1, 120);
    expect_status(MESH_RANGE, 1'b1, "out-of-band stripe flagged");
    expect_fault_pin(1'b0, "MESH_RANGE drives FAULT_N");
    write_register(REG_FAULT_MASK, 32'h0000_0800);
    expect_fault_pin(1'b1, "MESH_RANGE masked");
    write_register(REG_FAULT_MASK, 32'h0);
    expect_fault_pin(1'b0, "MESH_RANGE unmasked");
    write_register(REG_STATUS, 32'h0000_0800);
    expect_fault_pin(1'b1, "MESH_RANGE cleared");
    check_clean_status("after the band edge rows");
    report_line_load(1'b0);
  endtask

  task automatic run_compress();
    mesh_compress();
    load_mesh();
    start_warp();
    queue_frame(1'b1, 2, 21);
    wait_output_rows(1, 64);
    check_clean_status("after the compressed and magnified rows");
    report_line_load(1'b0);
  endtask

  task automatic run_resets();
    logic [31:0] data;

    mesh_typical();
    load_mesh();
    start_warp();

    // The host restarts the video after each reset, so the source cuts its
    // frame there and the chip takes the next VSYNC as a first frame.
    queue_frame(1'b1, 0, 31, 27);
    queue_frame(1'b1, 1, 32, 40);
    queue_frame(1'b0, 0, 33);

    // Backlog and a cut SPI frame in a checked frame
    wait_line(1, 5);
    #(pclk_period * 100);
    hold_core(200.0);
    wait_line(1, 7);
    write_register(REG_FAULT_MASK, 32'h0000_0100);
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1f00, data, 40);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0100, "write cut short by SPI_CS_N");
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1e00, data, 47);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0100, "write one edge short");
    spi_frame(1'b0, REG_ID, 32'h0, data, 20);
    expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "read after a short read");
    write_register(REG_FAULT_MASK, 32'h0);

    // Soft reset in mid-frame, after output rows 0 to 13
    wait_line(1, 24);
    #(pclk_period * 300);
    fork
      write_register(REG_CTRL, 32'h3);
      begin
        #(sck_period * 48.1 - 1.0);
        stop_checks();
        #(300.0);
        expect_no_output(20);
      end
    join
    expect_register(REG_CTRL, 32'h7, 32'h1, "first access after SOFT_RESET");
    expect_status(MESH_VALID, 1'b1, "mesh kept by SOFT_RESET");
    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
    read_register(REG_DROP_COUNT, data);
    $display("DROP_COUNT after SOFT_RESET in mid-frame: %0d", data[15:0]);
    write_register(REG_DROP_COUNT, 32'h0000_5a5a);
    expect_register(REG_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT cleared by a write");
    wait_output_rows(2, 20);
    check_clean_status("after the frame behind SOFT_RESET");

    // RST_N in mid-frame, with an SPI write cut by it
    #(pclk_period * 200);
    fork
      spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1f00, data);
      begin
        #(sck_period * 30);
        RST_N = 1'b0;
        expect_no_output(16);
        #(150.0);
        RST_N = 1'b1;
      end
    join
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "first access after RST_N");
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
    expect_register(REG_LINE_LOAD, 32'hffff_ffff, 32'h0, "LINE_LOAD reset");
    expect_status(MESH_VALID, 1'b0, "mesh not valid after RST_N");
    wait_status(READY, 1'b1, 10, "ready after RST_N");
    expect_fault_pin(1'b1, "FAULT_N after RST_N");
    sync_check_from = pclk_cycles + 16;

    // Without a mesh the next frame is bypassed and black
    wait_output_rows(3, 5);
    check_clean_status_no_mesh("after the frame behind RST_N");
    report_line_load(1'b0);
  endtask

  task automatic expect_register_nonzero(logic [6:0] address, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) == 0) begin
      fail($sformatf("%s: register 0x%02h reads 0", what, address));
    end
  endtask

  task automatic run_fifo();
    mesh_typical();
    load_mesh();
    start_warp();

    // DE ends with the line, so that a VSYNC at the line start after row 479
    // is sampled together with the fall of DE.
    de_offset = LINE_CYCLES - WIDTH;
    queue_frame(1'b1, 1, 41, 24);
    queue_frame(1'b1, 0, 42, HEIGHT - 1);
    queue_frame(1'b1, 0, 43);

    // Input overflow while no output row is due. The core stands still from
    // the end of row 5 to past the start of row 6, so that the FIFO is full
    // when the start of row 6 arrives. The host then restarts the video, which
    // aborts the frame.
    wait_line(1, 5);
    #(pclk_period * (de_offset + 780));
    leave_frame_unchecked();
    hold_core(4000.0);
    wait_line(1, 20);
    expect_register(REG_STATUS, 32'h0000_0700, 32'h0000_0100, "input overflow flagged alone");
    expect_fault_pin(1'b0, "IN_OVERFLOW drives FAULT_N");
    write_register(REG_FAULT_MASK, 32'h0000_0100);
    expect_fault_pin(1'b1, "IN_OVERFLOW masked");
    write_register(REG_STATUS, 32'h0000_0100);
    expect_status(IN_OVERFLOW, 1'b0, "input overflow cleared");
    write_register(REG_FAULT_MASK, 32'h0);
    expect_fault_pin(1'b1, "FAULT_N after the overflow is cleared");
    wait_line(2, 0);
    expect_status(FRAME_ERROR, 1'b1, "frame behind the overflow aborted");
    write_register(REG_STATUS, 32'h0000_0400);

    // Backlogged line in a checked frame
    wait_line(2, 5);
    #(pclk_period * 100);
    hold_core(200.0);

    // VSYNC at the first line start after row 479, with no blanking line.
    // The next frame must be correct, and a frame cut this way does not
    // update LINE_LOAD.
    wait_line(3, 0);
    expect_status(FRAME_ERROR, 1'b1, "VSYNC without blanking lines flagged");
    write_register(REG_STATUS, 32'h0000_0400);
    report_line_load(1'b0);

    // PCLK_IN stops for a moment every 13 output pixels, so that the output
    // FIFO refills to full from every read position in turn
    wait_line(3, 13);
    repeat (140) begin
      repeat (12) @(negedge PCLK_IN);
      pclk_stopped = 1'b1;
      #(pclk_period * 5);
      pclk_stopped = 1'b0;
    end
    wait_output_rows(3, 9);
    check_clean_status("after the frame behind the FIFO faults");
  endtask

  task automatic run_bist_pass();
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    mesh_typical();
    load_mesh();
    run_bist(fail_bits, cycles);
    if (fail_bits[8:0] != 9'h0) begin
      fail($sformatf("BIST_FAIL reads 0x%03h on good macros", fail_bits[8:0]));
    end
    expect_register(REG_STATUS, 32'h0001_ff1f, 32'h0000_0009, "status after a passing BIST");
    expect_fault_pin(1'b1, "FAULT_N after a passing BIST");

    // RST_N stops a run and resets its results
    write_register(REG_CTRL, 32'h4);
    expect_status(BIST_BUSY, 1'b1, "second BIST run started");
    apply_reset();
    #(60.0);
    expect_register(REG_STATUS, 32'h0001_ff1f, 32'h0000_0010, "status in the sweep after RST_N during BIST");
    expect_register(REG_BIST_FAIL, 32'hffff_ffff, 32'h0, "BIST_FAIL after RST_N during BIST");
    expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0, "BIST_CYCLES after RST_N during BIST");
    wait_status(READY, 1'b1, 10, "ready after RST_N during BIST");
    expect_status(BIST_BUSY, 1'b0, "no BIST after RST_N");
  endtask

  task automatic run_bist_fault();
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    for (int macro = 0; macro < 9; macro++) begin
      sram_fault_pkg::faulty_macro  = macro;
      sram_fault_pkg::fault_address = (macro * 113 + 7) % (macro == 8 ? 416 : 1000);
      sram_fault_pkg::fault_bit     = (macro * 7 + 3) % (macro == 8 ? 32 : 64);
      sram_fault_pkg::fault_value   = macro % 2 == 0;
      run_bist(fail_bits, cycles);
      if (fail_bits[8:0] != 9'(1 << macro)) begin
        fail($sformatf("BIST_FAIL reads 0x%03h with a fault in macro %0d", fail_bits[8:0], macro));
      end
      expect_status(BIST_ERROR, 1'b1, "BIST_ERROR after a failing run");
      if (macro == 0) begin
        expect_fault_pin(1'b0, "BIST_ERROR drives FAULT_N");
        write_register(REG_FAULT_MASK, 32'h0000_1000);
        expect_fault_pin(1'b1, "BIST_ERROR masked");
        write_register(REG_FAULT_MASK, 32'h0);
      end
      write_register(REG_STATUS, 32'h0000_1000);
      expect_fault_pin(1'b1, "BIST_ERROR cleared");
    end
    sram_fault_pkg::faulty_macro = -1;
    run_bist(fail_bits, cycles);
    if (fail_bits[8:0] != 9'h0) begin
      fail($sformatf("BIST_FAIL reads 0x%03h once the fault is removed", fail_bits[8:0]));
    end
  endtask

  task automatic run_guards();
    logic [31:0] data;
    logic [31:0] fail_bits;
    logic [31:0] cycles;

    // BIST start in the sweep after reset, as the first frame
    RST_N = 1'b0;
    #(200.0);
    RST_N = 1'b1;
    #(60.0);
    write_register(REG_CTRL, 32'h4);
    read_register(REG_STATUS, data);
    if (data[SWEEP_BUSY] !== 1'b1 || data[READY] !== 1'b0) begin
      fail($sformatf("sweep after reset not seen: STATUS 0x%08h", data));
    end
    if (data[BIST_BUSY] !== 1'b0 || data[REFUSED] !== 1'b1) begin
      fail($sformatf("BIST start during the sweep not refused: STATUS 0x%08h", data));
    end
    expect_fault_pin(1'b1, "REFUSED does not drive FAULT_N");
    wait_status(READY, 1'b1, 10, "ready after reset");
    expect_status(BIST_BUSY, 1'b0, "no BIST from a refused start");
    write_register(REG_STATUS, 32'h0001_0000);
    expect_status(REFUSED, 1'b0, "REFUSED cleared");

    // Requests during BIST
    mesh_typical();
    load_mesh();
    write_register(REG_CTRL, 32'h4);
    read_register(REG_STATUS, data);
    if (data[BIST_BUSY] !== 1'b1 || data[READY] !== 1'b0) begin
      fail($sformatf("BIST did not start: STATUS 0x%08h", data));
    end
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h7, 32'h0, "WARP_EN during BIST refused");
    expect_status(REFUSED, 1'b1, "WARP_EN during BIST flagged");
    write_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_MESH_ADDR, 32'h0000_0005);
    write_register(REG_MESH_DATA, 32'hffe0_0000);
    expect_register(REG_MESH_ADDR, 32'h1ff, 32'h5, "mesh write during BIST refused");
    expect_status(REFUSED, 1'b1, "mesh write during BIST flagged");
    write_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_CTRL, 32'h2);
    expect_status(REFUSED, 1'b1, "SOFT_RESET during BIST flagged");
    expect_status(BIST_BUSY, 1'b1, "BIST goes on after a refused SOFT_RESET");
    write_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_CTRL, 32'h4);
    expect_status(REFUSED, 1'b1, "BIST start during BIST flagged");
    write_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_FAULT_MASK, 32'h0000_0400);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0400, "FAULT_MASK write during BIST served");
    write_register(REG_FAULT_MASK, 32'h0);
    expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "read during BIST");
    pause_video_clock();
    wait_status(BIST_DONE, 1'b1, 80, "BIST end");
    pclk_stopped = 1'b0;
    expect_status(MESH_VALID, 1'b0, "BIST clears MESH_VALID");
    wait_status(READY, 1'b1, 10, "ready after the BIST sweep");
    read_register(REG_BIST_FAIL, fail_bits);
    if (fail_bits[8:0] != 9'h0) begin
      fail($sformatf("BIST_FAIL reads 0x%03h after refused requests", fail_bits[8:0]));
    end

    // Warp enable needs a mesh after BIST
    write_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h7, 32'h0, "WARP_EN without a mesh refused");
    expect_status(REFUSED, 1'b1, "WARP_EN without a mesh flagged");
    write_register(REG_STATUS, 32'h0001_0000);
    load_mesh();
    start_warp();

    // BIST start while the warp is enabled
    write_register(REG_CTRL, 32'h5);
    expect_status(REFUSED, 1'b1, "BIST start with WARP_EN refused");
    expect_status(BIST_BUSY, 1'b0, "no BIST while the warp is enabled");
    write_register(REG_STATUS, 32'h0001_0000);

    // The banks must be clean after BIST, so that every row slot of the next
    // frame is exact
    queue_frame(1'b1, 0, 71);
    wait_output_rows(1, 19);
    check_clean_status("after the frame behind BIST");

    // BIST start with WARP_EN cleared while the warped frame is still in progress
    write_register(REG_CTRL, 32'h0);
    write_register(REG_CTRL, 32'h4);
    read_register(REG_STATUS, data);
    if (data[REFUSED] !== 1'b1 || data[BIST_BUSY] !== 1'b0 || data[READY] !== 1'b1) begin
      fail($sformatf("BIST start during a warped frame not refused: STATUS 0x%08h", data));
    end
    write_register(REG_STATUS, 32'h0001_0000);
    wait_output_rows(1, 22);
    check_clean_status("after a refused BIST start in a warped frame");
    report_line_load(1'b0);
  endtask

  task automatic run_abort();
    logic [31:0] data;
    int          abort_row;
    abort_row = 20;
    void'($value$plusargs("abort_row=%d", abort_row));
    mesh_typical();
    load_mesh();
    start_warp();
    queue_frame(1'b1, 1, 51, abort_row);
    queue_frame(1'b1, 0, 52);

    // The banks are cleared during line 0 of the new frame, with READY kept
    wait_line(2, 0);
    #(pclk_period * 100);
    read_register(REG_STATUS, data);
    if (data[SWEEP_BUSY] !== 1'b1 || data[READY] !== 1'b1) begin
      fail($sformatf("no sweep with READY kept in line 0 after the abort: STATUS 0x%08h", data));
    end
    expect_status(FRAME_ERROR, 1'b1, "aborted frame flagged");
    expect_fault_pin(1'b0, "FRAME_ERROR drives FAULT_N");
    write_register(REG_STATUS, 32'h0000_0400);
    expect_fault_pin(1'b1, "FRAME_ERROR cleared");
    wait_output_rows(2, 25);
    check_clean_status("after the frame behind the abort");
    report_line_load(1'b0);
  endtask

  task automatic wait_position(int target);
    while (position != target) begin
      @(negedge PCLK_IN);
    end
  endtask

  // Each reset here ends a few PCLK_IN cycles before a VSYNC line, so the
  // first line start that the PCLK_IN side samples is also its VSYNC rise.
  // Without a mesh both frames are bypassed and black.
  task automatic run_first_frame();
    logic [31:0] data;

    TEST_MODE      = 1'b0;
    SCAN_EN        = 1'b0;
    RST_N          = 1'b0;
    SPI_CS_N       = 1'b1;
    SPI_MOSI       = 1'b0;
    SCK            = 1'b0;
    miso_pull      = 1'b0;
    spi_check_miso = 1'b1;

    // RST_N, with the frame queued in the first idle line
    wait_position(LINE_CYCLES - 120);
    queue_frame(1'b0, 0, 81, 14);
    queue_frame(1'b0, 0, 82);
    wait_position(LINE_CYCLES - 60);
    if (FAULT_N !== 1'b1) begin
      fail("FAULT_N is not high in reset");
    end
    RST_N = 1'b1;
    sync_check_from = pclk_cycles + 16;
    wait_status(READY, 1'b1, 20, "ready after reset");
    wait_output_rows(1, 2);

    // SOFT_RESET, landing in the last row line of frame 1
    wait_line(1, 14);
    wait_position(LINE_CYCLES - 200);
    fork
      write_register(REG_CTRL, 32'h2);
      begin
        #(sck_period * 48.1 - 1.0);
        stop_checks();
        #(300.0);
        expect_no_output(20);
      end
    join
    wait_status(READY, 1'b1, 10, "ready after SOFT_RESET");
    wait_output_rows(2, 2);
    check_clean_status_no_mesh("after the frame behind SOFT_RESET");
  endtask

  task automatic run_spi();
    logic [31:0] data;

    check_miso_released("idle after reset");

    // Reset values
    expect_register(REG_ID,          32'hffff_ffff, CHIP_ID,      "ID");
    expect_register(REG_CTRL,        32'hffff_ffff, 32'h0,        "CTRL reset value");
    expect_register(REG_STATUS,      32'hffff_ffff, 32'h1,        "STATUS after the reset sweep");
    expect_register(REG_FAULT_MASK,  32'hffff_ffff, 32'h0,        "FAULT_MASK reset value");
    expect_register(REG_MESH_ADDR,   32'hffff_ffff, 32'h0,        "MESH_ADDR reset value");
    expect_register(REG_MESH_DATA,   32'hffff_ffff, 32'h0,        "MESH_DATA reads 0");
    expect_register(REG_LINE_LOAD,   32'hffff_ffff, 32'h0,        "LINE_LOAD reset value");
    expect_register(REG_BIST_FAIL,   32'hffff_ffff, 32'h0,        "BIST_FAIL reset value");
    expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0,        "BIST_CYCLES reset value");
    expect_register(REG_DROP_COUNT,  32'hffff_ffff, 32'h0,        "DROP_COUNT reset value");
    check_miso_released("between frames");

    // Access types
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "ID is read only");
    write_register(REG_FAULT_MASK, 32'hffff_ffff);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_1f00, "FAULT_MASK width");
    write_register(REG_FAULT_MASK, 32'h0000_0a00);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0000_0a00, "FAULT_MASK pattern");
    write_register(REG_FAULT_MASK, 32'h0);
    write_register(REG_MESH_ADDR, 32'hffff_ffff);
    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0000_01ff, "MESH_ADDR width");
    write_register(REG_MESH_DATA, 32'hffe0_0000);
    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0, "MESH_ADDR wraps from 511");
    write_register(REG_MESH_ADDR, 32'h0000_0123);
    write_register(REG_MESH_DATA, 32'hffe0_0000);
    expect_register(REG_MESH_ADDR, 32'hffff_ffff, 32'h0000_0124, "MESH_DATA increments MESH_ADDR");
    expect_register(REG_MESH_DATA, 32'hffff_ffff, 32'h0, "MESH_DATA reads 0 after a write");
    expect_status(MESH_VALID, 1'b0, "partial load does not set MESH_VALID");
    write_register(REG_LINE_LOAD, 32'hffff);
    write_register(REG_BIST_FAIL, 32'h1ff);
    write_register(REG_BIST_CYCLES, 32'hffff);
    expect_register(REG_LINE_LOAD,   32'hffff_ffff, 32'h0, "LINE_LOAD is read only");
    expect_register(REG_BIST_FAIL,   32'hffff_ffff, 32'h0, "BIST_FAIL is read only");
    expect_register(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0, "BIST_CYCLES is read only");
    write_register(REG_STATUS, 32'hffff_ffff);
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h1, "STATUS state bits ignore writes");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "WARP_EN refused without a mesh");
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h0001_0001, "REFUSED set");
    write_register(REG_STATUS, 32'h0000_0000);
    expect_status(REFUSED, 1'b1, "a 0 does not clear REFUSED");
    write_register(REG_STATUS, 32'h0001_0000);
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h1, "REFUSED cleared by a 1");
    write_register(REG_CTRL, 32'hffff_fff8);
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL unused bits");
    for (int address = 'h0a; address < 'h80; address += 'h0b) begin
      write_register(7'(address), 32'hffff_ffff);
      expect_register(7'(address), 32'hffff_ffff, 32'h0, $sformatf("unmapped address 0x%02h", address));
    end
    expect_register(7'h7f, 32'hffff_ffff, 32'h0, "unmapped address 0x7f");

    // Short frames
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1f00, data, 47);
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1f00, data, 8);
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_1f00, data, 1);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "short write frames ignored");
    spi_frame(1'b0, REG_DROP_COUNT, 32'h0, data, 30);
    check_miso_released("after a short read");
    expect_register(REG_ID, 32'hffff_ffff, CHIP_ID, "read after short frames");

    // Long frames
    spi_frame(1'b1, REG_FAULT_MASK, 32'h0000_0500, data, 52);
    spi_frame(1'b0, REG_FAULT_MASK, 32'h0, data, 52);
    if (data !== 32'h0000_0500) begin
      fail($sformatf("edges after 48 not ignored: FAULT_MASK reads 0x%08h, expected 0x00000500", data));
    end
    write_register(REG_FAULT_MASK, 32'h0);

    // Frames during RST_N are ignored
    RST_N = 1'b0;
    #(100.0);
    check_miso_released("in reset");
    spi_check_miso = 1'b0;
    write_register(REG_FAULT_MASK, 32'h0000_1f00);
    spi_check_miso = 1'b1;
    RST_N = 1'b1;
    #(60.0);
    expect_register(REG_FAULT_MASK, 32'hffff_ffff, 32'h0, "write during RST_N ignored");
    wait_status(READY, 1'b1, 10, "ready after reset");
    check_miso_released("after reset");

    // Mesh load sets MESH_VALID and a full MESH_ADDR write restarts it
    mesh_typical();
    load_mesh();
    write_register(REG_MESH_ADDR, 32'h0000_0010);
    write_register(REG_MESH_DATA, mesh[16]);
    expect_status(MESH_VALID, 1'b1, "MESH_VALID kept by a partial write");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h1, "WARP_EN accepted with a mesh");
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0, "WARP_EN cleared");
  endtask

  // Under TEST_MODE the PCLK_IN logic runs on CORE_CLK and RST_N reaches every
  // flop without a synchronizer. VOUT_RGB[7:0] are not checked here, because
  // they carry the chain outputs once the chains are stitched.
  task automatic expect_scan_outputs(bit hsync, string what);
    if (VOUT_HSYNC !== hsync || VOUT_VSYNC !== 1'b0 || VOUT_DE !== 1'b0 || VOUT_RGB[23:8] !== 16'h0) begin
      fail($sformatf("%s: VOUT_HSYNC %b VOUT_VSYNC %b VOUT_DE %b VOUT_RGB[23:8] %04h, expected HSYNC %b and 0",
                     what, VOUT_HSYNC, VOUT_VSYNC, VOUT_DE, VOUT_RGB[23:8], hsync));
    end
    if (PCLK_OUT !== ~CORE_CLK) begin
      fail($sformatf("%s: PCLK_OUT is %b with CORE_CLK %b, expected CORE_CLK inverted", what, PCLK_OUT, CORE_CLK));
    end
  endtask

  task automatic scan_edges(int count, bit hsync, string what);
    repeat (count) begin
      @(posedge CORE_CLK);
      #1;
      expect_scan_outputs(hsync, what);
    end
  endtask

  task automatic run_scan_mode();
    TEST_MODE    = 1'b1;
    SCAN_EN      = 1'b0;
    RST_N        = 1'b0;
    SPI_CS_N     = 1'b1;
    SPI_MOSI     = 1'b0;
    SCK          = 1'b0;
    miso_pull    = 1'b0;
    #1;
    pclk_stopped = 1'b1;
    #(200.0);
    @(negedge CORE_CLK);
    VIN_HSYNC = 1'b0;
    VIN_VSYNC = 1'b0;
    VIN_DE    = 1'b0;
    VIN_RGB   = 24'ha5c3_5a;
    #1;
    expect_scan_outputs(1'b0, "in reset");
    if (FAULT_N !== 1'b1) begin
      fail("FAULT_N is not high in reset under TEST_MODE");
    end
    scan_edges(2, 1'b0, "CORE_CLK in reset");

    // HSYNC through the output raster on CORE_CLK edges, PCLK_IN stopped
    @(negedge CORE_CLK);
    RST_N = 1'b1;
    scan_edges(4, 1'b0, "after RST_N");
    @(negedge CORE_CLK);
    VIN_HSYNC = 1'b1;
    scan_edges(SYNC_DELAY, 1'b0, "HSYNC rise on its way");
    scan_edges(6, 1'b1, "HSYNC rise after K CORE_CLK edges");
    @(negedge CORE_CLK);
    VIN_HSYNC = 1'b0;
    scan_edges(SYNC_DELAY, 1'b1, "HSYNC fall on its way");
    scan_edges(2, 1'b0, "HSYNC fall after K CORE_CLK edges");
    @(negedge CORE_CLK);
    VIN_HSYNC = 1'b1;
    scan_edges(SYNC_DELAY, 1'b0, "second HSYNC rise on its way");
    scan_edges(2, 1'b1, "HSYNC high again");

    // RST_N acts at once with CORE_CLK held low
    core_hold_ns = 400.0;
    @(negedge CORE_CLK);
    #(20.0);
    RST_N = 1'b0;
    #1;
    expect_scan_outputs(1'b0, "RST_N low with CORE_CLK stopped");
    #(150.0);
    RST_N = 1'b1;
    #(20.0);
    expect_scan_outputs(1'b0, "RST_N released with CORE_CLK stopped");
    scan_edges(SYNC_DELAY, 1'b0, "HSYNC after the reset");
    scan_edges(2, 1'b1, "HSYNC back after the reset");
  endtask

  // ----------------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------------

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 12);
    errors         = 0;
    pixel_errors   = 0;
    pixels_checked = 0;
    core_cycles    = 0;
    output_rows_seen = 0;
    pclk_period    = 30.3;
    sck_period     = 100.0;
    core_period    = 10.0;
    sram_fault_pkg::faulty_macro = -1;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("no +period_ns given, CORE_CLK at %0.1f ns", core_period);
    end

    case (test_name)
      "workload":    watchdog_us = 40000.0;
      "band_edges":  watchdog_us = 40000.0;
      "compress":    watchdog_us = 40000.0;
      "resets":      watchdog_us = 80000.0;
      "fifo":        watchdog_us = 40000.0;
      "abort":       watchdog_us = 40000.0;
      "guards":      watchdog_us = 30000.0;
      default:       watchdog_us = 10000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (test_name == "scan_mode") begin
      run_scan_mode();
    end else if (test_name != "first_frame") begin
      start_chip();
    end
    case (test_name)
      "workload":    run_workload();
      "band_edges":  run_band_edges();
      "compress":    run_compress();
      "resets":      run_resets();
      "fifo":        run_fifo();
      "bist":        run_bist_pass();
      "bist_fault":  run_bist_fault();
      "guards":      run_guards();
      "abort":       run_abort();
      "spi":         run_spi();
      "first_frame": run_first_frame();
      "scan_mode":   ;
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d core cycles, %0d output rows checked", test_name, core_cycles, output_rows_seen);
    finish_run();
  end

endmodule

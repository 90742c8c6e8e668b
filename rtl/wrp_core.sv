// ==============================================================================
// wrp_core.sv
// Core integration of the warp controller
// ==============================================================================

module wrp_core #(
  parameter int WC_ENTRIES = 7
) (
  input  logic        core_clk,
  input  logic        pclk_in,
  input  logic        sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic        vin_de,
  input  logic [23:0] vin_rgb,
  output logic        pclk_out,
  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic        vout_de,
  output logic [23:0] vout_rgb,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        fault_n
);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic pclk;
  logic sck_clk;

  // Scan runs every flop on CORE_CLK, so both slower trees take it under TEST_MODE.
  clock_mux u_pclk_mux (
    .clk0    (pclk_in),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (pclk)
  );

  clock_mux u_sck_mux (
    .clk0    (sck),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (sck_clk)
  );

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic rst_core_n;
  logic video_run;
  logic rst_video_n;
  logic rst_pclk_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // The core video path is held by a register of the register file, which drops it for
  // RST_N and SOFT_RESET. The PCLK_IN side takes the same level through its own
  // synchronizer. Under TEST_MODE both follow RST_N, so that scan controls them.
  reset_mux u_rst_video (
    .rst_n_function (video_run),
    .rst_n_test     (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (rst_video_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_video_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pclk_n)
  );

  // ----------------------------------------------------------------------------
  // SPI port
  // ----------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_data;
  logic [31:0] read_data;

  spi_slave u_spi (
    .sck        (sck_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .miso_oe    (spi_miso_oe),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .read_data  (read_data)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  logic        ready;
  logic        warp_en;
  logic        sweep_start;
  logic        sweep_busy;
  logic        video_idle;
  logic        in_overflow_event;
  logic        out_underflow_event;
  logic        frame_error_event;
  logic        mesh_range_event;
  logic        pixel_drop;
  logic [15:0] line_load;
  logic        line_load_update;
  logic        mesh_wr_valid;
  logic [8:0]  mesh_wr_addr;
  logic [31:0] mesh_wr_data;
  logic        mesh_wr_ready;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic [8:0]  bist_fail_result;
  logic [15:0] bist_cycles;

  reg_file u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_data            (req_data),
    .read_data           (read_data),
    .video_run           (video_run),
    .ready               (ready),
    .warp_en             (warp_en),
    .sweep_start         (sweep_start),
    .sweep_busy          (sweep_busy),
    .video_idle          (video_idle),
    .in_overflow_event   (in_overflow_event),
    .out_underflow_event (out_underflow_event),
    .frame_error_event   (frame_error_event),
    .mesh_range_event    (mesh_range_event),
    .pixel_drop          (pixel_drop),
    .line_load           (line_load),
    .line_load_update    (line_load_update),
    .mesh_wr_valid       (mesh_wr_valid),
    .mesh_wr_addr        (mesh_wr_addr),
    .mesh_wr_data        (mesh_wr_data),
    .mesh_wr_ready       (mesh_wr_ready),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail_result),
    .bist_cycles         (bist_cycles),
    .fault_n             (fault_n)
  );

  // ----------------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------------

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [9:0] bist_addr;
  logic       bist_invert;
  logic       bist_checker;
  logic       bist_compare;
  logic       bist_clear;

  mbist_ctrl u_bist (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .cycles       (bist_cycles),
    .fail         (bist_fail),
    .fail_result  (bist_fail_result),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear)
  );

  // ----------------------------------------------------------------------------
  // Video input
  // ----------------------------------------------------------------------------

  logic        raster_hsync;
  logic        raster_vsync;
  logic        raster_de;
  logic        in_push;
  logic [25:0] in_push_word;
  logic        in_full;
  logic        in_ready;
  logic        frame_error_toggle;
  logic        overflow_toggle;
  logic        in_pop;
  logic [25:0] in_word;
  logic        in_empty;

  vin_capture u_vin (
    .clk                (pclk),
    .rst_n              (rst_pclk_n),
    .vin_hsync          (vin_hsync),
    .vin_vsync          (vin_vsync),
    .vin_de             (vin_de),
    .vin_rgb            (vin_rgb),
    .raster_hsync       (raster_hsync),
    .raster_vsync       (raster_vsync),
    .raster_de          (raster_de),
    .fifo_ready         (in_ready),
    .fifo_full          (in_full),
    .fifo_push          (in_push),
    .fifo_word          (in_push_word),
    .frame_error_toggle (frame_error_toggle),
    .overflow_toggle    (overflow_toggle)
  );

  async_fifo #(
    .WIDTH (26),
    .DEPTH (16)
  ) u_in_fifo (
    .test_mode (test_mode),
    .wr_clk    (pclk),
    .wr_rst_n  (rst_pclk_n),
    .wr_push   (in_push),
    .wr_data   (in_push_word),
    .wr_full   (in_full),
    .wr_ready  (in_ready),
    .rd_clk    (core_clk),
    .rd_rst_n  (rst_video_n),
    .rd_pop    (in_pop),
    .rd_data   (in_word),
    .rd_empty  (in_empty)
  );

  // ----------------------------------------------------------------------------
  // Mesh interpolator
  // ----------------------------------------------------------------------------

  logic               pix_valid;
  logic signed [12:0] pix_x;
  logic signed [12:0] pix_y;
  logic [3:0]         pix_u;
  logic [3:0]         pix_v;
  logic [23:0]        pix_rgb;
  logic               line_end;
  logic [9:0]         line_end_index;
  logic               frame_start;
  logic               frame_abort;
  logic               warp_active;
  logic               interp_idle;
  logic               clearing;

  // Pixels that reach the core while READY is 0 are dropped and counted.
  assign clearing = !ready;

  mesh_interp u_interp (
    .clk              (core_clk),
    .rst_n            (rst_video_n),
    .bist_rst_n       (rst_core_n),
    .in_empty         (in_empty),
    .in_word          (in_word),
    .in_pop           (in_pop),
    .warp_en          (warp_en),
    .clearing         (clearing),
    .mesh_wr_valid    (mesh_wr_valid),
    .mesh_wr_addr     (mesh_wr_addr),
    .mesh_wr_data     (mesh_wr_data),
    .mesh_wr_ready    (mesh_wr_ready),
    .pix_valid        (pix_valid),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_u            (pix_u),
    .pix_v            (pix_v),
    .pix_rgb          (pix_rgb),
    .line_end         (line_end),
    .line_end_index   (line_end_index),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .warp_active      (warp_active),
    .line_load        (line_load),
    .line_load_update (line_load_update),
    .mesh_range_event (mesh_range_event),
    .pixel_dropped    (pixel_drop),
    .idle             (interp_idle),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[8])
  );

  // ----------------------------------------------------------------------------
  // Splat
  // ----------------------------------------------------------------------------

  logic [3:0]        contrib_valid;
  logic [3:0]        contrib_macro;
  logic [3:0][9:0]   contrib_word;
  logic [3:0][63:0]  contrib_data;
  logic              splat_idle;

  splat u_splat (
    .clk           (core_clk),
    .rst_n         (rst_video_n),
    .test_mode     (test_mode),
    .pix_valid     (pix_valid),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_u         (pix_u),
    .pix_v         (pix_v),
    .pix_rgb       (pix_rgb),
    .contrib_valid (contrib_valid),
    .contrib_macro (contrib_macro),
    .contrib_word  (contrib_word),
    .contrib_data  (contrib_data),
    .idle          (splat_idle)
  );

  // ----------------------------------------------------------------------------
  // Accumulator banks
  // ----------------------------------------------------------------------------

  logic              retire_valid;
  logic              retire_parity;
  logic              retire_macro;
  logic [9:0]        retire_word;
  logic [3:0]        retire_data_valid;
  logic [3:0][63:0]  retire_data;
  logic              sweep_request;
  logic              bank_sweep_start;
  logic [3:0]        bank_sweep_busy;
  logic [3:0]        bank_idle;

  // The register file starts the sweeps after a reset or a BIST run, the normalizer
  // the one after an aborted frame.
  assign bank_sweep_start = sweep_start || sweep_request;

  acc_bank #(
    .BANK       (0),
    .WC_ENTRIES (WC_ENTRIES)
  ) u_bank0 (
    .clk               (core_clk),
    .rst_n             (rst_video_n),
    .bist_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .contrib_valid     (contrib_valid[0]),
    .contrib_macro     (contrib_macro[0]),
    .contrib_word      (contrib_word[0]),
    .contrib_data      (contrib_data[0]),
    .retire_valid      (retire_valid),
    .retire_parity     (retire_parity),
    .retire_macro      (retire_macro),
    .retire_word       (retire_word),
    .retire_data_valid (retire_data_valid[0]),
    .retire_data       (retire_data[0]),
    .sweep_start       (bank_sweep_start),
    .sweep_busy        (bank_sweep_busy[0]),
    .idle              (bank_idle[0]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1:0])
  );

  acc_bank #(
    .BANK       (1),
    .WC_ENTRIES (WC_ENTRIES)
  ) u_bank1 (
    .clk               (core_clk),
    .rst_n             (rst_video_n),
    .bist_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .contrib_valid     (contrib_valid[1]),
    .contrib_macro     (contrib_macro[1]),
    .contrib_word      (contrib_word[1]),
    .contrib_data      (contrib_data[1]),
    .retire_valid      (retire_valid),
    .retire_parity     (retire_parity),
    .retire_macro      (retire_macro),
    .retire_word       (retire_word),
    .retire_data_valid (retire_data_valid[1]),
    .retire_data       (retire_data[1]),
    .sweep_start       (bank_sweep_start),
    .sweep_busy        (bank_sweep_busy[1]),
    .idle              (bank_idle[1]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3:2])
  );

  acc_bank #(
    .BANK       (2),
    .WC_ENTRIES (WC_ENTRIES)
  ) u_bank2 (
    .clk               (core_clk),
    .rst_n             (rst_video_n),
    .bist_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .contrib_valid     (contrib_valid[2]),
    .contrib_macro     (contrib_macro[2]),
    .contrib_word      (contrib_word[2]),
    .contrib_data      (contrib_data[2]),
    .retire_valid      (retire_valid),
    .retire_parity     (retire_parity),
    .retire_macro      (retire_macro),
    .retire_word       (retire_word),
    .retire_data_valid (retire_data_valid[2]),
    .retire_data       (retire_data[2]),
    .sweep_start       (bank_sweep_start),
    .sweep_busy        (bank_sweep_busy[2]),
    .idle              (bank_idle[2]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[5:4])
  );

  acc_bank #(
    .BANK       (3),
    .WC_ENTRIES (WC_ENTRIES)
  ) u_bank3 (
    .clk               (core_clk),
    .rst_n             (rst_video_n),
    .bist_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .contrib_valid     (contrib_valid[3]),
    .contrib_macro     (contrib_macro[3]),
    .contrib_word      (contrib_word[3]),
    .contrib_data      (contrib_data[3]),
    .retire_valid      (retire_valid),
    .retire_parity     (retire_parity),
    .retire_macro      (retire_macro),
    .retire_word       (retire_word),
    .retire_data_valid (retire_data_valid[3]),
    .retire_data       (retire_data[3]),
    .sweep_start       (bank_sweep_start),
    .sweep_busy        (bank_sweep_busy[3]),
    .idle              (bank_idle[3]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[7:6])
  );

  assign sweep_busy = (bank_sweep_busy != 4'd0);

  // ----------------------------------------------------------------------------
  // Normalizer
  // ----------------------------------------------------------------------------

  logic        out_push;
  logic [24:0] out_push_word;
  logic        out_full;
  logic        norm_idle;

  normalizer u_norm (
    .clk               (core_clk),
    .rst_n             (rst_video_n),
    .test_mode         (test_mode),
    .frame_start       (frame_start),
    .warp_active       (warp_active),
    .frame_abort       (frame_abort),
    .line_end          (line_end),
    .line_end_index    (line_end_index),
    .retire_valid      (retire_valid),
    .retire_parity     (retire_parity),
    .retire_macro      (retire_macro),
    .retire_word       (retire_word),
    .retire_data_valid (retire_data_valid),
    .retire_data       (retire_data),
    .out_push          (out_push),
    .out_word          (out_push_word),
    .out_full          (out_full),
    .sweep_request     (sweep_request),
    .idle              (norm_idle)
  );

  // A BIST start also needs every unit that can touch a bank to be idle. The
  // interpolator and the normalizer stay busy for the whole of a warped frame.
  assign video_idle = interp_idle && splat_idle && (bank_idle == 4'hf) && norm_idle;

  // ----------------------------------------------------------------------------
  // Video output
  // ----------------------------------------------------------------------------

  logic        out_pop;
  logic [24:0] out_word;
  logic        out_empty;
  logic        out_ready;
  logic        underflow_toggle;
  logic [23:0] vout_rgb_video;

  async_fifo #(
    .WIDTH (25),
    .DEPTH (32)
  ) u_out_fifo (
    .test_mode (test_mode),
    .wr_clk    (core_clk),
    .wr_rst_n  (rst_video_n),
    .wr_push   (out_push),
    .wr_data   (out_push_word),
    .wr_full   (out_full),
    .wr_ready  (out_ready),
    .rd_clk    (pclk),
    .rd_rst_n  (rst_pclk_n),
    .rd_pop    (out_pop),
    .rd_data   (out_word),
    .rd_empty  (out_empty)
  );

  vout_timing u_vout (
    .clk              (pclk),
    .rst_n            (rst_pclk_n),
    .in_hsync         (raster_hsync),
    .in_vsync         (raster_vsync),
    .in_de            (raster_de),
    .warp_active      (warp_active),
    .fifo_empty       (out_empty),
    .fifo_word        (out_word),
    .fifo_pop         (out_pop),
    .vout_hsync       (vout_hsync),
    .vout_vsync       (vout_vsync),
    .vout_de          (vout_de),
    .vout_rgb         (vout_rgb_video),
    .pclk_out         (pclk_out),
    .underflow_toggle (underflow_toggle)
  );

  // ----------------------------------------------------------------------------
  // Status crossing
  // ----------------------------------------------------------------------------

  logic [2:0] event_toggle_sync;
  logic [2:0] event_toggle_q;
  logic [2:0] event_pulse;

  // Both ends of these toggles are cleared by the video reset, so that a soft reset
  // raises no event.
  sync_2ff #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (core_clk),
    .rst_n (rst_video_n),
    .d     ({underflow_toggle, frame_error_toggle, overflow_toggle}),
    .q     (event_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge rst_video_n) begin
    if (!rst_video_n) begin
      event_toggle_q <= 3'd0;
    end else begin
      event_toggle_q <= event_toggle_sync;
    end
  end

  assign event_pulse         = event_toggle_sync ^ event_toggle_q;
  assign in_overflow_event   = event_pulse[0];
  assign frame_error_event   = event_pulse[1];
  assign out_underflow_event = event_pulse[2];

  // ----------------------------------------------------------------------------
  // Scan ports
  // ----------------------------------------------------------------------------

  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  // Chains are stitched to these nets in the layout, so scan_out is tied low until then.
  assign scan_in  = vin_rgb[7:0];
  assign scan_out = 8'h00;

  assign vout_rgb[23:8] = vout_rgb_video[23:8];
  assign vout_rgb[7:0]  = test_mode ? scan_out : vout_rgb_video[7:0];

endmodule

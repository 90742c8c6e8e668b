// ==============================================================================
// wrp_core.sv
// Core integration of the warp controller
// ==============================================================================

module wrp_core #(
  parameter int WC_ENTRIES = 8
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
  assign rst_video_n = test_mode ? rst_n : video_run;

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
  // Video path
  // ----------------------------------------------------------------------------

  logic [23:0] vout_rgb_video;

  assign sweep_busy          = 1'b0;
  assign video_idle          = 1'b1;
  assign in_overflow_event   = 1'b0;
  assign out_underflow_event = 1'b0;
  assign frame_error_event   = 1'b0;
  assign mesh_range_event    = 1'b0;
  assign pixel_drop          = 1'b0;
  assign line_load           = 16'd0;
  assign line_load_update    = 1'b0;
  assign mesh_wr_ready       = 1'b1;
  assign bist_fail           = 9'd0;

  assign pclk_out       = ~pclk;
  assign vout_hsync     = 1'b0;
  assign vout_vsync     = 1'b0;
  assign vout_de        = 1'b0;
  assign vout_rgb_video = 24'd0;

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

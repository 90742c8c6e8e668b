// ==============================================================================
// vin_capture.sv
// Video input capture and frame timing check
// ==============================================================================

module vin_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic        vin_de,
  input  logic [23:0] vin_rgb,

  output logic        raster_hsync,
  output logic        raster_vsync,
  output logic        raster_de,

  input  logic        fifo_ready,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [25:0] fifo_word,

  output logic        frame_error_toggle,
  output logic        overflow_toggle
);

  assign raster_hsync       = 1'b0;
  assign raster_vsync       = 1'b0;
  assign raster_de          = 1'b0;
  assign fifo_push          = 1'b0;
  assign fifo_word          = '0;
  assign frame_error_toggle = 1'b0;
  assign overflow_toggle    = 1'b0;

endmodule

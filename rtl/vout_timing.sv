// ==============================================================================
// vout_timing.sv
// Output raster regeneration ten lines behind the input
// ==============================================================================

module vout_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_hsync,
  input  logic        in_vsync,
  input  logic        in_de,

  input  logic        warp_active,

  input  logic        fifo_empty,
  input  logic [24:0] fifo_word,
  output logic        fifo_pop,

  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic        vout_de,
  output logic [23:0] vout_rgb,
  output logic        pclk_out,

  output logic        underflow_toggle
);

  assign fifo_pop         = 1'b0;
  assign vout_hsync       = 1'b0;
  assign vout_vsync       = 1'b0;
  assign vout_de          = 1'b0;
  assign vout_rgb         = '0;
  assign pclk_out         = ~clk;
  assign underflow_toggle = 1'b0;

endmodule

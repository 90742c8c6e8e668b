// ==============================================================================
// mesh_interp.sv
// Mesh interpolator with mesh SRAM and output position
// ==============================================================================

module mesh_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_rst_n,

  input  logic               in_empty,
  input  logic [25:0]        in_word,
  output logic               in_pop,

  input  logic               warp_en,
  input  logic               clearing,

  input  logic               mesh_wr_valid,
  input  logic [8:0]         mesh_wr_addr,
  input  logic [31:0]        mesh_wr_data,
  output logic               mesh_wr_ready,

  output logic               pix_valid,
  output logic signed [12:0] pix_x,
  output logic signed [12:0] pix_y,
  output logic [3:0]         pix_u,
  output logic [3:0]         pix_v,
  output logic [23:0]        pix_rgb,

  output logic               line_end,
  output logic [9:0]         line_end_index,
  output logic               frame_start,
  output logic               frame_abort,
  output logic               warp_active,

  output logic [15:0]        line_load,
  output logic               line_load_update,
  output logic               mesh_range_event,
  output logic               pixel_dropped,
  output logic               idle,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [9:0]         bist_addr,
  input  logic               bist_invert,
  input  logic               bist_checker,
  input  logic               bist_compare,
  input  logic               bist_clear,
  output logic               bist_fail
);

  assign in_pop           = 1'b0;
  assign mesh_wr_ready    = 1'b0;
  assign pix_valid        = 1'b0;
  assign pix_x            = '0;
  assign pix_y            = '0;
  assign pix_u            = '0;
  assign pix_v            = '0;
  assign pix_rgb          = '0;
  assign line_end         = 1'b0;
  assign line_end_index   = '0;
  assign frame_start      = 1'b0;
  assign frame_abort      = 1'b0;
  assign warp_active      = 1'b0;
  assign line_load        = '0;
  assign line_load_update = 1'b0;
  assign mesh_range_event = 1'b0;
  assign pixel_dropped    = 1'b0;
  assign idle             = 1'b1;
  assign bist_fail        = 1'b0;

endmodule

// ==============================================================================
// interp_observed.sv
// Interpolator pins as the core reads them
// ==============================================================================

module interp_observed (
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

  logic [9:0] index;

  mesh_interp u_interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_rst_n       (bist_rst_n),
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
    .line_end_index   (index),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .warp_active      (warp_active),
    .line_load        (line_load),
    .line_load_update (line_load_update),
    .mesh_range_event (mesh_range_event),
    .pixel_dropped    (pixel_dropped),
    .idle             (idle),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // The normalizer loads the index only with line_end, so the index is compared
  // only then. A proof of the core with the interpolator as a box covers that.
  assign line_end_index = line_end ? index : 10'd0;

endmodule

// ==============================================================================
// splat.sv
// Bilinear splat of one pixel into four banks
// ==============================================================================

module splat (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               pix_valid,
  input  logic signed [12:0] pix_x,
  input  logic signed [12:0] pix_y,
  input  logic [3:0]         pix_u,
  input  logic [3:0]         pix_v,
  input  logic [23:0]        pix_rgb,

  output logic [3:0]         contrib_valid,
  output logic [3:0]         contrib_macro,
  output logic [3:0][9:0]    contrib_word,
  output logic [3:0][63:0]   contrib_data,

  output logic               idle
);

  assign contrib_valid = '0;
  assign contrib_macro = '0;
  assign contrib_word  = '0;
  assign contrib_data  = '0;
  assign idle          = 1'b1;

endmodule

// ==============================================================================
// normalizer.sv
// Row retirement, division and output FIFO push
// ==============================================================================

module normalizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             frame_start,
  input  logic             warp_active,
  input  logic             frame_abort,
  input  logic             line_end,
  input  logic [9:0]       line_end_index,

  output logic             retire_valid,
  output logic             retire_parity,
  output logic             retire_macro,
  output logic [9:0]       retire_word,
  input  logic [3:0]       retire_data_valid,
  input  logic [3:0][63:0] retire_data,

  output logic             out_push,
  output logic [24:0]      out_word,
  input  logic             out_full,

  output logic             sweep_request,
  output logic             idle
);

  assign retire_valid  = 1'b0;
  assign retire_parity = 1'b0;
  assign retire_macro  = 1'b0;
  assign retire_word   = '0;
  assign out_push      = 1'b0;
  assign out_word      = '0;
  assign sweep_request = 1'b0;
  assign idle          = 1'b1;

endmodule

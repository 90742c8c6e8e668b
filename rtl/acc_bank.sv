// ==============================================================================
// acc_bank.sv
// Accumulator bank with write-combining buffer
// ==============================================================================

module acc_bank #(
  parameter int BANK       = 0,
  parameter int WC_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        test_mode,

  input  logic        contrib_valid,
  input  logic        contrib_macro,
  input  logic [9:0]  contrib_word,
  input  logic [63:0] contrib_data,

  input  logic        retire_valid,
  input  logic        retire_parity,
  input  logic        retire_macro,
  input  logic [9:0]  retire_word,
  output logic        retire_data_valid,
  output logic [63:0] retire_data,

  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  assign retire_data_valid = 1'b0;
  assign retire_data       = '0;
  assign sweep_busy        = 1'b0;
  assign idle              = 1'b1;
  assign bist_fail         = '0;

endmodule

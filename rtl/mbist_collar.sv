// ==============================================================================
// mbist_collar.sv
// BIST collar beside one SRAM macro
// ==============================================================================

module mbist_collar #(
  parameter int DATA_BITS = 64,
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_invert,
  input  logic                 bist_checker,
  input  logic                 bist_compare,
  input  logic                 bist_clear,

  output logic                 ram_bist_en,
  output logic                 ram_bist_men,
  output logic                 ram_bist_wen,
  output logic                 ram_bist_ren,
  output logic [ADDR_BITS-1:0] ram_bist_addr,
  output logic [DATA_BITS-1:0] ram_bist_din,
  input  logic [DATA_BITS-1:0] ram_dout,

  output logic [DATA_BITS-1:0] read_data,
  output logic                 fail
);

  assign ram_bist_en   = 1'b0;
  assign ram_bist_men  = 1'b0;
  assign ram_bist_wen  = 1'b0;
  assign ram_bist_ren  = 1'b0;
  assign ram_bist_addr = '0;
  assign ram_bist_din  = '0;
  assign read_data     = '0;
  assign fail          = 1'b0;

endmodule

// ==============================================================================
// RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
// Accumulator SRAM model with injectable stuck bit
// ==============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [1024];
  logic [63:0] read_data;
  int          index;

  initial begin
    index = sram_fault_pkg::macro_index($sformatf("%m"));
  end

  // ----------------------------------------------------------------------------
  // BIST port selection
  // ----------------------------------------------------------------------------

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  function automatic logic [63:0] faulted(logic [63:0] value, logic [9:0] word);
    logic [63:0] result;
    result = value;
    if (sram_fault_pkg::faulty_macro == index && index >= 0) begin
      if (sram_fault_pkg::fault_address < 0 || int'(word) == sram_fault_pkg::fault_address) begin
        result[sram_fault_pkg::fault_bit % 64] = sram_fault_pkg::fault_value;
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Array
  // ----------------------------------------------------------------------------

  // A write with REN high also drives the written word onto DOUT. DOUT holds
  // in every cycle without a read. The ports are selected at the clock edge,
  // so that wide muxes are not evaluated at every change of the data bus.
  always @(posedge clock) begin : access
    logic        enable;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] merged;

    enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    if (enable === 1'b1 && write === 1'b1) begin
      merged          = (memory[address] & ~mask) | (data & mask);
      memory[address] <= merged;
      if (read === 1'b1) begin
        read_data <= faulted(merged, address);
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= faulted(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule

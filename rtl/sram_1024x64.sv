// ==============================================================================
// sram_1024x64.sv
// Accumulator SRAM wrapper, 1024 words of 64 bits
// ==============================================================================

module sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // Both clock pins take one net, because DOUT is timed from A_CLK in either mode.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule

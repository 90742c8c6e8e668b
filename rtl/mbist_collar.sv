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

  // ----------------------------------------------------------------------------
  // Address range
  // ----------------------------------------------------------------------------

  logic in_range;

  // A macro with fewer than ten address bits is disabled for the broadcast
  // addresses above its size, because they would alias onto its low words.
  generate
    if (ADDR_BITS < 10) begin : g_narrow
      assign in_range = (bist_addr[9:ADDR_BITS] == '0);
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Background expansion
  // ----------------------------------------------------------------------------

  logic even_bit;
  logic odd_bit;

  assign even_bit = bist_invert ^ (bist_checker & bist_addr[0]);
  assign odd_bit  = bist_invert ^ (bist_checker & ~bist_addr[0]);

  assign ram_bist_en   = bist_en;
  assign ram_bist_men  = bist_men & in_range;
  assign ram_bist_wen  = bist_wen;
  assign ram_bist_ren  = bist_ren;
  assign ram_bist_addr = bist_addr[ADDR_BITS-1:0];
  assign ram_bist_din  = {(DATA_BITS / 2){odd_bit, even_bit}};

  // ----------------------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------------------

  // DOUT goes straight into this register, which is also the owner's read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= ram_dout;
    end
  end

  // ----------------------------------------------------------------------------
  // Expected data pipeline
  // ----------------------------------------------------------------------------

  logic compare_latch;
  logic even_latch;
  logic odd_latch;
  logic compare_check;
  logic even_check;
  logic odd_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_latch <= 1'b0;
      even_latch    <= 1'b0;
      odd_latch     <= 1'b0;
      compare_check <= 1'b0;
      even_check    <= 1'b0;
      odd_check     <= 1'b0;
    end else begin
      compare_latch <= bist_compare & in_range;
      even_latch    <= even_bit;
      odd_latch     <= odd_bit;
      compare_check <= compare_latch;
      even_check    <= even_latch;
      odd_check     <= odd_latch;
    end
  end

  // ----------------------------------------------------------------------------
  // Compare and sticky fail
  // ----------------------------------------------------------------------------

  logic [DATA_BITS-1:0] expected;
  logic                 mismatch;

  assign expected = {(DATA_BITS / 2){odd_check, even_check}};
  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

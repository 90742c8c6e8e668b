// ==============================================================================
// bist_netlist_tb.sv
// Memory BIST run over SPI on the chip netlist
// ==============================================================================

`timescale 1ns / 1ps

// Core period of the grade under test
`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 10.0
`endif

module bist_netlist_tb;

  localparam real CORE_HALF_NS   = `CORE_PERIOD_NS / 2.0;
  localparam real PCLK_HALF_NS   = 15.15;
  localparam int  BIST_MIN       = 20480;
  localparam int  BIST_LIMIT     = 25000;
  localparam int  POLL_LIMIT     = 120;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_BIST_FAIL   = 7'h07;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h08;

  localparam int READY      = 0;
  localparam int MESH_VALID = 1;
  localparam int BIST_BUSY  = 2;
  localparam int BIST_DONE  = 3;
  localparam int SWEEP_BUSY = 4;
  localparam int BIST_ERROR = 12;
  localparam int REFUSED    = 16;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic        core_clk;
  logic        pclk_in;
  logic        sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        rst_n;

  wire         PCLK_OUT;
  wire         VOUT_HSYNC;
  wire         VOUT_VSYNC;
  wire         VOUT_DE;
  wire  [23:0] VOUT_RGB;
  wire         SPI_MISO;
  wire         FAULT_N;

  dolerite_wrp dut (
    .PCLK_IN    (pclk_in),
    .VIN_HSYNC  (1'b0),
    .VIN_VSYNC  (1'b0),
    .VIN_DE     (1'b0),
    .VIN_RGB    (24'd0),
    .PCLK_OUT   (PCLK_OUT),
    .VOUT_HSYNC (VOUT_HSYNC),
    .VOUT_VSYNC (VOUT_VSYNC),
    .VOUT_DE    (VOUT_DE),
    .VOUT_RGB   (VOUT_RGB),
    .SCK        (sck),
    .SPI_CS_N   (spi_cs_n),
    .SPI_MOSI   (spi_mosi),
    .SPI_MISO   (SPI_MISO),
    .CORE_CLK   (core_clk),
    .RST_N      (rst_n),
    .TEST_MODE  (1'b0),
    .SCAN_EN    (1'b0),
    .FAULT_N    (FAULT_N)
  );

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  `include "spi_host.svh"

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    pclk_in = 1'b0;
    forever #(PCLK_HALF_NS) pclk_in = ~pclk_in;
  end

  // ----------------------------------------------------------------------------
  // Status polling
  // ----------------------------------------------------------------------------

  logic [31:0] status;
  bit          busy_seen;

  task automatic wait_status(int bit_index, bit value, string what);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(ADDR_STATUS, status);
      if ($isunknown(status)) begin
        fail($sformatf("STATUS reads %b while waiting for %s", status, what));
        return;
      end
      busy_seen |= status[BIST_BUSY];
      if (status[bit_index] == value) begin
        return;
      end
    end
    $fatal(1, "FAIL %s not seen after %0d STATUS reads, STATUS %h", what, POLL_LIMIT, status);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  logic [31:0] value;
  logic [31:0] fail_bits;
  logic [31:0] cycles;
  realtime     start_time;
  int          stuck_macro;
  logic [8:0]  expected_bits;

  function automatic string macro_name(int index);
    if (index == 8) begin
      return "mesh macro";
    end
    return $sformatf("bank %0d macro %0d", index / 2, index % 2);
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    stuck_macro   = -1;
    expected_bits = '0;
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      if (stuck_macro < 0 || stuck_macro > 8) begin
        $fatal(1, "FAIL +stuck_macro=%0d names no macro", stuck_macro);
      end
      expected_bits[stuck_macro] = 1'b1;
    end
    $display("CORE_CLK period %0.3f ns", 2.0 * CORE_HALF_NS);
    rst_n    = 1'b0;
    sck      = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #500;
    rst_n = 1'b1;
    #100;

    read_register(ADDR_ID, value);
    if (value !== 32'h5752_0001) begin
      $fatal(1, "FAIL ID reads %h, so the SPI port does not answer", value);
    end

    // Sweep after reset
    wait_status(READY, 1'b1, "READY after reset");
    read_register(ADDR_BIST_FAIL, value);
    if (value !== 32'd0) begin
      fail($sformatf("BIST_FAIL reads %h before any run", value));
    end

    // March run
    write_register(ADDR_CTRL, 32'h0000_0004);
    start_time = $realtime;
    read_register(ADDR_STATUS, status);
    if (status[REFUSED] !== 1'b0) begin
      fail($sformatf("BIST_START refused, STATUS %h", status));
    end
    busy_seen = status[BIST_BUSY];
    wait_status(BIST_DONE, 1'b1, "BIST_DONE");
    wait_status(READY, 1'b1, "READY after the run");
    $display("BIST done and READY within %0.1f us of the start write",
             ($realtime - start_time) / 1000.0);
    if (!busy_seen) begin
      fail("BIST_BUSY was never read as 1 during the run");
    end

    // Results
    read_register(ADDR_BIST_FAIL, fail_bits);
    read_register(ADDR_BIST_CYCLES, cycles);
    read_register(ADDR_STATUS, status);
    if ($isunknown(fail_bits) || fail_bits[31:9] !== '0) begin
      fail($sformatf("BIST_FAIL reads %b", fail_bits));
    end
    for (int index = 0; index < 9; index++) begin
      if (fail_bits[index] === expected_bits[index]) begin
        $display("%s: %s", macro_name(index), expected_bits[index] ? "failed, as expected" : "pass");
      end else if (expected_bits[index]) begin
        fail($sformatf("%s passed with a stuck bit (BIST_FAIL bit %0d)", macro_name(index), index));
      end else begin
        fail($sformatf("%s failed (BIST_FAIL bit %0d)", macro_name(index), index));
      end
    end

    $display("BIST_CYCLES %0d", cycles[15:0]);
    if ($isunknown(cycles) || cycles[31:16] !== '0) begin
      fail($sformatf("BIST_CYCLES reads %b", cycles));
    end else if (cycles < BIST_MIN || cycles >= BIST_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d", cycles, BIST_MIN, BIST_LIMIT - 1));
    end

    if (status[BIST_ERROR] !== (fail_bits[8:0] != 0)) begin
      fail($sformatf("STATUS.BIST_ERROR is %b with BIST_FAIL %h", status[BIST_ERROR], fail_bits));
    end
    if (status[MESH_VALID] !== 1'b0 || status[BIST_BUSY] !== 1'b0 || status[SWEEP_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS reads %h after the run", status));
    end
    if (FAULT_N !== !status[BIST_ERROR]) begin
      fail($sformatf("FAULT_N is %b with BIST_ERROR %b", FAULT_N, status[BIST_ERROR]));
    end

    if (errors == 0 && stuck_macro >= 0) begin
      $display("%s stuck: BIST_FAIL 0x%03h, bit %0d alone, %0d cycles", macro_name(stuck_macro),
               fail_bits[8:0], stuck_macro, cycles[15:0]);
      $display("PASS BIST with the %s stuck", macro_name(stuck_macro));
    end else if (errors == 0) begin
      $display("PASS BIST on every macro in %0d cycles", cycles[15:0]);
    end else begin
      $error("FAIL BIST: %0d errors", errors);
    end
    $finish;
  end

endmodule

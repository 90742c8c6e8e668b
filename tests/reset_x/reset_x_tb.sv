// ==============================================================================
// reset_x_tb.sv
// Four-state power-up and reset check at the pins
// ==============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 15.15;
  localparam int  LINE_CYCLES  = 864;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic        core_clk;
  logic        pclk_in;
  logic        sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        vin_hsync;
  logic        vin_vsync;
  logic        vin_de;
  logic [23:0] vin_rgb;

  wire         PCLK_OUT;
  wire         VOUT_HSYNC;
  wire         VOUT_VSYNC;
  wire         VOUT_DE;
  wire  [23:0] VOUT_RGB;
  wire         SPI_MISO;
  wire         FAULT_N;

  dolerite_wrp dut (
    .PCLK_IN    (pclk_in),
    .VIN_HSYNC  (vin_hsync),
    .VIN_VSYNC  (vin_vsync),
    .VIN_DE     (vin_de),
    .VIN_RGB    (vin_rgb),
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
    .TEST_MODE  (test_mode),
    .SCAN_EN    (scan_en),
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

  bit clocks_on;
  bit sck_free;

  initial begin
    core_clk = 1'bx;
    wait (clocks_on);
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    pclk_in = 1'bx;
    wait (clocks_on);
    pclk_in = 1'b0;
    forever #(PCLK_HALF_NS) pclk_in = ~pclk_in;
  end

  // SCK runs while the chip is held in reset and the slave is deselected, then
  // only inside frames.
  initial begin
    wait (clocks_on);
    while (sck_free) begin
      #(SPI_HALF_NS) sck = 1'b1;
      #(SPI_HALF_NS) sck = 1'b0;
    end
  end

  // Line starts without active rows keep VOUT_HSYNC moving after reset.
  bit lines_on;

  initial begin
    wait (lines_on);
    forever begin
      @(posedge pclk_in);
      vin_hsync <= 1'b1;
      repeat (8) @(posedge pclk_in);
      vin_hsync <= 1'b0;
      repeat (LINE_CYCLES - 8) @(posedge pclk_in);
    end
  end

  // ----------------------------------------------------------------------------
  // Pin checks
  // ----------------------------------------------------------------------------

  bit watch_on;
  bit in_reset;
  int hsync_rises;
  realtime select_change;

  task automatic check_pins(string when);
    if ($isunknown({VOUT_HSYNC, VOUT_VSYNC, VOUT_DE, PCLK_OUT, FAULT_N})) begin
      fail($sformatf("control output unknown %s: VOUT_HSYNC %b VOUT_VSYNC %b VOUT_DE %b PCLK_OUT %b FAULT_N %b",
                     when, VOUT_HSYNC, VOUT_VSYNC, VOUT_DE, PCLK_OUT, FAULT_N));
    end
    if ($isunknown(VOUT_RGB)) begin
      fail($sformatf("VOUT_RGB unknown %s: %b", when, VOUT_RGB));
    end
    if (spi_cs_n === 1'b1 && $realtime - select_change > 1.0 && SPI_MISO !== 1'bz) begin
      fail($sformatf("SPI_MISO is %b with SPI_CS_N high %s", SPI_MISO, when));
    end
    if (in_reset && {VOUT_HSYNC, VOUT_VSYNC, VOUT_DE, VOUT_RGB, FAULT_N} !== {27'd0, 1'b1}) begin
      fail($sformatf("RST_N low but VOUT_HSYNC %b VOUT_VSYNC %b VOUT_DE %b VOUT_RGB %h FAULT_N %b",
                     VOUT_HSYNC, VOUT_VSYNC, VOUT_DE, VOUT_RGB, FAULT_N));
    end
  endtask

  // Sampled at both edges of the core clock, away from the PCLK_IN edges.
  always @(core_clk) begin
    if (watch_on) begin
      #1;
      check_pins(in_reset ? "while RST_N is low" : "after reset");
    end
  end

  // PCLK_OUT is checked against PCLK_IN and SPI_MISO skips the step in which
  // SPI_CS_N moves, because both change in the same time step as their source.

  always @(spi_cs_n) begin
    select_change = $realtime;
  end

  always @(pclk_in) begin
    if (watch_on) begin
      #1;
      if (PCLK_OUT !== ~pclk_in) begin
        fail($sformatf("PCLK_OUT is %b with PCLK_IN %b", PCLK_OUT, pclk_in));
      end
    end
  end

  always @(posedge VOUT_HSYNC) begin
    hsync_rises++;
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Power-up, every input unknown
    {sck, spi_cs_n, spi_mosi, rst_n, test_mode, scan_en} = 'x;
    {vin_hsync, vin_vsync, vin_de, vin_rgb} = 'x;
    #50;

    // Reset held for a few cycles of each clock
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    sck       = 1'b0;
    {vin_hsync, vin_vsync, vin_de, vin_rgb} = '0;
    sck_free  = 1'b1;
    clocks_on = 1'b1;
    #450;
    in_reset = 1'b1;
    watch_on = 1'b1;
    #400;
    sck_free = 1'b0;
    #(2 * SPI_HALF_NS);

    // MISO is driven whenever the slave is selected, also in reset
    spi_cs_n = 1'b0;
    #100;
    if (SPI_MISO !== 1'b0 && SPI_MISO !== 1'b1) begin
      fail($sformatf("SPI_MISO is %b with SPI_CS_N low while RST_N is low", SPI_MISO));
    end
    spi_cs_n = 1'b1;
    #100;

    // Release, away from every clock edge
    @(negedge pclk_in);
    #2;
    rst_n    = 1'b1;
    in_reset = 1'b0;
    lines_on = 1'b1;
    #60;

    // First access after reset
    read_register(7'h00, value);
    if (value !== 32'h5752_0001) begin
      fail($sformatf("ID reads %h as the first frame after reset", value));
    end

    // Every mapped register once the sweep is over
    #15000;
    for (int address = 0; address <= 9; address++) begin
      read_register(address[6:0], value);
      $display("register 0x%02h reads %h", address, value);
      if ($isunknown(value)) begin
        fail($sformatf("register 0x%02h reads %b after reset", address, value));
      end
    end
    #(LINE_CYCLES * 2 * PCLK_HALF_NS);

    if (hsync_rises == 0) begin
      fail("VOUT_HSYNC never followed VIN_HSYNC after reset");
    end
    if (errors == 0) begin
      $display("PASS reset from X: no unknown control output, VOUT_HSYNC rises %0d", hsync_rises);
    end else begin
      $error("FAIL reset from X: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ==============================================================================
// dolerite_wrp.sv
// Chip top with pad ring and core
// ==============================================================================

module dolerite_wrp #(
  parameter int WC_ENTRIES = 7
) (
  input  wire         PCLK_IN,
  input  wire         VIN_HSYNC,
  input  wire         VIN_VSYNC,
  input  wire         VIN_DE,
  input  wire  [23:0] VIN_RGB,
  output wire         PCLK_OUT,
  output wire         VOUT_HSYNC,
  output wire         VOUT_VSYNC,
  output wire         VOUT_DE,
  output wire  [23:0] VOUT_RGB,
  input  wire         SCK,
  input  wire         SPI_CS_N,
  input  wire         SPI_MOSI,
  output wire         SPI_MISO,
  input  wire         CORE_CLK,
  input  wire         RST_N,
  input  wire         TEST_MODE,
  input  wire         SCAN_EN,
  output wire         FAULT_N
);

  logic        pclk_in;
  logic        vin_hsync;
  logic        vin_vsync;
  logic        vin_de;
  logic [23:0] vin_rgb;
  logic        pclk_out;
  logic        vout_hsync;
  logic        vout_vsync;
  logic        vout_de;
  logic [23:0] vout_rgb;
  logic        sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        spi_miso_oe;
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        fault_n;

  // The kit's pad models declare the pad pin inout, which Verilator refuses to connect
  // to an input port unless its ASSIGNIN check is off. The pads themselves are input
  // only, as in their Liberty views.
  // verilator lint_off ASSIGNIN

  // ----------------------------------------------------------------------------
  // Video input pads
  // ----------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_PCLK_IN      (.pad(PCLK_IN), .p2c(pclk_in));
  sg13g2_IOPadIn      u_pad_VIN_HSYNC    (.pad(VIN_HSYNC), .p2c(vin_hsync));
  sg13g2_IOPadIn      u_pad_VIN_VSYNC    (.pad(VIN_VSYNC), .p2c(vin_vsync));
  sg13g2_IOPadIn      u_pad_VIN_DE       (.pad(VIN_DE), .p2c(vin_de));
  sg13g2_IOPadIn      u_pad_VIN_RGB_0    (.pad(VIN_RGB[0]), .p2c(vin_rgb[0]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_1    (.pad(VIN_RGB[1]), .p2c(vin_rgb[1]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_2    (.pad(VIN_RGB[2]), .p2c(vin_rgb[2]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_3    (.pad(VIN_RGB[3]), .p2c(vin_rgb[3]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_4    (.pad(VIN_RGB[4]), .p2c(vin_rgb[4]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_5    (.pad(VIN_RGB[5]), .p2c(vin_rgb[5]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_6    (.pad(VIN_RGB[6]), .p2c(vin_rgb[6]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_7    (.pad(VIN_RGB[7]), .p2c(vin_rgb[7]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_8    (.pad(VIN_RGB[8]), .p2c(vin_rgb[8]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_9    (.pad(VIN_RGB[9]), .p2c(vin_rgb[9]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_10   (.pad(VIN_RGB[10]), .p2c(vin_rgb[10]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_11   (.pad(VIN_RGB[11]), .p2c(vin_rgb[11]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_12   (.pad(VIN_RGB[12]), .p2c(vin_rgb[12]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_13   (.pad(VIN_RGB[13]), .p2c(vin_rgb[13]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_14   (.pad(VIN_RGB[14]), .p2c(vin_rgb[14]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_15   (.pad(VIN_RGB[15]), .p2c(vin_rgb[15]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_16   (.pad(VIN_RGB[16]), .p2c(vin_rgb[16]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_17   (.pad(VIN_RGB[17]), .p2c(vin_rgb[17]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_18   (.pad(VIN_RGB[18]), .p2c(vin_rgb[18]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_19   (.pad(VIN_RGB[19]), .p2c(vin_rgb[19]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_20   (.pad(VIN_RGB[20]), .p2c(vin_rgb[20]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_21   (.pad(VIN_RGB[21]), .p2c(vin_rgb[21]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_22   (.pad(VIN_RGB[22]), .p2c(vin_rgb[22]));
  sg13g2_IOPadIn      u_pad_VIN_RGB_23   (.pad(VIN_RGB[23]), .p2c(vin_rgb[23]));

  // ----------------------------------------------------------------------------
  // Video output pads
  // ----------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_PCLK_OUT     (.pad(PCLK_OUT), .c2p(pclk_out));
  sg13g2_IOPadOut16mA u_pad_VOUT_HSYNC   (.pad(VOUT_HSYNC), .c2p(vout_hsync));
  sg13g2_IOPadOut16mA u_pad_VOUT_VSYNC   (.pad(VOUT_VSYNC), .c2p(vout_vsync));
  sg13g2_IOPadOut16mA u_pad_VOUT_DE      (.pad(VOUT_DE), .c2p(vout_de));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_0   (.pad(VOUT_RGB[0]), .c2p(vout_rgb[0]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_1   (.pad(VOUT_RGB[1]), .c2p(vout_rgb[1]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_2   (.pad(VOUT_RGB[2]), .c2p(vout_rgb[2]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_3   (.pad(VOUT_RGB[3]), .c2p(vout_rgb[3]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_4   (.pad(VOUT_RGB[4]), .c2p(vout_rgb[4]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_5   (.pad(VOUT_RGB[5]), .c2p(vout_rgb[5]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_6   (.pad(VOUT_RGB[6]), .c2p(vout_rgb[6]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_7   (.pad(VOUT_RGB[7]), .c2p(vout_rgb[7]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_8   (.pad(VOUT_RGB[8]), .c2p(vout_rgb[8]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_9   (.pad(VOUT_RGB[9]), .c2p(vout_rgb[9]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_10  (.pad(VOUT_RGB[10]), .c2p(vout_rgb[10]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_11  (.pad(VOUT_RGB[11]), .c2p(vout_rgb[11]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_12  (.pad(VOUT_RGB[12]), .c2p(vout_rgb[12]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_13  (.pad(VOUT_RGB[13]), .c2p(vout_rgb[13]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_14  (.pad(VOUT_RGB[14]), .c2p(vout_rgb[14]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_15  (.pad(VOUT_RGB[15]), .c2p(vout_rgb[15]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_16  (.pad(VOUT_RGB[16]), .c2p(vout_rgb[16]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_17  (.pad(VOUT_RGB[17]), .c2p(vout_rgb[17]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_18  (.pad(VOUT_RGB[18]), .c2p(vout_rgb[18]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_19  (.pad(VOUT_RGB[19]), .c2p(vout_rgb[19]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_20  (.pad(VOUT_RGB[20]), .c2p(vout_rgb[20]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_21  (.pad(VOUT_RGB[21]), .c2p(vout_rgb[21]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_22  (.pad(VOUT_RGB[22]), .c2p(vout_rgb[22]));
  sg13g2_IOPadOut16mA u_pad_VOUT_RGB_23  (.pad(VOUT_RGB[23]), .c2p(vout_rgb[23]));

  // ----------------------------------------------------------------------------
  // SPI and control pads
  // ----------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_SCK          (.pad(SCK), .p2c(sck));
  sg13g2_IOPadIn      u_pad_SPI_CS_N     (.pad(SPI_CS_N), .p2c(spi_cs_n));
  sg13g2_IOPadIn      u_pad_SPI_MOSI     (.pad(SPI_MOSI), .p2c(spi_mosi));
  sg13g2_IOPadIn      u_pad_CORE_CLK     (.pad(CORE_CLK), .p2c(core_clk));
  sg13g2_IOPadIn      u_pad_RST_N        (.pad(RST_N), .p2c(rst_n));
  sg13g2_IOPadIn      u_pad_TEST_MODE    (.pad(TEST_MODE), .p2c(test_mode));
  sg13g2_IOPadIn      u_pad_SCAN_EN      (.pad(SCAN_EN), .p2c(scan_en));
  // verilator lint_on ASSIGNIN

  sg13g2_IOPadOut16mA u_pad_FAULT_N      (.pad(FAULT_N), .c2p(fault_n));

  // MISO is released while the host has the slave deselected, so the bus can be shared.
  sg13g2_IOPadTriOut16mA u_pad_SPI_MISO (.pad(SPI_MISO), .c2p(spi_miso), .c2p_en(spi_miso_oe));

  // ----------------------------------------------------------------------------
  // Supply pads
  // ----------------------------------------------------------------------------

  // The supply pads have no logical pins, so they are kept by attribute. Their supply
  // pins are joined by the layout's global connections.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();

  // ----------------------------------------------------------------------------
  // Core
  // ----------------------------------------------------------------------------

  wrp_core #(
    .WC_ENTRIES (WC_ENTRIES)
  ) u_core (
    .core_clk    (core_clk),
    .pclk_in     (pclk_in),
    .sck         (sck),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .vin_hsync   (vin_hsync),
    .vin_vsync   (vin_vsync),
    .vin_de      (vin_de),
    .vin_rgb     (vin_rgb),
    .pclk_out    (pclk_out),
    .vout_hsync  (vout_hsync),
    .vout_vsync  (vout_vsync),
    .vout_de     (vout_de),
    .vout_rgb    (vout_rgb),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .fault_n     (fault_n)
  );

endmodule

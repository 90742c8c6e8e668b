// ==============================================================================
// spi_host.svh
// SPI mode 0 host tasks shared by the chip benches
// ==============================================================================

// The including module declares sck, spi_cs_n, spi_mosi, SPI_MISO and a task
// fail(), which takes the message of a mismatch.

localparam real SPI_HALF_NS = 50.0;

// ------------------------------------------------------------------------------
// Frame
// ------------------------------------------------------------------------------

// Returns the 32 data bits sampled on edges 17 to 48. Every MISO bit of the
// frame must be driven, so an unknown one is reported at once.
task automatic spi_frame(input bit write, input logic [6:0] address,
                         input logic [31:0] write_data, output logic [31:0] read_data);
  logic [47:0] mosi_bits;

  mosi_bits = {write, address, 8'h00, write_data};
  read_data = 'x;

  spi_cs_n = 1'b0;
  #(SPI_HALF_NS + 10.0);
  for (int edge_index = 1; edge_index <= 48; edge_index++) begin
    spi_mosi = mosi_bits[48 - edge_index];
    #(SPI_HALF_NS);
    if (SPI_MISO !== 1'b0 && SPI_MISO !== 1'b1) begin
      fail($sformatf("SPI_MISO is %b before SCK edge %0d of a frame at 0x%02h", SPI_MISO,
                     edge_index, address));
    end
    if (edge_index >= 17) begin
      read_data[48 - edge_index] = SPI_MISO;
    end
    sck = 1'b1;
    #(SPI_HALF_NS);
    sck = 1'b0;
  end
  #(SPI_HALF_NS + 10.0);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * SPI_HALF_NS + 10.0);
endtask

task automatic write_register(input logic [6:0] address, input logic [31:0] data);
  logic [31:0] unused;
  spi_frame(1'b1, address, data, unused);
endtask

task automatic read_register(input logic [6:0] address, output logic [31:0] data);
  spi_frame(1'b0, address, 32'h0, data);
endtask

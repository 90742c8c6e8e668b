// ==============================================================================
// spi_slave.sv
// SPI mode 0 frame decoder and request port
// ==============================================================================

module spi_slave (
  input  logic        sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_data,
  input  logic [31:0] read_data
);

  // ----------------------------------------------------------------------------
  // Frame reset
  // ----------------------------------------------------------------------------

  // SCK is stopped between frames, so a synchronizer could not release in time for
  // the first edge. The framing logic is held while the slave is deselected and is
  // released by SPI_CS_N itself. Scan needs it released by RST_N alone.
  logic frame_rst_n;

  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~cs_n);

  // ----------------------------------------------------------------------------
  // Receive and transmit shift
  // ----------------------------------------------------------------------------

  logic [5:0]  edge_count;
  logic [30:0] rx_shift;
  logic [31:0] tx_shift;
  logic        last_edge;
  logic        address_edge;
  logic        load_edge;

  assign address_edge = (edge_count == 6'd7);
  assign load_edge    = (edge_count == 6'd15);
  assign last_edge    = (edge_count == 6'd47);

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
      rx_shift   <= 31'd0;
      tx_shift   <= 32'd0;
    end else begin
      if (edge_count != 6'd48) begin
        edge_count <= edge_count + 6'd1;
      end
      rx_shift <= {rx_shift[29:0], mosi};
      if (load_edge && !req_write) begin
        tx_shift <= read_data;
      end else begin
        tx_shift <= {tx_shift[30:0], 1'b0};
      end
    end
  end

  // MISO changes just after the rising edge, and the host samples it on the next one.
  assign miso    = tx_shift[31];
  assign miso_oe = ~cs_n;

  // ----------------------------------------------------------------------------
  // Request to the core
  // ----------------------------------------------------------------------------

  // These registers keep their value across frames, so that the core can sample them
  // after SPI_CS_N has risen. The read holding register in the core is stable long
  // before edge 16, so its value is taken here without a synchronizer.
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 7'd0;
      req_data   <= 32'd0;
    end else begin
      if (address_edge) begin
        req_write <= rx_shift[6];
        req_addr  <= {rx_shift[5:0], mosi};
        if (!rx_shift[6]) begin
          req_toggle <= ~req_toggle;
        end
      end
      if (last_edge && req_write) begin
        req_data   <= {rx_shift[30:0], mosi};
        req_toggle <= ~req_toggle;
      end
    end
  end

endmodule

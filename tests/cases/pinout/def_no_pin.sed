# ==============================================================================
# def_no_pin.sed
# Placed DEF without the SPI_MOSI pin
# ==============================================================================

# Message: pinout: net SPI_MOSI of pad u_pad_SPI_MOSI has no pin

/^    - SPI_MOSI + NET/,/;$/d
s/ ( PIN SPI_MOSI )//

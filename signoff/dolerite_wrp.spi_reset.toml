# ==============================================================================
# dolerite_wrp.spi_reset.toml
# RST_N into the SPI port of releases 1.0 to 2.2
# ==============================================================================

# These releases and the SYNC_INV metal ECO on 2.2 release the framing logic
# when RST_N rises with SPI_CS_N low, so a frame that is in progress across
# RST_N is served. Release 2.3 holds it until SPI_CS_N has been high.
[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["RST_N"]
to     = ["u_core.u_spi.*"]
reason = """The SCK framing and request registers take RST_N with no synchronizer, because \
SCK runs only inside a frame and a frame starts at least 55 ns after RST_N rises. The \
port's maximum delay bounds the release to one core period."""

# ==============================================================================
# dolerite_wrp.common.toml
# Sign-off settings shared by the chip and its ECOs
# ==============================================================================

# The layout comes as DEF, so the pad and bond pad views join the kit's cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The kit's extra rules take over an hour on this die. They are left out, as a
# release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's three corners, each with the pad library of its own conditions
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bench's models can hold one stuck bit, so that a BIST run proves each fail bit.
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["u_pad_VOUT_*/pad", "u_pad_PCLK_OUT/pad", "u_pad_FAULT_N/pad", "u_pad_SPI_MISO/pad"]
reason = """The board loads of 10 pF, and 8 pF on SPI_MISO, lie above the pads' Liberty \
limit (2.1 pF at the slow corner) but inside their delay tables, which reach 15 pF for \
sg13g2_IOPadOut16mA and 10 pF for sg13g2_IOPadTriOut16mA."""

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The entry for RST_N into the SPI port stands in a file of each release's
# own, included ahead of this one, since it must come before the reset entry.

# Test mode first, since it leaves out the main mode
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["RST_N"]
reason = """In shift the reset synchronizers are bypassed, so RST_N resets every flip-flop \
directly. It is held high while the chains shift, and its maximum delay bounds it."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_fifo.wr_gray_q*", "u_core.u_in_fifo.rd_gray_q*",
          "u_core.u_out_fifo.wr_gray_q*", "u_core.u_out_fifo.rd_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, into sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.req_toggle*"]
reason = "The SPI request toggle changes once per request and enters sync_2ff in the register file"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_vin.overflow_toggle_q", "u_core.u_vin.frame_error_toggle_q",
          "u_core.u_vout.underflow_toggle_q"]
reason = "Status events of the PCLK_IN domain toggle once per event and enter u_event_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_interp.warp_active_q"]
reason = "WARP_EN as sampled at a frame start is a level that changes once per frame and enters u_warp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_in_fifo.mem_q*", "u_core.u_out_fifo.mem_q*"]
reason = """A FIFO word is read only after the synchronized write pointer shows it, at \
least two read clocks after it was written."""

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_write*", "u_core.u_spi.req_addr*", "u_core.u_spi.req_data*"]
reason = """The SPI request is held by SCK until the next frame and is captured when the \
synchronized request toggle changes."""

[[crossing]]
scheme = "other"
from   = ["u_core.u_regs.read_data_q*"]
to     = ["u_core.u_spi.tx_shift*"]
reason = """The read holding register is loaded after SCK edge 8 and is stable 800 ns \
before edge 16, where the SCK logic loads it into the transmit shift register."""

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_core.u_regs.video_run_q", "u_core.u_rst_pclk.stage2_q"]
reason = """The video-path reset leaves the register file on CORE_CLK and the PCLK_IN \
end reset leaves u_rst_pclk, and each is released through reset_sync in the other \
domain."""

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["RST_N"]
reason = "RST_N is asserted asynchronously and released through reset_sync in each domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { SCAN_EN = 0 }
ports  = ["SCAN_EN", "VOUT_RGB[0]", "VOUT_RGB[1]", "VOUT_RGB[2]", "VOUT_RGB[3]",
          "VOUT_RGB[4]", "VOUT_RGB[5]", "VOUT_RGB[6]", "VOUT_RGB[7]"]
stage  = "layout"
reason = """Flip-flops are swapped for scan flip-flops after the floorplan and stitched \
into eight chains after global placement. The chains leave on VOUT_RGB[7:0], which the \
RTL ties low under TEST_MODE."""

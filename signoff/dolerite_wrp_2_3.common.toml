# ==============================================================================
# dolerite_wrp_2_3.common.toml
# Sign-off settings shared by the configurations of release 2.3
# ==============================================================================

design = "build/release_2_3/design.json"

[vars]
build = "build/release_2_3"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The 120 MHz modes of release 2.2: CORE_CLK at 8.333 ns in func and bist,
# and shift with its own 50 ns clock
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Ahead of the reset entry of the common file, which would take these
# registers otherwise
[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["RST_N"]
to     = ["u_core.u_spi.*"]
reason = """The SCK framing, arm and request registers take RST_N with no synchronizer. \
RST_N clears the arm register, which only SPI_CS_N high sets again, and the framing \
logic is held until it is set, so only a SPI_CS_N fall releases a frame, at least 55 ns \
before SCK edge 1. Until the framing logic counts an edge, the request registers and \
the arm register keep their value, also when RST_N rises with SCK running. The port's \
maximum delay bounds the release to one core period."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = """The frame toggle flips once per VOUT_VSYNC start, at least two PCLK_IN \
periods apart, and enters u_frame_sync on CORE_CLK."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.sync_inv_q"]
reason = """SYNC_INV is a level that the host writes while WARP_EN is 0, before the \
panel is enabled, and enters u_sync_inv on PCLK_IN. A change reaches the sync pins \
within 3 PCLK_IN cycles."""

[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["u_core.u_rst_core.stage2_q"]
to     = ["u_core.u_sync_inv.*"]
reason = """Both stages of u_sync_inv take rst_core_n, the CORE_CLK reset from RST_N \
alone, so that SOFT_RESET leaves them. It is asserted at once, and its release is not \
synchronous to PCLK_IN. That is safe because SYNC_INV and both stages are 0 when the \
reset is released, and SYNC_INV changes only on a CTRL write, which comes later."""

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare module holds kit cells alone, so coverage finds no line or branch
# in it. The revision module's choice of tie is fixed by its parameter.
[[coverage.exclude]]
module = "metal_revision"
reason = "Tie cells that give the REVISION field, constant by design until a metal ECO changes them"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The 120 MHz grade
[[goal]]
figure = "period_ns"
max    = 8.333

# Die of release 2.0, which 2.2 and 2.3 keep
[[goal]]
figure = "die_area_um2"
max    = 7123561

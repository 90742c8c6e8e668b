# ==============================================================================
# dolerite_wrp_spare.toml
# Sign-off configuration of release 2.2 with spare cells
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-spare"
design  = "build/spare/design.json"

[vars]
build = "build/spare"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The 120 MHz modes of release 2.1: CORE_CLK at 8.333 ns in func and bist,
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = """The frame toggle flips once per VOUT_VSYNC start, at least two PCLK_IN \
periods apart, and enters u_frame_sync on CORE_CLK."""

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

# Die of release 2.0, which 2.2 keeps
[[goal]]
figure = "die_area_um2"
max    = 7123561

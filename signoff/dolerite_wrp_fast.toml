# ==============================================================================
# dolerite_wrp_fast.toml
# Sign-off configuration of release 2.1 at 120 MHz
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-fast"
design  = "build/fast/design.json"

# The layout read. The 2.0 layout is timed at 8.333 ns with -D build=build/compact.
[vars]
build = "build/fast"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# CORE_CLK at 120 MHz in func and bist. Shift keeps its 50 ns clock.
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
# Goals
# ------------------------------------------------------------------------------

# The 120 MHz grade
[[goal]]
figure = "period_ns"
max    = 8.333

# Die of release 2.0, which 2.1 keeps
[[goal]]
figure = "die_area_um2"
max    = 7123561

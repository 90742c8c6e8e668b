# ==============================================================================
# dolerite_wrp_compact.toml
# Sign-off configuration of release 2.0 on the compact die
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml",
           "signoff/dolerite_wrp.modes.toml"]
name    = "dolerite_wrp-compact"
design  = "build/compact/design.json"

[files]
synth = "build/compact/1_synth.v"
def   = "build/compact/6_final.def"
gds   = "build/compact/6_final.gds"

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

# Die of release 2.0: 2,669 um square, around a core of 1927.68 by 1927.80 um
# at 55.7% utilization
[[goal]]
figure = "die_area_um2"
max    = 7123561

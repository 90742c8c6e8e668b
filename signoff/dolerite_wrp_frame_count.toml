# ==============================================================================
# dolerite_wrp_frame_count.toml
# Sign-off configuration of the frame_count ECO (release 1.1)
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-frame_count"
design  = "build/eco/frame_count/design.json"

[files]
synth = "build/eco/frame_count/1_synth.v"
def   = "build/eco/frame_count/6_final.def"
gds   = "build/eco/frame_count/6_final.gds"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = """The frame toggle flips once per VOUT_VSYNC start, at least two PCLK_IN \
periods apart, and enters u_frame_sync on CORE_CLK."""

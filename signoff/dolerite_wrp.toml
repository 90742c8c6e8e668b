# ==============================================================================
# dolerite_wrp.toml
# Sign-off configuration of the chip
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml",
           "signoff/dolerite_wrp.modes.toml"]
design  = "design.json"

[files]
synth = "build/dolerite_wrp/1_synth.v"
def   = "build/dolerite_wrp/6_final.def"
gds   = "build/dolerite_wrp/6_final.gds"

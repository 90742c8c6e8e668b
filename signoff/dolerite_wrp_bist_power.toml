# ==============================================================================
# dolerite_wrp_bist_power.toml
# Power and IR drop with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp.toml"

# The March runs all nine macros every cycle, about three times the SRAM
# accesses of video, so the static drop is checked with this activity as well.
[power]
mode     = "bist"
workload = "+test=bist"

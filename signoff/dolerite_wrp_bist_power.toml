# ==============================================================================
# dolerite_wrp_bist_power.toml
# Power and IR drop with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp.toml"

# The March runs all nine macros every cycle, about three times the SRAM
# accesses of video, so the static drop is checked with this activity as well.
# The window is the March alone, from the start write to BIST_DONE.
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

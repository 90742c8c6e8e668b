# ==============================================================================
# dolerite_wrp_metal_rehearsal_bist_power.toml
# Power and IR drop of the metal rehearsal with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp_metal_rehearsal.toml"

# The March window of release 2.0, at 120 MHz
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

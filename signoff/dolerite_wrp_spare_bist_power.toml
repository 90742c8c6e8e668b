# ==============================================================================
# dolerite_wrp_spare_bist_power.toml
# Power and IR drop of release 2.2 with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp_spare.toml"

# The March window of release 2.0, at 120 MHz
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

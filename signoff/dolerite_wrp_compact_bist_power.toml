# ==============================================================================
# dolerite_wrp_compact_bist_power.toml
# Power and IR drop of release 2.0 with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp_compact.toml"

# The same March window as for release 1.x, on the 2.0 layout
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

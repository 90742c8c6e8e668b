# ==============================================================================
# dolerite_wrp_frame_count_bist_power.toml
# Power and IR drop of release 1.1 with BIST activity
# ==============================================================================

include = "signoff/dolerite_wrp_frame_count.toml"

# The same March window as for release 1.0, on the ECO layout
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

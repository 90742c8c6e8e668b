# ==============================================================================
# dolerite_wrp_2_3_bist_power.toml
# Power and IR drop of release 2.3 with BIST activity
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp_2_3.common.toml",
           "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-2_3"

# The March window of release 2.0, at 120 MHz
[power]
mode     = "bist"
workload = "+test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

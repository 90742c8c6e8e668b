# ==============================================================================
# dolerite_wrp_2_3.toml
# Sign-off configuration of release 2.3
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp_2_3.common.toml",
           "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-2_3"

# The fifo run of the bench takes about 1,110 s of gate-level simulation on
# the final netlist, close to the 20-minute time-out of one run, and timed
# out beside other jobs. Every time-out is doubled.
patience = 2

# The bench has a second workload run with SYNC_INV at 1, so the power run is
# named: the workload with SYNC_INV at 0, as in 2.2.
[power]
workload = "+test=workload"

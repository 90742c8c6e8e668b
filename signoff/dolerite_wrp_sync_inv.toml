# ==============================================================================
# dolerite_wrp_sync_inv.toml
# Sign-off configuration of release 2.3, the SYNC_INV metal ECO on 2.2
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml",
           "signoff/dolerite_wrp_sync_inv.common.toml"]
name    = "dolerite_wrp-sync_inv"

# The bench has a second workload run with SYNC_INV at 1, so the power run is
# named: the workload with SYNC_INV at 0, as in 2.2.
[power]
workload = "+test=workload"

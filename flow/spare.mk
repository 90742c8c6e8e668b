# ==============================================================================
# spare.mk
# Layout settings of release 2.2 with spare cells
# ==============================================================================

# Read only by the build of release 2.2 (LAYOUT_VARIANT = spare), after the
# die and extraction settings of flow/compact.mk and the 120 MHz settings of
# flow/fast.mk.

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every logic cell within this distance (Manhattan) of a cluster's grid point.
# The grid of the standard-cell regions then holds 52 half clusters, 8,514 um2
# with the revision ties, inside the area budget of plan section 17.2.
export SPARE_DISTANCE = 175

# Cells of the clusters, by hierarchy, and the clusters that stand beside the
# logic of their clock, each with that logic
export SPARE_CLUSTERS = u_core/u_spare_*/* u_core/g_spare_core*.u_spare/*
export SPARE_BESIDE   = u_core/u_spare_video_in_* u_core/u_vin/* \
                        u_core/u_spare_video_out_* u_core/u_vout/* \
                        u_core/u_spare_spi u_core/u_spi/*

# The revision ties stand beside the register file, whose read mux they feed.
export SPARE_REVISION_CELLS  = u_core/u_regs/u_revision/*
export SPARE_REVISION_BESIDE = u_core/u_regs/*

# ==============================================================================
# compact.mk
# Die and extraction settings of releases 2.0 to 2.2
# ==============================================================================

# Read only by the builds of release 2.0 (LAYOUT_VARIANT = compact), 2.1
# (fast) and 2.2 (spare), after the settings of release 1.x, which stay as they
# are. Release 2.1 keeps the die of 2.0 and adds flow/fast.mk, and 2.2 adds
# flow/spare.mk to both.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 4016 sites by 510 rows (1927.68 by 1927.80 um), for 55.7% of the
# 849,370 um2 of cells that the first route gave on a core of 4008 sites by
# 509 rows. The die is the smallest whole number of microns that keeps at least
# the 370.08 um clearance of 1.0 on every side, with the core's origin on the
# site and track grid.
export DIE_AREA  = 0 0 2669 2669
export CORE_AREA = 370.56 370.44 2298.24 2298.24

# The routed layout is reported against this floor as well as the ceiling.
UTILIZATION_FLOOR = 55.5

# ------------------------------------------------------------------------------
# Timing after routing
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one nominal model. Sign-off bounds the RC at
# 1.12 and 0.88 times its capacitance at the slow and fast corners, and the
# flow's reports after routing read each corner the same way.
export EXTRACTION_CAP_SCALES = slow 1.12 fast 0.88

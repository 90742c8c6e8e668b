# ==============================================================================
# fast.mk
# Layout settings of release 2.1 at 120 MHz
# ==============================================================================

# Read only by the build of release 2.1 (LAYOUT_VARIANT = fast), after the die
# and extraction settings of flow/compact.mk.

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Core clock of the 120 MHz grade in func and bist, for synthesis, every timed
# stage, the views and the netlist benches
export CORE_PERIOD = 8.333

# ==============================================================================
# fast.mk
# Layout settings of release 2.1 at 120 MHz
# ==============================================================================

# Read only by the builds of release 2.1 (LAYOUT_VARIANT = fast) and 2.2
# (spare), after the die and extraction settings of flow/compact.mk.

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Core clock of the 120 MHz grade in func and bist, for synthesis, every timed
# stage, the views and the netlist benches
export CORE_PERIOD = 8.333

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# An SRAM whose read paths keep less than this slack at the slow corner after
# the tree gets an early clock. Plan section 9 allows a lead of 0.5 ns, and the
# step stops 0.05 ns short of it, since repair and routing move the lead by
# about that much.
export SRAM_READ_SLACK_TARGET  = 0.25
export SRAM_CLOCK_LEAD_MAX     = 0.45
export SRAM_CLOCK_BUFFER       = sg13g2_buf_8
export SRAM_CLOCK_TRIM_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1

# ------------------------------------------------------------------------------
# Repair after routing
# ------------------------------------------------------------------------------

# The rounds read wires as sign-off does, so the margins are small.
export POST_ROUTE_ROUNDS       = 2
export POST_ROUTE_SETUP_MARGIN = 0.05
export POST_ROUTE_HOLD_MARGIN  = 0.03

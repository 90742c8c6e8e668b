# ==============================================================================
# eco.mk
# Settings of the frame_count ECO on the routed chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Cells that the patch adds: the frame toggle with its reset synchronizer on
# PCLK_IN, and the synchronizer, edge register and count on CORE_CLK
export ECO_NEW_CELLS = u_core/u_rst_frame/* u_core/frame_toggle_q* u_core/u_frame_sync/* \
                       u_core/u_regs/frame_seen_q* u_core/u_regs/frame_count_q*

# Registers of 1.0 with a new next state. The read data register takes the new
# ID and the count at 0x0A, so its read mux is replaced as a whole.
export ECO_CHANGED_REGISTERS = u_core/u_regs/read_data_q*

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair after routing sees only the change. The flow's extraction read
# fast-corner hold about 12 ps better than sign-off on 1.0 (0.110 against
# 0.098 ns), so the hold margin keeps room beyond that.
export FRAME_COUNT_SETUP_MARGIN = 0.0
export FRAME_COUNT_HOLD_MARGIN  = 0.05

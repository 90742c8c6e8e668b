# ==============================================================================
# input_untied.sed
# Placed DEF with a spare input off its tie
# ==============================================================================

# Message: FAIL: input u_core/g_spare_core[20].u_spare/u_nor/A is on net u_core/u_regs/cmd_addr_q[4], not on the net of one tie cell

# The pin leaves its tie net first, so that the second command alone adds it.
s/ ( u_core\\\/g_spare_core\\\[20\\\]\.u_spare\\\/u_nor A )//
s/^\(    - u_core\\\/u_regs\\\/cmd_addr_q\\\[4\\\]\) /\1 ( u_core\\\/g_spare_core\\[20\\].u_spare\\\/u_nor A ) /

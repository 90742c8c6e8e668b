# ==============================================================================
# connections.txt
# REVISION 0x02 to 0xFD by the revision ties alone
# ==============================================================================

# Each bit's tie of either value takes the other tie's net, so that the net
# that the read mux takes is driven by the tie of the new value. Bit 1 goes
# from 1 to 0 and every other bit from 0 to 1.
u_core/u_regs/u_revision/g_bit[0].u_high L_HI u_core/u_regs/u_revision/g_bit[0].low
u_core/u_regs/u_revision/g_bit[0].u_low  L_LO u_core/u_regs/u_revision/g_bit[0].high
u_core/u_regs/u_revision/g_bit[1].u_high L_HI u_core/u_regs/u_revision/g_bit[1].low
u_core/u_regs/u_revision/g_bit[1].u_low  L_LO u_core/u_regs/u_revision/g_bit[1].high
u_core/u_regs/u_revision/g_bit[2].u_high L_HI u_core/u_regs/u_revision/g_bit[2].low
u_core/u_regs/u_revision/g_bit[2].u_low  L_LO u_core/u_regs/u_revision/g_bit[2].high
u_core/u_regs/u_revision/g_bit[3].u_high L_HI u_core/u_regs/u_revision/g_bit[3].low
u_core/u_regs/u_revision/g_bit[3].u_low  L_LO u_core/u_regs/u_revision/g_bit[3].high
u_core/u_regs/u_revision/g_bit[4].u_high L_HI u_core/u_regs/u_revision/g_bit[4].low
u_core/u_regs/u_revision/g_bit[4].u_low  L_LO u_core/u_regs/u_revision/g_bit[4].high
u_core/u_regs/u_revision/g_bit[5].u_high L_HI u_core/u_regs/u_revision/g_bit[5].low
u_core/u_regs/u_revision/g_bit[5].u_low  L_LO u_core/u_regs/u_revision/g_bit[5].high
u_core/u_regs/u_revision/g_bit[6].u_high L_HI u_core/u_regs/u_revision/g_bit[6].low
u_core/u_regs/u_revision/g_bit[6].u_low  L_LO u_core/u_regs/u_revision/g_bit[6].high
u_core/u_regs/u_revision/g_bit[7].u_high L_HI u_core/u_regs/u_revision/g_bit[7].low
u_core/u_regs/u_revision/g_bit[7].u_low  L_LO u_core/u_regs/u_revision/g_bit[7].high

# ==============================================================================
# vout_hsync_stuck.sed
# Netlist edit that the equivalence check must reject
# ==============================================================================

# The VOUT_HSYNC output pad takes a constant low instead of its register.
/u_pad_VOUT_HSYNC (/,/;/ s/\.c2p([^)]*)/.c2p(1'b0)/

# ==============================================================================
# def_shared_lead.sed
# Placed DEF with the SCAN_EN bond pad beside TEST_MODE's
# ==============================================================================

# Message: pinout: pads u_pad_TEST_MODE and u_pad_SCAN_EN on the south side both claim lead 37

s/^\(    - IO_BOND_u_pad_SCAN_EN bondpad_70x70 + FIXED \)( [0-9]* /\1( 1710000 /

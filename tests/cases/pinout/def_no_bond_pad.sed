# ==============================================================================
# def_no_bond_pad.sed
# Placed DEF without the bond pad of SCK
# ==============================================================================

# Message: pinout: bond pad IO_BOND_u_pad_SCK of pad u_pad_SCK is missing

/^    - IO_BOND_u_pad_SCK /d
s/ ( IO_BOND_u_pad_SCK pad )//

# ==============================================================================
# def_no_pad.sed
# Placed DEF without the SCK pad cell
# ==============================================================================

# Message: pinout: pad u_pad_SCK is missing

/^    - u_pad_SCK /d
s/ ( u_pad_SCK [a-z0-9_]* )//g

# ==============================================================================
# def_pad_in_core.sed
# Placed DEF with the RST_N pad moved into the core
# ==============================================================================

# Message: pinout: pad u_pad_RST_N at (1240.0, 1290.0) um is on no side of the die

s/^\(    - u_pad_RST_N sg13g2_IOPadIn + FIXED \)( [0-9]* [0-9]* )/\1( 1200000 1200000 )/

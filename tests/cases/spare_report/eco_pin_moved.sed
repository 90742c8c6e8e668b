# ==============================================================================
# eco_pin_moved.sed
# ECO file edit that the spare report of 2.3 must reject
# ==============================================================================

# Message: FAIL: pin u_core/u_spare_video_out_1/u_xor/X is on net vout_hsync, not on vout_vsync as the ECO file gives
s#^\(u_core/u_spare_video_out_1/u_xor  *X  *\)vout_hsync$#\1vout_vsync#

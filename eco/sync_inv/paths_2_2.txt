# ==============================================================================
# paths_2_2.txt
# Paths that the SYNC_INV ECO changes, reported on the 2.2 layout
# ==============================================================================

# NAME FROM TO, each end a port:, cell: or pin: name or - for any
read_word_3      -                                              pin:u_core/u_regs/read_data_q[3]$_DFFE_PN0P_/D
hsync_register   cell:u_core/u_vout/vout_hsync_q$_DFF_PN0_      port:VOUT_HSYNC
vsync_register   cell:u_core/u_vout/vout_vsync_q$_DFFE_PN0P_    port:VOUT_VSYNC
de_register      -                                              port:VOUT_DE

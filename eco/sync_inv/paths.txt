# ==============================================================================
# paths.txt
# Paths of the SYNC_INV ECO reported on the 2.3 layout
# ==============================================================================

# NAME FROM TO, each end a port:, cell: or pin: name or - for any
write_strobe     -                                              pin:u_core/g_spare_core[44].u_spare/u_flop/D
read_back        cell:u_core/g_spare_core[44].u_spare/u_flop    pin:u_core/u_regs/read_data_q[3]$_DFFE_PN0P_/D
read_word_3      -                                              pin:u_core/u_regs/read_data_q[3]$_DFFE_PN0P_/D
stage_2          cell:u_core/u_spare_video_out_0/u_flop         pin:u_core/u_spare_video_out_1/u_flop/D
hsync_register   cell:u_core/u_vout/vout_hsync_q$_DFF_PN0_      port:VOUT_HSYNC
hsync_polarity   cell:u_core/u_spare_video_out_1/u_flop         port:VOUT_HSYNC
vsync_register   cell:u_core/u_vout/vout_vsync_q$_DFFE_PN0P_    port:VOUT_VSYNC
vsync_polarity   cell:u_core/u_spare_video_out_1/u_flop         port:VOUT_VSYNC
de_register      -                                              port:VOUT_DE

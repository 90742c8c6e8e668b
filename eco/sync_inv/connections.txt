# ==============================================================================
# connections.txt
# CTRL.SYNC_INV and REVISION 0x03 on spare cells of 2.2
# ==============================================================================

# New nets, each named after the signal of the RTL patch that it carries
net u_core/u_regs/sync_inv_next
net u_core/u_regs/sync_inv_q
net u_core/u_regs/ctrl_addr_low_n
net u_core/u_regs/ctrl_addr_hit
net u_core/u_regs/read_word_n[3]
net u_core/u_regs/read_word[3]
net u_core/u_sync_inv/stage1_q
net u_core/u_sync_inv/q
net vout_hsync
net vout_vsync

# ------------------------------------------------------------------------------
# SYNC_INV register (core cluster 44, beside the register file)
# ------------------------------------------------------------------------------

# The routed 2.2 netlist has no write_ctrl net, but _23540_ is its inverse
# (the NAND3 of the valid write and the three CTRL address terms), so the mux
# takes the written bit on A0 and holds the register on A1.
u_core/g_spare_core[44].u_spare/u_mux  A0      u_core/u_regs/cmd_data_q[3]
u_core/g_spare_core[44].u_spare/u_mux  A1      u_core/u_regs/sync_inv_q
u_core/g_spare_core[44].u_spare/u_mux  S       _23540_
u_core/g_spare_core[44].u_spare/u_mux  X       u_core/u_regs/sync_inv_next

# net9152 is a branch of rst_core_n beside the cluster, and the chain's next
# flip-flop follows the register onto its new net.
u_core/g_spare_core[44].u_spare/u_flop D       u_core/u_regs/sync_inv_next
u_core/g_spare_core[44].u_spare/u_flop RESET_B net9152
u_core/g_spare_core[44].u_spare/u_flop Q       u_core/u_regs/sync_inv_q
u_core/u_regs/warp_en_q$_DFFE_PN0P_    SCD     u_core/u_regs/sync_inv_q

# ------------------------------------------------------------------------------
# Read-back (core cluster 46, beside the read holding register)
# ------------------------------------------------------------------------------

# No net decodes ADDR_CTRL alone. _21911_ is cmd_addr_q[3:2] == 0, _10637_ is
# cmd_addr_q[1:0] == 1 and _10635_ is cmd_addr_q[6:4] != 0, so a NAND2 and a
# NOR2 give the decode. _22692_ is bit 3 of the 2.2 read word, which is 0 at
# ADDR_CTRL, and the AOI21 with the inverter ORs SYNC_INV into it there.
u_core/g_spare_core[46].u_spare/u_nand A       _21911_
u_core/g_spare_core[46].u_spare/u_nand B       _10637_
u_core/g_spare_core[46].u_spare/u_nand Y       u_core/u_regs/ctrl_addr_low_n
u_core/g_spare_core[46].u_spare/u_nor  A       u_core/u_regs/ctrl_addr_low_n
u_core/g_spare_core[46].u_spare/u_nor  B       _10635_
u_core/g_spare_core[46].u_spare/u_nor  Y       u_core/u_regs/ctrl_addr_hit
u_core/g_spare_core[46].u_spare/u_aoi  A1      u_core/u_regs/ctrl_addr_hit
u_core/g_spare_core[46].u_spare/u_aoi  A2      u_core/u_regs/sync_inv_q
u_core/g_spare_core[46].u_spare/u_aoi  B1      _22692_
u_core/g_spare_core[46].u_spare/u_aoi  Y       u_core/u_regs/read_word_n[3]
u_core/g_spare_core[46].u_spare/u_inv  A       u_core/u_regs/read_word_n[3]
u_core/g_spare_core[46].u_spare/u_inv  Y       u_core/u_regs/read_word[3]

# The enable mux of read_data_q[3] takes the new read word bit.
_47046_                                A1      u_core/u_regs/read_word[3]

# ------------------------------------------------------------------------------
# Synchronizer (video output clusters 0 and 1, on PCLK_IN)
# ------------------------------------------------------------------------------

# net12765 is the nearest branch of rst_core_n. The chain's next flip-flops
# follow the stages onto their new nets.
u_core/u_spare_video_out_0/u_flop      D       u_core/u_regs/sync_inv_q
u_core/u_spare_video_out_0/u_flop      RESET_B net12765
u_core/u_spare_video_out_0/u_flop      Q       u_core/u_sync_inv/stage1_q
u_core/u_vout/queue_position_q[9][2]$_DFF_PN0_ SCD u_core/u_sync_inv/stage1_q

u_core/u_spare_video_out_1/u_flop      D       u_core/u_sync_inv/stage1_q
u_core/u_spare_video_out_1/u_flop      RESET_B net12765
u_core/u_spare_video_out_1/u_flop      Q       u_core/u_sync_inv/q
u_core/u_vout/queue_fall_position_q[1][11]$_DFFE_PN0P_ SCD u_core/u_sync_inv/q

# ------------------------------------------------------------------------------
# Sync inversion, between each output register and its pad
# ------------------------------------------------------------------------------

u_core/u_spare_video_out_0/u_xor       A       u_core/u_vout/vout_vsync_q
u_core/u_spare_video_out_0/u_xor       B       u_core/u_sync_inv/q
u_core/u_spare_video_out_0/u_xor       X       vout_vsync
u_pad_VOUT_VSYNC                       c2p     vout_vsync

u_core/u_spare_video_out_1/u_xor       A       u_core/u_vout/vout_hsync_q
u_core/u_spare_video_out_1/u_xor       B       u_core/u_sync_inv/q
u_core/u_spare_video_out_1/u_xor       X       vout_hsync
u_pad_VOUT_HSYNC                       c2p     vout_hsync

# ------------------------------------------------------------------------------
# REVISION 0x02 to 0x03
# ------------------------------------------------------------------------------

# Bit 0 goes from 0 to 1: each of its ties takes the other's net.
u_core/u_regs/u_revision/g_bit[0].u_high L_HI u_core/u_regs/u_revision/g_bit[0].low
u_core/u_regs/u_revision/g_bit[0].u_low  L_LO u_core/u_regs/u_revision/g_bit[0].high

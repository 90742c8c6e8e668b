# ==============================================================================
# config.mk
# Layout settings of dolerite_wrp by flow stage
# ==============================================================================

export DESIGN_NAME  = dolerite_wrp
export PLATFORM     = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

export STDCELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IO_LIB_SLOW      = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SRAM_LIBS_SLOW   = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                          $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES        = $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES  = $(sort $(wildcard rtl/*.sv))
export SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Square core of 4032 sites by 512 rows (1935.36 um), sized for 0.86 mm2 of
# cells at 56% beside 2.19 mm2 of macros. The die adds about 370 um a side for
# seal ring, bond pad, pad cell and core ring, and is a whole number of microns
# so that the pad rows fill without a gap.
export DIE_AREA   = 0 0 2676 2676
export CORE_AREA  = 370.56 370.44 2305.92 2305.80
export PLACE_SITE = CoreSite

# Pad ring: seal ring offset plus bond pad depth
export IO_OFFSET         = 140
export IO_BONDPAD_NAME   = bondpad_70x70
export IO_BONDPAD_OFFSET = 5.0 -70.0
export IO_FILLER_CELLS   = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                           sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# Pad order, west and east from south to north, north and south from west to east
export IO_WEST_PINS = \
  u_pad_VIN_RGB_0 u_pad_VIN_RGB_1 u_pad_VIN_RGB_2 u_pad_VIN_RGB_3 u_pad_VIN_RGB_4 \
  u_pad_VIN_RGB_5 u_pad_vdd_west0 u_pad_VIN_RGB_6 u_pad_VIN_RGB_7 u_pad_VIN_RGB_8 \
  u_pad_VIN_RGB_9 u_pad_VIN_RGB_10 u_pad_vss_west0 u_pad_VIN_RGB_11 u_pad_VIN_RGB_12 \
  u_pad_VIN_RGB_13 u_pad_VIN_RGB_14 u_pad_iovdd_west0 u_pad_VIN_RGB_15 u_pad_VIN_RGB_16 \
  u_pad_VIN_RGB_17 u_pad_VIN_RGB_18
export IO_NORTH_PINS = \
  u_pad_PCLK_IN u_pad_VIN_HSYNC u_pad_VIN_VSYNC u_pad_VIN_DE u_pad_VIN_RGB_19 \
  u_pad_VIN_RGB_20 u_pad_VIN_RGB_21 u_pad_VIN_RGB_22 u_pad_VIN_RGB_23 \
  u_pad_vdd_north0 u_pad_iovdd_north0 u_pad_iovss_north0 u_pad_vss_north0 \
  u_pad_VOUT_RGB_23 u_pad_VOUT_RGB_22 u_pad_VOUT_RGB_21 u_pad_VOUT_RGB_20 \
  u_pad_VOUT_RGB_19 u_pad_VOUT_DE u_pad_VOUT_VSYNC u_pad_VOUT_HSYNC u_pad_PCLK_OUT
export IO_EAST_PINS = \
  u_pad_VOUT_RGB_0 u_pad_VOUT_RGB_1 u_pad_VOUT_RGB_2 u_pad_VOUT_RGB_3 u_pad_VOUT_RGB_4 \
  u_pad_VOUT_RGB_5 u_pad_vdd_east0 u_pad_VOUT_RGB_6 u_pad_VOUT_RGB_7 u_pad_VOUT_RGB_8 \
  u_pad_VOUT_RGB_9 u_pad_VOUT_RGB_10 u_pad_vss_east0 u_pad_VOUT_RGB_11 u_pad_VOUT_RGB_12 \
  u_pad_VOUT_RGB_13 u_pad_VOUT_RGB_14 u_pad_iovss_east0 u_pad_VOUT_RGB_15 u_pad_VOUT_RGB_16 \
  u_pad_VOUT_RGB_17 u_pad_VOUT_RGB_18
export IO_SOUTH_PINS = \
  u_pad_iovdd_south0 u_pad_iovss_south0 u_pad_SCK u_pad_SPI_CS_N u_pad_SPI_MOSI \
  u_pad_SPI_MISO u_pad_vdd_south0 u_pad_CORE_CLK u_pad_vss_south0 u_pad_RST_N \
  u_pad_TEST_MODE u_pad_SCAN_EN u_pad_FAULT_N u_pad_iovdd_south1 u_pad_iovss_south1

# Macro arrangement: accumulator columns flush with the west and east core edges,
# middle macros back to back, mesh macro at the north edge over the spine
export BANK_MACROS        = u_core/u_bank*/u_ram*/u_macro
export MESH_MACRO         = u_core/u_interp/u_mesh_ram/u_macro
export MACRO_BACK_GAP     = 7.56
export NORTH_BAND_HEIGHT  = 249.48
export MACRO_PLACE_HALO   = 7.56 7.56
export MESH_STRIP_DENSITY = 50

# The specification's utilization, a ceiling for the floorplan check
export UTILIZATION_CEILING = 56.0

# Fence of the SCK logic at the south end of the spine, 264 sites by 22 rows
export SPI_REGION_SIZE = 126.72 83.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_RING_WIDTH        = 10.0
export PDN_RING_SPACING      = 5.0
export PDN_RING_OFFSET       = 6.0
export PDN_STRAP_WIDTH       = 6.0
export PDN_STRAP_PITCH       = 100.0
export PDN_MACRO_STRAP_WIDTH = 3.0
export PDN_MACRO_STRAP_PITCH = 40.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS = 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Share of each layer kept free of global routes, more on the crowded low layers
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

export OCV_DERATE = 0.05

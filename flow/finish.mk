# ==============================================================================
# finish.mk
# Layout settings from clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Trees and repairs look at both corners, each with its own pad and SRAM views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# The stages from the tree on time and repair the sign-off modes, each at both
# corners, in place of the flow's single constraint file.
export TIMING_MODES = func constraints/func.sdc bist constraints/bist.sdc shift constraints/shift.sdc

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. The spine trunk from the
# CORE_CLK pad to the core centre gets one buffer every CTS_BUF_DISTANCE.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_TRUNK_BUFFER = sg13g2_buf_8
export CTS_BUF_LIST     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold into the SRAMs needs a real margin at the fast corner. Slew and load
# keep a fifth in hand, since extraction reads long nets heavier than the
# estimates do.
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.1
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# TEST_MODE reaches clock gates in the channels and the test muxes in the north
# band from one driver. Nets longer than this are buffered on the way.
export MAX_WIRE_LENGTH = 800

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export DIODE_CELL           = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Decap cells break M1.b in the kit's deck, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES         = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                           $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                           $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                           $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                           $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The round works on sign-off's own parasitics, so it repairs misses and keeps
# only a small hold margin. With the stages' 0.1 ns it pads hundreds of ends
# that sign-off already passes.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.02

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Timing models and parasitics are written at the sign-off corners, slowest
# first, each with the cell, pad and SRAM views of its own conditions. The kit's
# fast SRAM views are at -55 C, the nearest to -40 C.
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEW_LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# Mode of the timing models
MODEL_MODE = func

# ==============================================================================
# common.sdc
# Uncertainty, derates, drive and load for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Board drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads are in pF, the unit of the cell libraries, and the same in every mode.
# The tester load in shift equals the board load on each output.
set_load 10.0 [get_ports {VOUT_HSYNC VOUT_VSYNC VOUT_DE VOUT_RGB[*] PCLK_OUT FAULT_N}]

# SPI_MISO's tri-state pad is characterized to 10 pF, and its bond pad adds to
# the board's 8 pF.
set_load 8.0 [get_ports SPI_MISO]

# ==============================================================================
# synth.tcl
# Chip synthesis script for gatesyn
# ==============================================================================

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first library sets the time unit,
# and the SRAMs come last.
read_liberty $::env(STDCELL_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)

# Pads are placed by hand and never used as buffers. Scan flops are kept for the
# scan swap, which must find every register as a plain flop.
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc $::env(SDC_FILE)

# Every pad stays, also one whose core input is read only once scan is stitched.
set_dont_touch [get_cells u_pad_*]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_results > $::env(SYNTH_REPORT)
report_cell_usage -flat > $::env(SYNTH_CELLS)
report_checks > $::env(SYNTH_TIMING)

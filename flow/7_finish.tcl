# ==============================================================================
# 7_finish.tcl
# Fill cells and the final database, DEF and netlist
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of the extraction, which drops the
# router's patches from the session.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)
write_sdc $::env(OUTPUT_SDC)

extract_wires
report_stage 6_final

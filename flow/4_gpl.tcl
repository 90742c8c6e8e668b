# ==============================================================================
# 4_gpl.tcl
# Global placement
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

check_macros
check_endpoints

# The scan enable has no tree until the stitch step, so placement times the
# design with it held low. Otherwise its 8,000 unbuffered loads set every slack.
set_case_analysis 0 [get_ports SCAN_EN]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, which reaches every SRAM's
# mask and delay pins across the die, so each load gets its own.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_NETLIST)]} {
  write_verilog -remove_cells $::env(IO_BONDPAD_NAME) $::env(OUTPUT_NETLIST)
}

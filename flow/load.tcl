# ==============================================================================
# load.tcl
# Views, design and constraints for every layout stage
# ==============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/checks.tcl

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(INPUT_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# A constraint that matches nothing stops the flow, so the SDC is read with its
# messages kept and searched.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[?(WARNING|ERROR)} $line] || [regexp {not found|matches nothing|no objects} $line]} {
    error "constraint problem in $::env(SDC_FILE): $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

# ==============================================================================
# load_corners.tcl
# Views at both corners, design and constraints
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

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set files_var "[string toupper $corner]_LIB_FILES"
  foreach lib $::env($files_var) {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $::env(INPUT_DB)

# Stages behind the tree read the constraints with the tree in place.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# A constraint that matches nothing stops the flow, as in the earlier stages.
proc read_constraints {} {
  with_output_to_variable sdc_log {
    read_sdc $::env(SDC_FILE)
  }
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[?(WARNING|ERROR)} $line] || [regexp {not found|matches nothing|no objects} $line]} {
      error "constraint problem in $::env(SDC_FILE): $line"
    }
  }
}
read_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

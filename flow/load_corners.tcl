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

# Options that a stage passes on to a command, empty when not set
proc stage_args {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Each corner's views are read once. Scenes pair them with the sign-off modes
# below, or stand alone as corners of the flow's own constraints.
proc corner_libs {corner} {
  return $::env([string toupper $corner]_LIB_FILES)
}

if {[info exists ::env(TIMING_MODES)]} {
  foreach corner $::env(CORNERS) {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
} else {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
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
# The note that a mode has several scenes is expected once the scenes exist.
proc read_checked_sdc {file args} {
  with_output_to_variable sdc_log {
    read_sdc {*}$args $file
  }
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[string match "*STA-1556*" $line]} {
      continue
    }
    if {[regexp {^\[?(WARNING|ERROR)} $line] || [regexp {not found|matches nothing|no objects} $line]} {
      error "constraint problem in $file: $line"
    }
  }
}

# With TIMING_MODES the stage times every sign-off mode at every corner, so that
# hold repair also sees scan shift, where the test clock muxes join the trees.
proc read_constraints {} {
  if {![info exists ::env(TIMING_MODES)]} {
    read_checked_sdc $::env(SDC_FILE)
    return
  }
  foreach {mode file} $::env(TIMING_MODES) {
    read_checked_sdc $file -mode $mode
  }
}

proc propagate_clocks {} {
  if {![info exists ::env(TIMING_MODES)]} {
    set_propagated_clock [all_clocks]
    return
  }
  foreach {mode file} $::env(TIMING_MODES) {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

read_constraints

set ::timing_scenes $::env(CORNERS)
if {[info exists ::env(TIMING_MODES)]} {
  set ::timing_scenes {}
  foreach {mode file} $::env(TIMING_MODES) {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
      lappend ::timing_scenes ${mode}_$corner
    }
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  propagate_clocks
}

# Extracted wires reach the timer through a SPEF file, which stays beside the
# stage's database. A hook may extract in place of the stage's own command.
proc extract_wires {} {
  regsub {\.odb(\.tmp)?$} $::env(OUTPUT_DB) .spef spef
  if {[info exists ::env(EXTRACT_WIRES_TCL)]} {
    source $::env(EXTRACT_WIRES_TCL)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
  }
  if {[info exists ::env(EXTRACTION_CAP_SCALES)]} {
    read_scaled_spef $spef $::env(EXTRACTION_CAP_SCALES)
  } else {
    read_spef $spef
  }
}

# The rules hold one nominal model. Each corner reads a copy of the SPEF whose
# capacitance unit carries that corner's factor, as sign-off bounds the RC.
proc read_scaled_spef {spef scales} {
  foreach {corner factor} $scales {
    set in [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        incr scaled
      }
      puts $out $line
    }
    close $in
    close $out
    if {$scaled != 1} {
      error "$spef holds $scaled capacitance units"
    }
  }
  foreach scene $::timing_scenes {
    if {![regexp {([a-z]+)$} $scene -> corner] || ![dict exists $scales $corner]} {
      error "no capacitance factor for scene $scene"
    }
    read_spef -corner $scene [file rootname $spef]_$corner.spef
  }
}

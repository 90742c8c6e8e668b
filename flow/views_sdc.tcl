# ==============================================================================
# views_sdc.tcl
# Constraints of each sign-off mode as the database reads them
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# The modes are read as the stages behind the clock tree read them, so the
# clocks are propagated in every file.
set ::clock_tree_built 1

foreach {mode file} $::env(TIMING_MODES) {
  with_output_to_variable sdc_log {
    read_sdc -mode $mode $file
  }
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[?(WARNING|ERROR)} $line] || [regexp {not found|matches nothing|no objects} $line]} {
      error "constraint problem in $file: $line"
    }
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $::env(OUTPUT_DIR)/$::env(DESIGN_NAME)_$mode.sdc
}

# ==============================================================================
# views_corner.tcl
# Timing model of one corner
# ==============================================================================

set_thread_count $::env(NUM_CORES)

# Only this corner's views are read. With several corners loaded the model of
# the fast corner takes the slow corner's clock to output times.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The copy of the functional constraints has no driving cell, which would
# otherwise be counted into every input arc of the model.
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(MODEL_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[?(WARNING|ERROR)} $line] || [regexp {not found|matches nothing|no objects} $line]} {
    error "constraint problem in $::env(MODEL_SDC): $line"
  }
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The port nets have no wire in the SPEF, so each model pin sees only its pad
# cell's own pin.
read_spef $::env(INPUT_SPEF)
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIBERTY)

# ==============================================================================
# views_corner.tcl
# Parasitics and timing model of one corner
# ==============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/views_pads.tcl

# Only this corner's views are read. With several corners loaded the model of
# the fast corner takes the slow corner's clock to output times.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# ------------------------------------------------------------------------------
# Ports on the bond pads
# ------------------------------------------------------------------------------

# The netlist leaves the bond pads out, and without them the extraction finds
# every port net open. Each port is therefore moved onto the metal of its bond
# pads before they are removed, so that the net ends where the bond wire lands.
# The database is not written back.
set block [ord::get_db_block]
dict for {name insts} [bond_pads_by_port $block] {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach inst $insts {
    set bpin [odb::dbBPin_create $bterm]
    set transform [$inst getTransform]
    foreach mpin [[[lindex [$inst getITerms] 0] getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        odb::dbBox_create $bpin [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $bpin setPlacementStatus FIRM
    odb::dbInst_destroy $inst
  }
}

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

# The kit's rules hold one process corner, so the three corners' files hold the
# same values. A few dozen of their two million entries still differ by up to
# 0.03%, as the extraction runs with another corner's Liberty read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

report_parasitic_annotation
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIBERTY)

# ==============================================================================
# report_stage.tcl
# Timing and clock summary after each late stage
# ==============================================================================

# The summary lines lead the report and are printed to the log as well, so that
# a run can be judged from the log alone.
proc report_stage {stage} {
  set summary {}
  foreach scene $::timing_scenes {
    lappend summary [format "%-10s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  lappend summary {*}[sram_clock_lead [lindex $::timing_scenes 0]]
  foreach line $summary {
    puts "$stage: $line"
  }

  with_output_to_variable details {
    report_design_area
    foreach scene $::timing_scenes {
      report_clock_latency -scene $scene
      report_clock_skew -scene $scene
      report_clock_skew -hold -scene $scene
    }
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set file [open $::env(REPORTS_DIR)/$stage.rpt w]
  puts $file [join $summary "\n"]
  puts $file ""
  puts $file $details
  close $file
}

# The SRAM clock pins may run ahead of the bank registers. The lead of each
# macro is the mean late arrival at the clock pins of the registers that its
# read paths end at, less the late arrival at its A_CLK, so it is positive when
# the macro's clock comes first. The read paths are those of the given scene.
proc sram_clock_lead {scene} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
    set ends [find_timing_paths -from $clock_pin -path_delay max -corner $scene \
      -group_path_count 64 -endpoint_path_count 1]
    set total 0.0
    foreach end $ends {
      set register_clock [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "name == CLK"]
      set total [expr {$total + [get_property $register_clock arrival_max_rise]}]
    }
    set lead [expr {[llength $ends] ? $total / [llength $ends] - [get_property $clock_pin arrival_max_rise] : 0.0}]
    set worst [expr {[llength $ends] ? 1e9 * [[lindex $ends 0] slack] : 0.0}]
    lappend lines [format "%-10s sram lead %6.3f ns over %2d read paths, worst read slack %6.3f ns  %s" \
      $scene $lead [llength $ends] $worst [get_full_name [get_cells [$inst getName]]]]
  }
  return $lines
}

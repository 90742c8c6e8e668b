# ==============================================================================
# report_timing.tcl
# Slow-corner timing of the placed design
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# Placement timing keeps the sign-off margins: 5% late and early derates on cells
# and nets, and 0.3 ns of setup uncertainty on every clock.
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

estimate_parasitics -placement

with_output_to_variable report {
  puts "worst setup slack [format %.3f [worst_slack -max]]"
  puts "tns [format %.3f [total_negative_slack -max]]"
  puts "worst hold slack [format %.3f [worst_slack -min]]"
  puts ""
  report_clock_properties
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 2 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
set file [open $::env(TIMING_REPORT) w]
puts $file $report
close $file

# ==============================================================================
# report_correlation.tcl
# Flow timing of the final layout beside sign-off's worst paths
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl

# The parasitics of the final stage, read as that stage reads them
if {[info exists ::env(EXTRACTION_CAP_SCALES)]} {
  read_scaled_spef $::env(INPUT_SPEF) $::env(EXTRACTION_CAP_SCALES)
} else {
  read_spef $::env(INPUT_SPEF)
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Port or instance of a name as sign-off's report gives it
proc timing_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return $port
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 1 && [get_full_name $cell] eq $name} {
    return $cell
  }
  error "no single port or cell named $name"
}

proc slack_ns {ends} {
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.3f [expr {1e9 * [[lindex $ends 0] slack]}]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Sign-off's corners map onto the flow's two. The typical corner has no scene
# in the flow, so its rows carry sign-off's figures alone.
set flow_corner {slow_1p08V_125C slow fast_1p32V_m40C fast}
set output [open $::env(CORRELATION_REPORT) w]
puts $output [join {mode corner check signoff_slack signoff_start signoff_end flow_slack flow_start flow_end same_path flow_slack_of_signoff_path gap} "\t"]

set paths [open $::env(SIGNOFF_PATHS)]
while {[gets $paths line] >= 0} {
  lassign [split $line "\t"] mode corner check signoff_slack start end
  set row [list $mode $corner $check $signoff_slack $start $end]
  if {![dict exists $flow_corner $corner]} {
    lappend row - - - - - -
    puts $output [join $row "\t"]
    continue
  }
  set scene ${mode}_[dict get $flow_corner $corner]
  set delay [expr {$check eq "setup" ? "max" : "min"}]

  set worst [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "no $check path in scene $scene"
  }
  set worst [lindex $worst 0]
  set flow_start [get_full_name [$worst startpoint]]
  set flow_end [get_full_name [$worst pin]]
  regsub {/[^/]+$} $flow_start {} flow_start_cell
  regsub {/[^/]+$} $flow_end {} flow_end_cell
  set same [expr {($flow_start eq $start || $flow_start_cell eq $start)
                  && ($flow_end eq $end || $flow_end_cell eq $end) ? "yes" : "no"}]

  set pair [find_timing_paths -path_delay $delay -scene $scene -from [timing_object $start] \
    -to [timing_object $end] -group_path_count 1 -sort_by_slack]
  set pair_slack [slack_ns $pair]
  set gap [expr {$pair_slack eq "none" ? "none" : [format %.3f [expr {$pair_slack - $signoff_slack}]]}]

  lappend row [slack_ns [list $worst]] $flow_start $flow_end $same $pair_slack $gap
  puts $output [join $row "\t"]
  puts "correlation: $mode $corner $check sign-off $signoff_slack flow [slack_ns [list $worst]] same $same\
 flow on sign-off path $pair_slack gap $gap"
}
close $paths
close $output

# ==============================================================================
# check_views_sdc.tcl
# Constraints of one mode on the hand-off netlist
# ==============================================================================

source [file join [file dirname [info script]] check_views_common.tcl]

# The pad ring's corner and filler cells have layouts but no timing views.
set physical_only {module sg13g2_(Corner|Filler[0-9]+) not found}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
set link_log [capture {link_design $::env(DESIGN_NAME)}]
foreach line [problems $link_log $physical_only] {
  fail "linking the netlist: $line"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Some warnings come only when the constraints are first timed, so the design
# is timed too.
set sdc_log [capture {read_sdc $::env(VIEW_SDC)}]
append sdc_log "\n" [capture {report_checks -path_delay max -format end -group_path_count 1}]
set sdc_problems [problems $sdc_log]
foreach line $sdc_problems {
  fail "reading the SDC: $line"
}

set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "the SDC defines no clock"
}
if {[llength $sdc_problems] == 0 && $clocks > 0} {
  pass "SDC read and timed with no warning, $clocks clocks"
}

verdict check_views_sdc

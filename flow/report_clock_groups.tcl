# ==============================================================================
# report_clock_groups.tcl
# Clock insertion delay and skew by group of sinks
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl

# Parasitics as the final stage read them, per corner where the build bounds
# the capacitance
regsub {\.odb$} $::env(INPUT_DB) "" base
if {[info exists ::env(EXTRACTION_CAP_SCALES)]} {
  foreach scene $::timing_scenes {
    regexp {([a-z]+)$} $scene -> corner
    read_spef -corner $scene ${base}_$corner.spef
  }
} else {
  read_spef $base.spef
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The SRAM clock pins, and the flip-flops and clock gates of each clock in the
# functional mode. The late arrival is that of the slow corner and the early
# one that of the fast corner.
set_mode func
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups "sram A_CLK" [get_pins [$inst getName]/A_CLK]
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  if {[llength $names] == 1} {
    dict lappend groups "[lindex $names 0] registers" $pin
  }
}

set report [open $::env(CLOCK_GROUPS_REPORT) w]
puts $report [format "%-20s %6s  %-30s  %-30s" group pins "slow late min/mean/max skew" "fast early min/mean/max skew"]
dict for {group pins} $groups {
  set line [format "%-20s %6d" $group [llength $pins]]
  foreach property {arrival_max_rise arrival_min_rise} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format "  %6.3f %6.3f %6.3f %6.3f" [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  puts $report $line
  puts "clock groups: $line"
}
close $report

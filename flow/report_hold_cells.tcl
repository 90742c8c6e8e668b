# ==============================================================================
# report_hold_cells.tcl
# Hold cells by class, with the skew behind them
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl

regsub {\.odb$} $::env(INPUT_DB) .spef spef
read_spef $spef

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Functional clock of a register
# ------------------------------------------------------------------------------

# The clock net is walked back through buffers, inverters, clock gates and the
# functional input of the test clock muxes to a clock pad. A port has none.
set ::register_clocks [dict create]

proc functional_clock {pin} {
  if {[get_property $pin is_port]} {
    return none
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::register_clocks $cell]} {
    return [dict get $::register_clocks $cell]
  }
  set clock none
  set inst [[ord::get_db_block] findInst $cell]
  set clock_pin [$inst findITerm CLK]
  set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        set clock [string map {u_pad_ {}} [$driver_inst getName]]
        break
      }
      sg13g2_buf_* - sg13g2_inv_* { set input A }
      sg13g2_mux2_* { set input A0 }
      sg13g2_*lgcp_* { set input CLK }
      default { break }
    }
    set net [[$driver_inst findITerm $input] getNet]
  }
  dict set ::register_clocks $cell $clock
  return $clock
}

# ------------------------------------------------------------------------------
# Class of a hold cell
# ------------------------------------------------------------------------------

# Each hold cell is classed by the worst hold path through it over the scenes.
# A scan hop ends on SCD and an SRAM path on a macro pin. A crossing or reset
# starts at a port or in another functional domain, or ends on a reset pin.
# The rest are functional.
proc path_class {output_pin} {
  set worst ""
  foreach scene $::timing_scenes {
    set ends [find_timing_paths -through $output_pin -path_delay min -corner $scene -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
      set worst [list $end [$end slack] $scene]
    }
  }
  if {$worst eq ""} {
    return [list untimed 0.0 none none none]
  }
  lassign $worst end slack scene
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set skew [expr {1e9 * [$end clk_skew]}]
  set start_domain [functional_clock $start]
  set end_domain [functional_clock $finish]
  set end_pin [get_property $finish lib_pin_name]
  set end_cell [get_property [get_cells -of_objects $finish] ref_name]
  if {[string match "RM_*" $end_cell]} {
    set class sram
  } elseif {$end_pin eq "SCD"} {
    set class scan_hop
  } elseif {$start_domain ne $end_domain || [get_property $start is_port] || $end_pin eq "RESET_B"} {
    set class crossing_or_reset
  } else {
    set class functional
  }
  return [list $class $skew $scene "$start_domain -> $end_domain" \
    "[get_full_name $start] -> [get_full_name $finish] skew [format %.3f $skew]"]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set counts [dict create]
set skews [dict create]
set pairs [dict create]
set examples [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_cells
  set output_pin [get_pins [$inst getName]/X]
  lassign [path_class $output_pin] class skew scene domains example
  dict incr counts $class
  dict lappend skews $class $skew
  dict incr pairs "$class $scene $domains"
  if {![dict exists $examples $class]} {
    dict set examples $class $example
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Skew is the launch clock's arrival less the capture clock's, so a negative
# figure is a capture clock that comes late.
puts [format "hold cells %d in %d cells" $hold_cells [llength [$block getInsts]]]
foreach class [lsort [dict keys $counts]] {
  set values [lsort -real [dict get $skews $class]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  puts [format "class %-18s cells %5d skew median %6.3f ns min %6.3f ns max %6.3f ns" $class \
    [dict get $counts $class] $median [lindex $values 0] [lindex $values end]]
}
foreach pair [lsort [dict keys $pairs]] {
  puts "cells $pair: [dict get $pairs $pair]"
}
foreach class [lsort [dict keys $examples]] {
  puts "example $class: [dict get $examples $class]"
}

# ==============================================================================
# check_views_liberty.tcl
# Timing models of the chip at every corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

# The forwarded pixel clock passes two pads and the core, so its arc is in every
# model. It is timed with a sharp input edge into the board load.
set signal_pins      65
set arc_from         PCLK_IN
set arc_to           PCLK_OUT
set input_transition 0.1
set board_load       10.0

# A model pin sees only its pad cell, at most 0.25 pF. Wire put on a port net,
# as by an extraction that counts the bond pad metal, shows above this.
set max_pin_cap      1.0

source [file join [file dirname [info script]] check_views_common.tcl]

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# VIEW_LIBERTY pairs each corner with its file, slowest first. A corner whose
# model lacks an arc of the first one is reported while the corners are mapped,
# and then takes the first model's delays.
set corners {}
foreach {corner file} $::env(VIEW_LIBERTY) {
  lappend corners $corner
}
define_corners {*}$corners

foreach {corner file} $::env(VIEW_LIBERTY) {
  set read_log [capture {read_liberty -corner $corner $file}]
  foreach line [problems $read_log] {
    fail "reading the $corner model: $line"
  }
}

# Signal pins of each model, bit by bit. A bus is listed both whole and by bit,
# so names that own bits are left out.
set pin_lists {}
foreach corner $corners {
  set cell [get_lib_cells -quiet $::env(DESIGN_NAME)_$corner/$::env(DESIGN_NAME)]
  if {[llength $cell] != 1} {
    fail "the $corner model has no cell $::env(DESIGN_NAME) in library $::env(DESIGN_NAME)_$corner"
    continue
  }
  set names [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set names [get_name $pin] [get_property $pin direction]
  }
  set pins {}
  dict for {name direction} $names {
    if {[llength [dict filter $names key "$name\\\[*"]] == 0} {
      lappend pins [list $name $direction]
    }
  }
  set pins [lsort $pins]

  set heavy 0
  set largest 0.0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cap [get_property $pin capacitance]
    set largest [expr {max($largest, $cap)}]
    if {$cap >= $max_pin_cap} {
      fail [format "input %s of the %s model has %.3f pF, limit %.1f pF" [get_name $pin] $corner \
        $cap $max_pin_cap]
      incr heavy
    }
  }
  if {$heavy == 0} {
    pass [format "every input of the %s model is below %.1f pF, the largest %.3f pF" $corner \
      $max_pin_cap $largest]
  }

  if {[llength $pins] != $signal_pins} {
    fail "the $corner model has [llength $pins] signal pins, expected $signal_pins"
  } else {
    pass "the $corner model has its $signal_pins signal pins"
  }
  lappend pin_lists $pins
}
if {[llength [lsort -unique $pin_lists]] > 1} {
  fail "the models differ in their pins or directions"
}

# ------------------------------------------------------------------------------
# Arc delay
# ------------------------------------------------------------------------------

set wrapper $::env(VIEW_WORK_DIR)/liberty_wrapper.v
set file [open $wrapper w]
puts $file "module liberty_wrapper ($arc_from, $arc_to);"
puts $file "  input $arc_from;"
puts $file "  output $arc_to;"
puts $file "  $::env(DESIGN_NAME) u_chip (.$arc_from\($arc_from\), .$arc_to\($arc_to\));"
puts $file "endmodule"
close $file

read_verilog $wrapper
set link_log [capture {link_design liberty_wrapper}]
foreach line [problems $link_log] {
  fail "linking the wrapper: $line"
}
set_input_transition $input_transition [get_ports $arc_from]
set_load $board_load [get_ports $arc_to]

# A search frees the paths of the one before, so each delay is read at once.
proc arc_delay {corner path_delay} {
  set ends [find_timing_paths -from [get_ports $::arc_from] -to [get_ports $::arc_to] \
    -unconstrained -path_delay $path_delay -corner $corner]
  if {[llength $ends] == 0} {
    return {}
  }
  return [expr {1e9 * [[lindex $ends 0] data_arrival_time]}]
}

set delays {}
foreach corner $corners {
  set late_delay [arc_delay $corner max]
  set early_delay [arc_delay $corner min]
  if {$late_delay eq "" || $early_delay eq ""} {
    fail "no arc from $arc_from to $arc_to at $corner"
    continue
  }
  puts [format "%-16s %s to %s late %6.3f ns early %6.3f ns" $corner $arc_from $arc_to \
    $late_delay $early_delay]
  lappend delays [list $corner $late_delay $early_delay]
}

# Each corner must be faster than the one before it, late and early.
if {[llength $delays] == [llength $corners]} {
  set ordered 1
  foreach slower [lrange $delays 0 end-1] faster [lrange $delays 1 end] {
    lassign $slower slow_corner slow_late slow_early
    lassign $faster fast_corner fast_late fast_early
    if {!($fast_late < $slow_late && $fast_early < $slow_early)} {
      fail "$arc_from to $arc_to is not faster at $fast_corner than at $slow_corner"
      set ordered 0
    }
  }
  if {$ordered} {
    pass "$arc_from to $arc_to gets faster from [lindex $corners 0] to [lindex $corners end]"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict check_views_liberty

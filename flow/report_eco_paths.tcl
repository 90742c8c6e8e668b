# ==============================================================================
# report_eco_paths.tcl
# Slack of named paths and load of new nets on a routed layout
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl

# The parasitics of the final stage, read as that stage reads them
if {[info exists ::env(EXTRACTION_CAP_SCALES)]} {
  read_scaled_spef $::env(INPUT_SPEF) $::env(EXTRACTION_CAP_SCALES)
} else {
  read_spef $::env(INPUT_SPEF)
}

set output [open $::env(ECO_PATHS_REPORT) w]

proc report {text} {
  puts "eco_paths: $text"
  puts $::output $text
}

# Names of the paths file are plain, and timing patterns need their brackets
# escaped.
proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# KIND:NAME with KIND port, cell or pin, or - for any
proc timing_object {spec} {
  if {$spec eq "-"} {
    return {}
  }
  lassign [split $spec :] kind name
  switch -- $kind {
    port { set found [get_ports -quiet [pattern $name]] }
    cell { set found [get_cells -quiet [pattern $name]] }
    pin  { set found [get_pins -quiet [pattern $name]] }
    default { error "eco_paths: $spec names no port, cell or pin" }
  }
  if {[llength $found] != 1} {
    error "eco_paths: $spec matches [llength $found] objects, not one"
  }
  return $found
}

proc path_text {scene delay from to} {
  set options [list -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    return [format "%-8s %s" none -]
  }
  set path [lindex $paths 0]
  return [format "%8.3f %s -> %s" [expr {1e9 * [$path slack]}] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report "Paths of $::env(ECO_PATHS) on $::env(INPUT_DB)"
report "setup at the slow corner and hold at the fast one, slack in ns"
report ""
set file [open $::env(ECO_PATHS)]
set count 0
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 3} {
    error "eco_paths: expected NAME FROM TO, found '$line'"
  }
  lassign $fields name from to
  set from_object [timing_object $from]
  set to_object [timing_object $to]
  foreach mode {func bist} {
    report [format "%-16s %-5s setup %s" $name $mode [path_text ${mode}_slow max $from_object $to_object]]
    report [format "%-16s %-5s hold  %s" $name $mode [path_text ${mode}_fast min $from_object $to_object]]
  }
  incr count
}
close $file
if {$count == 0} {
  error "eco_paths: $::env(ECO_PATHS) names no path"
}
report ""

# ------------------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------------------

# The nets that an ECO file makes, with the slowest transition at their pins
# and the net's capacitance, as the timer gives them
if {[info exists ::env(ECO_FILE)] && $::env(ECO_FILE) ne ""} {
  report [format "%-34s %6s %9s %9s" net fanout slew capacitance]
  set file [open $::env(ECO_FILE)]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $fields] != 2 || [lindex $fields 0] ne "net"} {
      continue
    }
    set name [lindex $fields 1]
    set net [get_nets -quiet [pattern $name]]
    if {[llength $net] != 1} {
      error "eco_paths: net $name of the ECO file is not in the design"
    }
    set pins [get_pins -of_objects $net]
    set slew 0.0
    set fanout 0
    set driver ""
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        incr fanout
      }
    }
    set fanout [expr {$fanout + [llength [get_ports -quiet -of_objects $net]]}]
    if {$driver eq ""} {
      error "eco_paths: net $name has no driver pin"
    }
    set load [get_property $net capacitance]
    report [format "%-34s %6d %9s %9s" $name $fanout $slew $load]
  }
  close $file
}
close $output

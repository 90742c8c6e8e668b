# ==============================================================================
# open_pads.tcl
# Input pads replaced by wires for the equivalence job
# ==============================================================================

# The checker compares pads as boxes, so a constant on a top input stops at its
# pad. Each named input pad is replaced by an assign from its port, in the
# reference and in the netlist copy alike, so that the job's constants reach
# the logic behind it.
#
#   tclsh tools/open_pads.tcl INPUT OUTPUT PAD...

lassign $argv input output
set pads [lrange $argv 2 end]

set file [open $input]
set text [read $file]
close $file

foreach pad $pads {
  set pattern "sg13g2_IOPadIn\\s+$pad\\s*\\((\[^;\]*)\\);"
  if {![regexp -indices $pattern $text span body]} {
    error "pad $pad not found in $input"
  }
  set connections [string range $text {*}$body]
  if {![regexp {\.pad\(\s*([^)]*?)\s*\)} $connections -> port]} {
    error "pad $pad has no pad pin in $input"
  }
  regexp {\.p2c\(\s*([^)]*?)\s*\)} $connections -> net
  if {![info exists net] || $net eq ""} {
    set replacement "// $pad drives nothing"
  } else {
    set replacement "assign $net = $port;"
  }
  set text [string replace $text {*}$span $replacement]
  unset -nocomplain net
  puts "open_pads: $pad"
}

set file [open $output w]
puts -nonewline $file $text
close $file

# ==============================================================================
# eco_metal.tcl
# Metal-only ECO of pin connections on the routed chip
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

set block [ord::get_db_block]
set eco_file $::env(ECO_FILE)

# Names in the database keep the escapes of the netlist.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc stop {message} {
  error "eco_metal: $message"
}

proc report {message} {
  puts "eco_metal: $message"
  lappend ::report_lines "eco_metal: $message"
}
set report_lines {}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set start_cells [cell_state]

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain_name $inst] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain_name $net] $net
}

set marked_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked_cells $inst
  }
}
set marked_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set marked_nets [plain_name $net] 1
  }
}

# Wires of every signal net by layer, a via counting on each layer it joins
set via_layers [dict create]
proc layers_of_via {via} {
  global via_layers
  set name [$via getName]
  if {![dict exists $via_layers $name]} {
    dict set via_layers $name [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
  }
  return [dict get $via_layers $name]
}

proc net_wires {net} {
  set wire [$net getWire]
  set wires [dict create]
  if {$wire eq "NULL"} {
    return $wires
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [layers_of_via $via] {
        dict lappend wires $layer [list [$via getName] {*}[$shape getViaXY]]
      }
    } else {
      dict lappend wires [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict for {layer shapes} $wires {
    dict set wires $layer [lsort $shapes]
  }
  return $wires
}

proc all_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wires [plain_name $net] [net_wires $net]
    }
  }
  return $wires
}
set start_wires [all_wires]

# ------------------------------------------------------------------------------
# ECO file
# ------------------------------------------------------------------------------

proc is_spare {name} {
  foreach pattern [concat $::env(SPARE_CLUSTERS) $::env(SPARE_REVISION_CELLS)] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial]}]
}

# A line moves one pin: INSTANCE PIN NET, or INSTANCE PIN - to leave it open.
# A line "net NAME" makes a new net for a spare's output, named after the RTL
# signal that it carries. Cells keep their masters and places, so a line that
# names a cell change is refused by its first word.
set instance_changes {add remove delete insert resize size replace swap move place}
set changes {}
set named_pins [dict create]
set new_nets [dict create]
set input [open $eco_file]
set number 0
while {[gets $input line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq ""} {
    continue
  }
  set where "[file tail $eco_file] line $number"
  set fields [regexp -all -inline {\S+} $text]
  if {[lindex $fields 0] in $instance_changes} {
    stop "$where: '[lindex $fields 0]' is an instance change, and a metal-only ECO only moves pins between nets"
  }
  if {[lindex $fields 0] eq "net"} {
    if {[llength $fields] != 2} {
      stop "$where: expected net NAME, found '$text'"
    }
    set net_name [lindex $fields 1]
    if {[dict exists $net_by_name $net_name]} {
      stop "$where: net $net_name exists already, and a new net needs a name of its own"
    }
    if {[dict exists $new_nets $net_name]} {
      stop "$where: net $net_name is made again, first on line [dict get $new_nets $net_name]"
    }
    dict set new_nets $net_name $number
    continue
  }
  if {[llength $fields] != 3} {
    stop "$where: expected INSTANCE PIN NET or INSTANCE PIN -, found '$text'"
  }
  lassign $fields inst_name pin_name net_name

  if {![dict exists $inst_by_name $inst_name]} {
    stop "$where: instance $inst_name does not exist"
  }
  set inst [dict get $inst_by_name $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop "$where: pin $pin_name does not exist on $inst_name ([[$inst getMaster] getName])"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    stop "$where: $inst_name/$pin_name is a supply pin"
  }
  if {[dict exists $named_pins $inst_name/$pin_name]} {
    stop "$where: $inst_name/$pin_name is named again, first on line [dict get $named_pins $inst_name/$pin_name]"
  }
  dict set named_pins $inst_name/$pin_name $number

  # A new net stands by its name until it is made, after the start of the
  # incremental routing.
  set net "NULL"
  if {[dict exists $new_nets $net_name]} {
    set net "new:$net_name"
  } elseif {$net_name ne "-"} {
    if {![dict exists $net_by_name $net_name]} {
      stop "$where: net $net_name does not exist"
    }
    set net [dict get $net_by_name $net_name]
    if {[is_supply $net]} {
      stop "$where: net $net_name is a supply net, and ties give constants"
    }
  }
  if {[$iterm getNet] eq $net} {
    stop "$where: $inst_name/$pin_name is already on [expr {$net eq "NULL" ? "no net" : $net_name}]"
  }

  # A functional cell may only take a spare's output on one of its inputs.
  set spare [is_spare $inst_name]
  if {!$spare && ![$iterm isInputSignal]} {
    stop "$where: $inst_name is a functional cell, and only its inputs may move"
  }
  if {!$spare && $net eq "NULL"} {
    stop "$where: $inst_name is a functional cell, and its input $pin_name may not be left open"
  }
  lappend changes [list $where $inst $iterm $net $spare]
}
close $input
if {[llength $changes] == 0} {
  stop "[file tail $eco_file] holds no pin to move"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

global_route -start_incremental

# New nets take the escapes of the netlist's names.
dict for {name number} $new_nets {
  set net [odb::dbNet_create $block [string map {/ \\/ [ \\[ ] \\]} $name]]
  dict set net_by_name $name $net
  dict set new_nets $name $net
}
set changes [lmap change $changes {
  lassign $change where inst iterm net spare
  if {[string match "new:*" $net]} {
    set net [dict get $new_nets [string range $net 4 end]]
  }
  list $where $inst $iterm $net $spare
}]

# The mark is lifted on the cells and nets that the ECO reconnects only, and
# set again once they are routed.
set touched_nets [dict create]
dict for {name net} $new_nets {
  dict set touched_nets $name $net
}
foreach change $changes {
  lassign $change where inst iterm net spare
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
      dict set touched_nets [plain_name $other] $other
    }
  }
}

# Every pin leaves its net before any pin joins one, so that two pins can
# swap nets.
set old_nets [dict create]
foreach change $changes {
  lassign $change where inst iterm net spare
  set old [$iterm getNet]
  dict set old_nets $where [expr {$old eq "NULL" ? "-" : [plain_name $old]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
}
foreach change $changes {
  lassign $change where inst iterm net spare
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  report "$where: [plain_name $inst] [[$iterm getMTerm] getName] [dict get $old_nets $where] ->\
[expr {$net eq "NULL" ? "-" : [plain_name $net]}]"
}

# ------------------------------------------------------------------------------
# Checks of the new connections
# ------------------------------------------------------------------------------

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found $bterm
    }
  }
  return $found
}

foreach change $changes {
  lassign $change where inst iterm net spare
  if {$spare} {
    continue
  }
  set sources [drivers $net]
  set foreign [lmap source $sources {expr {[is_spare [plain_name $source]] ? [continue] : [plain_name $source]}}]
  if {[llength $sources] == 0 || [llength $foreign] > 0} {
    stop "$where: [plain_name $inst] is a functional cell, and its input [[$iterm getMTerm] getName] may only\
move to a net that a spare or tie output drives, but [plain_name $net] is driven by\
[expr {[llength $sources] ? [join $foreign {, }] : {nothing}}]"
  }
}

# A new net needs its spare's output and at least one load.
dict for {name net} $new_nets {
  set sources [drivers $net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $sources]}]
  if {[llength $sources] == 0} {
    stop "new net $name has no driver after the ECO"
  }
  if {$loads == 0} {
    stop "new net $name has no load after the ECO"
  }
}

set emptied {}
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    continue
  }
  set sources [drivers $net]
  if {[llength $sources] > 1} {
    stop "net $name has [llength $sources] drivers after the ECO: [join [lmap source $sources {plain_name $source}] {, }]"
  }
  set loads [llength [$net getITerms]]
  if {[llength $sources] == 0 && $loads > 0} {
    stop "net $name keeps $loads pins but loses its driver"
  }
}

# Nets left with no pin are destroyed with their wires.
foreach name $emptied {
  odb::dbNet_destroy [dict get $touched_nets $name]
  dict unset touched_nets $name
}

# The estimate counts the nets that the file names and those it empties, and
# each old net that loses a pin, since that net is routed again too.
set named [lsort -unique [lmap change $changes {
  expr {[lindex $change 3] eq "NULL" ? [continue] : [plain_name [lindex $change 3]]}
}]]
set estimate [lsort -unique [concat [dict keys $touched_nets] $emptied]]
report "[llength $changes] lines applied, [llength $named] nets named, [llength $emptied] emptied"
if {[dict size $new_nets] > 0} {
  report "nets made [dict size $new_nets]: [join [dict keys $new_nets] { }]"
}
if {[llength $emptied] > 0} {
  report "nets emptied and destroyed: [join $emptied { }]"
}
report "estimate [llength $estimate] nets to reroute"

# ------------------------------------------------------------------------------
# Cells against the start
# ------------------------------------------------------------------------------

proc compare_cells {step} {
  global start_cells
  set now [cell_state]
  set added [lmap name [dict keys $now] {expr {[dict exists $start_cells $name] ? [continue] : $name}}]
  set removed [lmap name [dict keys $start_cells] {expr {[dict exists $now $name] ? [continue] : $name}}]
  set changed {}
  dict for {name state} $start_cells {
    if {[dict exists $now $name] && [dict get $now $name] ne $state} {
      lappend changed "$name from {$state} to {[dict get $now $name]}"
    }
  }
  if {[llength $added] + [llength $removed] + [llength $changed] > 0} {
    stop "$step: [llength $added] cells added ([lrange $added 0 4]), [llength $removed] removed\
([lrange $removed 0 4]), [llength $changed] moved, resized or unfixed ([lrange $changed 0 4])"
  }
}
compare_cells "after the connections"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Each net whose pins changed loses its wires, and the router wires it again
# beside the wires of the base.
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_metal_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[stage_args DETAILED_ROUTE_ARGS] {*}[stage_args METAL_ECO_ROUTE_ARGS]

compare_cells "after routing"

# ------------------------------------------------------------------------------
# Don't touch
# ------------------------------------------------------------------------------

foreach inst $marked_cells {
  $inst setDoNotTouch 1
}
set remarked 0
foreach net [$block getNets] {
  if {[dict exists $marked_nets [plain_name $net]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr remarked
  }
}
set reconnected [lsort -unique [lmap change $changes {plain_name [lindex $change 1]}]]
report "don't touch set again on [llength $reconnected] reconnected cells and $remarked nets"

# ------------------------------------------------------------------------------
# Antennas and DRC
# ------------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antenna.rpt]

# The router writes one record a violation, and nothing when it leaves none.
set drc_violations 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set drc_file [open $drc_report]
  set drc_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  if {$drc_violations == 0} {
    stop "$drc_report is not empty, but holds no violation record that this stage reads"
  }
}
report "$antenna_violations antenna violations, $drc_violations DRC violations"
if {$antenna_violations > 0 || $drc_violations > 0} {
  stop "the routed change leaves $antenna_violations antenna and $drc_violations DRC violations"
}

# ------------------------------------------------------------------------------
# Wires against the start
# ------------------------------------------------------------------------------

set end_wires [all_wires]
set rerouted {}
set changed_layers {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  set after [expr {[dict exists $end_wires $name] ? [dict get $end_wires $name] : {}}]
  if {$before eq $after} {
    continue
  }
  lappend rerouted $name
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} {
      lappend changed_layers $layer
    }
  }
}
set stack [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] in {ROUTING CUT} ? [$layer getName] : [continue]}
}]
set changed_layers [lmap layer $stack {expr {$layer in $changed_layers ? $layer : [continue]}}]
set unplanned [lmap name $rerouted {expr {$name in $estimate ? [continue] : $name}}]
report "nets rerouted [llength $rerouted]: [join $rerouted { }]"
if {[llength $unplanned] > 0} {
  report "nets rerouted beyond the estimate [llength $unplanned]: [join $unplanned { }]"
}
report "layers changed [join $changed_layers { }]"
report "cells added 0, removed 0, moved 0, resized 0"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies

# The database and DEF are written ahead of the extraction, which drops the
# router's patches from the session.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)

set output [open $::env(ECO_REPORT) w]
puts $output "# Written by flow/eco_metal.tcl from $eco_file"
puts $output [join $report_lines "\n"]
close $output

extract_wires
report_stage eco_metal

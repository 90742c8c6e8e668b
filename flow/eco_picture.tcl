# ==============================================================================
# eco_picture.tcl
# Picture of the layout around the ECO's new cells
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The added cells come from the ECO's change report. The picture shows the box
# around the copied gates, which sit beside the register file.
set names {}
set report [open $::env(ECO_CHANGES) r]
while {[gets $report line] >= 0} {
  if {[regexp {^  \+ (\S+) } $line -> name]} {
    lappend names $name
  }
}
close $report

set xs {}
set ys {}
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name ni $names} {
    continue
  }
  incr found
  select -type Inst -name [$inst getName] -highlight 3
  if {[string match "eco_frame_count_*" $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {$found != [llength $names] || [llength $xs] == 0} {
  error "found $found of [llength $names] added cells in the DEF"
}

# The middle four fifths of the copied gates, and 30 um around them. Wires are
# hidden, so that the new cells stand out among the cells of 1.0.
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set cut [expr {[llength $xs] / 10}]
set margin [expr {30 * $dbu}]
set x0 [expr {double([lindex $xs $cut] - $margin) / $dbu}]
set x1 [expr {double([lindex $xs end-$cut] + $margin) / $dbu}]
set y0 [expr {double([lindex $ys $cut] - $margin) / $dbu}]
set y1 [expr {double([lindex $ys end-$cut] + $margin) / $dbu}]
puts "eco_picture: $found added cells, area $x0 $y0 $x1 $y1 um"
save_image -area [list $x0 $y0 $x1 $y1] -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)

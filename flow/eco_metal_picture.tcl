# ==============================================================================
# eco_metal_picture.tcl
# Picture of a metal ECO's nets and the cells that they join
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets and cells that the ECO file names
set new_names {}
set net_names {}
set cell_names {}
set file [open $::env(ECO_FILE)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $fields] == 2 && [lindex $fields 0] eq "net"} {
    lappend new_names [lindex $fields 1]
    lappend net_names [lindex $fields 1]
  } elseif {[llength $fields] == 3} {
    lappend cell_names [lindex $fields 0]
    if {[lindex $fields 2] ne "-"} {
      lappend net_names [lindex $fields 2]
    }
  }
}
close $file
set net_names [lsort -unique $net_names]
set cell_names [lsort -unique $cell_names]

# The new nets in one colour and the existing nets that the file names in
# another, with the cells on top. The box holds every cell of the file.
set new_nets 0
set old_nets 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {$name ni $net_names} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {$name in $new_names} {
    select -type Net -name [$net getName] -highlight 1
    incr new_nets
  } else {
    select -type Net -name [$net getName] -highlight 5
    incr old_nets
  }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name ni $cell_names || [string match u_pad_* $name]} {
    continue
  }
  select -type Inst -name [$inst getName] -highlight 3
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {[llength $xs] == 0 || $new_nets == 0} {
  error "eco_metal_picture: no cell or new net of $::env(ECO_FILE) in the DEF"
}

# The cells' box with 40 um around it, and up to the pads above
set margin [expr {40 * $dbu}]
set x0 [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}]
set x1 [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}]
set y0 [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}]
set y1 [expr {double([tcl::mathfunc::max {*}$ys] + 4 * $margin) / $dbu}]
puts "eco_metal_picture: $new_nets new nets, $old_nets existing nets, [llength $xs] cell edges, area $x0 $y0 $x1 $y1 um"
save_image -area [list $x0 $y0 $x1 $y1] -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)

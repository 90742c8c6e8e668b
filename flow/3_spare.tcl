# ==============================================================================
# 3_spare.tcl
# Spare clusters placed and fixed on their grid
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set distance [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Names in the database keep the escapes of the netlist.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Clusters of the netlist
# ------------------------------------------------------------------------------

# A cluster is the hierarchy above its cells. Its cells stand in one row in the
# order below, the flip-flop first.
set cell_order {u_flop u_mux u_nand u_nor u_xor u_aoi u_oai u_inv
                u_tie_high u_tie_low_a u_tie_low_b}
set clusters [dict create]
set revision_cells {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern $::env(SPARE_CLUSTERS) {
    if {[string match $pattern $name]} {
      set cluster [string range $name 0 [expr {[string last / $name] - 1}]]
      dict lappend clusters $cluster $inst
    }
  }
  if {[string match $::env(SPARE_REVISION_CELLS) $name]} {
    lappend revision_cells $inst
  }
}
dict for {cluster cells} $clusters {
  set names [lmap inst $cells {string range [plain_name $inst] [expr {[string last / [plain_name $inst]] + 1}] end}]
  if {[lsort $names] ne [lsort $cell_order]} {
    error "cluster $cluster holds [lsort $names], not the cells of a half cluster"
  }
  set ordered {}
  foreach cell $cell_order {
    lappend ordered [lindex $cells [lsearch -exact $names $cell]]
  }
  dict set clusters $cluster $ordered
}
if {[llength $revision_cells] != 16} {
  error "expected 16 revision ties, found [llength $revision_cells]"
}
puts "spare clusters in the netlist: [dict size $clusters]"

# ------------------------------------------------------------------------------
# Standard-cell regions
# ------------------------------------------------------------------------------

# The regions are read from the macros as the floorplan placed them: the spine
# between the two columns, the channels between the macros of a column, and
# the north band above them with the mesh macro in its middle.
set bank_boxes [lmap cell [get_cells $::env(BANK_MACROS)] {box_of [$block findInst [get_full_name $cell]]}]
set mesh_box [box_of [$block findInst [get_full_name [get_cells $::env(MESH_MACRO)]]]]
set west_edge [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 0}]]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]] + $halo_y}]

set regions {}
lappend regions [list spine [expr {$west_edge + $halo_x}] [$core yMin] [expr {$east_edge - $halo_x}] $band_bottom]

set west_column [lsort -integer -index 1 [lmap box $bank_boxes {if {[lindex $box 0] < $west_edge} {set box} else continue}]]
for {set index 1} {$index < [llength $west_column]} {incr index} {
  set y0 [expr {[lindex $west_column [expr {$index - 1}] 3] + $halo_y}]
  set y1 [expr {[lindex $west_column $index 1] - $halo_y}]
  if {$y1 - $y0 < $distance / 2} {
    continue
  }
  lappend regions [list channel [$core xMin] $y0 $west_edge $y1]
  lappend regions [list channel $east_edge $y0 [$core xMax] $y1]
}

lassign $mesh_box mesh_x0 mesh_y0 mesh_x1 mesh_y1
lappend regions [list band [$core xMin] $band_bottom [expr {$mesh_x0 - $halo_x}] [$core yMax]]
lappend regions [list band [expr {$mesh_x1 + $halo_x}] $band_bottom [$core xMax] [$core yMax]]
lappend regions [list mesh_strip [expr {$mesh_x0 - $halo_x}] $band_bottom [expr {$mesh_x1 + $halo_x}] [expr {$mesh_y0 - $halo_y}]]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Each region is covered by lines along its length, with points spaced so that
# every spot of the region lies within the distance rule (Manhattan) of one:
# half the line spacing across plus half the point spacing along. The number
# of lines is the one that needs the fewest points.
set points {}
foreach region $regions {
  lassign $region kind x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
  set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
  set best {}
  for {set lines 1} {$lines <= 4} {incr lines} {
    set pitch [expr {2 * ($distance - double($width) / (2 * $lines))}]
    if {$pitch <= 0} {
      continue
    }
    set count [expr {int(ceil($length / $pitch - 1e-9))}]
    if {$best eq "" || $lines * $count < [lindex $best 0] * [lindex $best 1]} {
      set best [list $lines $count]
    }
  }
  lassign $best lines count
  for {set line 0} {$line < $lines} {incr line} {
    for {set step 0} {$step < $count} {incr step} {
      set along [expr {round(($step + 0.5) * $length / $count)}]
      set across [expr {round(($line + 0.5) * $width / $lines)}]
      if {$vertical} {
        lappend points [list $kind [expr {$x0 + $across}] [expr {$y0 + $along}]]
      } else {
        lappend points [list $kind [expr {$x0 + $along}] [expr {$y0 + $across}]]
      }
    }
  }
  puts "region $kind ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]): $lines lines of $count"
}
if {[llength $points] != [dict size $clusters]} {
  error "the grid holds [llength $points] points for the [dict size $clusters] clusters of the netlist"
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

proc manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clusters take the points in grid order. Every cluster has the same cells,
# so the step after global placement can let the video and SPI clusters
# trade places with the clusters nearest their logic.
set assigned [dict create]
foreach cluster [lsort -dictionary [dict keys $clusters]] point $points {
  dict set assigned $cluster $point
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A row of cells is placed on the free row segment nearest its point, clear of
# the SPI fence, every placement blockage (detailed placement refuses a fixed
# cell under a partial one too) and cells already fixed.
set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc place_row {cells x y} {
  upvar #0 rows rows keep_out keep_out site_width site_width core core
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set by_distance [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $row
  }]]
  foreach candidate [lrange $by_distance 0 40] {
    lassign [lindex $candidate 1] row_x0 row_y0 row_x1 row_y1 orient
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach sign {1 -1} {
        set start [expr {(($x - $width / 2 - [$core xMin]) / $site_width + $sign * $shift) * $site_width + [$core xMin]}]
        set box [list $start $row_y0 [expr {$start + $width}] $row_y1]
        if {$start < $row_x0 || $start + $width > $row_x1} {
          continue
        }
        set clear 1
        foreach other $keep_out {
          if {[overlaps $box $other]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set left $start
        foreach inst $cells {
          $inst setOrient $orient
          $inst setLocation $left $row_y0
          $inst setPlacementStatus FIRM
          incr left [[$inst getMaster] getWidth]
        }
        lappend keep_out $box
        return [list $start $row_y0]
      }
    }
  }
  error "no free row segment within 40 rows of ([microns $x], [microns $y]) for [llength $cells] cells"
}

set places [open $::env(SPARE_PLACES) w]
puts $places "# cluster region grid_x grid_y row_x row_y (um), then its cells"
set moved_most 0
foreach cluster [lsort -dictionary [dict keys $assigned]] {
  lassign [dict get $assigned $cluster] kind grid_x grid_y
  lassign [place_row [dict get $clusters $cluster] $grid_x $grid_y] row_x row_y
  puts $places "cluster $cluster $kind [microns $grid_x] [microns $grid_y] [microns $row_x] [microns $row_y]"
  foreach inst [dict get $clusters $cluster] {
    lassign [$inst getLocation] x y
    puts $places "  [plain_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
  }
  set moved [expr {[manhattan $grid_x $grid_y $row_x $row_y]}]
  set moved_most [expr {max($moved_most, $moved)}]
}

# The revision ties are left to global placement, which puts each driving tie
# by the read mux, and the next step fixes its partner beside it.
puts $places "revision $::env(SPARE_REVISION_CELLS) unplaced"
close $places
puts "spare clusters placed: [dict size $assigned], largest move from a grid point [microns $moved_most] um"

# ------------------------------------------------------------------------------
# Don't touch
# ------------------------------------------------------------------------------

# Spares, revision ties and the nets of their tied and open pins keep their
# form through every repair and sizing step. The flip-flops' clock, scan and
# Q pins are left out, because the trees and the chains connect them.
set marked_nets 0
set spare_cells [concat {*}[dict values $clusters] $revision_cells]
foreach inst $spare_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[lsearch -exact {CLK SCD SCE Q} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr marked_nets
    }
  }
}
puts "don't touch: [llength $spare_cells] cells, $marked_nets nets"

global_connect
write_db $::env(OUTPUT_DB)

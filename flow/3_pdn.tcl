# ==============================================================================
# 3_pdn.tcl
# Core ring, straps, rails and SRAM grids
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

set strap_offset [expr {$::env(PDN_STRAP_PITCH) / 2.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, with VDD! only in the 39 um next to
# the pin edge and VDDARRAY! above it. Metal5 straps at a 40 um pitch, starting
# 10 um in, cross both regions in either orientation.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# North and south pad links
# ------------------------------------------------------------------------------

# The grid joins the ring to the west and east pads only. On the north and south
# sides both ring rails are on TopMetal2, so each pad's vdd pin (TopMetal2) is
# run straight to the outer rail, and its vss pin (TopMetal1) passes under the
# outer rail on TopMetal1 and drops vias onto the inner rail.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set link_width [expr {round(10.0 * $dbu)}]
set link_space [expr {round(5.0 * $dbu)}]
set strip_width [expr {round(20.0 * $dbu)}]
set grid [$tech getManufacturingGrid]
set via_pitch [expr {round(2.0 * $dbu)}]

# Only the pin shape on the core side of the pad is linked. The vdd and vss pins
# also have a shape at the bond pad edge, and a link from there crosses the
# IOVSS, IOVDD and vdd buses of the pad.
proc inner_pin_box {inst pin layer side} {
  set best {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set rect [odb::Rect rect_[incr ::rect_count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$inst getTransform] apply $rect
        set found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$best eq "" || ($side eq "south" && [lindex $found 3] > [lindex $best 3]) \
            || ($side eq "north" && [lindex $found 1] < [lindex $best 1])} {
          set best $found
        }
      }
    }
  }
  return $best
}

proc ring_rail {net layer side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING"} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        continue
      }
      set y [$box yMin]
      if {$best eq "" || ($side eq "south" && $y < [lindex $best 1]) \
          || ($side eq "north" && $y > [lindex $best 1])} {
        set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $best
}

# VSS shapes block a link too. A link on a VSS strap or ring side would put its
# vias over the grid's own vias on the rail, and one beside it would miss the
# spacing rule.
proc blocked {layer x0 y0 x1 y1 space} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMin] < $x1 + $space && [$box xMax] > $x0 - $space \
            && [$box yMin] < $y1 + $space && [$box yMax] > $y0 - $space} {
          return 1
        }
      }
    }
  }
  return 0
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set links 0
set unlinked {}
foreach side {south north} pads [list $::env(IO_SOUTH_PINS) $::env(IO_NORTH_PINS)] {
  set vdd_rail [ring_rail $vdd $top2 $side]
  set vss_rail [ring_rail $vss $top2 $side]
  foreach name $pads {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]

    # vdd straight up on TopMetal2, in strips. The supply pad's pin is 65 um
    # wide, and TopMetal2 wider than 30 um needs slits (Slt.c.TM2).
    set box [inner_pin_box $inst vdd $top2 $side]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      if {$side eq "south"} {
        set link_y0 $y0
        set link_y1 [lindex $vdd_rail 3]
      } else {
        set link_y0 [lindex $vdd_rail 1]
        set link_y1 $y1
      }
      set strips [expr {int(ceil(double($x1 - $x0 + $link_space) / ($strip_width + $link_space)))}]
      set pitch [expr {($x1 - $x0 + $link_space) / $strips / $grid * $grid}]
      set swire [odb::dbSWire_create $vdd ROUTED]
      for {set strip 0} {$strip < $strips} {incr strip} {
        set strip_x0 [expr {$x0 + $strip * $pitch}]
        set strip_x1 [expr {$strip == $strips - 1 ? $x1 : $strip_x0 + $pitch - $link_space}]
        odb::dbSBox_create $swire $top2 $strip_x0 $link_y0 $strip_x1 $link_y1 STRIPE
      }
      incr links
    } elseif {$master eq "sg13g2_IOPadVdd"} {
      lappend unlinked $name
    }

    # vss under the outer rail on TopMetal1
    lassign [inner_pin_box $inst vss $top1 $side] x0 y0 x1 y1
    if {$side eq "south"} {
      set link_y0 $y0
      set link_y1 [lindex $vss_rail 3]
    } else {
      set link_y0 [lindex $vss_rail 1]
      set link_y1 $y1
    }
    for {set x [expr {$x0 + $link_space}]} {$x + $link_width <= $x1 - $link_space} \
        {incr x [expr {round(1.0 * $dbu)}]} {
      if {![blocked $top1 $x $link_y0 [expr {$x + $link_width}] $link_y1 $link_space]} {
        break
      }
    }
    if {$x + $link_width > $x1 - $link_space} {
      if {$master eq "sg13g2_IOPadVss"} {
        lappend unlinked $name
      }
      continue
    }
    set swire [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $swire $top1 $x $link_y0 [expr {$x + $link_width}] $link_y1 STRIPE
    for {set via_x [expr {$x + $via_pitch / 2}]} {$via_x < $x + $link_width} {incr via_x $via_pitch} {
      for {set via_y [expr {[lindex $vss_rail 1] + $via_pitch / 2}]} {$via_y < [lindex $vss_rail 3]} \
          {incr via_y $via_pitch} {
        odb::dbSBox_create $swire $top_via $via_x $via_y STRIPE
      }
    }
    incr links
  }
}
puts "north and south pad links: $links"
if {[llength $unlinked] > 0} {
  error "supply pads without a link to the core ring: $unlinked"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies -floorplanning

write_db $::env(OUTPUT_DB)

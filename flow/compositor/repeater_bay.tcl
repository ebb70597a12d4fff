# WEST CHANNEL REPEATER BAY
# Every APB, clock and reset net runs the whole west channel, about 1,130 um, and a buffer at either
# end of such a wire cannot shorten it (prdata[0] at 368.5 fF against the kit's 300 fF in run C16). The
# channel keeps a bay at its midpoint for the repeaters of those nets alone. Its supply is drawn here,
# and its rows are made only by the repeater step after global routing, because the placer put logic
# beside rows that a blockage covered, out of the legalizer's reach (DPL-0036 in run C17's first
# placement).
#
# pdngen stops with PDN-0179 on rows between the planes, because its channel repair cannot put a
# TopMetal1 strap between the planes' halos. The bay is therefore drawn after the grid, and its rails
# reach TopMetal2 through copies of the column's own via stacks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bay_width 120
set plane_halo 5

# BAY ROWS
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_planes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plane" && [[$inst getBBox] xMax] < $die_center } {
    lappend west_planes [$inst getBBox]
  }
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $west_planes] lower upper
set template_row ""
foreach row [$block getRows] {
  if { [[$row getBBox] xMin] > [$lower xMax] && [[$row getBBox] yMin] >= [$lower yMax] } {
    if { $template_row eq "" || [[$row getBBox] yMin] < [[$template_row getBBox] yMin] } {
      set template_row $row
    }
  }
}
if { $template_row eq "" } {
  utl::error FLW 451 "No column row above the west channel's floor to copy"
}
set site [$template_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_lx [[$block getCoreArea] xMin]
set core_ly [[$block getCoreArea] yMin]
set bay_center [expr {([$lower xMin] + [$lower xMax]) / 2}]
set bay_lx [expr {$core_lx + (($bay_center - round($bay_width * $dbu / 2) - $core_lx) / $site_width) * $site_width}]
set sites [expr {round($bay_width * $dbu) / $site_width}]
set bay_ux [expr {$bay_lx + $sites * $site_width}]
set first_row [expr {int(ceil(double([$lower yMax] + $plane_halo * $dbu - $core_ly) / $row_height))}]
set last_row [expr {int(floor(double([$upper yMin] - $plane_halo * $dbu - $core_ly) / $row_height))}]
if { $last_row - $first_row < 5 } {
  utl::error FLW 452 "The west channel has room for [expr {$last_row - $first_row}] bay rows"
}
set bay_ly [expr {$core_ly + $first_row * $row_height}]
set bay_uy [expr {$core_ly + $last_row * $row_height}]
odb::dbStringProperty_create $block repeater_bay "$bay_lx $bay_ly $bay_ux $bay_uy $first_row $last_row"
utl::info FLW 453 "Repeater bay of [expr {$last_row - $first_row}] rows from\
  ([expr {$bay_lx / double($dbu)}], [expr {$bay_ly / double($dbu)}]) to\
  ([expr {$bay_ux / double($dbu)}], [expr {$bay_uy / double($dbu)}]) um"

# TEMPLATE STACKS FROM THE COLUMN
# A rail's stack up to TopMetal1 and a TopMetal1 strap's vias to TopMetal2, with the shapes around them,
# taken at one crossing in the column and kept relative to the via's centre
proc stack_at { net x y } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lassign [$box getViaXY] via_x via_y
        if { $via_x == $x && $via_y == $y } {
          set via [$box getBlockVia]
          lappend shapes [list via $via 0 0 [$box getWireShapeType]]
        }
      } elseif { [$box getWireShapeType] == "DRCFILL" } {
        if { [$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y && [$box yMax] > $y } {
          lappend shapes [list shape [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
      }
    }
  }
  return $shapes
}

# Only the core grid's own vias in the column serve, sized for its 2.2 um TopMetal1 straps. The planes'
# macro grid has wider ones on their TopMetal1 pins.
set east_lx [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plane" && [[$inst getBBox] xMin] > $die_center } {
    set east_lx [expr {min($east_lx, [[$inst getBBox] xMin])}]
  }
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set rail_stack ""
set strap_stack ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] || [$box getBlockVia] == "NULL" } {
      continue
    }
    set name [[$box getBlockVia] getName]
    lassign [$box getViaXY] x y
    if { $x < [$lower xMax] + $plane_halo * $dbu || $x > $east_lx - $plane_halo * $dbu } {
      continue
    }
    if { $rail_stack eq "" && [string match via1_2_2200_440_* $name] } {
      set rail_stack [stack_at $vdd $x $y]
    }
    if { $strap_stack eq "" && [string match via6_7_2200_4000_* $name] } {
      set strap_stack [stack_at $vdd $x $y]
    }
  }
}
if { [llength $rail_stack] < 5 || [llength $strap_stack] < 1 } {
  utl::error FLW 454 "No complete via stack in the column to copy ([llength $rail_stack] and [llength $strap_stack] shapes)"
}

proc place_stack { swire stack x y } {
  foreach shape $stack {
    if { [lindex $shape 0] == "via" } {
      odb::dbSBox_create $swire [lindex $shape 1] $x $y [lindex $shape 4]
    } else {
      lassign $shape kind layer lx ly ux uy
      odb::dbSBox_create $swire $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] DRCFILL
    }
  }
}

# RAILS AND STRAPS
# The rails follow the orientation that the bay's rows will take, R0 on even rows of the core as in the
# column, with VSS along the lower edge of an R0 row. TopMetal1 straps
# alternate between the nets across the bay and meet both TopMetal2 straps over it.
set metal1 [$tech findLayer Metal1]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set ::rail_half 220
set rail_half $::rail_half
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set rails {}
for {set index $first_row} {$index <= $last_row} {incr index} {
  set y [expr {$core_ly + $index * $row_height}]
  set wire [expr {$index % 2 ? $vdd_wire : $vss_wire}]
  odb::dbSBox_create $wire $metal1 $bay_lx [expr {$y - $rail_half}] $bay_ux [expr {$y + $rail_half}] FOLLOWPIN
  lappend rails [list $wire $y]
}

proc strap_centres { net layer lx ly ux uy } {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer && [$box xMin] <= $lx && [$box xMax] >= $ux
           && [$box yMin] >= $ly - $::rail_half && [$box yMax] <= $uy + $::rail_half } {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $centres
}
set upper_straps [dict create \
  $vdd_wire [strap_centres $vdd $top_metal2 $bay_lx $bay_ly $bay_ux $bay_uy] \
  $vss_wire [strap_centres $vss $top_metal2 $bay_lx $bay_ly $bay_ux $bay_uy]]
dict for {wire centres} $upper_straps {
  if { [llength $centres] == 0 } {
    utl::error FLW 455 "No TopMetal2 strap of [[$wire getNet] getName] crosses the repeater bay"
  }
}

set strap_width 2200
set strap_pitch 12000
set stacks 0
set x [expr {$bay_lx + $strap_pitch / 2}]
set index 0
while { $x + $strap_width / 2 < $bay_ux } {
  set x [expr {$core_lx + (($x - $core_lx) / 10) * 10}]
  set wire [expr {$index % 2 ? $vss_wire : $vdd_wire}]
  odb::dbSBox_create $wire $top_metal1 [expr {$x - $strap_width / 2}] [expr {$bay_ly - $rail_half}] \
    [expr {$x + $strap_width / 2}] [expr {$bay_uy + $rail_half}] STRIPE
  foreach rail $rails {
    lassign $rail rail_wire y
    if { $rail_wire == $wire } {
      place_stack $wire $rail_stack $x $y
      incr stacks
    }
  }
  foreach y [dict get $upper_straps $wire] {
    place_stack $wire $strap_stack $x $y
    incr stacks
  }
  set x [expr {$x + $strap_pitch}]
  incr index
}
utl::info FLW 456 "Repeater bay grid: [llength $rails] rails, $index TopMetal1 straps, $stacks via stacks"

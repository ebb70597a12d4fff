# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# MACROS BY KIND
set block [ord::get_db_block]
set plane_cells {}
set sram_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] == "plane" } {
    lappend plane_cells [$master getName]
  } else {
    lappend sram_cells [$master getName]
  }
}
set plane_cells [lsort -unique $plane_cells]
set sram_cells [lsort -unique $sram_cells]

# CORE GRID
# TopMetal2 crosses the whole die above the planes. TopMetal1 serves the column and stops at the planes,
# which own it. The rails climb straight to TopMetal1, since pdngen left the rails unconnected (PDN-0179)
# wherever Metal5 straps crossed the cell rows. TopMetal1 runs at half the platform's pitch, because with
# the timer's default activity the rails between straps 75.6 um apart dropped 3.3% under the arithmetic.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 37.8 -extend_to_boundary

# WEST CHANNEL SUPPLY
# The west channel's repeater bay needs a TopMetal2 strap of each net over its rows. The regular straps
# stand every 37.8 um from the core's lower edge, VSS first, so the bay holds one of them at most, and
# the missing net gets a strap of its own where it is farthest from the others. Centres stay 9 um
# apart, the strap's width and the wide-metal spacing, and 2 um inside the bay, where its TopMetal1
# straps end.
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_planes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plane" && [[$inst getBBox] xMax] < $die_center } {
    lappend west_planes [$inst getBBox]
  }
}
if { [llength $west_planes] != 2 } {
  utl::error FLW 401 "Expected two planes west of the column, found [llength $west_planes]"
}
set channel_ly [expr {min([[lindex $west_planes 0] yMax], [[lindex $west_planes 1] yMax]) / double($dbu)}]
set channel_uy [expr {max([[lindex $west_planes 0] yMin], [[lindex $west_planes 1] yMin]) / double($dbu)}]

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set bay_ly [expr {$core_ly + ceil(($channel_ly + 5.0 - $core_ly) / $row_height - 1e-6) * $row_height}]
set bay_uy [expr {$core_ly + floor(($channel_uy - 5.0 - $core_ly) / $row_height + 1e-6) * $row_height}]

set straps {}
set present {}
for {set index 1} {$index * 37.8 < $core_height} {incr index} {
  set y [expr {$core_ly + $index * 37.8}]
  lappend straps $y
  if { $y >= $bay_ly + 2.0 && $y <= $bay_uy - 2.0 } {
    lappend present [expr {$index % 2 ? "VSS" : "VDD"}]
  }
}
foreach net {VDD VSS} {
  if { $net in $present } {
    continue
  }
  set best_y ""
  for {set y [expr {$bay_ly + 2.0}]} {$y <= $bay_uy - 2.0} {set y [expr {$y + 0.42}]} {
    set clearance [tcl::mathfunc::min {*}[lmap strap $straps {expr {abs($y - $strap)}}]]
    if { $best_y eq "" || $clearance > $best_clearance } {
      set best_y $y
      set best_clearance $clearance
    }
  }
  if { $best_y eq "" || $best_clearance < 9.0 } {
    utl::error FLW 402 "No room for a $net strap over the repeater bay 9 um from the other straps"
  }
  lappend straps $best_y
  add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch [format %.2f $core_height] \
    -offset [format %.2f [expr {$best_y - $core_ly}]] -nets $net -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# STORE AND TABLE GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each macro.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PLANE GRID
# The planes bring their own grid up to TopMetal1 straps, which the die's TopMetal2 meets by vias only.
define_pdn_grid -name plane -macro -cells $plane_cells -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid plane -layers {TopMetal1 TopMetal2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ANTENNA DIODES
# The plane's abstract has no antenna values, so the router sees neither the gates behind its input
# pins nor the diffusion behind its outputs. A diode goes beside each plane input pin, outside the
# plane's halo, and beside each gate that a plane output drives. Detailed placement legalizes them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set plane_halo [expr {round(5 * $dbu)}]
set diodes 0

proc add_diode { net x y } {
  upvar diode_master diode_master diodes diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master "plane_antenna_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach plane [$block getInsts] {
  if { [[$plane getMaster] getName] != "plane" } {
    continue
  }
  set box [$plane getBBox]
  foreach pin [$plane getITerms] {
    set net [$pin getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$pin isInputSignal] } {
      lassign [$pin getAvgXY] found x y
      if { $x - [$box xMin] > [$box xMax] - $x } {
        set x [expr {[$box xMax] + $plane_halo}]
      } else {
        set x [expr {[$box xMin] - $plane_halo - [$diode_master getWidth]}]
      }
      add_diode $net $x [expr {$y - [$diode_master getHeight] / 2}]
    } elseif { [$pin isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$load isInputSignal] && ![[$gate getMaster] isBlock] } {
          lassign [$gate getLocation] x y
          add_diode $net [expr {$x + [[$gate getMaster] getWidth]}] $y
        }
      }
    }
  }
}
utl::info FLW 701 "Placed $diodes antenna diodes at the planes' pins and the gates they drive"
global_connect
detailed_placement
check_placement -verbose

# METAL4 OVER THE SRAMS
# The SRAM abstract blocks Metal4 only in strips between its Metal4 supply pins, so the global router
# counted tracks over the SRAMs that the detailed router could not use, and runs C10 and C11 were
# left with 130 to 440 shorts and spacing errors over the store stack. Metal4 over each SRAM is
# blocked here, so that nets cross the SRAMs on Metal5 and TopMetal1 only.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set sram_blockages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "plane" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr sram_blockages
}
utl::info FLW 702 "Blocked Metal4 over $sram_blockages SRAMs"

# CLOCK WIRES
# The tree builder gives its root nets double spacing. In run C13 those wires held the last markers
# of detailed routing through rounds 5 to 10: the sixteen gated entry clocks of the command queue,
# which share a small area at the west end of the transfer tables, and the clk and pclk pins, which
# sit one track apart on the west edge. The tree's nets take the default rule here.
set default_rule 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr default_rule
  }
}
utl::info FLW 703 "Default wiring rule on $default_rule clock nets"

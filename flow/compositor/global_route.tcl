set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ANTENNA DIODES
source [file join [file dirname [info script]] macro_diodes.tcl]
add_macro_diodes $block grt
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

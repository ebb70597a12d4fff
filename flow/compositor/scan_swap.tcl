# SCAN FLOPS
# Every top flop becomes its scan twin here, ahead of the power grid, since scan_replace and later
# swaps crash once the grid is built. The first stage of each synchronizer, a register named stage1
# in sync_2ff and reset_sync, stays a plain flop, so that no chain can reach it.
# The crossing exceptions of the command queue start at its entry flops. A replaced flop leaves
# them with an empty start, which write_sdc cannot write back, so the exceptions that end at a
# clock are dropped before the swap and the constraints are read again after it.
unset_path_exceptions -to [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {(^|[./])stage1($|\$)} $name] } {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach { pin net } $connections {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
read_sdc $::env(COMPOSITOR_SDC)
if { $swapped == 0 } {
  utl::error FLW 401 "No flop was replaced by a scan flop"
}
utl::info FLW 402 "Replaced $swapped flops by scan flops, kept $kept synchronizer first stages"

# SRAM CLOCK BRANCHES
# Each SRAM clock pin gets a buffer of its own beside the leaf buffers of the register tree, driven
# from the net that drives the leaf nearest to the pin, so that it sees the registers' latency. A
# parent net already at the fanout limit of 8 passes the SRAM on to the next nearest leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set sram_halo [expr {round(10 * $dbu)}]

proc is_clock_buffer { iterm } {
  return [expr {$iterm != "NULL" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]}]
}

proc input_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Clock net at the root of a tree net, up through clock buffers only
proc tree_root { net } {
  while { [is_clock_buffer [$net getFirstOutput]] } {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

# Leaf buffers {inst x y root} that drive registers alone
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || ![is_clock_buffer $driver] } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers > 0 && $registers == [input_count $net] } {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y [[tree_root $net] getName]]
  }
}

set branches 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net]
  if { $property == "NULL" } {
    continue
  }
  set clock [$inst findITerm A_CLK]
  lassign [$clock getAvgXY] found pin_x pin_y
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer x y root
    if { $root == [$property getValue] } {
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf_buffer]
    }
  }
  set parent NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set leaf_buffer [lindex $candidate 1]
    set net [[$leaf_buffer findITerm A] getNet]
    if { [input_count $net] < $max_fanout } {
      set parent $net
      break
    }
  }
  if { $parent == "NULL" } {
    utl::error FLW 602 "No leaf of the [$property getValue] tree has room for the clock of [$inst getName]"
  }

  # The branch starts eight buffers above that leaf, about 1 ns earlier at slow, which covers the
  # SRAMs' hold on their inputs without delay cells and gives their read data that much more time.
  # In run C10, 200 delay cells at the SRAM inputs, pushed out of the full channel between the alpha
  # banks, left 444 routing violations over the mask store after ten rounds of detailed routing.
  for {set level 0} {$level < 8} {incr level} {
    set driver [$parent getFirstOutput]
    if { ![is_clock_buffer $driver] } {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if { [input_count $upper] >= $max_fanout } {
      break
    }
    set parent $upper
  }

  # The buffer sits outside the halo, in front of the clock pin on the pin edge
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$branches"]
  set branch [odb::dbNet_create $block "sram_clock_$branches"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $branch
  $clock connect $branch
  set box [$inst getBBox]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set y [expr {[$box yMin] - $sram_halo - [[$buffer getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + $sram_halo}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  odb::dbProperty_destroy $property
  incr branches
  utl::info FLW 603 "[$inst getName] clocked beside [$leaf_buffer getName] from [$parent getName]"
}

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(COMPOSITOR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The SRAMs want about 1.0 ns of hold at slow and 0.4 ns at fast on their data inputs, and the delay
# cells that hold repair puts in front of them drive those pins past their 0.6 ns transition limit.
# Design repair then buffers them, which only adds delay. The flow's repair at global-route
# parasitics is skipped, so this is the last repair of slew and load.
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
report_metrics 4 "cts repaired"

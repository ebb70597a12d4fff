# WEST CHANNEL REPEATERS
# Every net that crosses the west channel gets a repeater in the channel's bay. Up to run C21 only nets
# over 160 fF on the global routes were repeated, and prdata[4] came to 331.3 fF at sign-off from a load
# under that threshold, because sign-off extracts up to twice the global router's load on these wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]

# BAY ROWS
# The floorplan drew the bay's supply and left its outline on the block.
set property [odb::dbStringProperty_find $block repeater_bay]
if { $property == "NULL" } {
  utl::error FLW 801 "The floorplan left no repeater bay"
}
lassign [$property getValue] bay_lx bay_ly bay_ux bay_uy first_row last_row
set template_row [lindex [$block getRows] 0]
set site [$template_row getSite]
set sites [expr {($bay_ux - $bay_lx) / [$site getWidth]}]
for {set index $first_row} {$index < $last_row} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block west_bay_$index $site $bay_lx [expr {$bay_ly + ($index - $first_row) * [$site getHeight]}] \
    $orient HORIZONTAL $sites [$site getWidth]
}

# NETS ACROSS THE CHANNEL
# Every port on the west edge enters through the channel. The APB's byte offset paddr[1:0] is read by
# nothing and stays unrepeated.
set die_lx [[$block getDieArea] xMin]
set crossing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] xMin] != $die_lx
       || [llength [[$bterm getNet] getITerms]] == 0 } {
    continue
  }
  set net [get_nets [[$bterm getNet] getName]]
  lappend crossing [list [$bterm getName] [$bterm getNet] [$net capacitance $scene max]]
}

# REPEATERS
# Clock nets get the tree's own buffer, every other net a sg13g2_buf_4. The legalizer spreads them
# over the bay from its centre line.
set signal_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set clock_buffer [lindex [get_lib_cells */sg13g2_buf_16] 0]
set centre_x [expr {($bay_lx + $bay_ux) / 2.0 / $dbu}]
set centre_y [expr {($bay_ly + $bay_uy) / 2.0 / $dbu}]
global_route -start_incremental

# insert_buffer reroutes every changed net on each call while the parasitics come from global routes,
# and with 65 repeaters at one spot that took over ten minutes a call (run C22's first attempt). The
# repeaters are inserted on placement estimates, and routed together below.
estimate_parasitics -placement
set count 0
foreach entry [lsort -real -decreasing -index 2 $crossing] {
  lassign $entry port net load
  set buffer [expr {[$net getSigType] eq "CLOCK" ? $clock_buffer : $signal_buffer}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -location [list $centre_x $centre_y] \
    -buffer_name channel_repeater_$count -net_name channel_net_$count
  utl::info FLW 803 "[format {%-12s %6.1f fF} $port [expr {$load * 1e15}]] repeated by channel_repeater_$count"
  incr count
}
utl::info FLW 804 "$count of the west channel's nets repeated in the bay"

# Only the repeaters move, into the bay
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match channel_repeater_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { [string match channel_repeater_* [$inst getName]] } {
    set box [$inst getBBox]
    if { [$box xMin] < $bay_lx || [$box xMax] > $bay_ux || [$box yMin] < $bay_ly || [$box yMax] > $bay_uy } {
      utl::error FLW 805 "[$inst getName] was legalized outside the repeater bay"
    }
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_channel_repeaters.rpt

# SECOND REPEATERS AT THE CHANNEL'S MOUTH
# A piece of a repeated net over 100 fF on the global routes, which can read twice that at sign-off,
# runs on from the channel into the column (the clock roots are at the column's centre), so it gets a
# second repeater where the channel meets the column's rows.
estimate_parasitics -global_routing
set mouth_x [[$block getDieArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plane" && [[$inst getBBox] xMax] < ([[$block getDieArea] xMax] / 2) } {
    set mouth_x [expr {max($mouth_x, [[$inst getBBox] xMax])}]
  }
}
set mouth_x [expr {$mouth_x / double($dbu) + 8.0}]
set threshold 100e-15
global_route -start_incremental
set mouths 0
set repeaters {}
foreach inst [$block getInsts] {
  if { [string match channel_repeater_* [$inst getName]] } {
    lappend repeaters $inst
  }
}
utl::info FLW 808 "[llength $repeaters] repeaters in the bay: [lmap inst [lrange $repeaters 0 2] {$inst getName}] ..."
set long_pieces {}
foreach repeater $repeaters {
  foreach pin {A X} {
    set piece [[$repeater findITerm $pin] getNet]
    set load [[get_nets [$piece getName]] capacitance $scene max]
    set ports [llength [$piece getBTerms]]
    utl::info FLW 806 "[format {%-24s %6.1f fF} [$piece getName] [expr {$load * 1e15}]]"
    if { $load > $threshold && $ports == 0 } {
      lappend long_pieces $piece
    }
  }
}
estimate_parasitics -placement
foreach piece $long_pieces {
  set buffer [expr {[$piece getSigType] eq "CLOCK" ? $clock_buffer : $signal_buffer}]
  insert_buffer -net [get_nets [$piece getName]] -buffer_cell $buffer -location [list $mouth_x $centre_y] \
    -buffer_name channel_mouth_$mouths -net_name channel_mouth_net_$mouths
  incr mouths
}
utl::info FLW 807 "$mouths repeaters at the channel's mouth"
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match channel_mouth_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_channel_mouth.rpt

# PORT BUDGETS
# The clock repeaters move every register's arrival, so the constraints are read again.
set ::clock_tree_built 1
source $::env(COMPOSITOR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

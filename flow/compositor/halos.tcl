# HALOS
# Rows stop short of every macro and a hard blockage covers the rest of each halo. The planes' halos
# stay small to leave rows in the channels between them. Row pieces in the narrow gaps beside the
# stores are dropped, since no strap reaches them.
set plane_halo 5
set sram_halo 10

cut_rows -halo_width_x $plane_halo -halo_width_y $plane_halo -row_min_width 30

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set halo [expr {[$master getName] == "plane" ? $plane_halo : $sram_halo}]
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# CHANNELS
# Logic placed in the channels between the planes pulled nets away from the column and crowded the
# channel's tracks, and the grid could not reach the channel's rows on every plane outline (PDN-0179
# for the east channel of the plane at 1163.25 x 966.855 um). The rows between the two planes of a
# side are cut back to the column, so the channels hold no cells. The west pins' own buffers then sit
# at the column end of their wires, since at the die edge their inputs and outputs doubled the wiring
# across the one-track pin field.
set planes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plane" } {
    lappend planes [$inst getBBox]
  }
}
set plane_halo_dbu [expr {round($plane_halo * $dbu)}]
set min_sites_width [expr {round(30 * $dbu)}]
foreach lower $planes {
  foreach upper $planes {
    if { [$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin] } {
      continue
    }
    set channel_lx [expr {[$lower xMin] - $plane_halo_dbu}]
    set channel_ux [expr {[$lower xMax] + $plane_halo_dbu}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin] || [$box xMax] <= $channel_lx
           || [$box xMin] >= $channel_ux } {
        continue
      }
      set step [$row getSpacing]
      foreach { from to } [list [$box xMin] $channel_lx $channel_ux [$box xMax]] {
        set first [expr {int(ceil(($from - [$box xMin]) / double($step)))}]
        set last [expr {int(floor(($to - [$box xMin]) / double($step)))}]
        if { ($last - $first) * $step >= $min_sites_width } {
          odb::dbRow_create $block "[$row getName]_$first" [$row getSite] [expr {[$box xMin] + $first * $step}] \
            [$box yMin] [$row getOrient] [$row getDirection] [expr {$last - $first}] $step
        }
      }
      odb::dbRow_destroy $row
    }
  }
}

# SHARED TIE CELLS
# The floorplan gives every tied pin a tie cell of its own, one beside each flop without a reset, and
# the capture cells leave theirs behind when they move. Pins of one kind within a 20 um square share
# one tie, eight at most, placed at their centre for detailed placement to legalize.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set square [expr {round(20 * $dbu)}]
set max_fanout 8

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

set groups [dict create]
set ties_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $tie_masters } {
    continue
  }
  incr ties_before
  set net [output_net $inst]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach load [input_pins $net] {
    lassign [$load getAvgXY] found x y
    dict lappend groups [list $master [expr {$x / $square}] [expr {$y / $square}]] [list $load $inst $x $y]
  }
}

set emptied {}
dict for { key loads } $groups {
  for { set first 0 } { $first < [llength $loads] } { incr first $max_fanout } {
    set share [lrange $loads $first [expr {$first + $max_fanout - 1}]]
    set keeper [lindex $share 0 1]
    set keeper_net [[lindex $share 0 0] getNet]
    set sum_x 0
    set sum_y 0
    foreach entry $share {
      lassign $entry load tie x y
      if { $tie != $keeper } {
        $load disconnect
        $load connect $keeper_net
        lappend emptied $tie
      }
      incr sum_x $x
      incr sum_y $y
    }
    $keeper setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
  }
}
foreach tie [lsort -unique $emptied] {
  set net [output_net $tie]
  if { [input_pins $net] == {} } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set ties_after 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $tie_masters } {
    incr ties_after
  }
}
utl::info FLW 551 "Shared tie cells: $ties_before before, $ties_after after"

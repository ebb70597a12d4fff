source $::env(SCRIPTS_DIR)/load.tcl
set input [file rootname $::env(ECO_INPUT)]
set output [file rootname $::env(ECO_OUTPUT)]
load_design $input.odb 5_route.sdc
source [file join [file dirname [info script]] .. eco_repair.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [net_signatures $block]
set masters [cell_masters $block]

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# DIODES BEHIND THE INPUT PORTS
# The plane's abstract states no antenna values, so the top's router and its antenna check never see
# the gates behind a plane input. The top's wire then adds to the plane's own, and the GDS check of
# run R17 read 251.9 at a hold cell 104 um of Metal3 behind sd_data[61]. Every gate that an input port
# drives gets a diode beside it, hold cells from the repair included, and its net is routed again, so
# that the diode joins the net at the gate's own pin on the lowest layers.
# The rows beside the pins are full of input buffers and hold cells, and the legalizer put half of the
# diodes more than 12 um from their gates. Each diode is therefore put in the gate's row against the
# gate, and the cells between it and the nearest gap on that side move over by the diode's width.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

# Cells of each row, by the row's origin, in order of x
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] {}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
        continue
    }
    set row [dict get $rows $y]
    lset row 3 end+1 [list [$box xMin] [$box xMax] $inst]
    dict set rows $y $row
}
dict for {y row} $rows {
    lset row 3 [lsort -integer -index 0 [lindex $row 3]]
    dict set rows $y $row
}

# Moves of the cells between the gate and the first gap of the diode's width on one side. The result
# is empty where a fixed cell or the row's end comes first.
proc row_moves {cells row_min row_max index side width} {
    set step [expr {$side eq "east" ? 1 : -1}]
    set edge [lindex $cells $index [expr {$side eq "east" ? 1 : 0}]]
    set need $width
    set moves {}
    for {set next [expr {$index + $step}]} {1} {incr next $step} {
        if {$next < 0 || $next >= [llength $cells]} {
            set room [expr {$side eq "east" ? $row_max - $edge : $edge - $row_min}]
            return [expr {$room >= $need ? [list ok $moves] : ""}]
        }
        lassign [lindex $cells $next] low high inst
        set gap [expr {$side eq "east" ? $low - $edge : $edge - $high}]
        if {$gap >= $need} {
            return [list ok $moves]
        }
        set need [expr {$need - $gap}]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            return ""
        }
        lappend moves [list $inst [expr {$step * $need}]]
        set edge [expr {$side eq "east" ? $high : $low}]
    }
}

set diodes 0
set moved [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [$gate getMaster] eq $diode_master} {
            continue
        }
        if {[[$gate getMaster] isBlock]} {
            error "port diodes: [$bterm getName] drives the macro [$gate getName] directly"
        }
        set y [[$gate getBBox] yMin]
        lassign [dict get $rows $y] row_min row_max orient cells
        set index [lsearch -index 2 $cells $gate]

        # The side with fewer cells to move
        set best ""
        foreach side {east west} {
            set result [row_moves $cells $row_min $row_max $index $side $diode_width]
            if {$result ne "" && ($best eq "" || [llength [lindex $result 1]] < [llength [lindex $best 1]])} {
                set best [list $side [lindex $result 1]]
            }
        }
        if {$best eq ""} {
            error "port diodes: no room in the row of [$gate getName]"
        }
        lassign $best side moves
        foreach move $moves {
            lassign $move inst shift
            lassign [$inst getLocation] x_inst y_inst
            $inst setLocation [expr {$x_inst + $shift}] $y_inst
            dict set moved [$inst getName] 1
        }
        set x [expr {$side eq "east" ? [lindex $cells $index 1] : [lindex $cells $index 0] - $diode_width}]
        set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes

        # The row's list follows the moves and the new diode
        set updated {}
        foreach cell $cells {
            lassign $cell low high inst
            set box [$inst getBBox]
            lappend updated [list [$box xMin] [$box xMax] $inst]
        }
        lappend updated [list $x [expr {$x + $diode_width}] $diode]
        dict set rows $y [list $row_min $row_max $orient [lsort -integer -index 0 $updated]]
    }
}
if {$diodes == 0} {
    error "port diodes: no input port drives a gate"
}
global_connect
check_placement -verbose
global_route -end_incremental
utl::info FLW 720 "$diodes diodes placed against the gates behind the input ports, [dict size $moved] cells moved aside"

route_changes $block $before $output "the plane"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

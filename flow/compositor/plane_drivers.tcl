# DRIVERS BESIDE THE PLANE INPUTS
# The plane's abstract states no antenna values, so neither the router's antenna check nor its repair
# sees the gates behind a plane input. A diode beside the pin protects those gates only from the layer
# on which the router joins it to the net: on run R16's layout two plane inputs read 388.7 and 247.5 on
# Metal3 under the stricter antenna deck, each with a diode 10 and 22 um from its pin that the router had
# joined above Metal3, at the end of a 400 and a 580 um net. Each plane input that no tie cell drives
# therefore gets a buffer beside it, outside the plane's halo, that drives the pin alone. The long wire
# then ends on a standard cell's gate, which the router's antenna check and the antenna rounds see,
# and the wire to the pin is as short as the placement of the buffer allows. The clock inputs keep
# their tree nets. The closure stage's repair then times the buffers, and its diode step gives each
# pin's new net a diode of its own. The buffers are not marked do-not-touch, because the repair's net
# split then stops on a net that one of them loads (RSZ-3006). No repair step removes a buffer: the
# setup repair runs the moves sizeup, swap and buffer only, and the hold repair and the net split insert
# cells ahead of loads.
source $::env(SCRIPTS_DIR)/load.tcl
set input [file rootname $::env(ECO_INPUT)]
set output [file rootname $::env(ECO_OUTPUT)]
load_design $input.odb 5_route.sdc
source [file join [file dirname [info script]] .. eco_repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set block [ord::get_db_block]
set before [net_signatures $block]
set masters [cell_masters $block]

proc add_plane_drivers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    set halo [expr {round(5 * $dbu)}]
    set drivers {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne "plane"} {
            continue
        }
        set box [$macro getBBox]
        foreach pin [$macro getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} || [tie_driven $net]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match plane_input_driver_* [[$driver getInst] getName]]} {
                continue
            }
            lassign [$pin getAvgXY] found x y
            set edges [list \
                west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
            set side west
            dict for {edge distance} $edges {
                if {$distance < [dict get $edges $side]} {
                    set side $edge
                }
            }
            switch $side {
                west  { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$y - $height / 2}] }
                east  { set x [expr {[$box xMax] + $halo}]; set y [expr {$y - $height / 2}] }
                south { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
                north { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
            }
            set index [llength $drivers]
            set buffer [odb::dbInst_create $block $buffer_master plane_input_driver_$index]
            set pin_net [odb::dbNet_create $block plane_input_net_$index]
            $pin disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            $pin connect $pin_net
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend drivers [list $buffer $pin]
        }
    }
    return $drivers
}

# DRIVERS
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
set drivers [add_plane_drivers $block]
global_connect
foreach pair $drivers {
    set buffer [lindex $pair 0]
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "plane drivers: [$buffer getName] has no supply net on [[$iterm getMTerm] getName]"
        }
    }
}
legalize_changes $block $masters
global_route -end_incremental

# The distance from each buffer's output to its pin is the wire that the buffer leaves unprotected
set dbu [$block getDbUnitsPerMicron]
set distances {}
foreach pair $drivers {
    lassign $pair buffer pin
    lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend distances [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]
}
set distances [lsort -real $distances]
if {[llength $distances] == 0} {
    error "plane drivers: no plane input found"
}
utl::info FLW 705 "[llength $drivers] buffers beside plane inputs, their outputs [format %.1f [lindex $distances 0]] to\
    [format %.1f [lindex $distances end]] um from their pins, median [format %.1f [lindex $distances [expr {[llength $distances] / 2}]]] um"
set far 0
foreach distance $distances {
    if {$distance > 30} {
        incr far
    }
}
if {$far > 0} {
    utl::warn FLW 706 "$far buffers beside plane inputs were placed more than 30 um from their pins"
}

route_changes $block $before $output "the top"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

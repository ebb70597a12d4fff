source $::env(SCRIPTS_DIR)/load.tcl
set input [file rootname $::env(ECO_INPUT)]
set output [file rootname $::env(ECO_OUTPUT)]
load_design $input.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/${input}_loads.spef
source [file join [file dirname [info script]] .. eco_repair.tcl]
set block [ord::get_db_block]

# DRIVERS NEAR THEIR LIMIT
# The repair times its own changes on global routes. In release run R4 one of its fanout buffers, a
# sg13g2_buf_1, drove a 1 mm net that read 340.5 fF at sign-off against 300 fF. Every driver over 85% of
# its capacitance or slew limit on the routed wires is strengthened here, and the changed nets are routed.
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set report [sta::redirect_string_end]
set flagged {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        if {[get_full_name $net] ni $flagged} {
            lappend flagged [get_full_name $net]
        }
    } elseif {[regexp {VIOLATED} $line]} {
        utl::error FLW 930 "Unread line in the limit report: $line"
    }
}

set before [net_signatures $block]
set masters [cell_masters $block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
set strengthened 0
foreach name $flagged {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set master ""
    if {[llength $driver] == 1} {
        set driver_inst [get_cells -of_objects $driver]
        set master [get_property $driver_inst ref_name]
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size >= 8} {
        utl::info FLW 931 "$name: driver $master left as it is"
        continue
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        replace_cell $driver_inst [lindex [get_lib_cells */sg13g2_${kind}_8] 0]
    } else {
        set db_net [sta::sta_to_db_net $net]
        set db_driver [$db_net getFirstOutput]
        set box [expr {$db_driver eq "NULL" ? [[lindex [$db_net getBTerms] 0] getBBox] : [[$db_driver getInst] getBBox]}]
        insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] \
            -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name load_buffer -net_name load_net
    }
    utl::info FLW 932 "$name: driver $master strengthened"
    incr strengthened
}
utl::info FLW 933 "$strengthened of [llength $flagged] nets over 85% of a load or slew limit strengthened"

# ROUTING OF THE CHANGED NETS
# Antenna diodes for these nets are placed in sessions of their own, as after the repair.
legalize_changes $block $masters
set changed [changed_nets $block $before]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $changed] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$output.log \
        -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
    error "loads: the top has unrouted nets"
}
utl::info FLW 934 "[llength $changed] nets routed again"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

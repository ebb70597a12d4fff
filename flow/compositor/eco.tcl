# Repair of the routed top against its own extracted parasitics. The global router's estimates missed
# the slews at the SRAM data inputs behind the hold cells and some long link nets (run C7), so the last
# slew, capacitance, fanout, setup and hold misses are mended here on the routed database. The stage runs
# in rounds, each on the database and parasitics of the round before.
source $::env(SCRIPTS_DIR)/load.tcl
set input [file rootname $::env(ECO_INPUT)]
set output [file rootname $::env(ECO_OUTPUT)]
load_design $input.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/${input}_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/${input}_fast.spef
set block [ord::get_db_block]

# The violation counts need the limit checks run once first, or the fanout count crashes
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco before: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
puts "eco before: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"

# NET SIGNATURES
# A net whose pins change, or whose cells move or change size, loses its wires below.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "port [$bterm getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew, capacitance, setup and hold are repaired on the extracted parasitics. Changed nets are timed by
# wire load until they are routed again, so setup aims higher. repair_timing ahead of repair_design
# stops with RSZ-0074 on the incremental global routes, so repair_design goes first.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.03

# LONG ROUTED NETS
# Estimates miss the detour that the router took round a bank, so such a net keeps a slew or load that
# only the extracted parasitics show (four bank write-data nets at 2.9 to 3.2 ns against 2.5 ns in the
# plane's run P8). Each net still near a limit gets a buffer beside its driver.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The limits are tightened by about an eighth for this step alone, because sign-off still found a
# register output at 312 fF against 300 fF that the scaled parasitics had kept under the limit (P9).
set_max_capacitance 0.26 [current_design]
set_max_transition 2.2 [current_design]
set long_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
set max_fanout 8
set long_nets {}
foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $long_nets [get_full_name $net]] < 0} {
        lappend long_nets [get_full_name $net]
    }
}
set long_count 0
set dbu [$block getDbUnitsPerMicron]
foreach name $long_nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    # A net of more loads than the fanout limit gets one buffer for each group of loads, placed among them
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin $x $y]
    }
    if {[llength $loads] <= $max_fanout || [llength [$net getBTerms]] > 0} {
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $long_buffer -net [get_nets $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name long_net_buffer_$long_count -net_name long_net_$long_count
        incr long_count
        continue
    }
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    # Groups are cut along the longer side of the loads' bounding box
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lappend pins [lindex $load 0]
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set x [expr {double($sum_x) / [llength $group] / $dbu}]
        set y [expr {double($sum_y) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell $long_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name long_net_buffer_$long_count -net_name long_net_$long_count
        incr long_count
    }
}
puts "eco: $long_count buffers on long nets"

# DESIGN REPAIR ON ESTIMATES
# repair_design has no wires for a net that it creates here, so a fanout buffer that it placed drove
# 530 fF of routed wire from a sg13g2_buf_1 (run C14). Every net is therefore judged once more by
# placement estimates, against the library limits again. Sign-off extracts with maximum resistance and
# capacitance, which read slews and loads up to a fifth above the flow's nominal extraction in the
# plane's run P6, so slew and capacitance keep a quarter in hand.
set_max_capacitance 10 [current_design]
set_max_transition 10 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked, so that no routed neighbour moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$output.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$output.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
if {![design_is_routed]} {
    error "eco: the top has unrouted nets after the repair"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

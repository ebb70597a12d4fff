# NET SIGNATURES
# A net whose pins change, or whose cells move or change size, loses its wires before the detailed route.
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

proc changed_nets {block before} {
    set changed {}
    dict for {name pins} [net_signatures $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# PARASITICS OF THE CHANGED NETS
# Timed by wire load, the nets that a repair changes left new misses in every round of the top's runs
# C15 and C16, and in the plane's run P11 two buffers that the repair had made drove 476 fF and 3.1 ns
# slews at sign-off. Each change is therefore global-routed at once and timed on those routes, while
# every other net keeps its extracted values, and the repair repeats on that mix until it changes
# nothing. Estimates for every net, then the extracted values again for each net that no repair has touched.
# The SPEF is copied without the changed nets, because read_spef would give a changed net the wires that
# it had before. Each pass is judged on global-route estimates. A later pass repairs on placement
# estimates, because repair_design stops with RSZ-0074 on global routes of nets that only the
# detailed router had wired (top run C21).
# The SPEF escapes dots as well as brackets in its names, and odb escapes brackets only, so both are
# compared without their escapes.
proc spef_without {source target nets} {
    set skip [dict create]
    foreach name $nets {
        dict set skip [string map {\\ ""} $name] 1
    }
    set in [open $source]
    set out [open $target w]
    set names [dict create]
    set dropping 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> index]} {
            set dropping [expr {[dict exists $names $index] && [dict exists $skip [dict get $names $index]]}]
        }
        if {!$dropping} {
            puts $out $line
        }
        if {$dropping && $line eq "*END"} {
            set dropping 0
        }
    }
    close $in
    close $out
}

proc mixed_parasitics {block before input source} {
    set changed [changed_nets $block $before]
    estimate_parasitics -$source
    foreach corner {slow fast} {
        set mixed $::env(RESULTS_DIR)/${input}_${corner}_unchanged.spef
        spef_without $::env(RESULTS_DIR)/${input}_${corner}.spef $mixed $changed
        read_spef -corner $corner $mixed
    }
    return [llength $changed]
}

# DRIVERS OF PINS OVER THEIR SLEW LIMIT
# repair_design left four SRAM address and data pins over their slew limit in top run C21, each about
# 200 um from a sg13g2_buf_1 or _2 that it neither resized nor buffered. The driver of each signal pin
# still over its limit is resized to the _8 cell of its kind, and any other driver gets a sg13g2_buf_8
# beside it.
proc strengthen_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set done {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK" || [get_full_name $net] in $done} {
            continue
        }
        lappend done [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set master ""
        if {[llength $driver] == 1} {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
        }
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 8} {
            replace_cell $inst [lindex [get_lib_cells */sg13g2_${kind}_8] 0]
        } else {
            set db_driver [$db_net getFirstOutput]
            set box [expr {$db_driver eq "NULL" ? [[lindex [$db_net getBTerms] 0] getBBox] : [[$db_driver getInst] getBBox]}]
            insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] \
                -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name slew_buffer -net_name slew_net
        }
        utl::info FLW 912 "$name: driver $master of [get_full_name $net] strengthened"
        incr count
    }
    return $count
}

# CLOCK PINS AT THE FAR END OF A TREE NET
# The top's tree builder hung u_alpha_store.port_data[1][7] straight on a branch net that crosses an
# SRAM, and its clock pin read 187.8 ps of slew at typical against sign-off's limit of 150 ps (top run
# C21, 231 ps at slow here). Each register clock pin over 150 ps at slow gets a sg13g2_buf_16 placed
# among it and the net's other sinks within 100 um, and that buffer then drives them alone. The timing
# repair that follows absorbs the buffer's delay. The flow has no typical corner, so the slow reading,
# which is the higher, stands in for it.
proc split_far_clock_sinks {block} {
    set clock_buffer [lindex [get_lib_cells */sg13g2_buf_16] 0]
    set dbu [$block getDbUnitsPerMicron]
    set split_nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= 0.150} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[$net getName] in $split_nets} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set group {}
        set sum_x 0
        set sum_y 0
        foreach sink [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= 100 * $dbu} {
                lappend group $sink
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
        utl::info FLW 910 "[get_full_name $pin]: [format %.3f [get_property $pin slew_max]] ns on [$net getName],\
            [llength $group] sinks moved to a buffer at $location"
        lappend split_nets [$net getName]
        insert_buffer -load_pins $group -buffer_cell $clock_buffer -location $location \
            -buffer_name clock_sink_buffer -net_name clock_sink_net
        [$iterm getNet] setSigType CLOCK
    }
    utl::info FLW 911 "[llength $split_nets] clock nets split at their far sinks"
    return [llength $split_nets]
}

# LEGALIZATION OF NEW AND RESIZED CELLS
# Every other cell is locked, so that no routed neighbour moves.
proc legalize_changes {block masters} {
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
}

# BUFFER CHAINS
# The setup repair strung 21 and 5 sg13g2_buf_1 in series on the lane 0 alpha path of the top's run C25,
# which then read -1.28 ns at sign-off. Every rebuffer cell whose only load is another buffer is removed
# after each setup repair, and the design repair that follows rebuffers any wire that then needs it.
# The cells are taken out by odb, because remove_buffers stops with GRT-0703 while the global route is
# incremental.
proc remove_buffer_chains {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set load [lindex $loads 0]
        set input [[$inst findITerm A] getNet]
        $load disconnect
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $load connect $input
        incr removed
    }
    if {$removed > 0} {
        utl::info FLW 914 "$removed chained rebuffer cells removed"
    }
    return $removed
}

# REPAIR PASSES
# Slew, capacitance, setup and hold, on extracted parasitics first and then on the mix above. Sign-off
# extracts with maximum resistance and capacitance, which read slews and loads up to a fifth above the
# flow's nominal extraction in the plane's run P6, so slew and capacitance keep a quarter in hand.
# repair_timing ahead of repair_design stops with RSZ-0074 on the incremental global routes, so
# repair_design goes first, and it runs again after the timing repair, whose buffers left four plane
# write-data nets at 2.9 to 3.1 ns of slew against 2.5 ns in run P7. Global routing must have been
# started incrementally before the first pass; it is ended after each.
proc repair_passes {block before masters input setup_margin hold_margin} {
    set max_passes 4
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        if {$pass > 1} {
            mixed_parasitics $block $before $input placement
        }
        set cells_before [llength [$block getInsts]]
        set signature_before [net_signatures $block]
        repair_design -slew_margin 25 -cap_margin 25
        repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
        remove_buffer_chains $block
        repair_timing -hold -hold_margin $hold_margin
        repair_design -slew_margin 25 -cap_margin 25
        strengthen_drivers
        set moved [expr {[net_signatures $block] ne $signature_before}]
        legalize_changes $block $masters
        # With a congestion report named, an earlier pass wrote it to a file named \001 and the third pass
        # of the plane's run P12 stopped here with ODB-0269, a marker file named after a clock net. No
        # incremental global route names a report.
        global_route -end_incremental
        set changed [mixed_parasitics $block $before $input global_routing]
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        puts "eco pass $pass: $changed nets changed so far, [expr {[llength [$block getInsts]] - $cells_before}] cells added,\
            setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns,\
            [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
            [sta::max_fanout_violation_count] fanout violations"
        if {!$moved} {
            break
        }
        global_route -start_incremental
    }
    if {$moved} {
        utl::warn FLW 901 "The repair still changed the design in pass $max_passes, whose changes are timed on global routes only"
    }
}

# ANTENNA DIODES
# After the repair of the top's run C24, every round of the router's own antenna repair routed the whole
# top again from its guides (62,329 and 75,867 markers at the start of the second and third rounds), and
# the violations grew from 37 nets to 236. A diode goes beside each gate of a violating net instead, the
# diodes are legalized with every other cell locked, and only those nets are routed again.
proc add_antenna_diodes {block label} {
    set violations [check_antennas]
    if {$violations == 0} {
        return 0
    }
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [ant::check_net_violation [$net getName]]} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "eco: the antenna check found $violations violations, and no net reads as violating"
    }

    set before [net_signatures $block]
    set masters [cell_masters $block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    global_route -start_incremental
    foreach net $nets {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set gate [$sink getInst]
            if {[[$gate getMaster] isBlock]} {
                lassign [$sink getAvgXY] found x y
            } else {
                lassign [$gate getLocation] x y
                set x [expr {$x + [[$gate getMaster] getWidth]}]
            }
            set diode [odb::dbInst_create $block $diode_master antenna_${label}_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
    global_connect
    legalize_changes $block $masters
    foreach name [changed_nets $block $before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    utl::info FLW 913 "$diodes antenna diodes placed on [llength $nets] nets ($violations violations)"
    return $diodes
}

# ROUTING OF THE CHANGED NETS
# The wires of every changed net are removed, the changes are global-routed and the whole design is
# detail-routed. The antenna rounds that follow (antenna.tcl) each run in an openroad session of their
# own, since a second detailed route in one session routes the whole design again from its guides.
proc route_changes {block before label what} {
    global_route -start_incremental
    set changed 0
    foreach name [changed_nets $block $before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: $changed nets routed again"
    global_route -end_incremental

    set route_arguments [list -output_drc $::env(REPORTS_DIR)/${label}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$label.log \
        -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_arguments
    check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log
    if {![design_is_routed]} {
        error "eco: $what has unrouted nets after the repair"
    }
}

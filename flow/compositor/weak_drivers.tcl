# WEAK DRIVERS OF LONG WIRES ON SETUP-CRITICAL PATHS
# The setup miss of the top's run C26 (-0.399 ns at sign-off, alpha lane 0) ran through an xor2_1 that
# drove 63.8 fF with 0.77 ns of slew and xnor2_1 cells that drove up to 78 fF. The library has no
# larger size of either, so no resize helps, and the setup repair put its buffers at the far ends of
# those wires, where they still took the slow edge. Each logic cell that drives a net on a path within
# the margin, with more than the given slew at its output, gets a sg13g2_buf_4 beside it, which then
# drives the whole net. Buffers and inverters are left to the repair's own resizing, and macro and port
# drivers stay as they are.
proc buffer_weak_drivers {block margin max_slew} {
    set buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
    set dbu [$block getDbUnitsPerMicron]
    set done {}
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} {
                continue
            }
            set master [get_property $inst ref_name]
            if {![string match sg13g2_* $master] || [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] eq "CLOCK" || [$db_net getName] in $done} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew <= $max_slew} {
                continue
            }
            lappend done [$db_net getName]
            set box [[sta::sta_to_db_inst $inst] getBBox]
            utl::info FLW 915 "[get_full_name $pin] ($master): [format %.3f $slew] ns on [get_full_name $net],\
                path slack [format %.3f [get_property $path_end slack]] ns"
            insert_buffer -net $net -buffer_cell $buffer \
                -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name weak_driver_buffer -net_name weak_driver_net
        }
    }
    utl::info FLW 916 "[llength $done] weak drivers buffered on [llength $paths] paths within [format %.3f $margin] ns"
    return [llength $done]
}

# MACRO INPUTS NEAR THEIR SLEW LIMIT
# A_DIN[18] of alpha bank 0 read 0.545 ns on the flow's extraction of run C26 and 0.607 ns at sign-off,
# against the SRAM's limit of 0.595 ns: sign-off extracts with maximum resistance and capacitance and
# read a tenth more. The pin's sg13g2_buf_4 drove 228 fF around the mask bank and passed the repair's
# checks. Each input pin of an SRAM or plane whose slew is over the given share of its limit therefore
# has its driver strengthened as strengthen_drivers does: a buffer or inverter is resized to its _8
# cell, and any other driver gets a sg13g2_buf_8 beside it.
proc strengthen_macro_inputs {block share} {
    set dbu [$block getDbUnitsPerMicron]
    set done {}
    set checked 0
    foreach inst [get_cells *] {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                continue
            }
            set name [get_full_name $pin]
            sta::redirect_string_begin
            report_check_types -max_slew -net $net
            set report [sta::redirect_string_end]
            set found 0
            foreach line [split $report "\n"] {
                if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> reported limit slew]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                utl::error FLW 917 "No slew check read for the net of $name:\n$report"
            }
            incr checked
            if {$slew <= $share * $limit || [get_full_name $net] in $done} {
                continue
            }
            lappend done [get_full_name $net]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            set master ""
            if {[llength $driver] == 1} {
                set driver_inst [get_cells -of_objects $driver]
                set master [get_property $driver_inst ref_name]
            }
            if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size >= 8} {
                utl::info FLW 920 "$name: slew [format %.3f $slew] ns of [format %.3f $limit] ns at $reported,\
                    driver $master left as it is"
                continue
            } elseif {[info exists kind] && $master ne "" && [regexp {^sg13g2_(buf|inv)_} $master]} {
                replace_cell $driver_inst [lindex [get_lib_cells */sg13g2_${kind}_8] 0]
            } else {
                set db_net [sta::sta_to_db_net $net]
                set db_driver [$db_net getFirstOutput]
                set box [expr {$db_driver eq "NULL" ? [[lindex [$db_net getBTerms] 0] getBBox] : [[$db_driver getInst] getBBox]}]
                insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] \
                    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                    -buffer_name slew_buffer -net_name slew_net
            }
            utl::info FLW 918 "$name: slew [format %.3f $slew] ns of [format %.3f $limit] ns at $reported, driver $master strengthened"
        }
    }
    utl::info FLW 919 "[llength $done] of $checked macro input nets over [format %.0f [expr {$share * 100}]]% of their slew limit strengthened"
    return [llength $done]
}

# SCAN OUTPUTS
# Chains 0 to 7 end on a plane flop whose clock arrives about 0.3 ns before the top registers that the
# port budgets count from, so hold at those ports rests on the flop's clock-to-output and two buffers.
# Each scan output gets a delay cell ahead of the buffer that drives its port, once: a later repair
# round leaves a delayed output as it is. The scan outputs keep over 2 ns of setup slack in both modes.
proc delay_scan_outputs {block cell} {
    set delay [lindex [get_lib_cells */$cell] 0]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        set drivers [lmap iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set iterm } else { continue }
        }]
        if {[llength $drivers] != 1} {
            utl::error FLW 921 "[$bterm getName] has [llength $drivers] driving cell pins"
        }
        set buffer [[lindex $drivers 0] getInst]
        set master [[$buffer getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            utl::error FLW 921 "[$bterm getName] is driven by [$buffer getName] ($master), not a buffer"
        }
        set input [[$buffer findITerm A] getNet]
        set delayed 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match scan_out_delay* [[$iterm getInst] getName]]} {
                set delayed 1
            }
        }
        if {$delayed} {
            continue
        }
        set box [$buffer getBBox]
        insert_buffer -buffer_cell $delay -load_pins [get_pins [$buffer getName]/A] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name scan_out_delay -net_name scan_out_delay_net
        incr count
    }
    utl::info FLW 922 "$count scan outputs delayed by $cell"
    return $count
}

# NETS NEAR THE LOAD LIMIT
# The detailed route of the repair's changes also reroutes nets that the repair left alone. In release
# run R6 the net of fanout14306 (sg13g2_buf_1) grew from 0.231 to 0.291 pF of wire at slow and read
# 310 fF at sign-off against 300 fF, so resizing the driver cannot help and the net must be split. Each
# signal net whose load on the routed parasitics is over the given capacitance gets a sg13g2_buf_4 that
# drives its farther half of loads. The buffer stands halfway between the driver and the centre of
# those loads: at the centre itself, in run R8, run_load kept its 800 um wire from the register to the
# new buffer and read 304.3 fF at sign-off. A point inside a macro's outline, or within 10 um of it,
# moves on towards the loads' centre, and then back towards the driver. Positions are pin positions,
# since a macro's centre says nothing of where its pin is.
proc pin_position {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc inside_macro {block x y margin} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

proc split_loaded_nets {block max_load} {
    set buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
    set dbu [$block getDbUnitsPerMicron]
    set_max_capacitance $max_load [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set done {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit capacitance]} {
            continue
        }
        set driver [get_pins $name]
        set net [get_nets -of_objects $driver]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK" || [$db_net getName] in $done || [llength [$db_net getBTerms]] > 0} {
            continue
        }
        lassign [pin_position $driver] x0 y0
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_position $pin] x y
            lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $pin]
        }
        if {[llength $loads] < 2} {
            continue
        }
        set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
        lappend done [$db_net getName]
        set x_sum 0
        set y_sum 0
        set pins {}
        foreach load $far {
            lassign $load distance x y pin
            incr x_sum $x
            incr y_sum $y
            lappend pins $pin
        }
        set x_far [expr {$x_sum / double([llength $far])}]
        set y_far [expr {$y_sum / double([llength $far])}]
        foreach step {0.5 0.6 0.7 0.8 0.9 1.0 0.4 0.3 0.2 0.1 0.0} {
            set x [expr {$x0 + $step * ($x_far - $x0)}]
            set y [expr {$y0 + $step * ($y_far - $y0)}]
            if {![inside_macro $block $x $y [expr {10 * $dbu}]]} {
                break
            }
        }
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        utl::info FLW 930 "$name: [format %.1f [expr {$capacitance * 1000}]] fF on [$db_net getName], [llength $far] of\
            [llength $loads] loads moved to a buffer at ([format %.1f $x], [format %.1f $y])"
        insert_buffer -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
            -buffer_name split_buffer -net_name split_net
    }
    utl::info FLW 931 "[llength $done] nets over [format %.3f $max_load] pF split"
    return [llength $done]
}

proc stop {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# SETTINGS
# One corner and one mode a session. FLAT_DESIGN plane times the plane alone.
set root [file normalize [file join [file dirname [info script]] ..]]
set design [setting FLAT_DESIGN compositor]
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set platform [setting PLATFORM_DIR $root/build/platform/ihp-sg13g2]
# The hand-off views of both levels, as chip integration receives them: netlists with the antenna
# diodes, through whose pins the extracted nets run, and the SPEF of the corner.
set handoff $root/build/handoff
set plane_netlist [setting FLAT_PLANE_NETLIST $handoff/plane/plane.v]
set plane_spef [setting FLAT_PLANE_SPEF $handoff/plane/plane_$corner.spef]
set top_netlist [setting FLAT_TOP_NETLIST $handoff/compositor/compositor.v]
set top_spef [setting FLAT_TOP_SPEF $handoff/compositor/compositor_$corner.spef]
set planes {u_plane_c u_plane_m u_plane_y u_plane_k}

if {$design ni {compositor plane}} {
    stop "FLAT_DESIGN is $design, not compositor or plane"
}
if {$mode ni {func shift}} {
    stop "FLAT_MODE is $mode, not func or shift"
}

# The SRAMs have fast views at fast_1p32V_m55C only, paired with the cells' fast_1p32V_m40C.
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set macro_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set macro_corner fast_1p32V_m55C
    }
    default {
        stop "FLAT_CORNER is $corner, not slow or fast"
    }
}
set sdc [setting FLAT_SDC $handoff/$design/${design}_$mode.sdc]
set files [list $plane_netlist $plane_spef $sdc]
if {$design eq "compositor"} {
    lappend files $top_netlist $top_spef
}
foreach path $files {
    if {![file exists $path]} {
        stop "$design $mode $corner: missing $path"
    }
}

# LIBRARIES
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend libraries $platform/lib/${macro}_$macro_corner.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        stop "missing $library"
    }
    read_liberty $library
}

# NETLISTS AND PARASITICS
# The plane's netlist stands for every plane instance, so no timing view of the plane is read.
read_verilog $plane_netlist
if {$design eq "compositor"} {
    read_verilog $top_netlist
}
if {[catch {link_design -no_black_boxes $design} message]} {
    stop "$design does not link: $message"
}
if {$design eq "compositor"} {
    foreach plane $planes {
        set cell [get_cells -quiet $plane]
        if {![llength $cell] || [get_property $cell ref_name] ne "plane"} {
            stop "no plane instance $plane in $top_netlist"
        }
    }
}

if {$design eq "compositor"} {
    read_spef $top_spef
    foreach plane $planes {
        read_spef -path $plane $plane_spef
    }
} else {
    read_spef $plane_spef
}

# A driver with a load and no parasitics stops the check, so that a SPEF read on the wrong path cannot pass.
# The tree's dummy loads drive nothing and are left unannotated. A driver with some loads outside its
# parasitics stops it too: with the flow's netlists, which leave the antenna diodes out, 158 of the top's
# nets lost the loads beyond a diode (run C26).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare {}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section bare
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partial"} {
            incr partial
            continue
        }
        set pins [[sta::get_port_pin_error driver $name] connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
                lappend bare $name
                break
            }
        }
        $pins finish
    }
}
puts "flat_timing: [llength $bare] loaded drivers without parasitics, $partial drivers with some loads without them"
if {[llength $bare]} {
    stop "$design $mode $corner: no parasitics on the nets of [llength $bare] drivers, the first [lindex $bare 0]"
}
if {$partial} {
    stop "$design $mode $corner: $partial drivers with loads outside their parasitics"
}

# CONSTRAINTS
# The mode's hand-off SDC, in which every port budget counts from the register that the timer chose at
# the mean clock arrival of the level's own registers, as sign-off chooses it. The project's SDC read
# here would take the mean over the planes' registers as well: in run C26 it counted from a register
# 0.4 ns earlier at the fast corner than the stream input registers, and hold at those inputs read
# -0.074 ns where sign-off passed. The hand-off SDC holds the functional mode's scan controls low, as
# sign-off does.
read_sdc $sdc
set_propagated_clock [all_clocks]
check_setup -verbose

# SLACK
# Setup and recovery count at the slow corner, hold and removal at the fast one.
if {$corner eq "slow"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

puts "\nflat_timing: worst $check paths, $design $mode $corner"
report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 3
report_checks -path_delay $side -fields {slew cap fanout} -digits 3

puts [format "flat_timing: %s %s %s %s WNS %.3f ns TNS %.3f ns" $design $mode $corner $check $worst $total]
if {$worst < 0} {
    stop "$design $mode $corner: negative $check slack"
}

# RESET TO SRAM PINS
# Every SRAM input must come from registers that take the reset at a clock edge, so no path may run
# from a clear pin through its clear-to-output arc to an SRAM input. The timer follows no such arc
# unless told to, so any that remains is timed here.
if {$mode eq "func"} {
    set clears [get_pins -hierarchical -quiet -filter "direction == input" */RESET_B]
    set sram_pins {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_1P_*"] {
        foreach name {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
            set sram_pins [concat $sram_pins [get_pins -quiet [get_full_name $cell]/$name]]
        }
    }
    if {![llength $clears] || ![llength $sram_pins]} {
        stop "$design $mode $corner: [llength $clears] clear pins and [llength $sram_pins] SRAM input pins found"
    }
    set sta_preset_clear_arcs_enabled 1
    set paths [find_timing_paths -path_delay $side -through $clears -to $sram_pins -sort_by_slack]
    if {[llength $paths]} {
        set reset_worst [get_property [lindex $paths 0] slack]
        puts "\nflat_timing: worst $check path from a clear to an SRAM input, $design $mode $corner"
        report_checks -path_delay $side -through $clears -to $sram_pins -fields {slew cap fanout} -digits 3
        stop [format "%s %s %s: a path from a clear to one of the %d SRAM inputs, at %.3f ns of %s slack" \
            $design $mode $corner [llength $sram_pins] $reset_worst $check]
    }
    puts "flat_timing: $design $mode $corner no path from [llength $clears] clear pins to [llength $sram_pins] SRAM inputs"
}
puts "flat_timing: PASS $design $mode $corner $check"

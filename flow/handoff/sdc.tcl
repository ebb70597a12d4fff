set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set root [file normalize [file dirname [info script]]/../..]
set handoff_sdc $out/${level}_$mode.sdc
set figures $::env(HANDOFF_WORK)/${level}_${mode}_slack.txt

# LIBRARIES
# The SRAMs' fast view is at fast_1p32V_m55C and goes with the cells' fast_1p32V_m40C.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set macros RM_IHPSG13_1P_512x64_c2_bm_bist
if {$level ne "plane"} {
    lappend macros RM_IHPSG13_1P_256x16_c2_bm_bist
}
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
    lassign $views cell_view macro_view
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/${macro}_$macro_view.lib
    }
    if {$level ne "plane"} {
        read_liberty -corner $corner $::env(HANDOFF_PLANE_DIR)/plane_$corner.lib
    }
}

# LAYOUT
# Sign-off times the top's own layout with the planes and SRAMs as macros by their Liberty, so that the
# port budgets count from the mean clock arrival at the top's own registers. The top is read the same
# way here. Read flat, with the planes' netlists, the mean took in the planes' registers as well, and
# the written SDC named a plane register as the reference (u_plane_y/u_store/g_bank[0].port_enable,
# run C26) where sign-off named a register of the top.
if {$level eq "plane"} {
    read_db $::env(HANDOFF_RESULTS)/6_final.odb
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_lef $::env(HANDOFF_PLANE_DIR)/plane.lef
    read_verilog $out/compositor.v
    link_design compositor
}

proc read_parasitics {} {
    global corners level out
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $out/${level}_$corner.spef
    }
}
read_parasitics

# CONSTRAINTS
# The project's SDC is read as sign-off reads it, with the mode's case analysis and the port budgets
# counted from the built tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$step eq "write"} {
    read_sdc $root/constraints/${level}_$mode.sdc
} else {
    read_sdc $handoff_sdc
}

# A load set after the parasitics is timed wrongly until they are read again.
read_parasitics
set_propagated_clock [all_clocks]

foreach corner [dict keys $corners] {
    report_parasitic_annotation -name $corner
}

# SLACK
set slack {}
foreach corner [dict keys $corners] {
    foreach side {max min} {
        lappend slack [format %.3f [sta::worst_slack -corner $corner -$side]]
    }
}

if {$step eq "write"} {
    write_sdc -no_timestamp -digits 6 $handoff_sdc
    set file [open $figures w]
    puts $file $slack
    close $file
    exit 0
}

set file [open $figures]
set project_slack [read -nonewline $file]
close $file
set status PASS
puts [format "%-10s %-6s %-6s %12s %12s" $level $mode corner project handoff]
foreach corner [dict keys $corners] {
    foreach check {setup hold} {
        set project_slack [lassign $project_slack project]
        set slack [lassign $slack handoff]
        puts [format "%-10s %-6s %-6s %12s %12s  ns %s" $level $mode $corner $project $handoff $check]
        if {$project ne $handoff} {
            set status FAIL
        }
    }
}
puts "handoff: $status $level $mode"
if {$status ne "PASS"} {
    exit 1
}

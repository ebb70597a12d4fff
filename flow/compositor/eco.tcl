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

source [file join [file dirname [info script]] .. eco_repair.tcl]
set before [net_signatures $block]
set masters [cell_masters $block]

# INCREMENTAL ROUTING
source $::env(FASTROUTE_TCL)

# The alpha banks and the mask store stand in one stack, and the nets between the banks' channel and
# the lanes cross it on Metal5 and TopMetal1 only. The detailed route of a repair round's changes then
# ran many iterations at the stack: in run R18 the first round's route of 1,786 nets held 372 markers
# after three iterations, 275 of them over the stack. With TopMetal1 derated by 0.5 and Metal5 by 0.4
# over the stack, a trial of the same round held 149 markers, 77 over the stack.
set stack_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$stack_box eq ""} {
        set stack_box $edges
    } else {
        set stack_box [list [expr {min([lindex $stack_box 0], [lindex $edges 0])}] [expr {min([lindex $stack_box 1], [lindex $edges 1])}] \
            [expr {max([lindex $stack_box 2], [lindex $edges 2])}] [expr {max([lindex $stack_box 3], [lindex $edges 3])}]]
    }
}
if {$stack_box eq ""} {
    error "eco: no store SRAM found"
}
set dbu [$block getDbUnitsPerMicron]
set stack_area [lmap edge $stack_box {expr {$edge / double($dbu)}}]
set_global_routing_region_adjustment $stack_area -layer TopMetal1 -adjustment 0.5
set_global_routing_region_adjustment $stack_area -layer Metal5 -adjustment 0.4
utl::info FLW 740 "TopMetal1 and Metal5 derated over the store stack at [format {%.1f %.1f %.1f %.1f} {*}$stack_area] um"

global_route -start_incremental
remove_fillers

# CLOCK PINS AT THE FAR END OF A TREE NET
split_far_clock_sinks $block

# WEAK DRIVERS, MACRO INPUTS, SCAN OUTPUTS AND LOADED NETS
# All but the scan outputs act on the extracted parasitics of the routed database, and the repair then
# times their nets on global routes. Sign-off read macro input slews up to 11% above the flow's
# extraction (run C26), and the detailed route of the repair's changes lengthened an untouched SRAM
# input by a quarter (0.206 to 0.255 pF, release run R1). Inputs over 75% of their limit are therefore
# strengthened, and nets over 0.23 pF, which a growth of 0.06 pF would take over the 0.3 pF limit, split.
source [file join [file dirname [info script]] weak_drivers.tcl]
buffer_weak_drivers $block 0.15 0.3
strengthen_macro_inputs $block 0.75
delay_scan_outputs $block sg13g2_dlygate4sd3_1
split_loaded_nets $block 0.23
legalize_changes $block $masters
global_route -end_incremental
set changed [mixed_parasitics $block $before $input global_routing]
puts "eco drivers: $changed nets changed, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
global_route -start_incremental
# The repair's first pass then works on placement estimates for these nets, as its later passes do for
# theirs, since repair_design stops with RSZ-0074 on the global routes of nets that were not changed.
mixed_parasitics $block $before $input placement

# REPAIR
# Hold came within 25 ps of its limit at sign-off with a margin of 0.03 ns (run C16). Setup keeps 0.15 ns,
# because the global router's estimates read setup 0.6 ns better than the extracted parasitics on run
# C16's routed database (-0.19 against -0.81 ns), and the changed nets are timed on them.
# The load limit is tightened by about an eighth, as in the plane, because a sg13g2_buf_1 that a pass
# placed drove 340.5 fF at sign-off against 300 fF, after its net had been timed on estimates (run R4).
set_max_capacitance 0.26 [current_design]
repair_passes $block $before $masters $input 0.15 0.1

# DIODES AT THE MACROS
source [file join [file dirname [info script]] macro_diodes.tcl]
set repaired [cell_masters $block]
global_route -start_incremental
if {[add_macro_diodes $block $output] > 0} {
    global_connect
    legalize_changes $block $repaired
}
global_route -end_incremental
route_changes $block $before $output "the top"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_fast.spef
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
global_route -start_incremental

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow has buffered the ports, so each chain's last flop drove its
# scan output directly (sign-off of run P6). Each gets a buffer at the core's edge beside its pin.
set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "eco: [$bterm getName] has no driver"
    }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    regexp {\[(\d+)\]} [$bterm getName] -> chain
    set port_net [odb::dbNet_create $block scan_output_$chain]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $output_buffer scan_output_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    $buffer setLocation [expr {[$core xMax] - round(10 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
}
global_connect

# CLOCK PINS AT THE FAR END OF A TREE NET
# Twelve clock pins read over 150 ps at typical at the sign-off of run P11, the worst 263 ps.
split_far_clock_sinks $block

# REPAIR
# In run P5 the last setup miss came back at -0.10 ns after a repair to +0.11 ns, so setup aims higher.
# Hold came within 38 ps of its limit at the sign-off of run P11 with a margin of 0.03 ns.
# The limits are tightened by about an eighth, because sign-off still found a register output at 312 fF
# against 300 fF that the scaled parasitics had kept under the limit (run P9).
set_max_capacitance 0.26 [current_design]
set_max_transition 2.2 [current_design]
repair_passes $block $before $masters 5_2_route 0.25 0.1
route_changes $block $before 5_4_eco "the plane"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

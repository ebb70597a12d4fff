# TIMING ECO ON THE CLOSED DATABASE
# The closure round repairs on its own extraction, and the detailed routes of its changes and of its
# antenna rounds then change wires that it did not time. In run R17 the hand-off extraction of the
# closed top read setup -0.332 ns at slow through a sg13g2_buf_1 that drove 250 fF (1.22 ns), where
# the closure round's estimates had read +0.180 ns. This stage extracts the closed database as the
# hand-off views do, with resistance and capacitance scaled (1.12 at slow, 0.88 at fast), and
# resizes cells only, so that no net is added and the router has only the resized cells' nets to route
# again. TIMING_STEP is extract in a session of its own, since extraction rewrites the router's wires
# into jogs that the router cannot read back (DRT-1010), and then repair.
source $::env(SCRIPTS_DIR)/load.tcl
set input [file rootname $::env(ECO_INPUT)]
load_design $input.odb 5_route.sdc
set block [ord::get_db_block]

if {$::env(TIMING_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/${input}_timing_slow.spef
    set factor [expr {0.88 / 1.12}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${input}_timing_fast.spef
    exit 0
}
if {$::env(TIMING_STEP) ne "repair"} {
    error "timing eco: TIMING_STEP is $::env(TIMING_STEP), not extract or repair"
}

set output [file rootname $::env(ECO_OUTPUT)]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/${input}_timing_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/${input}_timing_fast.spef
source [file join [file dirname [info script]] .. eco_repair.tcl]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "timing eco before: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
set before [net_signatures $block]
set masters [cell_masters $block]

# RESIZING
# The setup margin is the repair rounds' 0.15 ns. A hold repair follows with a margin of 0.05 ns,
# which changes nothing while every hold slack stays above it.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
set_max_capacitance 0.26 [current_design]
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05
legalize_changes $block $masters
global_route -end_incremental
set resized 0
set added 0
dict for {name master} [cell_masters $block] {
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        incr resized
    }
}
puts "timing eco after: $resized cells resized, $added cells added, setup [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f [worst_slack -min]] ns, on the extraction before the resizing"

route_changes $block $before $output "the top"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$output.odb

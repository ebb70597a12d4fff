source $::env(SCRIPTS_DIR)/load.tcl
set design [file rootname $::env(ECO_OUTPUT)]
load_design $design.odb 5_route.sdc
source [file join [file dirname [info script]] eco_repair.tcl]
set block [ord::get_db_block]

# DIODES
source $::env(FASTROUTE_TCL)
remove_fillers
set round $::env(ANTENNA_ROUND)
set diodes [add_antenna_diodes $block ${design}_$round]

# ROUTING OF THE DIODES' NETS
if {$diodes > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${design}_antenna_${round}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_${design}_antenna_$round.log -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "antenna round $round: [$block getName] has unrouted nets"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/${design}_antennas_$round.log

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$design.odb
set count [open $::env(RESULTS_DIR)/${design}_antenna_$round.txt w]
puts $count $diodes
close $count

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

# CLOCK SPLIT NAMES
# The clock fanout split of run P7 gave each new buffer the name of the net that it drives, which a
# Verilog netlist cannot hold, and a '/' that the parasitic readers take for a hierarchy divider. Those
# buffers and nets get plain names of their own.
set renamed 0
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(.*)_split_([0-9]+)$} [$inst getName] -> driver group]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set stem "clock_split_[string map {/ _ . _ \\ {}} $driver]_$group"
    $inst rename "${stem}_buffer"
    $net rename "${stem}_net"
    incr renamed
}
puts "names: $renamed split clock buffers and their nets renamed"

# Every instance name must differ from every net name
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
        error "names: instance and net both named [$inst getName]"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

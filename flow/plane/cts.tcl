# BANK CLOCK BRANCH
# One buffer at the east end of the bank channel drives both bank clock pins straight from the clock
# pin. The banks then launch their read data and take their write data ahead of the registers, which
# gives the read path time and spares most hold buffers on the bank inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
set channel_south [[[lindex $banks 0] getBBox] yMax]
set channel_north [[[lindex $banks end] getBBox] yMin]
set channel_east [expr {[[[lindex $banks 0] getBBox] xMax] + round(12 * $dbu)}]
set bank_clock [odb::dbNet_create $block bank_clock]
$bank_clock setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] bank_clock_buffer]
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$buffer findITerm X] connect $bank_clock
foreach bank $banks {
    [$bank findITerm A_CLK] connect $bank_clock
}
$buffer setLocation $channel_east [expr {($channel_south + $channel_north) / 2}]
$buffer setPlacementStatus PLACED
global_connect

# CLOCK FANOUT
# The tree builder left the read-out gate's branch with one buffer driving 16 sinks, against the kit's
# fanout limit of 8 (sign-off of run P6). Such sinks are split by location under buffers of their own.
set fanout_limit 8
set split_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $sinks] <= $fanout_limit || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
    if {$groups > $fanout_limit} {
        error "clock fanout: [$net getName] has [llength $sinks] sinks, too many for one level of buffers"
    }
    set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
        set name "[$driver getName]_split_$group"
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        set buffer [odb::dbInst_create $block $split_buffer $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach member $members {
            set sink [lindex $member 2]
            $sink disconnect
            $sink connect $branch
        }
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "clock fanout: [llength $sinks] sinks of [$net getName] split under $groups buffers"
}
global_connect

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(PLANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_metrics 4 "cts repaired"

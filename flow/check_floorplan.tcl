set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: FAIL $message"
}

# SETTINGS
# PLANE_ODB names the placed database (.odb, or .def read with the platform's LEFs). The synthesized
# netlist is taken from beside it unless PLANE_SYNTH_ODB names it.
if {![info exists ::env(PLANE_ODB)] || ![file exists $::env(PLANE_ODB)]} {
    puts "check_floorplan: FAIL set PLANE_ODB to the placed database (.odb or .def)"
    exit 1
}
set placed_path $::env(PLANE_ODB)
set synth_path [expr {[info exists ::env(PLANE_SYNTH_ODB)] ? $::env(PLANE_SYNTH_ODB) :
    [file join [file dirname $placed_path] 1_synth.odb]}]
set config_path [expr {[info exists ::env(PLANE_CONFIG)] ? $::env(PLANE_CONFIG) :
    [file join [file dirname [info script]] plane config.mk]}]
foreach path [list $synth_path $config_path] {
    if {![file exists $path]} {
        puts "check_floorplan: FAIL missing $path"
        exit 1
    }
}

set settings [dict create]
set config [open $config_path]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {PLANE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLANE_MACRO_HALO PLANE_BANK_CHANNEL PLANE_SCAN_CHAINS} {
    if {![dict exists $settings $name]} {
        puts "check_floorplan: FAIL $config_path does not set $name"
        exit 1
    }
}

# ROUTING LAYERS
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal1" || [dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
    fail "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal1 to TopMetal1"
}

# UTILIZATION AT THE FLOORPLAN
# Cells and macros of the synthesized netlist over the core, before scan and repair change the cells
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_path
set synth_area 0.0
set synth_dbu [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight]) / $synth_dbu / $synth_dbu}]
}

if {[file extension $placed_path] eq ".def"} {
    set platform [file join [file dirname [file normalize [info script]]] .. build platform ihp-sg13g2]
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] {
        read_lef $lef
    }
    read_def $placed_path
} else {
    read_db $placed_path
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $synth_area / $core_area}]
set target [dict get $settings PLANE_UTILIZATION]
if {abs($utilization - $target) > 3.0} {
    fail "utilization at the floorplan is [format %.1f $utilization]%, not within 3 points of $target%"
}
puts "check_floorplan: core [format %.1f [expr {[$core dx] / double($dbu)}]] x [format %.1f [expr {[$core dy] / double($dbu)}]] um,\
    utilization at the floorplan [format %.1f $utilization]%"

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
if {[llength $banks] != 2} {
    fail "[llength $banks] macros, not two banks"
} else {
    lassign [lsort -integer -index 0 $banks] lower upper
    set lower [lindex $lower 1]
    set upper [lindex $upper 1]
    foreach {bank orient side} [list $lower MX lower $upper R0 upper] {
        if {[$bank getOrient] ne $orient} {
            fail "$side bank [$bank getName] is [$bank getOrient], not $orient"
        }
        if {[[$bank getBBox] xMin] - [$core xMin] > $dbu} {
            fail "$side bank [$bank getName] is not on the west edge of the core"
        }
    }
    set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
    if {abs($channel - [dict get $settings PLANE_BANK_CHANNEL]) > 5.0} {
        fail "channel between the banks is [format %.1f $channel] um"
    }

    # Keep-out: no row and no cell within the halo
    lassign [dict get $settings PLANE_MACRO_HALO] halo_x halo_y
    foreach bank [list $lower $upper] {
        set box [$bank getBBox]
        set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
        set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
        set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
        set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
                fail "row [$row getName] lies in the halo of [$bank getName]"
            }
        }
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq [$bank getMaster] || ![$inst isPlaced]} {
                continue
            }
            set area [$inst getBBox]
            if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
                fail "cell [$inst getName] lies in the halo of [$bank getName]"
            }
        }
    }
}

# PINS
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach bpin $boxes {
            foreach box [$bpin getBoxes] {
                incr shapes
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        if {!$shapes} {
            fail "supply pin $name has no shape"
        }
        continue
    }
    incr signal_pins
    if {![llength $boxes] || [[lindex $boxes 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $boxes {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] != [$die xMax]} {
                fail "pin $name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is not on the east edge"
            } elseif {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
                fail "pin $name is in the lower half of the east edge"
            }
        }
    }
}
foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
        fail "no supply pin $supply"
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port to its scan_out port, through scan data pins and
# through the buffers and delay cells that repair may have put on a chain net.
proc scan_successors {net chain} {
    set data_pins {}
    set ended 0
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                set ended 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend data_pins $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $data_pins $ended]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [scan_successors $net $chain] data_pins ended
        if {$ended || [llength $data_pins] != 1} {
            break
        }
        incr length
        set net [[[[lindex $data_pins 0] getInst] findITerm Q] getNet]
    }
    if {[llength $data_pins] > 1} {
        fail "chain $chain forks into [llength $data_pins] scan data pins after $length flops"
    } elseif {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops followed)"
    } elseif {$length == 0} {
        fail "chain $chain holds no flop"
    } else {
        incr chains
        incr chained $length
        puts "check_floorplan: chain $chain has $length flops"
    }
}
if {$chains != [dict get $settings PLANE_SCAN_CHAINS]} {
    fail "$chains scan chains stitched, not [dict get $settings PLANE_SCAN_CHAINS]"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are in a chain"
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL, problems found: [llength $failures]"
    exit 1
}
puts "check_floorplan: PASS"

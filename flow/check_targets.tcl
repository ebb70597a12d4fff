set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_targets: FAIL $message"
}

# SETTINGS
# TARGET_LEVEL names the level, TARGET_ODB its final database.
set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(TARGET_LEVEL)] ? $::env(TARGET_LEVEL) : ""}]
switch $level {
    plane {
        set default_odb $root/build/flow/results/ihp-sg13g2/plane/base/6_final.odb
    }
    compositor {
        set default_odb $root/build/compositor/flow/results/ihp-sg13g2/compositor/base/6_final.odb
    }
    default {
        puts "check_targets: FAIL set TARGET_LEVEL to plane or compositor"
        exit 1
    }
}
set odb_path [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : $default_odb}]
if {![file exists $odb_path]} {
    puts "check_targets: FAIL $level: no final database $odb_path"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]

# SIGNAL ROUTING LAYERS
# Every routed segment and via of a signal net, read from the wire encoding
set decoder [odb::dbWireDecoder]
set segment_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
set used [dict create]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in $segment_codes} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        dict incr used [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
            dict set above [$net getName] [$layer getName]
        }
    }
}
puts "check_targets: $level: $routed routed signal nets, shapes by layer: $used"
if {!$routed} {
    fail "$level: no routed signal net in $odb_path"
}
if {[info exists above]} {
    fail "$level: [dict size $above] signal nets are routed above TopMetal1, the first [lindex [dict keys $above] 0]\
        on [lindex [dict values $above] 0]"
}

# PLANE SIGNAL PINS AND SUPPLY
# TopMetal2 belongs to the top's straps, which run across the planes.
if {$level eq "plane"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    fail "plane: signal pin [$bterm getName] is on [[$box getTechLayer] getName], above TopMetal1"
                }
            }
        }
    }
    set supply_above 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getTopLayer]
                } else {
                    set layer [[$box getBlockVia] getTopLayer]
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    incr supply_above
                }
            }
        }
    }
    if {$supply_above} {
        fail "plane: $supply_above supply shapes above TopMetal1"
    } else {
        puts "check_targets: plane: no supply shape above TopMetal1"
    }
}

# TOP SRAM ORIENTATIONS
# The alpha banks face each other, the mask bank faces the centre, and the two pairs of tables face each
# other. An SRAM has its pins on the bottom edge, so R0 faces down and MX faces up.
proc by_height {a b} {
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

if {$level eq "compositor"} {
    set alpha_banks {}
    set mask_banks {}
    set tables {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_1P_512x64_* $master] && [string match -nocase *alpha* [$inst getName]]} {
            lappend alpha_banks $inst
        } elseif {[string match RM_IHPSG13_1P_512x64_* $master] && [string match -nocase *mask* [$inst getName]]} {
            lappend mask_banks $inst
        } elseif {[string match RM_IHPSG13_1P_256x16_* $master]} {
            lappend tables $inst
        }
    }
    set planned {}
    if {[llength $alpha_banks] == 2} {
        lassign [lsort -command by_height $alpha_banks] lower upper
        lappend planned $lower MX $upper R0
    } else {
        fail "compositor: [llength $alpha_banks] alpha banks, expected 2"
    }
    if {[llength $mask_banks] == 1} {
        lappend planned [lindex $mask_banks 0] R0
    } else {
        fail "compositor: [llength $mask_banks] mask banks, expected 1"
    }
    if {[llength $tables] == 4} {
        set sorted [lsort -command by_height $tables]
        lappend planned {*}[list [lindex $sorted 0] MX [lindex $sorted 1] MX [lindex $sorted 2] R0 [lindex $sorted 3] R0]
    } else {
        fail "compositor: [llength $tables] transfer tables, expected 4"
    }
    foreach {inst orientation} $planned {
        if {[$inst getOrient] ne $orientation} {
            fail "compositor: [$inst getName] is [$inst getOrient], expected $orientation"
        } else {
            puts "check_targets: compositor: [$inst getName] $orientation"
        }
    }
}

if {$failures} {
    puts "check_targets: FAIL $level, problems found: $failures"
    exit 1
}
puts "check_targets: PASS $level"

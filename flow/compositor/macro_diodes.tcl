# ANTENNA DIODES AT THE MACROS
# The router's antenna check misjudges nets across a macro's edge. An SRAM's own input wire takes up to
# 41% of the ratio limit, and the plane's abstract states no driver behind its outputs. A diode therefore
# goes beside every SRAM input outside the macro's halo, and beside every gate that a plane output drives.
# The plane protects the gates behind its own inputs with diodes inside it. The repair splits and
# rebuffers such nets after routing, so each repair round calls this again, and a pin or gate that has
# a diode within reach keeps it. On the top's first trial the legalizer took 323 of 1,455 diodes more
# than 50 um from their pins (134 um at most), so a pin's reach is 150 um and a gate's 25 um. A tied
# input needs none, since its tie cell sits beside the pin.
proc add_macro_diodes {block label} {
    set dbu [$block getDbUnitsPerMicron]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set pin_reach [expr {round(150 * $dbu)}]
    set gate_reach [expr {round(25 * $dbu)}]
    set diodes 0
    set pins 0
    set gates 0

    foreach macro [$block getInsts] {
        set master [$macro getMaster]
        if {![$master isBlock]} {
            continue
        }
        set is_plane [expr {[$master getName] eq "plane"}]
        set halo [expr {round(10 * $dbu)}]
        set box [$macro getBBox]
        foreach pin [$macro getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }

            # SRAM inputs
            if {[$pin isInputSignal]} {
                if {$is_plane || [tie_driven $net]} {
                    continue
                }
                incr pins
                lassign [$pin getAvgXY] found x y
                if {[diode_within $net $diode_master $x $y $pin_reach]} {
                    continue
                }
                set edges [list \
                    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
                set side west
                dict for {edge distance} $edges {
                    if {$distance < [dict get $edges $side]} {
                        set side $edge
                    }
                }
                switch $side {
                    west  { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$y - $height / 2}] }
                    east  { set x [expr {[$box xMax] + $halo}]; set y [expr {$y - $height / 2}] }
                    south { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
                    north { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
                }
                place_diode $block $diode_master $net ${label}_$diodes $x $y
                incr diodes
                continue
            }

            # Gates that a plane drives
            if {!$is_plane || ![$pin isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                set gate [$load getInst]
                set gate_master [$gate getMaster]
                if {![$load isInputSignal] || [$gate_master isBlock] || $gate_master eq $diode_master} {
                    continue
                }
                incr gates
                lassign [$gate getLocation] x y
                set x [expr {$x + [$gate_master getWidth]}]
                if {[diode_within $net $diode_master $x $y $gate_reach]} {
                    continue
                }
                place_diode $block $diode_master $net ${label}_$diodes $x $y
                incr diodes
            }
        }
    }
    utl::info FLW 704 "$diodes antenna diodes added beside $pins SRAM inputs and $gates gates driven by planes"
    return $diodes
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc diode_within {net diode_master x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $diode_master} {
            continue
        }
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc place_diode {block master net name x y} {
    set diode [odb::dbInst_create $block $master antenna_macro_$name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
}

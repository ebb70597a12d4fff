set level $::env(HANDOFF_LEVEL)
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_db $results/6_final.odb
file mkdir $out

# NETLISTS
# Fill and taps stay out of both netlists. The antenna diodes stay in, since LVS counts them and the
# extracted nets run through their pins: without them a reader of the SPEF loses every load beyond a
# diode (158 drivers in the flat timing of the top's run C26, among them that of the clock pin of u_plane_k).
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || ![llength [get_lib_cells -quiet [$master getName]]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_supply.v

# ABSTRACT
# The plane's LEF comes from its abstract script, together with its Liberty views.
if {$level ne "plane"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# PARASITICS
# The flow extracts only the nominal corner of the final database. A missing corner is extracted here
# with the flow's scaling of the kit's nominal rules (1.12 at the slow corner, 0.88 at the fast one),
# on resistance as well as capacitance. With capacitance scaled alone, the fast corner's read-back
# session gave hold of -0.030 ns on run C21, where sign-off's minimum-RC extraction gave +0.097 ns.
set sources {slow 6_final_slow.spef typ 6_final.spef fast 6_final_fast.spef}
set scales {slow 1.12 typ 1.0 fast 0.88}
set scale ""
dict for {corner source} $sources {
    if {[file exists $results/$source]} {
        file copy -force $results/$source $out/${level}_$corner.spef
        continue
    }
    if {$scale eq ""} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set scale 1.0
    }
    set factor [expr {[dict get $scales $corner] / $scale}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set scale [dict get $scales $corner]
    write_spef $out/${level}_$corner.spef
}

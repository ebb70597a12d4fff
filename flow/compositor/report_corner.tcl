# TIMING OF ONE CORNER
# Each corner is timed in a session of its own, with only its own views loaded.
set corner $::env(REPORT_CORNER)
foreach library $::env(REPORT_LIBRARIES) {
  read_liberty $library
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)] } {
  read_spef $::env(TOP_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# CLOCK ARRIVALS
# Latest rising clock arrival at the top's registers, the SRAMs' clock pins and the planes' clock pins,
# and at the planes' registers as their views state it (max_clock_tree_path on the clock pin). of the plane from its view, the mean of rise and fall
set view [open [lsearch -inline $::env(REPORT_LIBRARIES) *plane_*]]
set text [read $view]
close $view
if { ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
  $text -> internal_rise internal_fall] } {
  error "The plane view states no max_clock_tree_path on clk"
}
set internal [expr {($internal_rise + $internal_fall) / 2.0}]

proc arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

set groups [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set clock_pin ""
  if { $master == "plane" } {
    set group plane_pins
    set clock_pin [get_pins -of_objects $inst -filter "name == clk"]
  } elseif { [string match RM_IHPSG13_* $master] } {
    set group srams
    set clock_pin [get_pins -of_objects $inst -filter "name == A_CLK"]
  } elseif { [regexp {^sg13g2_s?df} $master] } {
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    set group registers_[get_name [lindex [get_property $clock_pin clocks] 0]]
  }
  if { $clock_pin == "" } {
    continue
  }
  set time [arrival $clock_pin]
  if { $time != "" } {
    dict lappend groups $group $time
  }
}
if { [dict exists $groups plane_pins] } {
  dict set groups plane_registers [lmap time [dict get $groups plane_pins] { expr {$time + $internal} }]
}

puts [format "%-20s %6s %8s %8s %8s %8s" "sinks ($corner)" count min mean max spread]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-20s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts [format "plane internal latency from the view: %.3f ns" $internal]

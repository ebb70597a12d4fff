# CLOCK
create_clock -name clk -period 8.547 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Sign-off holds scan_en low in the functional mode. The flow reads this file with scan_en free,
# so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without a driving cell on the clock, because write_timing_model
# would count it into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(PLANE_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
# The top drives every input from a link register and captures every output in one, up to about
# 600 um away, and 5.0 ns of the period are left outside the plane for that path.
# Scan ports come from the top's own pins, 2.0 ns inside them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set link_inputs [get_ports {cmd_* bt_* sd_data* wt_*}]
set_input_delay {*}$outside -max 5.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# The synchronized reset fans out over the whole plane, so the top's reset tree gets less of the period
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

set link_outputs [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -max 5.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 4.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

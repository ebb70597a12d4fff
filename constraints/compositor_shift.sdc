# CLOCKS
# The tester shifts both domains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift holds scan_en and test_mode high. That opens every clock gate and passes the reset pins
# straight to the registers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets released while it shifts, since either one would clear the chains. The
# reset pins then start no path, and in particular none into the other domain's reset synchronizer.
set_case_analysis 1 [get_ports {rst_n presetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[10]}]
set apb_outputs [get_ports {prdata* pready pslverr irq scan_out[10]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] ld_valid ld_last ld_data* src_valid src_last src_data*
    wb_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] ld_ready src_ready wb_valid wb_last wb_data* seq_done}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CROSSINGS
# The functional crossings keep their bound of one core period, without a hold check.
proc synchronizer_inputs {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[regexp {(^|[./])stage1(\$[^/]*)?/D$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no synchronizer first stage on $clock"
    }
    return $pins
}

# Gray write pointer into the clk synchronizers
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [synchronizer_inputs clk]
set_false_path -hold -from [get_clocks pclk] -to [synchronizer_inputs clk]

# Gray read pointer and event toggles into the pclk synchronizers
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [synchronizer_inputs pclk]
set_false_path -hold -from [get_clocks clk] -to [synchronizer_inputs pclk]

# Queue entries read on clk, stable whenever clk can select them
set queue_entries {}
foreach cell [all_registers -clock pclk -cells] {
    if {[regexp {g_entry\[[0-9]+\][./]entry} [get_full_name $cell]]} {
        lappend queue_entries $cell
    }
}
if {![llength $queue_entries]} {
    error "no command queue entry registers found"
}
set_max_delay 8.5 -ignore_clock_latency -from $queue_entries -to [get_clocks clk]
set_false_path -hold -from $queue_entries -to [get_clocks clk]

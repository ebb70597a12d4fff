# CLOCKS
create_clock -name clk -period 8.547 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Sign-off holds scan_en and test_mode low in the functional mode. The flow reads this file with both
# free, so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Tile load stream
set_input_delay {*}$core -max 3.4 [get_ports {ld_valid ld_last ld_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {ld_valid ld_last ld_data*}]
set_output_delay {*}$core -max 3.4 [get_ports ld_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_ready]

# Source stream
set_input_delay {*}$core -max 3.8 [get_ports {src_valid src_last src_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {src_valid src_last src_data*}]
set_output_delay {*}$core -max 3.8 [get_ports src_ready]
set_output_delay {*}$core -min 0.0 [get_ports src_ready]

# Writeback stream and sequencer
set_input_delay {*}$core -max 4.3 [get_ports wb_ready]
set_input_delay {*}$core -min 0.0 [get_ports wb_ready]
set_output_delay {*}$core -max 4.3 [get_ports {wb_valid wb_last wb_data* seq_done}]
set_output_delay {*}$core -min 0.0 [get_ports {wb_valid wb_last wb_data* seq_done}]

# APB
set_input_delay {*}$apb -max 8.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 8.0 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr irq}]

# Scan, chain 10 on pclk
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 2.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[10]}]

# scan_en and test_mode also reach pclk registers in the flow, where they are free. They are held
# constant wherever a pclk register uses them, so no path from them to pclk is timed.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# PASS WEIGHTS
# A pass copies its luminosity weights when it starts, and no word enters the luminosity lanes in the
# next clock, so the lanes' pair registers, the only registers that the weights reach, have two clocks
# from them. An assertion in the luminosity unit checks this in every bench run. With one clock they
# missed by 1.12 ns at global route in run C20, from the pass clock gate's late branch.
set pass_weights {}
foreach cell [all_registers -clock clk -cells] {
    if {[regexp {^u_sequencer[./]pass_weights\[[0-9]+\]} [get_full_name $cell]]} {
        lappend pass_weights $cell
    }
}
if {[llength $pass_weights] != 32} {
    error "[llength $pass_weights] pass weight registers found, 32 expected"
}
set_multicycle_path -setup 2 -from $pass_weights -to [get_clocks clk]
set_multicycle_path -hold 1 -from $pass_weights -to [get_clocks clk]

# CROSSINGS
# Every crossing and both reset pins keep a bound of one core period, without a hold check.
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

# Gray write pointer into the clk synchronizers, and presetn seen on clk
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [synchronizer_inputs clk]
set_false_path -hold -from [get_clocks pclk] -to [synchronizer_inputs clk]

# Gray read pointer and event toggles into the pclk synchronizers
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [synchronizer_inputs pclk]
set_false_path -hold -from [get_clocks clk] -to [synchronizer_inputs pclk]

# Queue entries read on clk. An entry loads at the same pclk edge as its Gray write pointer, and the
# core selects it only once that pointer has passed both synchronizer stages and write_seen, at least
# three clk edges later, so the entry is stable whenever clk can select it.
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

# Reset pins, asynchronous and seen in each domain through a synchronizer. Each counts from its own
# clock, so that the timer has an arrival to bound.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

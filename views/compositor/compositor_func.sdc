# make handoff writes this view, and make handoff-views copies it into views/
###############################################################################
# Created by write_sdc
###############################################################################
current_design compositor
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.547000 [get_ports {clk}]
set_clock_uncertainty -setup 0.250000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name pclk -period 20.000000 [get_ports {pclk}]
set_clock_uncertainty -setup 0.250000 pclk
set_clock_uncertainty -hold 0.050000 pclk
set_propagated_clock [get_clocks {pclk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[0]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[100]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[100]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[101]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[101]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[102]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[102]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[103]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[103]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[104]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[104]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[105]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[105]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[106]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[106]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[107]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[107]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[108]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[108]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[109]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[109]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[10]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[110]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[110]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[111]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[111]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[112]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[112]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[113]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[113]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[114]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[114]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[115]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[115]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[116]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[116]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[117]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[117]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[118]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[118]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[119]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[119]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[11]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[11]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[120]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[120]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[121]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[121]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[122]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[122]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[123]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[123]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[124]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[124]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[125]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[125]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[126]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[126]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[127]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[127]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[128]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[128]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[129]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[129]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[12]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[12]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[130]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[130]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[131]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[131]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[132]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[132]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[133]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[133]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[134]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[134]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[135]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[135]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[136]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[136]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[137]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[137]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[138]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[138]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[139]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[139]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[13]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[13]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[140]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[140]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[141]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[141]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[142]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[142]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[143]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[143]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[144]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[144]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[145]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[145]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[146]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[146]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[147]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[147]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[148]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[148]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[149]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[149]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[14]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[14]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[150]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[150]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[151]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[151]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[152]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[152]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[153]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[153]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[154]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[154]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[155]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[155]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[156]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[156]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[157]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[157]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[158]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[158]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[159]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[159]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[15]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[15]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[160]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[160]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[161]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[161]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[162]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[162]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[163]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[163]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[164]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[164]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[165]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[165]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[166]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[166]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[167]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[167]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[168]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[168]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[169]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[169]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[16]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[16]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[170]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[170]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[171]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[171]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[172]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[172]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[173]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[173]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[174]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[174]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[175]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[175]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[176]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[176]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[177]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[177]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[178]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[178]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[179]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[179]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[17]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[17]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[180]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[180]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[181]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[181]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[182]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[182]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[183]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[183]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[184]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[184]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[185]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[185]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[186]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[186]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[187]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[187]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[188]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[188]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[189]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[189]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[18]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[18]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[190]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[190]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[191]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[191]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[192]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[192]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[193]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[193]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[194]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[194]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[195]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[195]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[196]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[196]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[197]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[197]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[198]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[198]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[199]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[199]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[19]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[19]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[1]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[200]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[200]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[201]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[201]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[202]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[202]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[203]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[203]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[204]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[204]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[205]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[205]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[206]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[206]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[207]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[207]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[208]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[208]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[209]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[209]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[20]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[20]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[210]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[210]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[211]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[211]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[212]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[212]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[213]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[213]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[214]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[214]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[215]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[215]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[216]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[216]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[217]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[217]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[218]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[218]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[219]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[219]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[21]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[21]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[220]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[220]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[221]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[221]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[222]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[222]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[223]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[223]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[224]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[224]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[225]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[225]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[226]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[226]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[227]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[227]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[228]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[228]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[229]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[229]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[22]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[22]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[230]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[230]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[231]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[231]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[232]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[232]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[233]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[233]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[234]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[234]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[235]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[235]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[236]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[236]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[237]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[237]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[238]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[238]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[239]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[239]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[23]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[240]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[240]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[241]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[241]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[242]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[242]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[243]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[243]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[244]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[244]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[245]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[245]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[246]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[246]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[247]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[247]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[248]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[248]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[249]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[249]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[24]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[24]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[250]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[250]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[251]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[251]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[252]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[252]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[253]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[253]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[254]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[254]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[255]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[255]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[25]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[25]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[26]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[26]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[27]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[27]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[28]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[28]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[29]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[29]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[2]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[30]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[30]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[31]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[31]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[32]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[32]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[33]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[33]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[34]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[34]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[35]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[35]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[36]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[36]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[37]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[37]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[38]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[38]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[39]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[39]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[3]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[40]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[40]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[41]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[41]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[42]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[42]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[43]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[43]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[44]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[44]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[45]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[45]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[46]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[46]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[47]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[47]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[48]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[48]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[49]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[49]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[4]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[50]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[50]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[51]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[51]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[52]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[52]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[53]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[53]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[54]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[54]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[55]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[55]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[56]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[56]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[57]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[57]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[58]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[58]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[59]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[59]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[5]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[60]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[60]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[61]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[61]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[62]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[62]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[63]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[63]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[64]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[64]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[65]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[65]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[66]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[66]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[67]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[67]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[68]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[68]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[69]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[69]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[6]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[70]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[70]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[71]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[71]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[72]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[72]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[73]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[73]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[74]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[74]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[75]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[75]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[76]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[76]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[77]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[77]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[78]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[78]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[79]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[79]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[7]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[80]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[80]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[81]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[81]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[82]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[82]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[83]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[83]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[84]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[84]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[85]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[85]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[86]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[86]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[87]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[87]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[88]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[88]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[89]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[89]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[8]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[90]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[90]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[91]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[91]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[92]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[92]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[93]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[93]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[94]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[94]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[95]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[95]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[96]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[96]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[97]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[97]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[98]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[98]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[99]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[99]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[9]}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_data[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_last}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_last}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_valid}]
set_input_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_valid}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[0]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[0]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[10]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[10]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[11]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[11]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[1]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[1]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[2]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[2]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[3]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[3]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[4]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[4]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[5]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[5]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[6]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[6]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[7]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[7]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[8]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[8]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[9]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {paddr[9]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {penable}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {penable}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -add_delay [get_ports {presetn}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {psel}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {psel}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[0]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[0]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[10]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[10]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[11]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[11]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[12]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[12]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[13]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[13]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[14]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[14]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[15]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[15]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[16]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[16]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[17]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[17]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[18]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[18]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[19]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[19]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[1]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[1]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[20]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[20]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[21]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[21]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[22]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[22]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[23]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[23]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[24]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[24]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[25]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[25]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[26]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[26]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[27]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[27]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[28]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[28]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[29]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[29]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[2]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[2]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[30]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[30]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[31]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[31]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[3]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[3]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[4]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[4]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[5]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[5]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[6]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[6]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[7]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[7]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[8]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[8]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[9]}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwdata[9]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwrite}]
set_input_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pwrite}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 2.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[0]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[100]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[100]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[101]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[101]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[102]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[102]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[103]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[103]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[104]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[104]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[105]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[105]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[106]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[106]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[107]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[107]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[108]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[108]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[109]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[109]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[10]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[110]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[110]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[111]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[111]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[112]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[112]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[113]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[113]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[114]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[114]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[115]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[115]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[116]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[116]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[117]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[117]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[118]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[118]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[119]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[119]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[11]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[11]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[120]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[120]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[121]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[121]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[122]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[122]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[123]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[123]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[124]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[124]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[125]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[125]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[126]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[126]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[127]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[127]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[128]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[128]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[129]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[129]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[12]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[12]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[130]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[130]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[131]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[131]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[132]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[132]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[133]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[133]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[134]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[134]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[135]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[135]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[136]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[136]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[137]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[137]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[138]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[138]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[139]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[139]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[13]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[13]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[140]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[140]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[141]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[141]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[142]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[142]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[143]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[143]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[144]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[144]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[145]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[145]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[146]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[146]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[147]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[147]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[148]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[148]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[149]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[149]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[14]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[14]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[150]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[150]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[151]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[151]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[152]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[152]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[153]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[153]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[154]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[154]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[155]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[155]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[156]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[156]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[157]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[157]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[158]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[158]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[159]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[159]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[15]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[15]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[16]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[16]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[17]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[17]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[18]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[18]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[19]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[19]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[1]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[20]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[20]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[21]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[21]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[22]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[22]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[23]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[24]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[24]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[25]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[25]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[26]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[26]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[27]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[27]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[28]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[28]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[29]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[29]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[2]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[30]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[30]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[31]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[31]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[32]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[32]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[33]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[33]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[34]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[34]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[35]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[35]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[36]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[36]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[37]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[37]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[38]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[38]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[39]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[39]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[3]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[40]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[40]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[41]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[41]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[42]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[42]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[43]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[43]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[44]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[44]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[45]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[45]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[46]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[46]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[47]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[47]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[48]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[48]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[49]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[49]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[4]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[50]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[50]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[51]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[51]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[52]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[52]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[53]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[53]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[54]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[54]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[55]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[55]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[56]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[56]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[57]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[57]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[58]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[58]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[59]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[59]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[5]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[60]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[60]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[61]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[61]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[62]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[62]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[63]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[63]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[64]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[64]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[65]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[65]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[66]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[66]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[67]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[67]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[68]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[68]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[69]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[69]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[6]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[70]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[70]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[71]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[71]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[72]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[72]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[73]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[73]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[74]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[74]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[75]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[75]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[76]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[76]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[77]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[77]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[78]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[78]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[79]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[79]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[7]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[80]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[80]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[81]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[81]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[82]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[82]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[83]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[83]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[84]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[84]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[85]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[85]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[86]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[86]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[87]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[87]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[88]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[88]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[89]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[89]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[8]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[90]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[90]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[91]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[91]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[92]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[92]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[93]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[93]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[94]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[94]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[95]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[95]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[96]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[96]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[97]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[97]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[98]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[98]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[99]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[99]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[9]}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_data[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_last}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_last}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_valid}]
set_input_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_valid}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_ready}]
set_input_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_ready}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {irq}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_ready}]
set_output_delay 3.400000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {ld_ready}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[0]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[0]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[10]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[10]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[11]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[11]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[12]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[12]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[13]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[13]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[14]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[14]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[15]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[15]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[16]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[16]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[17]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[17]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[18]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[18]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[19]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[19]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[1]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[1]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[20]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[20]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[21]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[21]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[22]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[22]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[23]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[23]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[24]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[24]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[25]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[25]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[26]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[26]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[27]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[27]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[28]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[28]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[29]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[29]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[2]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[2]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[30]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[30]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[31]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[31]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[3]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[3]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[4]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[4]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[5]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[5]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[6]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[6]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[7]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[7]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[8]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[8]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[9]}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {prdata[9]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pready}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pready}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pslverr}]
set_output_delay 8.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {pslverr}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.000000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 2.000000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {seq_done}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {seq_done}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_ready}]
set_output_delay 3.800000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {src_ready}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[0]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[100]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[100]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[101]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[101]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[102]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[102]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[103]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[103]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[104]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[104]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[105]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[105]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[106]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[106]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[107]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[107]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[108]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[108]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[109]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[109]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[10]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[10]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[110]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[110]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[111]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[111]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[112]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[112]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[113]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[113]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[114]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[114]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[115]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[115]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[116]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[116]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[117]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[117]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[118]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[118]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[119]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[119]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[11]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[11]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[120]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[120]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[121]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[121]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[122]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[122]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[123]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[123]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[124]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[124]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[125]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[125]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[126]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[126]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[127]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[127]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[128]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[128]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[129]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[129]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[12]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[12]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[130]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[130]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[131]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[131]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[132]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[132]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[133]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[133]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[134]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[134]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[135]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[135]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[136]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[136]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[137]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[137]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[138]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[138]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[139]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[139]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[13]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[13]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[140]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[140]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[141]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[141]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[142]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[142]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[143]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[143]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[144]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[144]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[145]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[145]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[146]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[146]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[147]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[147]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[148]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[148]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[149]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[149]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[14]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[14]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[150]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[150]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[151]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[151]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[152]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[152]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[153]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[153]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[154]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[154]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[155]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[155]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[156]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[156]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[157]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[157]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[158]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[158]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[159]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[159]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[15]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[15]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[160]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[160]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[161]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[161]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[162]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[162]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[163]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[163]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[164]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[164]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[165]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[165]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[166]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[166]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[167]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[167]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[168]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[168]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[169]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[169]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[16]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[16]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[170]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[170]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[171]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[171]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[172]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[172]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[173]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[173]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[174]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[174]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[175]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[175]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[176]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[176]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[177]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[177]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[178]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[178]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[179]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[179]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[17]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[17]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[180]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[180]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[181]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[181]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[182]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[182]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[183]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[183]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[184]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[184]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[185]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[185]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[186]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[186]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[187]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[187]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[188]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[188]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[189]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[189]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[18]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[18]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[190]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[190]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[191]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[191]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[192]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[192]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[193]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[193]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[194]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[194]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[195]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[195]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[196]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[196]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[197]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[197]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[198]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[198]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[199]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[199]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[19]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[19]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[1]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[200]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[200]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[201]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[201]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[202]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[202]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[203]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[203]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[204]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[204]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[205]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[205]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[206]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[206]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[207]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[207]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[208]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[208]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[209]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[209]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[20]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[20]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[210]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[210]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[211]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[211]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[212]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[212]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[213]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[213]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[214]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[214]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[215]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[215]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[216]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[216]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[217]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[217]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[218]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[218]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[219]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[219]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[21]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[21]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[220]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[220]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[221]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[221]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[222]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[222]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[223]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[223]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[224]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[224]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[225]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[225]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[226]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[226]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[227]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[227]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[228]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[228]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[229]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[229]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[22]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[22]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[230]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[230]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[231]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[231]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[232]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[232]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[233]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[233]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[234]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[234]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[235]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[235]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[236]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[236]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[237]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[237]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[238]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[238]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[239]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[239]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[23]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[23]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[240]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[240]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[241]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[241]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[242]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[242]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[243]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[243]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[244]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[244]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[245]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[245]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[246]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[246]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[247]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[247]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[248]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[248]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[249]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[249]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[24]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[24]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[250]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[250]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[251]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[251]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[252]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[252]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[253]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[253]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[254]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[254]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[255]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[255]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[25]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[25]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[26]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[26]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[27]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[27]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[28]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[28]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[29]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[29]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[2]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[30]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[30]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[31]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[31]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[32]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[32]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[33]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[33]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[34]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[34]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[35]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[35]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[36]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[36]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[37]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[37]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[38]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[38]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[39]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[39]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[3]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[40]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[40]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[41]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[41]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[42]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[42]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[43]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[43]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[44]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[44]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[45]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[45]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[46]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[46]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[47]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[47]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[48]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[48]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[49]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[49]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[4]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[50]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[50]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[51]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[51]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[52]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[52]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[53]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[53]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[54]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[54]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[55]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[55]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[56]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[56]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[57]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[57]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[58]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[58]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[59]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[59]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[5]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[60]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[60]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[61]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[61]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[62]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[62]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[63]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[63]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[64]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[64]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[65]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[65]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[66]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[66]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[67]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[67]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[68]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[68]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[69]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[69]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[6]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[6]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[70]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[70]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[71]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[71]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[72]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[72]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[73]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[73]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[74]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[74]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[75]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[75]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[76]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[76]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[77]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[77]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[78]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[78]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[79]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[79]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[7]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[7]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[80]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[80]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[81]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[81]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[82]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[82]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[83]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[83]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[84]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[84]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[85]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[85]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[86]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[86]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[87]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[87]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[88]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[88]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[89]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[89]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[8]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[8]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[90]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[90]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[91]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[91]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[92]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[92]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[93]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[93]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[94]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[94]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[95]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[95]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[96]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[96]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[97]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[97]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[98]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[98]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[99]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[99]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[9]}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_data[9]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_last}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_last}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_valid}]
set_output_delay 4.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_link_m.wt_alpha_b[2]$_DFF_P_/CLK}] [get_ports {wb_valid}]
set_multicycle_path -hold\
    -from [list [get_cells {u_sequencer.pass_weights[0]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[10]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[11]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[12]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[13]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[14]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[15]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[16]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[17]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[18]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[19]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[1]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[20]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[21]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[22]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[23]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[24]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[25]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[26]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[27]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[28]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[29]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[2]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[30]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[31]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[3]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[4]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[5]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[6]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[7]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[8]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[9]$_DFF_P_}]]\
    -to [get_clocks {clk}] 1
set_multicycle_path -setup\
    -from [list [get_cells {u_sequencer.pass_weights[0]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[10]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[11]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[12]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[13]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[14]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[15]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[16]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[17]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[18]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[19]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[1]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[20]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[21]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[22]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[23]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[24]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[25]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[26]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[27]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[28]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[29]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[2]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[30]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[31]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[3]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[4]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[5]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[6]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[7]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[8]$_DFF_P_}]\
           [get_cells {u_sequencer.pass_weights[9]$_DFF_P_}]]\
    -to [get_clocks {clk}] 2
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_host_interface.u_queue.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {clk}] 8.500000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_apb_reset_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_cmd_error_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_core_reset_sync.stage1$_DFF_PN1_/D}]\
           [get_pins {u_host_interface.u_done_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[0].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[1].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[2].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[3].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[4].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_stream_error_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]] 8.500000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pclk}]\
    -to [list [get_pins {u_core_reset_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_host_interface.u_apb_reset_sync.stage1$_DFF_PN1_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[0].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[1].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[2].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[3].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[4].u_sync.stage1$_DFF_PN0_/D}]] 8.500000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]] 8.500000
set_false_path -hold\
    -from [list [get_cells {u_host_interface.u_queue.g_entry[0].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[0].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[10].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[11].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[12].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[13].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[14].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[15].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[1].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[2].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[3].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[4].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[5].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[6].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[7].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[8].entry[9]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[0]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[10]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[11]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[12]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[13]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[14]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[15]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[16]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[17]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[18]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[19]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[1]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[20]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[21]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[22]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[23]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[24]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[25]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[26]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[27]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[28]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[29]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[2]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[30]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[31]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[32]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[33]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[34]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[3]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[4]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[5]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[6]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[7]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[8]$_DFF_P_}]\
           [get_cells {u_host_interface.u_queue.g_entry[9].entry[9]$_DFF_P_}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_apb_reset_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_cmd_error_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_core_reset_sync.stage1$_DFF_PN1_/D}]\
           [get_pins {u_host_interface.u_done_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[0].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[1].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[2].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[3].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_read_sync[4].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_stream_error_crossing.u_toggle_sync.stage1$_DFF_PN0_/D}]]
set_false_path -hold\
    -from [get_clocks {pclk}]\
    -to [list [get_pins {u_core_reset_sync.stage1$_DFF_P_/D}]\
           [get_pins {u_host_interface.u_apb_reset_sync.stage1$_DFF_PN1_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[0].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[1].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[2].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[3].u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_host_interface.u_queue.g_write_sync[4].u_sync.stage1$_DFF_PN0_/D}]]
set_false_path -hold\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.015000 [get_ports {irq}]
set_load -pin_load 0.015000 [get_ports {ld_ready}]
set_load -pin_load 0.015000 [get_ports {pready}]
set_load -pin_load 0.015000 [get_ports {pslverr}]
set_load -pin_load 0.015000 [get_ports {seq_done}]
set_load -pin_load 0.015000 [get_ports {src_ready}]
set_load -pin_load 0.015000 [get_ports {wb_last}]
set_load -pin_load 0.015000 [get_ports {wb_valid}]
set_load -pin_load 0.015000 [get_ports {prdata[31]}]
set_load -pin_load 0.015000 [get_ports {prdata[30]}]
set_load -pin_load 0.015000 [get_ports {prdata[29]}]
set_load -pin_load 0.015000 [get_ports {prdata[28]}]
set_load -pin_load 0.015000 [get_ports {prdata[27]}]
set_load -pin_load 0.015000 [get_ports {prdata[26]}]
set_load -pin_load 0.015000 [get_ports {prdata[25]}]
set_load -pin_load 0.015000 [get_ports {prdata[24]}]
set_load -pin_load 0.015000 [get_ports {prdata[23]}]
set_load -pin_load 0.015000 [get_ports {prdata[22]}]
set_load -pin_load 0.015000 [get_ports {prdata[21]}]
set_load -pin_load 0.015000 [get_ports {prdata[20]}]
set_load -pin_load 0.015000 [get_ports {prdata[19]}]
set_load -pin_load 0.015000 [get_ports {prdata[18]}]
set_load -pin_load 0.015000 [get_ports {prdata[17]}]
set_load -pin_load 0.015000 [get_ports {prdata[16]}]
set_load -pin_load 0.015000 [get_ports {prdata[15]}]
set_load -pin_load 0.015000 [get_ports {prdata[14]}]
set_load -pin_load 0.015000 [get_ports {prdata[13]}]
set_load -pin_load 0.015000 [get_ports {prdata[12]}]
set_load -pin_load 0.015000 [get_ports {prdata[11]}]
set_load -pin_load 0.015000 [get_ports {prdata[10]}]
set_load -pin_load 0.015000 [get_ports {prdata[9]}]
set_load -pin_load 0.015000 [get_ports {prdata[8]}]
set_load -pin_load 0.015000 [get_ports {prdata[7]}]
set_load -pin_load 0.015000 [get_ports {prdata[6]}]
set_load -pin_load 0.015000 [get_ports {prdata[5]}]
set_load -pin_load 0.015000 [get_ports {prdata[4]}]
set_load -pin_load 0.015000 [get_ports {prdata[3]}]
set_load -pin_load 0.015000 [get_ports {prdata[2]}]
set_load -pin_load 0.015000 [get_ports {prdata[1]}]
set_load -pin_load 0.015000 [get_ports {prdata[0]}]
set_load -pin_load 0.015000 [get_ports {scan_out[10]}]
set_load -pin_load 0.015000 [get_ports {scan_out[9]}]
set_load -pin_load 0.015000 [get_ports {scan_out[8]}]
set_load -pin_load 0.015000 [get_ports {scan_out[7]}]
set_load -pin_load 0.015000 [get_ports {scan_out[6]}]
set_load -pin_load 0.015000 [get_ports {scan_out[5]}]
set_load -pin_load 0.015000 [get_ports {scan_out[4]}]
set_load -pin_load 0.015000 [get_ports {scan_out[3]}]
set_load -pin_load 0.015000 [get_ports {scan_out[2]}]
set_load -pin_load 0.015000 [get_ports {scan_out[1]}]
set_load -pin_load 0.015000 [get_ports {scan_out[0]}]
set_load -pin_load 0.015000 [get_ports {wb_data[255]}]
set_load -pin_load 0.015000 [get_ports {wb_data[254]}]
set_load -pin_load 0.015000 [get_ports {wb_data[253]}]
set_load -pin_load 0.015000 [get_ports {wb_data[252]}]
set_load -pin_load 0.015000 [get_ports {wb_data[251]}]
set_load -pin_load 0.015000 [get_ports {wb_data[250]}]
set_load -pin_load 0.015000 [get_ports {wb_data[249]}]
set_load -pin_load 0.015000 [get_ports {wb_data[248]}]
set_load -pin_load 0.015000 [get_ports {wb_data[247]}]
set_load -pin_load 0.015000 [get_ports {wb_data[246]}]
set_load -pin_load 0.015000 [get_ports {wb_data[245]}]
set_load -pin_load 0.015000 [get_ports {wb_data[244]}]
set_load -pin_load 0.015000 [get_ports {wb_data[243]}]
set_load -pin_load 0.015000 [get_ports {wb_data[242]}]
set_load -pin_load 0.015000 [get_ports {wb_data[241]}]
set_load -pin_load 0.015000 [get_ports {wb_data[240]}]
set_load -pin_load 0.015000 [get_ports {wb_data[239]}]
set_load -pin_load 0.015000 [get_ports {wb_data[238]}]
set_load -pin_load 0.015000 [get_ports {wb_data[237]}]
set_load -pin_load 0.015000 [get_ports {wb_data[236]}]
set_load -pin_load 0.015000 [get_ports {wb_data[235]}]
set_load -pin_load 0.015000 [get_ports {wb_data[234]}]
set_load -pin_load 0.015000 [get_ports {wb_data[233]}]
set_load -pin_load 0.015000 [get_ports {wb_data[232]}]
set_load -pin_load 0.015000 [get_ports {wb_data[231]}]
set_load -pin_load 0.015000 [get_ports {wb_data[230]}]
set_load -pin_load 0.015000 [get_ports {wb_data[229]}]
set_load -pin_load 0.015000 [get_ports {wb_data[228]}]
set_load -pin_load 0.015000 [get_ports {wb_data[227]}]
set_load -pin_load 0.015000 [get_ports {wb_data[226]}]
set_load -pin_load 0.015000 [get_ports {wb_data[225]}]
set_load -pin_load 0.015000 [get_ports {wb_data[224]}]
set_load -pin_load 0.015000 [get_ports {wb_data[223]}]
set_load -pin_load 0.015000 [get_ports {wb_data[222]}]
set_load -pin_load 0.015000 [get_ports {wb_data[221]}]
set_load -pin_load 0.015000 [get_ports {wb_data[220]}]
set_load -pin_load 0.015000 [get_ports {wb_data[219]}]
set_load -pin_load 0.015000 [get_ports {wb_data[218]}]
set_load -pin_load 0.015000 [get_ports {wb_data[217]}]
set_load -pin_load 0.015000 [get_ports {wb_data[216]}]
set_load -pin_load 0.015000 [get_ports {wb_data[215]}]
set_load -pin_load 0.015000 [get_ports {wb_data[214]}]
set_load -pin_load 0.015000 [get_ports {wb_data[213]}]
set_load -pin_load 0.015000 [get_ports {wb_data[212]}]
set_load -pin_load 0.015000 [get_ports {wb_data[211]}]
set_load -pin_load 0.015000 [get_ports {wb_data[210]}]
set_load -pin_load 0.015000 [get_ports {wb_data[209]}]
set_load -pin_load 0.015000 [get_ports {wb_data[208]}]
set_load -pin_load 0.015000 [get_ports {wb_data[207]}]
set_load -pin_load 0.015000 [get_ports {wb_data[206]}]
set_load -pin_load 0.015000 [get_ports {wb_data[205]}]
set_load -pin_load 0.015000 [get_ports {wb_data[204]}]
set_load -pin_load 0.015000 [get_ports {wb_data[203]}]
set_load -pin_load 0.015000 [get_ports {wb_data[202]}]
set_load -pin_load 0.015000 [get_ports {wb_data[201]}]
set_load -pin_load 0.015000 [get_ports {wb_data[200]}]
set_load -pin_load 0.015000 [get_ports {wb_data[199]}]
set_load -pin_load 0.015000 [get_ports {wb_data[198]}]
set_load -pin_load 0.015000 [get_ports {wb_data[197]}]
set_load -pin_load 0.015000 [get_ports {wb_data[196]}]
set_load -pin_load 0.015000 [get_ports {wb_data[195]}]
set_load -pin_load 0.015000 [get_ports {wb_data[194]}]
set_load -pin_load 0.015000 [get_ports {wb_data[193]}]
set_load -pin_load 0.015000 [get_ports {wb_data[192]}]
set_load -pin_load 0.015000 [get_ports {wb_data[191]}]
set_load -pin_load 0.015000 [get_ports {wb_data[190]}]
set_load -pin_load 0.015000 [get_ports {wb_data[189]}]
set_load -pin_load 0.015000 [get_ports {wb_data[188]}]
set_load -pin_load 0.015000 [get_ports {wb_data[187]}]
set_load -pin_load 0.015000 [get_ports {wb_data[186]}]
set_load -pin_load 0.015000 [get_ports {wb_data[185]}]
set_load -pin_load 0.015000 [get_ports {wb_data[184]}]
set_load -pin_load 0.015000 [get_ports {wb_data[183]}]
set_load -pin_load 0.015000 [get_ports {wb_data[182]}]
set_load -pin_load 0.015000 [get_ports {wb_data[181]}]
set_load -pin_load 0.015000 [get_ports {wb_data[180]}]
set_load -pin_load 0.015000 [get_ports {wb_data[179]}]
set_load -pin_load 0.015000 [get_ports {wb_data[178]}]
set_load -pin_load 0.015000 [get_ports {wb_data[177]}]
set_load -pin_load 0.015000 [get_ports {wb_data[176]}]
set_load -pin_load 0.015000 [get_ports {wb_data[175]}]
set_load -pin_load 0.015000 [get_ports {wb_data[174]}]
set_load -pin_load 0.015000 [get_ports {wb_data[173]}]
set_load -pin_load 0.015000 [get_ports {wb_data[172]}]
set_load -pin_load 0.015000 [get_ports {wb_data[171]}]
set_load -pin_load 0.015000 [get_ports {wb_data[170]}]
set_load -pin_load 0.015000 [get_ports {wb_data[169]}]
set_load -pin_load 0.015000 [get_ports {wb_data[168]}]
set_load -pin_load 0.015000 [get_ports {wb_data[167]}]
set_load -pin_load 0.015000 [get_ports {wb_data[166]}]
set_load -pin_load 0.015000 [get_ports {wb_data[165]}]
set_load -pin_load 0.015000 [get_ports {wb_data[164]}]
set_load -pin_load 0.015000 [get_ports {wb_data[163]}]
set_load -pin_load 0.015000 [get_ports {wb_data[162]}]
set_load -pin_load 0.015000 [get_ports {wb_data[161]}]
set_load -pin_load 0.015000 [get_ports {wb_data[160]}]
set_load -pin_load 0.015000 [get_ports {wb_data[159]}]
set_load -pin_load 0.015000 [get_ports {wb_data[158]}]
set_load -pin_load 0.015000 [get_ports {wb_data[157]}]
set_load -pin_load 0.015000 [get_ports {wb_data[156]}]
set_load -pin_load 0.015000 [get_ports {wb_data[155]}]
set_load -pin_load 0.015000 [get_ports {wb_data[154]}]
set_load -pin_load 0.015000 [get_ports {wb_data[153]}]
set_load -pin_load 0.015000 [get_ports {wb_data[152]}]
set_load -pin_load 0.015000 [get_ports {wb_data[151]}]
set_load -pin_load 0.015000 [get_ports {wb_data[150]}]
set_load -pin_load 0.015000 [get_ports {wb_data[149]}]
set_load -pin_load 0.015000 [get_ports {wb_data[148]}]
set_load -pin_load 0.015000 [get_ports {wb_data[147]}]
set_load -pin_load 0.015000 [get_ports {wb_data[146]}]
set_load -pin_load 0.015000 [get_ports {wb_data[145]}]
set_load -pin_load 0.015000 [get_ports {wb_data[144]}]
set_load -pin_load 0.015000 [get_ports {wb_data[143]}]
set_load -pin_load 0.015000 [get_ports {wb_data[142]}]
set_load -pin_load 0.015000 [get_ports {wb_data[141]}]
set_load -pin_load 0.015000 [get_ports {wb_data[140]}]
set_load -pin_load 0.015000 [get_ports {wb_data[139]}]
set_load -pin_load 0.015000 [get_ports {wb_data[138]}]
set_load -pin_load 0.015000 [get_ports {wb_data[137]}]
set_load -pin_load 0.015000 [get_ports {wb_data[136]}]
set_load -pin_load 0.015000 [get_ports {wb_data[135]}]
set_load -pin_load 0.015000 [get_ports {wb_data[134]}]
set_load -pin_load 0.015000 [get_ports {wb_data[133]}]
set_load -pin_load 0.015000 [get_ports {wb_data[132]}]
set_load -pin_load 0.015000 [get_ports {wb_data[131]}]
set_load -pin_load 0.015000 [get_ports {wb_data[130]}]
set_load -pin_load 0.015000 [get_ports {wb_data[129]}]
set_load -pin_load 0.015000 [get_ports {wb_data[128]}]
set_load -pin_load 0.015000 [get_ports {wb_data[127]}]
set_load -pin_load 0.015000 [get_ports {wb_data[126]}]
set_load -pin_load 0.015000 [get_ports {wb_data[125]}]
set_load -pin_load 0.015000 [get_ports {wb_data[124]}]
set_load -pin_load 0.015000 [get_ports {wb_data[123]}]
set_load -pin_load 0.015000 [get_ports {wb_data[122]}]
set_load -pin_load 0.015000 [get_ports {wb_data[121]}]
set_load -pin_load 0.015000 [get_ports {wb_data[120]}]
set_load -pin_load 0.015000 [get_ports {wb_data[119]}]
set_load -pin_load 0.015000 [get_ports {wb_data[118]}]
set_load -pin_load 0.015000 [get_ports {wb_data[117]}]
set_load -pin_load 0.015000 [get_ports {wb_data[116]}]
set_load -pin_load 0.015000 [get_ports {wb_data[115]}]
set_load -pin_load 0.015000 [get_ports {wb_data[114]}]
set_load -pin_load 0.015000 [get_ports {wb_data[113]}]
set_load -pin_load 0.015000 [get_ports {wb_data[112]}]
set_load -pin_load 0.015000 [get_ports {wb_data[111]}]
set_load -pin_load 0.015000 [get_ports {wb_data[110]}]
set_load -pin_load 0.015000 [get_ports {wb_data[109]}]
set_load -pin_load 0.015000 [get_ports {wb_data[108]}]
set_load -pin_load 0.015000 [get_ports {wb_data[107]}]
set_load -pin_load 0.015000 [get_ports {wb_data[106]}]
set_load -pin_load 0.015000 [get_ports {wb_data[105]}]
set_load -pin_load 0.015000 [get_ports {wb_data[104]}]
set_load -pin_load 0.015000 [get_ports {wb_data[103]}]
set_load -pin_load 0.015000 [get_ports {wb_data[102]}]
set_load -pin_load 0.015000 [get_ports {wb_data[101]}]
set_load -pin_load 0.015000 [get_ports {wb_data[100]}]
set_load -pin_load 0.015000 [get_ports {wb_data[99]}]
set_load -pin_load 0.015000 [get_ports {wb_data[98]}]
set_load -pin_load 0.015000 [get_ports {wb_data[97]}]
set_load -pin_load 0.015000 [get_ports {wb_data[96]}]
set_load -pin_load 0.015000 [get_ports {wb_data[95]}]
set_load -pin_load 0.015000 [get_ports {wb_data[94]}]
set_load -pin_load 0.015000 [get_ports {wb_data[93]}]
set_load -pin_load 0.015000 [get_ports {wb_data[92]}]
set_load -pin_load 0.015000 [get_ports {wb_data[91]}]
set_load -pin_load 0.015000 [get_ports {wb_data[90]}]
set_load -pin_load 0.015000 [get_ports {wb_data[89]}]
set_load -pin_load 0.015000 [get_ports {wb_data[88]}]
set_load -pin_load 0.015000 [get_ports {wb_data[87]}]
set_load -pin_load 0.015000 [get_ports {wb_data[86]}]
set_load -pin_load 0.015000 [get_ports {wb_data[85]}]
set_load -pin_load 0.015000 [get_ports {wb_data[84]}]
set_load -pin_load 0.015000 [get_ports {wb_data[83]}]
set_load -pin_load 0.015000 [get_ports {wb_data[82]}]
set_load -pin_load 0.015000 [get_ports {wb_data[81]}]
set_load -pin_load 0.015000 [get_ports {wb_data[80]}]
set_load -pin_load 0.015000 [get_ports {wb_data[79]}]
set_load -pin_load 0.015000 [get_ports {wb_data[78]}]
set_load -pin_load 0.015000 [get_ports {wb_data[77]}]
set_load -pin_load 0.015000 [get_ports {wb_data[76]}]
set_load -pin_load 0.015000 [get_ports {wb_data[75]}]
set_load -pin_load 0.015000 [get_ports {wb_data[74]}]
set_load -pin_load 0.015000 [get_ports {wb_data[73]}]
set_load -pin_load 0.015000 [get_ports {wb_data[72]}]
set_load -pin_load 0.015000 [get_ports {wb_data[71]}]
set_load -pin_load 0.015000 [get_ports {wb_data[70]}]
set_load -pin_load 0.015000 [get_ports {wb_data[69]}]
set_load -pin_load 0.015000 [get_ports {wb_data[68]}]
set_load -pin_load 0.015000 [get_ports {wb_data[67]}]
set_load -pin_load 0.015000 [get_ports {wb_data[66]}]
set_load -pin_load 0.015000 [get_ports {wb_data[65]}]
set_load -pin_load 0.015000 [get_ports {wb_data[64]}]
set_load -pin_load 0.015000 [get_ports {wb_data[63]}]
set_load -pin_load 0.015000 [get_ports {wb_data[62]}]
set_load -pin_load 0.015000 [get_ports {wb_data[61]}]
set_load -pin_load 0.015000 [get_ports {wb_data[60]}]
set_load -pin_load 0.015000 [get_ports {wb_data[59]}]
set_load -pin_load 0.015000 [get_ports {wb_data[58]}]
set_load -pin_load 0.015000 [get_ports {wb_data[57]}]
set_load -pin_load 0.015000 [get_ports {wb_data[56]}]
set_load -pin_load 0.015000 [get_ports {wb_data[55]}]
set_load -pin_load 0.015000 [get_ports {wb_data[54]}]
set_load -pin_load 0.015000 [get_ports {wb_data[53]}]
set_load -pin_load 0.015000 [get_ports {wb_data[52]}]
set_load -pin_load 0.015000 [get_ports {wb_data[51]}]
set_load -pin_load 0.015000 [get_ports {wb_data[50]}]
set_load -pin_load 0.015000 [get_ports {wb_data[49]}]
set_load -pin_load 0.015000 [get_ports {wb_data[48]}]
set_load -pin_load 0.015000 [get_ports {wb_data[47]}]
set_load -pin_load 0.015000 [get_ports {wb_data[46]}]
set_load -pin_load 0.015000 [get_ports {wb_data[45]}]
set_load -pin_load 0.015000 [get_ports {wb_data[44]}]
set_load -pin_load 0.015000 [get_ports {wb_data[43]}]
set_load -pin_load 0.015000 [get_ports {wb_data[42]}]
set_load -pin_load 0.015000 [get_ports {wb_data[41]}]
set_load -pin_load 0.015000 [get_ports {wb_data[40]}]
set_load -pin_load 0.015000 [get_ports {wb_data[39]}]
set_load -pin_load 0.015000 [get_ports {wb_data[38]}]
set_load -pin_load 0.015000 [get_ports {wb_data[37]}]
set_load -pin_load 0.015000 [get_ports {wb_data[36]}]
set_load -pin_load 0.015000 [get_ports {wb_data[35]}]
set_load -pin_load 0.015000 [get_ports {wb_data[34]}]
set_load -pin_load 0.015000 [get_ports {wb_data[33]}]
set_load -pin_load 0.015000 [get_ports {wb_data[32]}]
set_load -pin_load 0.015000 [get_ports {wb_data[31]}]
set_load -pin_load 0.015000 [get_ports {wb_data[30]}]
set_load -pin_load 0.015000 [get_ports {wb_data[29]}]
set_load -pin_load 0.015000 [get_ports {wb_data[28]}]
set_load -pin_load 0.015000 [get_ports {wb_data[27]}]
set_load -pin_load 0.015000 [get_ports {wb_data[26]}]
set_load -pin_load 0.015000 [get_ports {wb_data[25]}]
set_load -pin_load 0.015000 [get_ports {wb_data[24]}]
set_load -pin_load 0.015000 [get_ports {wb_data[23]}]
set_load -pin_load 0.015000 [get_ports {wb_data[22]}]
set_load -pin_load 0.015000 [get_ports {wb_data[21]}]
set_load -pin_load 0.015000 [get_ports {wb_data[20]}]
set_load -pin_load 0.015000 [get_ports {wb_data[19]}]
set_load -pin_load 0.015000 [get_ports {wb_data[18]}]
set_load -pin_load 0.015000 [get_ports {wb_data[17]}]
set_load -pin_load 0.015000 [get_ports {wb_data[16]}]
set_load -pin_load 0.015000 [get_ports {wb_data[15]}]
set_load -pin_load 0.015000 [get_ports {wb_data[14]}]
set_load -pin_load 0.015000 [get_ports {wb_data[13]}]
set_load -pin_load 0.015000 [get_ports {wb_data[12]}]
set_load -pin_load 0.015000 [get_ports {wb_data[11]}]
set_load -pin_load 0.015000 [get_ports {wb_data[10]}]
set_load -pin_load 0.015000 [get_ports {wb_data[9]}]
set_load -pin_load 0.015000 [get_ports {wb_data[8]}]
set_load -pin_load 0.015000 [get_ports {wb_data[7]}]
set_load -pin_load 0.015000 [get_ports {wb_data[6]}]
set_load -pin_load 0.015000 [get_ports {wb_data[5]}]
set_load -pin_load 0.015000 [get_ports {wb_data[4]}]
set_load -pin_load 0.015000 [get_ports {wb_data[3]}]
set_load -pin_load 0.015000 [get_ports {wb_data[2]}]
set_load -pin_load 0.015000 [get_ports {wb_data[1]}]
set_load -pin_load 0.015000 [get_ports {wb_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {penable}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {presetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {psel}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwrite}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {wb_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[255]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[254]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[253]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[252]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[251]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[250]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[249]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[248]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[247]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[246]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[245]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[244]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[243]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[242]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[241]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[240]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[239]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[238]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[237]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[236]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[235]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[234]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[233]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[232]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[231]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[230]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[229]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[228]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[227]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[226]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[225]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[224]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[223]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[222]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[221]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[220]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[219]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[218]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[217]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[216]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[215]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[214]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[213]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[212]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[211]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[210]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[209]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[208]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[207]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[206]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[205]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[204]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[203]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[202]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[201]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[200]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[199]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[198]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[197]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[196]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[195]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[194]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[193]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[192]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[191]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[190]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[189]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[188]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[187]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[186]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[185]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[184]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[183]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[182]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[181]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[180]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[179]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[178]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[177]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[176]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[175]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[174]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[173]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[172]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[171]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[170]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[169]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[168]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[167]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[166]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[165]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[164]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[163]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[162]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[161]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[160]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[159]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[158]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[157]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[156]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[155]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[154]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[153]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[152]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[151]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[150]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[149]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[148]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[147]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[146]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[145]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[144]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[143]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[142]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[141]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[140]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[139]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[138]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[137]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[136]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[135]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[134]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[133]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[132]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[131]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[130]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[129]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[128]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[127]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[126]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[125]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[124]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[123]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[122]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[121]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[120]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[119]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[118]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[117]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[116]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[115]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[114]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[113]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[112]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[111]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[110]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[109]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[108]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[107]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[106]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[105]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[104]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[103]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[102]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[101]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[100]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[99]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[98]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[97]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[96]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[95]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[94]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[93]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[92]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[91]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[90]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[89]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[88]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[87]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[86]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[85]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[84]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[83]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[82]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[81]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[80]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[79]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[78]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[77]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[76]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[75]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[74]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[73]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[72]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[71]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[70]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[69]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[68]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[67]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[66]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[65]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[64]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[63]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[62]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[61]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[60]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[59]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[58]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[57]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[56]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[55]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[54]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[53]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[52]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[51]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[50]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[49]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[48]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[47]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[46]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[45]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[44]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[43]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[42]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[41]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[40]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[39]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[38]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[37]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[36]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[35]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[34]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[33]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[32]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {ld_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {paddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pwdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[159]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[158]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[157]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[156]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[155]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[154]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[153]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[152]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[151]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[150]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[149]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[148]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[147]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[146]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[145]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[144]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[143]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[142]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[141]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[140]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[139]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[138]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[137]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[136]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[135]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[134]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[133]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[132]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[131]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[130]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[129]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[128]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[127]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[126]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[125]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[124]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[123]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[122]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[121]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[120]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[119]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[118]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[117]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[116]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[115]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[114]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[113]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[112]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[111]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[110]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[109]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[108]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[107]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[106]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[105]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[104]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[103]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[102]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[101]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[100]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[99]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[98]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[97]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[96]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[95]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[94]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[93]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[92]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[91]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[90]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[89]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[88]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[87]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[86]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[85]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[84]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[83]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[82]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[81]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[80]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[79]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[78]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[77]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[76]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[75]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[74]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[73]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[72]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[71]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[70]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[69]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[68]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[67]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[66]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[65]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[64]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[63]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[62]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[61]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[60]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[59]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[58]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[57]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[56]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[55]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[54]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[53]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[52]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[51]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[50]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[49]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[48]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[47]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[46]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[45]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[44]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[43]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[42]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[41]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[40]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[39]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[38]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[37]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[36]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[35]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[34]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[33]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[32]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {src_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################

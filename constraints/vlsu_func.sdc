# CLOCK
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Mission mode: the scan enable stays low, so shift paths are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set link_inputs [get_ports {cmd_valid cmd_data[*] rst_n}]
set link_outputs [get_ports cmd_ready]
set lane_inputs [get_ports {lane*_st_valid lane*_st_data[*] lane*_ld_credit}]
set lane_outputs [get_ports {lane*_st_req_valid lane*_st_req_index[*] lane*_st_ready lane*_ld_valid lane*_ld_index[*] lane*_ld_data[*] lane*_flush}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $link_outputs
set_load 4 $lane_outputs
set_load 4 $test_outputs

# COMMAND LINK AND RESET
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 407 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 407 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# LANES
set_input_delay {*}$outside -max 366 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 366 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# TEST PORTS
set_input_delay {*}$outside -max 366 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 366 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# A scan output shows a chain's last flop, which the tester reads only while shifting.
# Mission mode leaves it untimed; the shift mode times it on the 10 ns clock.
set_false_path -to $test_outputs

# A scan input reaches only the scan data pin of its chain's first flop, which scan_en held
# at 0 does not select, so it has no mission-mode path. The shift mode times it.
set_false_path -from [get_ports {scan_in[*]}]

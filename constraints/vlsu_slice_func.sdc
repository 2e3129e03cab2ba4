# CLOCK
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has one typical view for both corners, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Mission mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# SPINE PORTS
# Budgets outside the slice, from flat timing of both routed levels (the budget table).
# The route stage sets input_hold_margin to take the inputs' early budgets a little
# earlier while it repairs hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early [expr {[info exists ::input_hold_margin] ? $::input_hold_margin : 0}]

set_input_delay {*}$outside -max 305 [get_ports spine_sreq_*]
set_input_delay {*}$outside -min [expr {0 - $early}] [get_ports spine_sreq_*]
set_input_delay {*}$outside -max 244 [get_ports spine_prd_*]
set_input_delay {*}$outside -min [expr {0 - $early}] [get_ports spine_prd_*]
set_input_delay {*}$outside -max 260 [get_ports spine_ctl_*]
set_input_delay {*}$outside -min [expr {0 - $early}] [get_ports spine_ctl_*]
set_input_delay {*}$outside -max 244 [get_ports {rst_n slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id*}]

set_output_delay {*}$outside -max 265 [get_ports spine_preq_*]
set_output_delay {*}$outside -max 305 [get_ports spine_srd_*]
set_output_delay {*}$outside -max 244 [get_ports spine_sts_*]
set_output_delay {*}$outside -min 0 [get_ports {spine_preq_* spine_srd_* spine_sts_*}]

# LANE PORTS
# 366 ps outside the block, and the top's path between the die edge and the slice.
set lane_inputs [get_ports {lane_st_valid lane_st_data* lane_ld_credit}]
set lane_outputs [get_ports {lane_st_req_* lane_st_ready lane_ld_valid lane_ld_index* lane_ld_data* lane_flush}]
set_input_delay {*}$outside -max 470 $lane_inputs
set_input_delay {*}$outside -min [expr {0 - $early}] $lane_inputs
set_output_delay {*}$outside -max 391 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 244 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 244 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

source flow/common/session.tcl

set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
open_stage build/slice/4_cts.odb constraints/vlsu_slice_func.sdc $macro_lib
set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The spine's read data reaches the load queue's 24 entries over long input nets, and
# these paths are the slice's worst hold at sign-off. Their routed wires came out about
# 12 ps faster than the global route estimate, and one path repaired to +8 ps missed by
# 5.4 ps. The spine's data inputs are taken 10 ps earlier than their budgets here, so
# that hold repair keeps that much more on their paths. The lane inputs are taken 12 ps
# earlier. In flat timing of the sixth run's build their hold at FF was 8.4 ps below the
# slice's own (+6.6 against -1.8 ps on lane_st_data[43] of slice 0): the block's input
# is launched at the early arrival of a register through the top's trunk and checked at
# the late arrival of a slice register through it, with no common-path credit across an
# input delay, and the trunk's early-to-late spread to a slice (16 ps at FF) is more than
# the top's input buffer gives back (11 ps). Inside the slice that loss cannot be seen.
# With 6 ps, lane_st_data[55] and [56] kept one hold cell and 9.5 and 8.2 ps inside the
# slice: this stage's estimate gave them 16.3 and 16.7 ps, 7 to 8.5 ps over the
# extraction's. At 12 ps they are repaired to 20 ps here, and the next inputs stand at
# 22.4 ps and more. The budgets' reference register is picked from the timing as the
# SDC is read.
set ::clock_tree_built 1
set ::input_hold_margin 10
read_sdc_strict constraints/vlsu_slice_func.sdc
unset ::input_hold_margin
set_input_delay {*}[at_mean_arrival clk] -min -12 [get_ports {lane_st_valid lane_st_data* lane_ld_credit}]
unset_case_analysis [get_ports scan_en]

# The scan_en budgets of the clock tree stage, for the hold repair below.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 697 [get_ports scan_en]
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir build/slice/reports/route

# GLOBAL ROUTE
# Signals stay on M2 to M5, the slice's layers. The lower layers lose a quarter of their
# tracks to the pins' access, as the platform's own setting does.
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file build/slice/reports/route/congestion.rpt -verbose
estimate_parasitics -global_routing
corner_slacks

# REPAIR AT GLOBAL ROUTE
# Each round runs inside an incremental global route, so that the nets of new, resized and
# legalized cells are routed again and their guides saved. Without it, the second round's
# buffers kept the guides of their places before legalization, up to 24 um off, and the
# router reached the fourth SRAM's pins through its M4 blockage.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
corner_slacks

# REPAIR AFTER REROUTE
# Slew is repaired once more after the reroute, with a 25% margin. The estimate above
# routes the nets of every cell that legalization moved again, and SRAM write-data nets
# that cross the crowded strip under the macros then detour through the south of the
# slice at twice their length. Extraction reads up to 15% more slew than this estimate
# on nine in ten such pins.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -hold -hold_margin 8 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
set figures [corner_slacks]

# LAST ROUNDS
# Legalization and the reroute after the round above move its nets once more, and left one
# pin at 346 ps and hold at +4.1 ps (FF). Up to two more rounds follow while a pin is over
# its slew limit or hold is under 6 ps at either corner.
set round 0
while {$round < 2 && ([sta::max_slew_violation_count] > 0
    || min([dict get $figures slow hold], [dict get $figures fast hold]) < 6.0)} {
  incr round
  utl::report "last round $round"
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -hold -hold_margin 8 -allow_setup_violations
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  set figures [corner_slacks]
}
report_check_types -max_slew -max_capacitance -violators
save_stage build/slice/5_1_grt.odb

# GUIDE CHECK
# The stage stops here if a net has no guides or a pin over 2 um from them. The routed
# slices came within 0.7 um, and the stale guides of the trial's second round lay up to
# 24.6 um off.
source flow/slice/guides.tcl

# DETAILED ROUTE
detailed_route -output_drc build/slice/reports/route/drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas

save_stage build/slice/5_route.odb

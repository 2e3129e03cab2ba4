source $::env(TOP_FLOW)/util.tcl
top_load 3_1_global_place.odb
source $::env(FASTROUTE_TCL)

# BUS COLUMNS
# The placer's own repair buffers go, so that each bus is buffered from its columns.
remove_buffers
top_bus_columns
top_spread_buffers
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs
global_connect
top_pin_port_buffers

# DESIGN RULES
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
top_spread_buffers
top_join_regions
detailed_placement
estimate_parasitics -placement
top_report 3_2_repair_design

# SETUP
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -verbose
top_spread_buffers
top_join_regions
detailed_placement
estimate_parasitics -placement

top_save 3_2_repair.odb
top_report 3_2_repair

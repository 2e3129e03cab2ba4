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
top_lane_output_buffers BUFx4f_ASAP7_75t_SL
global_connect
top_pin_port_buffers

# DESIGN RULES
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
top_spread_buffers

# REGIONS
# The stations' regions hold their cells together in global placement and in the bus
# columns above. The legaliser then places a region's cells far from where they stand:
# in run 8 it emptied a 12 by 20 um area of station 5 and stacked its cells at the
# region's ends, up to 68% of the area with 17 to 18 pins a square micron, where the
# detailed route spent most of its 5 h and the drop analysis read 4.1%. Without the
# regions the same legalisation moved no cell more than 3.9 um and left no pile, so the
# regions go once every cell stands in its place.
top_drop_regions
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

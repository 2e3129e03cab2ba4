source $::env(TOP_FLOW)/util.tcl
source $::env(TOP_FLOW)/scan.tcl
top_load 2_4_pdn.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# BLOCKAGES OFF
# The global placer adds every placement blockage to the fixed area of every region
# (each station region read 6,365 um2 fixed in 1,008 um2, and the placer diverged).
# The channel blockages cover no rows, so they are lifted here and restored below.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# PLACEMENT
# With regions present this build runs no timing-driven iteration (no GPL-0100, with or
# without -skip_io and with explicit overflow points), so timing is left to the repair
# stage. The flag stays so that the placer weights nets once it does. The stations' select
# cells packed at the inner edges of their regions, where the crossbar's wires then
# crowded; the routability mode and a low density spread them.
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
  -timing_driven_net_reweight_overflow {60 40 20} \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# BLOCKAGES BACK
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# SCAN CHAINS
top_scan_stitch

estimate_parasitics -placement
top_save 3_1_global_place.odb
top_report 3_1_global_place

# ECO ROUTE
# The nets that the ECO changed lost their wires in the placement stage and carry a
# global route; the router lays them and mends what they disturb. Every other wire is
# taken as it stands.
source $::env(TOP_FLOW)/util.tcl
set ::clock_tree_built 1
top_load eco_place.odb
source $::env(FASTROUTE_TCL)

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1240 "Nets are left unrouted after the ECO's route"
}
check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt
top_save eco_route.odb

source $::env(TOP_FLOW)/util.tcl
set ::clock_tree_built 1
top_load 5_2_route.odb

# EXTRACTION FOR THE ECO
# Extraction drops the router's patches from the wires in memory, and a detailed route
# after it read over a million markers on nets it had not touched (run 9). So the ECO's
# parasitics come from a session of their own.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef.partial
file rename -force $::env(RESULTS_DIR)/5_2_route.spef.partial $::env(RESULTS_DIR)/5_2_route.spef

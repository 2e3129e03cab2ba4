source flow/common/session.tcl

set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
open_stage build/slice/5_route.odb constraints/vlsu_slice_func.sdc $macro_lib
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# PARASITICS
# The routed slice's own extraction, read before the SDC and again after it, since the
# budgets' reference register is picked from the timing as the SDC is read.
file mkdir build/slice/swap
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/slice/swap/routed.spef
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner build/slice/swap/routed.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/vlsu_slice_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner build/slice/swap/routed.spef
}
corner_slacks

# THRESHOLD VOLTAGE SWAPS
# The routed slice's last setup misses are mended by a faster flavour, and its last hold
# misses by a slower flavour of the launching flop where its setup allows. A cell's
# flavours share its layout, so no cell moves and no wire changes. The router's database
# callbacks crash on a swapped master unless its incremental mode is open.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5

# A swap frees the timer's paths, so the launching flops are read out before any swap.
set slower {SL L L R}
set starts {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 3.0] {
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $start]} {
    lappend starts [get_full_name $start]
  }
}
set hold_swaps 0
foreach name [lsort -unique $starts] {
  set start [get_cells $name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $start ref_name] -> stem flavour]} continue
  set target ${stem}[dict get $slower $flavour]
  set setup [get_property [get_pins -of_objects $start -filter "direction == output"] slack_max]
  if {![string is double -strict $setup] || $setup < 30.0} continue
  utl::report [format "hold swap: %s %s to %s, setup slack %.1f ps" $name [get_property $start ref_name] $target $setup]
  replace_cell $name $target
  incr hold_swaps
}

# WRITE
# The swaps go into a copy of the routed database outside this session, where a swap
# keeps every wire. This session's timing after the swaps is not reported: the nets of the
# swapped cells lose their parasitics here (one path read -1044 ps), and the final stage
# times the copy on its own extraction.
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    incr count [expr {[$net getWire] ne "NULL"}]
  }
  return $count
}
set copy [odb::dbDatabase_create]
odb::read_db $copy build/slice/5_route.odb
set copy_block [[$copy getChip] getBlock]
set routed [routed_nets $copy_block]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 981 "Swap: $name is a new instance"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    [$copy_block findInst $name] swapMaster [$copy findMaster [[$inst getMaster] getName]]
    incr swaps
  }
}
if {[routed_nets $copy_block] != $routed} {
  utl::error FLW 982 "Swap: [expr {$routed - [routed_nets $copy_block]}] nets lost their wires"
}
utl::report "swap: $swaps cells to another flavour, $hold_swaps of them launching flops for hold; $routed nets routed"
odb::write_db $copy build/slice/5_2_swap.odb.partial
file rename -force build/slice/5_2_swap.odb.partial build/slice/5_2_swap.odb

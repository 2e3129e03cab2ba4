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

# Every cell's flavour before the swaps, for the copy below.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# LANE INPUTS
# The route stage's hold repair leaves each lane input with about 50 ps of hold at FF
# and, at SS, up to 85 ps short of setup; a swap of every buffer on the input to SLVT
# then mends setup and leaves 3 ps of hold at FF, and flat timing of the built levels
# finds a lane input 8.4 to 10.9 ps worse at FF than the slice alone. So the lane inputs
# are swapped here, ahead of the other swaps: from the route stage's flavours, one
# buffer of each input that misses setup at SS by the margin goes one flavour faster
# (RVT, LVT, SLVT) a round, and the extraction is read again after each round, until
# every input meets setup with the margin. The general swap below then leaves them.
set lane_setup_margin 5.0
proc lane_buffers {block port} {
  # The input's buffers, walked from the port along single loads to the register.
  set cells {}
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(?:BUF|HB)\S*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} break
    lappend cells [$inst getName]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}
proc lane_slacks {port} {
  # Each search frees the paths of the one before, so a slack is read at once.
  set hold [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
  if {$hold eq ""} {
    utl::error FLW 983 "Swap: [get_full_name $port] has no timed hold path at FF"
  }
  set hold_slack [get_property $hold slack]
  set setup [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
  if {$setup eq ""} {
    utl::error FLW 984 "Swap: [get_full_name $port] has no timed setup path at SS"
  }
  return [list $hold_slack [get_property $setup slack]]
}
set faster {R L L SL}
set lane_ports [get_ports {lane_st_valid lane_st_data* lane_ld_credit}]
set lane_cells {}
foreach port $lane_ports {
  dict set lane_cells [get_full_name $port] [lane_buffers $block [get_full_name $port]]
}
set lane_first {}
for {set round 1} {$round <= 8} {incr round} {
  set steps 0
  set worst_hold 1e9
  set worst_setup 1e9
  foreach port $lane_ports {
    set name [get_full_name $port]
    lassign [lane_slacks $port] hold setup
    if {$round == 1} {
      dict set lane_first $name [list $hold $setup]
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {$setup >= $lane_setup_margin} continue
    foreach cell [dict get $lane_cells $name] {
      set master [get_property [get_cells $cell] ref_name]
      regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour
      if {$flavour ne "SL"} {
        replace_cell $cell ${stem}[dict get $faster $flavour]
        incr steps
        break
      }
    }
  }
  utl::report [format "lane inputs, round %d: worst hold %.1f ps at FF, worst setup %.1f ps at SS, %d swaps" \
    $round $worst_hold $worst_setup $steps]
  if {$steps == 0} break
  foreach corner {slow fast} {
    read_spef -corner $corner build/slice/swap/routed.spef
  }
}
set lane_report [open build/slice/swap/lane_inputs.tsv w]
puts $lane_report "port\thold_ff_before\tsetup_ss_before\thold_ff_after\tsetup_ss_after\tbuffers"
foreach port $lane_ports {
  set name [get_full_name $port]
  set masters {}
  foreach cell [dict get $lane_cells $name] {
    lappend masters [get_property [get_cells $cell] ref_name]
    set_dont_touch [get_cells $cell]
  }
  puts $lane_report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name {*}[dict get $lane_first $name] \
    {*}[lane_slacks $port] [join $masters ,]]
}
close $lane_report

# THRESHOLD VOLTAGE SWAPS
# The routed slice's last setup misses are mended by a faster flavour, and its last hold
# misses by a slower flavour of the launching flop where its setup allows. A cell's
# flavours share its layout, so no cell moves and no wire changes. The router's database
# callbacks crash on a swapped master unless its incremental mode is open.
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

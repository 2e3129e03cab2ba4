source $::env(TOP_FLOW)/util.tcl
source $::env(TOP_FLOW)/clock.tcl
source $::env(TOP_FLOW)/flavours.tcl
set ::clock_tree_built 1
top_load 5_2_route.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# PARASITICS
# The routed top's own extraction (eco_extract.tcl), read before the SDC and again after
# it, since the budgets' reference register is picked from the timing as the SDC is read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
top_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
top_report 5_3_swap_start

# THRESHOLD VOLTAGE SWAP
# The last setup and slew misses of the routed top are repaired by threshold voltage
# alone. A cell's three flavours share its layout, so no cell moves and no wire changes,
# and the routed wires stay as the router left them. The router's database callbacks
# crash on a swapped master unless its incremental mode is open.
global_route -start_incremental
set before [top_masters]

# Hold misses take a slower flavour of up to two cells on their path, those with the most
# setup slack and at least 30 ps of it (a rebuild of run 12 routed 44 lane inputs into
# slice 0 up to 4.7 ps short at FF). A swap frees the timer's paths, so every path is read
# out before the first swap, here before the setup swaps.
set slower {SL L L R}
set hold_cells {}
# A search frees the paths of the one before, and a pin's slack starts one, so the paths'
# pins are read out first.
set path_pins [lmap path [find_timing_paths -path_delay min -scene fast -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 3.0] {
  lmap point [get_property $path points] {get_full_name [get_property $point pin]}
}]
foreach pins $path_pins {
  set candidates {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {_ASAP7_75t_(SL|L)$} [get_property $cell ref_name]]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= 30.0} {
      lappend candidates [list [[sta::sta_to_db_inst $cell] getName] $setup]
    }
  }
  foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 1] {
    dict set hold_cells [lindex $candidate 0] [lindex $candidate 1]
  }
}
utl::info FLW 977 "Swap: [llength $path_pins] hold paths within 3 ps, [dict size $hold_cells] cells to take a slower flavour."
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose

# The swap sequence can also take a cell of another drive strength where the two share a
# footprint (AO22x1 to AO22x2 in station 3 in a rebuild of run 12 on another machine),
# whose layout and pins differ from the routed cell's. Each such cell goes
# back to its own drive strength in the flavour that the swap chose.
set resized 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {^.*_ASAP7_75t_(L|R|SL)$} [$new getName] {\1} new_flavour
  if {[regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {}] ne $old_cell} {
    set back [[ord::get_db] findMaster ${old_cell}_ASAP7_75t_$new_flavour]
    if {$back eq "NULL"} {
      set back $old
    }
    replace_cell [$inst getName] [$back getName]
    incr resized
  }
}
utl::info FLW 975 "Swap: $resized cells of another drive strength taken back to their own."

# Drivers of pins over their slew limit take the fastest flavour
proc fastest_flavour {master} {
  regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name
  return [[ord::get_db] findMaster $name]
}
with_output_to_variable violators { report_check_types -max_slew -violators }
set slew_swaps 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set faster [fastest_flavour [$inst getMaster]]
  if {$faster ne "NULL" && $faster ne [$inst getMaster]} {
    replace_cell [$inst getName] [$faster getName]
    incr slew_swaps
  }
}

set hold_swaps 0
dict for {name setup} $hold_cells {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {$master ne [dict get $before $name]} {
    continue
  }
  regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour
  set target ${stem}[dict get $slower $flavour]
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    continue
  }
  utl::report [format "hold swap: %s %s to %s, setup slack %.1f ps" $name [$master getName] $target $setup]
  replace_cell $name $target
  incr hold_swaps
}
utl::info FLW 976 "Swap: $hold_swaps cells to a slower flavour for hold."

set swaps [top_check_flavours $before]
utl::info FLW 973 "Swap: $swaps cells to another flavour, $slew_swaps of them faster for slew and $hold_swaps slower for hold."

top_report 5_3_swap

# WRITE
# The swaps go into a copy of the routed database outside this session, since the global
# router's callbacks here take the wires off every net of a swapped cell (39 nets on run
# 10). Outside it, a swap keeps every wire.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/5_2_route.odb
set copy_block [[$copy getChip] getBlock]
set routed [top_routed_nets $copy_block]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getMaster]} {
    [$copy_block findInst [$inst getName]] swapMaster [$copy findMaster [[$inst getMaster] getName]]
  }
}
if {[top_routed_nets $copy_block] != $routed} {
  utl::error FLW 974 "The swaps left [expr {$routed - [top_routed_nets $copy_block]}] nets without wires"
}
odb::write_db $copy $::env(RESULTS_DIR)/5_3_swap.odb

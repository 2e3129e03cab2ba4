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
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose

# The swap sequence can also take a cell of another drive strength where the two share a
# footprint (AO22x1 to AO22x2 in the run of this stage on the RTL with reset index
# registers), whose layout and pins differ from the routed cell's. Each such cell goes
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

set swaps [top_check_flavours $before]
utl::info FLW 973 "Swap: $swaps cells to a faster flavour, $slew_swaps of them for slew."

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

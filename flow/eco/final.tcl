# ECO FINAL
# Fill, supplies, the outputs of the ECO top, its extraction and timing, the new flops'
# clock arrivals against their stations' registers, and the layout picture.
source $::env(TOP_FLOW)/util.tcl
source $::env(TOP_FLOW)/clock.tcl
source $::env(TOP_COMMON)/layout_picture.tcl
set ::clock_tree_built 1
top_load eco_route.odb
set block [ord::get_db_block]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
top_check_supply

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
set final $::env(TOP_FINAL)
file mkdir $final
write_db $final/vlsu.odb.partial
file rename -force $final/vlsu.odb.partial $final/vlsu.odb
write_def $final/vlsu.def
write_verilog -remove_cells [find_physical_only_masters] $final/vlsu.v
top_save eco_final.odb

# ROUTER VIOLATIONS
set violations 0
set report [open $::env(ECO_REPORTS)/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
utl::info FLW 1250 "Router violations after the ECO: $violations"

# TIMING
# As in the top's final stage: the SPEF is read before the SDC and again after it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/vlsu.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/vlsu.spef
}
top_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $final/vlsu.spef
}
write_sdc $final/vlsu.sdc
top_report eco_final
file copy -force $::env(REPORTS_DIR)/top_eco_final.rpt $::env(ECO_REPORTS)/eco_final.rpt
clock_report $::env(ECO_REPORTS)/clock_final.rpt

# NEW FLOPS ON THE TREE
# Each station's new flops against its other registers, late rising arrival at each corner
set new_flops [dict create]
set source [open $::env(ECO_REPORTS)/new_flops.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set new_flops $name 1
}
close $source
set out [open $::env(ECO_REPORTS)/new_flop_skew.rpt w]
puts $out "# Late rising clock arrival (ps) of each station's registers: the ECO's new flops against the others"
foreach scene {slow fast} {
  for {set number 0} {$number < 8} {incr number} {
    set old {}
    set new {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![string match "u_station$number/*" $name] || ![$master isSequential]
          || [string match ICG* [$master getName]]} {
        continue
      }
      set arrival [clock_arrival_at [get_pins $name/CLK] $scene]
      if {[dict exists $new_flops $name]} {
        lappend new $arrival
      } else {
        lappend old $arrival
      }
    }
    if {![llength $new]} {
      utl::error FLW 1251 "Station $number has no new flop"
    }
    set old [lsort -real $old]
    set new [lsort -real $new]
    set old_mean [expr {[tcl::mathop::+ {*}$old] / [llength $old]}]
    set new_mean [expr {[tcl::mathop::+ {*}$new] / [llength $new]}]
    puts $out [format "%s station %d  others %4d: %6.1f to %6.1f, mean %6.1f  new %3d: %6.1f to %6.1f, mean %6.1f  skew new to others %+6.1f ps" \
      $scene $number [llength $old] [lindex $old 0] [lindex $old end] $old_mean \
      [llength $new] [lindex $new 0] [lindex $new end] $new_mean [expr {$new_mean - $old_mean}]]
  }
}
close $out
puts [exec cat $::env(ECO_REPORTS)/new_flop_skew.rpt]

# PICTURE
dump_layout_boxes $::env(REPORTS_DIR)/eco_route_boxes.txt
exec $::env(PYTHON_EXE) $::env(TOP_COMMON)/layout_picture.py \
  $::env(REPORTS_DIR)/eco_route_boxes.txt $::env(ECO_REPORTS)/eco_route.png 900

if {$violations > 0} {
  utl::error FLW 1252 "$violations router violations remain after the ECO"
}

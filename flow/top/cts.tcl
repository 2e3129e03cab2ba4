source $::env(TOP_FLOW)/util.tcl
source $::env(TOP_FLOW)/clock.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/scan_order.tcl
top_load 3_3_place.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set g [top_geometry]

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer M5
set trunk_cell BUFx12f_ASAP7_75t_L
# The pads are SLVT, whose delay at FF is a larger share of their delay at SS than in
# LVT (0.67 measured in place against 0.57), so that the top's registers come nearest
# the slices' at both corners. BUFx12f pads (run 17) put the VSS drop at 2.04% beside
# the 89 of them around the taps; BUFx4f pads read 1.99% in run 18, which had more.
set pad_cell BUFx4f_ASAP7_75t_SL

# SINKS
set clk [$block findNet clk]
set sinks [dict create]
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend sinks [$inst getName] $iterm
  } elseif {[regexp {^u_station(\d+)/} [$inst getName] -> number]} {
    set kind [expr {[string match ICG* [$master getName]] ? "gates" : "flops"}]
    dict lappend sinks station$number/$kind $iterm
  } elseif {[string match u_front_end/* [$inst getName]]} {
    dict lappend sinks front_end $iterm
  } else {
    utl::error FLW 962 "Clock sink [$iterm getName] belongs to no slice, station or front end"
  }
}

# TRUNK
# The root stands in the open strip down the spine's middle just north of the front
# end, and a repeater halfway takes the clock to the spine's middle. From there the
# trunk runs north and south on the centreline to a branch point midway between two
# taps, and on to each tap, so that every tap sees the same buffers and wire.
set middle [expr {([dict get $g spine_x0] + [dict get $g spine_x1]) / 2}]
set slice_of [dict create]
foreach inst [top_slices] {
  set box [$inst getBBox]
  for {set row 0} {$row < 4} {incr row} {
    if {[$box yMin] == [dict get $g row_y$row]} {
      set side [expr {[$box xMin] < $middle ? "west" : "east"}]
      dict set slice_of $row $side $inst
    }
  }
}
set tap_y {}
for {set row 0} {$row < 4} {incr row} {
  set pin [[dict get $slice_of $row west] findITerm clk]
  lappend tap_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
}
set centre_y [expr {([lindex $tap_y 1] + [lindex $tap_y 2]) / 2}]
set south_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
set north_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set root_y [expr {[dict get $g row_y0] + [top_dbu $::env(TOP_FRONT_END_HEIGHT)] + [top_dbu 0.54]}]

set root [clock_buffer clock_root $trunk_cell $middle $root_y]
set repeater [clock_buffer clock_repeater $trunk_cell $middle [expr {($root_y + $centre_y) / 2}]]
set centre [clock_buffer clock_centre $trunk_cell $middle $centre_y]
set north [clock_buffer clock_north $trunk_cell $middle $north_y]
set south [clock_buffer clock_south $trunk_cell $middle $south_y]
set taps {}
for {set row 0} {$row < 4} {incr row} {
  lappend taps [clock_buffer clock_tap$row $trunk_cell $middle [lindex $tap_y $row]]
}

foreach iterm [$clk getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clk
clock_drive $root clock_spine [list [$repeater findITerm A]]
clock_drive $repeater clock_rise [list [$centre findITerm A]]
clock_drive $centre clock_trunk [list [$north findITerm A] [$south findITerm A]]
clock_drive $south clock_south [list [[lindex $taps 0] findITerm A] [[lindex $taps 1] findITerm A]]
clock_drive $north clock_north [list [[lindex $taps 2] findITerm A] [[lindex $taps 3] findITerm A]]

# A slice whose view loads its clk pin with the whole unbuffered clock net of its
# registers needs the largest buffer.
set slice_cell $trunk_cell
if {[get_property [lindex [get_lib_pins */vlsu_slice/clk] 0] capacitance] > 100} {
  set slice_cell BUFx24_ASAP7_75t_L
}

# TAPS
# Each tap drives a root for each station, standing at the tap, and a buffer for each
# slice, standing at the slice's clk pin so that no long wire lies ahead of the pin's
# load. A station root drives the station's four clock gates and one buffer for its free
# registers, so that gated and free registers sit one cell below it alike. Tap 0 also
# feeds the front end's root.
set leaf_nets {}
set station_roots {}
set slice_buffers {}
for {set row 0} {$row < 4} {incr row} {
  set tap [lindex $taps $row]
  set y [lindex $tap_y $row]
  set loads {}
  foreach side {west east} offset {-2 1} {
    set slice [dict get $slice_of $row $side]
    set number [expr {$side eq "west" ? $row : $row + 4}]
    set x [expr {$middle + [top_dbu $offset]}]
    set pin [[$slice findITerm clk] getBBox]
    if {$side eq "west"} {
      set pin_x [expr {[$pin xMax] + [top_dbu 0.5]}]
    } else {
      set pin_x [expr {[$pin xMin] - [top_dbu 2.5]}]
    }
    set buffer [clock_buffer clock_slice$number $slice_cell $pin_x $y]
    clock_drive $buffer clock_slice${number}_pin [list [$slice findITerm clk]]
    dict set slice_buffers $number $buffer
    lappend loads [$buffer findITerm A]

    set gates [dict get $sinks station$number/gates]
    set flops [dict get $sinks station$number/flops]
    set station_root [clock_buffer clock_station$number $trunk_cell $x [expr {$y - [top_dbu 0.54]}]]
    lassign [clock_centre $flops] fx fy
    set free [clock_buffer clock_station${number}_free $trunk_cell $fx $fy]
    clock_drive $station_root clock_station${number}_root [concat $gates [list [$free findITerm A]]]
    lappend leaf_nets [clock_drive $free clock_station${number}_free $flops]
    foreach gate $gates {
      lappend leaf_nets [[[$gate getInst] findITerm GCLK] getNet]
    }
    dict set station_roots $number $station_root
    lappend loads [$station_root findITerm A]
  }
  if {$row == 0} {
    set flops [dict get $sinks front_end]
    lassign [clock_centre $flops] fx fy
    set front_root [clock_buffer clock_front_end $trunk_cell $middle [expr {$y - [top_dbu 1.08]}]]
    set front_free [clock_buffer clock_front_end_free $trunk_cell $fx $fy]
    clock_drive $front_root clock_front_end_root [list [$front_free findITerm A]]
    lappend leaf_nets [clock_drive $front_free clock_front_end_free $flops]
    lappend loads [$front_root findITerm A]
  }
  clock_drive $tap clock_tap$row $loads
}
utl::info FLW 963 "Clock trunk of [expr {[llength $taps] + 5}] buffers, [llength $leaf_nets] leaf nets."

# TRUNK RULE
# The trunk runs on M5 beside the crossbar's buses, and in run 14's extraction coupling
# was 12.3 of the south branch's 17.7 fF against 6.0 of the north's 13.6, so the south
# half's slices clocked 6 to 9 ps after the north half's, where this stage's estimate had
# them within 2 ps. The trunk, the taps and the nets to the slices and the stations' roots
# get twice the spacing. Twice the width as well left 81 wide shapes on M4 and M5 that
# the kit's rect-only rule forbids, which the detailed router could not clear.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(spine|rise|trunk|south|north|tap\d|slice\d_pin|station\d_root|front_end_root)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 961 "Trunk rule on $trunk_nets nets."

# LEAF TREES
set leaf_names {}
foreach net $leaf_nets {
  lappend leaf_names [$net getName]
}
clock_tree_synthesis -clk_nets $leaf_names -root_buf $trunk_cell \
  -buf_list [list BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# First the gated and free registers of each station meet the latest of them. Then
# the stations and the front end meet the slices' registers, whose mean arrival the
# slice's abstract stage states from its clk pin, or the slices' buffers wait for the
# stations. Both steps aim at both corners.
set insertion [dict create slow [clock_slice_insertion slow] fast [clock_slice_insertion fast]]
utl::info FLW 964 [format "Slice register clock from its clk pin: %.1f ps at SS, %.1f ps at FF" \
  [dict get $insertion slow] [dict get $insertion fast]]
set padded 0
set roots {}
foreach root [concat [dict values $station_roots] [list $front_root]] {
  set groups {}
  set latest {slow 0.0 fast 0.0}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set leaves [clock_leaves [clock_output_net [$iterm getInst]]]
      lappend groups [list $iterm $leaves]
      dict for {scene arrival} [clock_mean_arrivals $leaves] {
        dict set latest $scene [expr {max([dict get $latest $scene], $arrival)}]
      }
    }
  }
  set all {}
  foreach group $groups {
    lassign $group iterm leaves
    incr padded [clock_pad $iterm $leaves $latest $pad_cell]
    lappend all {*}$leaves
  }
  lappend roots [list [$root findITerm A] $all {slow 0.0 fast 0.0}]
}
set slice_pins {}
dict for {number buffer} $slice_buffers {
  lappend roots [list [$buffer findITerm A] [list [get_pins u_slice$number/clk]] $insertion]
  lappend slice_pins [get_pins u_slice$number/clk]
}

# The target is the slices' mean, unless a station or the front end is later still.
set target {}
dict for {scene arrival} [clock_mean_arrivals $slice_pins] {
  dict set target $scene [expr {$arrival + [dict get $insertion $scene]}]
}
foreach root [lrange $roots 0 end-8] {
  lassign $root iterm leaves offset
  dict for {scene arrival} [clock_mean_arrivals $leaves] {
    dict set target $scene [expr {max([dict get $target $scene], $arrival)}]
  }
}
foreach root $roots {
  lassign $root iterm leaves offset
  set aim {}
  foreach scene {slow fast} {
    dict set aim $scene [expr {[dict get $target $scene] - [dict get $offset $scene]}]
  }
  incr padded [clock_pad $iterm $leaves $aim $pad_cell]
}
utl::info FLW 965 [format "Registers of stations, front end and slices brought to %.1f ps (SS) and %.1f ps (FF) with %d buffers." \
  [dict get $target slow] [dict get $target fast] $padded]

top_join_regions
detailed_placement
estimate_parasitics -placement
top_report 4_1_tree

# SCAN ORDER BY CLOCK LEAF
top_scan_reorder

# TIMING REPAIR
# The port budgets follow the tree once the constraints are read again.
set ::clock_tree_built 1
top_constraints
estimate_parasitics -placement
top_report 4_1_tree_budgets
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# The lane inputs are left to the slice, as at global route.
set lane_inputs [get_ports {lane*_st_valid lane*_st_data[*] lane*_ld_credit}]
set_false_path -hold -from $lane_inputs
repair_timing -hold -hold_margin 5 -verbose
unset_path_exceptions -hold -from $lane_inputs
top_join_regions
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
top_check_supply
estimate_parasitics -placement

top_save 4_1_cts.odb
top_report 4_1_cts
clock_report $::env(REPORTS_DIR)/top_clock.rpt

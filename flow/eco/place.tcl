source $::env(TOP_FLOW)/util.tcl
source $::env(TOP_FLOW)/clock.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/scan_order.tcl
set ::clock_tree_built 1

# START
# The routed release top, with its own extraction. Placement estimates come first, so
# that the nets the ECO makes have parasitics; the extraction then stands for every net
# it holds. It is read before the SDC and again after it, as the final stage does.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
top_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/layer_rc.tcl
set_global_routing_layer_adjustment M5-M7 0.15
set block [ord::get_db_block]
set db [ord::get_db]
top_report eco_start

remove_fillers
global_route -start_incremental

set unchanged [dict create]
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getMaster]]
}

# CHAINS OF THE RELEASE
set ::eco_bits {}
set source [open $::env(ECO_START_CHAINS)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^chain (\d+) } $line -> bit]} {
    lappend ::eco_bits $bit
  }
}
close $source
if {![llength $::eco_bits]} {
  utl::error FLW 1210 "No chains in $::env(ECO_START_CHAINS)"
}

# The flops of a chain, from its scan input through SI and QN
proc eco_chain {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set chain {}
  while {1} {
    lassign [top_scan_next $net] next through
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return $chain
}

# PROCEDURES
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A grant flop of an arbiter, whose output drives the crossbar's selects. The database
# escapes a bus bit's brackets.
proc eco_is_grant {inst} {
  return [string match "*u_arbiter.grant\\\[*" [string map {"\\" ""} [$inst getName]]]
}

proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The topmost pin of the buffers that serve this pin alone: from the pin, back through
# each buffer whose output net has no other load.
proc eco_entry {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $iterm
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![eco_is_buffer [$driver getInst]] || [llength [eco_loads $net]] != 1
        || [llength [$net getBTerms]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# The nets that carry a register's output: its QN net and those behind buffers on it
proc eco_value_nets {inst} {
  set nets {}
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [eco_loads $net] {
      if {[eco_is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::eco_changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_changed_nets [$net getName] 1
}

# STATION REGIONS
# Station i's placement region of the floorplan, which routing dropped: the half of the
# spine beside slice i, clear of the middle strip and of the front end.
set g [top_geometry]
set middle [expr {([dict get $g spine_x0] + [dict get $g spine_x1]) / 2}]
set strip [expr {[top_dbu $::env(TOP_BUFFER_STRIP)] / 2}]
set front_top [expr {[dict get $g row_y0] + [top_dbu $::env(TOP_FRONT_END_HEIGHT)]}]
set ::eco_boxes [dict create]
for {set number 0} {$number < 8} {incr number} {
  set row [expr {$number % 4}]
  set y0 [dict get $g row_y$row]
  if {$row == 0} {
    set y0 [expr {max($y0, $front_top + [top_dbu 2.16])}]
  }
  set y1 [expr {[dict get $g row_y$row] + [dict get $g slice_height]}]
  if {$number < 4} {
    dict set ::eco_boxes $number [list [dict get $g spine_x0] $y0 [expr {$middle - $strip}] $y1]
  } else {
    dict set ::eco_boxes $number [list [expr {$middle + $strip}] $y0 [dict get $g spine_x1] $y1]
  }
}

# CONES OF THE PATCHED NETLIST
set registers [dict create]
set cells [dict create]
set cone_nets [dict create]
set source [open $::env(ECO_CONES)/arbiter_cones.txt]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [lassign $line kind name]
  regexp {^u_station(\d+)/} $name -> number
  switch $kind {
    register { dict set registers $number $name $fields }
    cell { dict set cells $number $name $fields }
    net { dict set cone_nets $number $name $fields }
    default { utl::error FLW 1211 "Unread line in the cone record: $line" }
  }
}
close $source
if {[dict size $registers] != 8} {
  utl::error FLW 1212 "The cone record holds arbiters of [dict size $registers] stations, not 8"
}

# EDIT
# Per station: the old registers keep their names and places, the new ones get the
# arbiter's scan flop, the cones are copied under the prefix u_station<N>/eco_, and each
# cone input is the net that the old cone read for that register where there is one.
set ::eco_changed_nets [dict create]
set added {}
set new_flops {}
set removed {}
set station_of [dict create]
for {set number 0} {$number < 8} {incr number} {
  set prefix u_station$number

  # Old registers and old cone
  set old_registers [dict create]
  foreach inst [$block getInsts] {
    if {[string match "$prefix/u_arbiter.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set old_registers [$inst getName] $inst
    }
  }
  set old_cone [dict create]
  dict for {name inst} $old_registers {
    foreach cell [get_fanin -to [get_pins [[$inst findITerm D] getName]] -flat -only_cells] {
      set cone_inst [sta::sta_to_db_inst $cell]
      if {![[$cone_inst getMaster] isSequential]} {
        dict set old_cone [$cone_inst getName] $cone_inst
      }
    }
  }
  set kind_of_flop [[[dict get $old_registers [lindex [lsort [dict keys $old_registers]] 0]] getMaster] getName]

  # Registers of the patched arbiter
  set flop_map [dict create]
  dict for {name fields} [dict get $registers $number] {
    regsub {/u_arbiter/} $name {/u_arbiter.} db_name
    set inst [$block findInst $db_name]
    if {$inst eq "NULL"} {
      set master [lindex $fields 0]
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        utl::error FLW 1213 "$name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $db_name]
      lappend new_flops $inst
      lappend added $inst
      dict set station_of $db_name $number
      [$inst findITerm SI] connect [odb::dbNet_create $block "$prefix/eco_si_[llength $new_flops]"]
      regsub "^$prefix/" [dict get [lrange $fields 1 end] QN] {} relative
      [$inst findITerm QN] connect [odb::dbNet_create $block "$prefix/eco_[string map {/ .} $relative]"]
      dict set ::eco_changed_nets [[[$inst findITerm QN] getNet] getName] 1
    } else {
      dict unset old_registers $db_name
    }
    dict set flop_map $name $inst
  }
  if {[dict size $old_registers]} {
    utl::error FLW 1214 "Station $number: the patched arbiter drops [dict keys $old_registers]"
  }

  # Nets: a cone cell's output is a new net, a register's output the net that carries it
  set net_map [dict create]
  dict for {name fields} [dict get $cone_nets $number] {
    lassign $fields kind driver pin
    switch $kind {
      cell {
        regsub "^$prefix/" $name {} relative
        set net [odb::dbNet_create $block "$prefix/eco_[string map {/ .} $relative]"]
        dict set ::eco_changed_nets [$net getName] 1
      }
      register {
        if {[dict exists $flop_map $driver]} {
          set inst [dict get $flop_map $driver]
        } else {
          set inst [$block findInst $driver]
        }
        if {$inst eq "NULL"} {
          utl::error FLW 1215 "Cone input $driver is not in the database"
        }
        if {[eco_is_grant $inst]} {
          utl::error FLW 1216 "A new cone reads [$inst getName], whose output must not be loaded"
        }
        set best [[$inst findITerm QN] getNet]
        set best_loads 0
        foreach net [eco_value_nets $inst] {
          set loads 0
          foreach iterm [eco_loads $net] {
            if {[dict exists $old_cone [[$iterm getInst] getName]] && ![eco_is_buffer [$iterm getInst]]} {
              incr loads
            }
          }
          if {$loads > $best_loads} {
            set best $net
            set best_loads $loads
          }
        }
        set net $best
      }
      default {
        utl::error FLW 1217 "Cone net $name is driven by a $kind, which the arbiter never reads"
      }
    }
    dict set net_map $name $net
  }

  # Cone cells
  dict for {name fields} [dict get $cells $number] {
    set pins [lassign $fields master]
    regsub "^$prefix/" $name {} relative
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix/eco_[string map {/ .} $relative]"]
    if {$inst eq "NULL"} {
      utl::error FLW 1218 "Cannot copy $name ($master)"
    }
    foreach {pin net} $pins {
      eco_connect $inst $pin [dict get $net_map $net]
    }
    lappend added $inst
    dict set station_of [$inst getName] $number
  }

  # D pins. An old register's D pin keeps the buffers that the flow put ahead of it.
  dict for {name fields} [dict get $registers $number] {
    set pins [lassign $fields master]
    set inst [dict get $flop_map $name]
    set data [eco_entry [$inst findITerm D]]
    eco_connect [$data getInst] [[$data getMTerm] getName] [dict get $net_map [dict get $pins D]]
  }

  # Dead cells: no load left on any output, removed until none is left
  set queue [dict keys $old_cone]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set outputs {}
    set inputs {}
    set alive 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} {
          set alive 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$alive} {
      continue
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset ::eco_changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
    foreach name [lsort -unique [lmap net $inputs {$net getName}]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      dict set ::eco_changed_nets $name 1
      set driver [eco_driver $net]
      if {$driver ne ""} {
        lappend queue [[$driver getInst] getName]
      } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::eco_changed_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 1219 "ECO: [llength $added] cells added, [llength $new_flops] of them flops, [llength $removed] cells removed."

# PLACEMENT
# Each new cell starts at its station's old arbiter registers and then moves, a few
# times over, to the mean of the cells it shares a net with. Nets of more than 24 pins
# (reset, scan enable) pull nothing.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set number 0} {$number < 8} {incr number} {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_station$number/u_arbiter.*" [$inst getName]] && [$inst isPlaced]} {
      lassign [eco_center $inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  dict set start_point $number [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach inst $added {
  $inst setLocation {*}[dict get $start_point [dict get $station_of [$inst getName]]]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [eco_center [$other getInst]] cx cy
          set x [expr {$x + $cx}]
          set y [expr {$y + $cy}]
          incr count
        }
      }
    }
    if {$count} {
      set box [dict get $::eco_boxes [dict get $station_of [$inst getName]]]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(int($x / $count) - $width / 2, [lindex $box 0]), [lindex $box 2] - $width)}]
      set y [expr {min(max(int($y / $count) - $height / 2, [lindex $box 1]), [lindex $box 3] - $height)}]
      $inst setLocation $x $y
    }
  }
}

# STRIPS
# A new flop joins the chain of the strip it lies in, and the chains may hold 1,000 flops
# at most. The release's chains are near 870 each and the arbiters lie in the two inner
# strips, so the new flops of each half of the spine are shared out between the strips
# that the half reaches, to even lengths: taken west to east, each flop goes to the next
# strip with room and is held in it, 1 um clear of its edges, while it is legalised.
set strips {}
foreach bit $::eco_bits {
  set xs {}
  set chain [eco_chain $bit]
  foreach inst $chain {
    lappend xs [lindex [eco_center $inst] 0]
  }
  set xs [lsort -integer $xs]
  lappend strips [list $bit [lindex $xs 0] [lindex $xs end] [llength $chain]]
}
set margin [top_dbu 1]
set home [dict create]
set boxes [dict create]
foreach inst $added {
  dict set boxes [$inst getName] [dict get $::eco_boxes [dict get $station_of [$inst getName]]]
}
set halves [dict create]
foreach inst $new_flops {
  lassign [dict get $::eco_boxes [dict get $station_of [$inst getName]]] x0 y0 x1 y1
  set reach {}
  foreach strip $strips {
    lassign $strip bit low high length
    if {$low < $x1 && $high > $x0} {
      lappend reach $bit
    }
  }
  dict lappend halves $reach $inst
}
set lengths [dict create]
foreach strip $strips {
  dict set lengths [lindex $strip 0] [lindex $strip 3]
}
dict for {reach flops} $halves {
  # Water filling: the shares bring the reached chains as near one length as they allow
  set shares [dict create]
  foreach bit $reach {
    dict set shares $bit 0
  }
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set shortest ""
    foreach bit $reach {
      set length [expr {[dict get $lengths $bit] + [dict get $shares $bit]}]
      if {$shortest eq "" || $length < $best} {
        set shortest $bit
        set best $length
      }
    }
    dict incr shares $shortest
  }
  set ordered [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [eco_center $inst] 0]}]]
  set position 0
  foreach bit $reach {
    set strip [lsearch -inline -index 0 $strips $bit]
    lassign $strip bit low high length
    foreach entry [lrange $ordered $position [expr {$position + [dict get $shares $bit] - 1}]] {
      set inst [lindex $entry 0]
      lassign [dict get $::eco_boxes [dict get $station_of [$inst getName]]] x0 y0 x1 y1
      set width [[$inst getMaster] getWidth]
      set lowest [expr {max($low + $margin, $x0)}]
      set highest [expr {min($high - $margin, $x1)}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {min(max($x, $lowest), $highest - $width)}] $y
      dict set home [$inst getName] $bit
      dict set boxes [$inst getName] [list $lowest $y0 $highest $y1]
    }
    incr position [dict get $shares $bit]
    dict incr lengths $bit [dict get $shares $bit]
  }
}

# LEGALISATION
# The given cells legalise, each in a region of the box it is given; every other cell is
# locked and goes back to its own status afterwards, so that only the given cells move.
# The legaliser gives a site to one region alone, so regions that overlap legalise in
# separate calls.
proc eco_legalise {movers boxes} {
  set block [ord::get_db_block]
  set groups [dict create]
  set moving [dict create]
  foreach inst $movers {
    dict set moving [$inst getName] 1
    if {![dict exists $boxes [$inst getName]]} {
      continue
    }
    set box [dict get $boxes [$inst getName]]
    if {![dict exists $groups $box]} {
      set name eco_region[dict size $groups]
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      dict set groups $box [odb::dbGroup_create $region $name]
    }
    [dict get $groups $box] addInst $inst
  }
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      dict set kept [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $kept {
    [$block findInst $name] setPlacementStatus $status
  }
  dict for {box group} $groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

set new_cells [lmap inst $added {expr {[[$inst getMaster] isSequential] ? [continue] : $inst}}]
eco_legalise $new_flops $boxes
eco_legalise $new_cells $boxes
foreach inst $added {
  lassign [eco_center $inst] x y
  lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    utl::error FLW 1220 "[$inst getName] was placed outside its region"
  }
}

# SCAN
# Each new flop goes into the chain of the strip that holds it, after the nearest flop of
# that chain other than a grant flop (whose output must not be loaded) and the chain's
# last. Its SI takes the net that fed the next link, and that link now hangs on its QN,
# so that the hold buffers of the old link stay in the chain.
set chains [dict create]
foreach bit $::eco_bits {
  dict set chains $bit [eco_chain $bit]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  lassign [eco_center $inst] x y
  set bit [dict get $home [$inst getName]]
  lassign [lsearch -inline -index 0 $strips $bit] bit low high
  if {$x < $low || $x > $high} {
    utl::error FLW 1229 "[$inst getName] lies outside the strip of chain $bit"
  }
  set chain [dict get $chains $bit]
  set nearest ""
  foreach flop [lrange $chain 0 end-1] {
    if {[eco_is_grant $flop]} {
      continue
    }
    lassign [eco_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  lassign [top_scan_next [[$nearest findITerm QN] getNet]] next through
  if {$next eq ""} {
    utl::error FLW 1221 "No link after [$nearest getName] in chain $bit"
  }
  set link [eco_entry [$next findITerm SI]]
  set old_si [[$inst findITerm SI] getNet]
  eco_connect $inst SI [$link getNet]
  odb::dbNet_destroy $old_si
  eco_connect [$link getInst] [[$link getMTerm] getName] [[$inst findITerm QN] getNet]
  eco_connect $inst SE [[$nearest findITerm SE] getNet]
  set index [lsearch -exact $chain $nearest]
  dict set chains $bit [linsert $chain [expr {$index + 1}] $inst]
}

# CHAIN RECORD
# The chains are traced again from their ports, and none may pass 1,000 flops.
set record [open $::env(ECO_REPORTS)/scan_chains.rpt w]
set total 0
set over {}
foreach bit $::eco_bits {
  set chain [eco_chain $bit]
  if {$chain ne [dict get $chains $bit]} {
    utl::error FLW 1222 "Chain $bit does not trace as it was stitched"
  }
  puts $record "chain $bit flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  utl::info FLW 1223 "Chain $bit: [llength $chain] flops"
  if {[llength $chain] > 1000} {
    lappend over "$bit ([llength $chain])"
  }
  incr total [llength $chain]
}
close $record
if {$total != [llength [top_scan_flops]]} {
  utl::error FLW 1224 "The chains hold $total of [llength [top_scan_flops]] scan flops"
}
if {[llength $over]} {
  utl::error FLW 1225 "Chains over 1,000 flops: [join $over {, }]"
}

# CLOCK
# Each new flop hangs on the nearest leaf of its station's free tree, measured from the
# leaf's buffer. The leaves of grant flops are left alone, since a later grant clock
# would cut into the select paths' setup.
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_\w+_leaf_clock_station(\d)_free_net$} [$net getName] -> number]} {
    set grant 0
    foreach iterm [$net getITerms] {
      if {[eco_is_grant [$iterm getInst]]} {
        set grant 1
      }
    }
    if {!$grant} {
      dict lappend leaves $number $net
    }
  }
}
foreach inst $new_flops {
  lassign [eco_center $inst] x y
  set nearest ""
  foreach net [dict get $leaves [dict get $station_of [$inst getName]]] {
    lassign [eco_center [[eco_driver $net] getInst]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  eco_connect $inst CLK $nearest
}

# LISTS
proc eco_list {file names} {
  set out [open $file w]
  foreach name [lsort $names] {
    puts $out $name
  }
  close $out
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
top_report eco_edit

# REPAIR
# Only the changed nets may take buffers and only new cells may change size: every other
# net is held for the repair and released after it, and so is every other cell while
# design rules and setup are repaired. The clock leaves stay held, so that no clock buffer
# is added. Hold repair adds buffers only, and finds no load to buffer on a changed net
# whose loads are all held cells (RSZ-3009), so the cells are released before it. Hold is
# repaired to the margins of the global route stage (12 ps, 8 ps on the scan hops).
set held_nets {}
foreach net [$block getNets] {
  if {(![dict exists $::eco_changed_nets [$net getName]] || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -slew_margin 40 -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 10 -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set lane_inputs [get_ports {lane*_st_valid lane*_st_data[*] lane*_ld_credit}]
set_false_path -hold -from $lane_inputs
repair_hold_split 12 8 -verbose
unset_path_exceptions -hold -from $lane_inputs
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repairs {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repairs $inst
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set ::eco_changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
utl::info FLW 1226 "Repair: [llength $repairs] cells added."
set boxes [dict create]
foreach inst $repairs {
  lassign [eco_center $inst] x y
  dict for {number box} $::eco_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set boxes [$inst getName] $box
    }
  }
}
eco_legalise $repairs $boxes

# BUDGETS
# The slice outputs that the stations read keep the top's share inside the late budgets
# of the slice's mission constraints, counted as the flat timing counts it: the cycle less
# the uncertainty, less the slice's own part (from its registers' mean late clock to the
# pin), less the slack of the worst path through the pin. Here the slice's part is its
# view's arc from clk less the insertion that the view states. Where a share comes within
# the margin of its budget at SS, the top's cells of that path go to the SLVT
# flavour of their size, one path at a time, until the share is inside or the path has no
# slower cell left. The flavours share their layout, so no wire changes. The margin is
# 8 ps, since this count, which reads the slice from its view, gave 267.1 ps for
# u_slice5/spine_preq_arb where the flat timing of release 1.1 read 271.3 ps.
set ::eco_budgets {spine_preq_* 265 spine_srd_* 305 spine_sts_* 244}
set ::eco_budget_margin 8.0
set ::eco_swapped {}

proc eco_output_path {pin} {
  return [lindex [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] 0]
}

proc eco_output_share {pin insertion} {
  set path [eco_output_path $pin]
  if {$path eq ""} {
    return ""
  }
  set slice [lindex [split [get_full_name $pin] /] 0]
  set at_pin ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      set at_pin [get_property $point arrival]
    }
  }
  if {$at_pin eq ""} {
    utl::error FLW 1230 "The worst path through [get_full_name $pin] does not pass it"
  }
  set at_clock [clock_arrival_at [get_pins $slice/clk] slow]
  set period [get_property [get_clocks clk] period]
  return [expr {$period - 25.0 - ($at_pin - $at_clock - $insertion) - [get_property $path slack]}]
}

proc eco_budget_table {stage} {
  set insertion [clock_slice_insertion slow]
  set out [open $::env(ECO_REPORTS)/budgets_$stage.rpt w]
  puts $out "# Top's share of slice outputs at SS (ps), counted as the flat timing counts it; $stage"
  set over {}
  foreach {pattern budget} $::eco_budgets {
    set worst ""
    set worst_pin ""
    foreach slice [top_slices] {
      foreach pin [get_pins [$slice getName]/$pattern] {
        set share [eco_output_share $pin $insertion]
        if {$share eq ""} {
          continue
        }
        if {$worst eq "" || $share > $worst} {
          set worst $share
          set worst_pin [get_full_name $pin]
        }
        if {$share > $budget - $::eco_budget_margin} {
          lappend over [list $pin $budget $share]
        }
      }
    }
    puts $out [format "%-14s budget %3d  worst %6.1f at %s" $pattern $budget $worst $worst_pin]
  }
  close $out
  puts [exec cat $::env(ECO_REPORTS)/budgets_$stage.rpt]
  return $over
}

proc eco_speed_path {pin} {
  set swapped 0
  set path [eco_output_path $pin]
  foreach point [get_property $path points] {
    set leaf [get_property $point pin]
    if {[get_property $leaf direction] ne "output"} {
      continue
    }
    if {![regexp {^(.*)/[^/]+$} [get_full_name $leaf] -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
      continue
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] $faster
    lappend ::eco_swapped [$inst getName]
    incr swapped
  }
  return $swapped
}

set over [eco_budget_table eco_repair]
for {set round 0} {$round < 4 && [llength $over]} {incr round} {
  set changed 0
  foreach entry $over {
    lassign $entry pin budget share
    incr changed [eco_speed_path $pin]
  }
  utl::info FLW 1231 "Budget round $round: [llength $over] outputs within $::eco_budget_margin ps of their budgets, $changed cells to SLVT."
  if {!$changed} {
    break
  }
  set over [eco_budget_table eco_budget_$round]
}
foreach entry $over {
  lassign $entry pin budget share
  utl::warn FLW 1232 [format "%s: top share %.1f ps against a budget of %d" [get_full_name $pin] $share $budget]
}

# CHECKS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged $name]} {
    lassign [dict get $unchanged $name] status x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]
        || ([$inst getMaster] ne $master && [lsearch -exact $::eco_swapped $name] < 0)} {
      incr moved
    }
  }
}
if {$moved} {
  utl::error FLW 1227 "$moved unchanged cells moved or changed size"
}
check_placement -verbose

eco_list $::env(ECO_REPORTS)/removed_cells.txt $removed
eco_list $::env(ECO_REPORTS)/added_cells.txt [lmap inst $added {$inst getName}]
eco_list $::env(ECO_REPORTS)/new_flops.txt [lmap inst $new_flops {$inst getName}]
eco_list $::env(ECO_REPORTS)/budget_swaps.txt [lsort -unique $::eco_swapped]

# WIRES
# Every net whose pins changed loses its wire, so that the router lays it anew.
set cleared 0
dict for {name flag} $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1228 "Wires cleared on $cleared of [dict size $::eco_changed_nets] changed nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
top_save eco_place.odb
top_report eco_place
set out [open $::env(ECO_REPORTS)/changed_nets.txt w]
puts $out [join [lsort [dict keys $::eco_changed_nets]] "\n"]
close $out

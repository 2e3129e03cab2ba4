source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_COMMON)/session.tcl

proc top_load {odb} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # After the tree the budgets' reference register is picked from the timing as the
  # SDC is read, so the wires are estimated first.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  top_constraints
  set_dont_use $::env(DONT_USE_CELLS)

  # Scan flops come in by swap after synthesis, so their sizes are free to the resizer
  unset_dont_use [get_lib_cells */SDFH*]
}

# Once ::clock_tree_built is set, the clock is propagated and the port budgets count
# from the registers' mean arrival.
proc top_constraints {} {
  read_sdc_strict $::env(SDC_FILE)

  # The flow times scan_en as a plain input, so that the shift paths get hold repair.
  # Sign-off holds it at 0 in the func mode and times it on the 10 ns shift clock, where
  # it has 4 ns outside; seven mission cycles less its 366 ps stand for that here, so
  # that repair builds its tree rather than a chain.
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 7 -from [get_ports scan_en]
  set_multicycle_path -hold 6 -from [get_ports scan_en]

  # The mission SDC drops the scan inputs with a false path (a scan input reaches only a
  # chain's first scan data pin). The shift mode times their hold from the same mean
  # register arrival with no input delay, so the flow keeps their hold for repair: the
  # exception is taken off and set again for setup alone.
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Every region and its group go, and their cells with them join none
proc top_drop_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  utl::info FLW 955 "Regions dropped; $count cells left their groups."
}

proc top_save {odb} {
  write_db $::env(RESULTS_DIR)/$odb
}

proc top_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc top_dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Nearest multiple of grid, both in DBU
proc top_snap {value grid} {
  return [expr {int(round(double($value) / $grid)) * $grid}]
}

proc top_slices {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Worst slack and total negative slack of one corner, in ps
proc top_slack {corner side} {
  set worst [sta::worst_slack -scene $corner -$side]
  set total [sta::total_negative_slack -scene $corner -$side]
  return [list $worst $total]
}

proc top_report {stage} {
  set file $::env(REPORTS_DIR)/top_$stage.rpt
  set out [open $file w]
  set block [ord::get_db_block]

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [top_um [$master getWidth]] * [top_um [$master getHeight]]}]
  }

  lassign [top_slack slow max] setup_ss tns_ss
  lassign [top_slack fast max] setup_ff tns_ff
  lassign [top_slack slow min] hold_ss hold_tns_ss
  lassign [top_slack fast min] hold_ff hold_tns_ff
  puts $out [format "stage %s" $stage]
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "setup_wns_ss_ps %.1f" $setup_ss]
  puts $out [format "setup_tns_ss_ps %.1f" $tns_ss]
  puts $out [format "setup_wns_ff_ps %.1f" $setup_ff]
  puts $out [format "setup_tns_ff_ps %.1f" $tns_ff]
  puts $out [format "hold_wns_ss_ps %.1f" $hold_ss]
  puts $out [format "hold_wns_ff_ps %.1f" $hold_ff]
  puts $out [format "hold_tns_ff_ps %.1f" $hold_tns_ff]
  close $out

  set paths $::env(REPORTS_DIR)/top_${stage}_paths.rpt
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $paths
  report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $paths
  puts [exec cat $file]
}

# Slice columns, spine and rows, in DBU, from the slice's outline and the floorplan settings.
# Slice origins sit on the rows and on the M4 and M5 tracks, so x steps by 0.432 um
# (sites of 0.054, M5 pitch 0.048) and y by 2.16 um (rows of 0.27, M4 pitch 0.048).
proc top_geometry {} {
  set slice [[lindex [top_slices] 0] getMaster]
  set width [$slice getWidth]
  set height [$slice getHeight]
  set x_grid [top_dbu 0.432]
  set y_grid [top_dbu 2.16]

  set margin [top_snap [top_dbu $::env(TOP_EDGE_MARGIN)] $x_grid]
  set spine [top_snap [top_dbu $::env(TOP_SPINE_WIDTH)] $x_grid]
  set channel [top_snap [top_dbu $::env(TOP_CHANNEL)] $y_grid]
  set south [top_snap [top_dbu $::env(TOP_SOUTH_MARGIN)] $y_grid]
  set north [top_snap [top_dbu $::env(TOP_NORTH_MARGIN)] $y_grid]

  set g [dict create slice_width $width slice_height $height channel $channel]
  dict set g die_width [expr {2 * $margin + 2 * $width + $spine}]
  dict set g die_height [expr {$south + 4 * $height + 3 * $channel + $north}]
  dict set g west_x $margin
  dict set g spine_x0 [expr {$margin + $width}]
  dict set g spine_x1 [expr {$margin + $width + $spine}]
  dict set g east_x [expr {$margin + $width + $spine}]
  for {set row 0} {$row < 4} {incr row} {
    dict set g row_y$row [expr {$south + $row * ($height + $channel)}]
  }
  return $g
}

# Spine columns, in DBU: the spine less a margin, and its two halves beside the strip
proc top_spine_columns {} {
  set g [top_geometry]
  set margin [top_dbu 1]
  set middle [expr {([dict get $g spine_x0] + [dict get $g spine_x1]) / 2}]
  set strip [expr {[top_dbu $::env(TOP_BUFFER_STRIP)] / 2}]
  return [list [expr {[dict get $g spine_x0] + $margin}] [expr {$middle - $strip}] \
    [expr {$middle + $strip}] [expr {[dict get $g spine_x1] - $margin}]]
}

# Each station loads the buses of all eight with the same cells under the same names. The
# router runs a bus down the spine where the median of its loads stands, and across it
# at the height of its loads, so every bus ran down the spine's middle and crossed it
# where the stations' select cells crowd. Each of those cells takes a place of its own,
# the same in every station of a half: a column across the half and a height in its
# station's region, spread by the golden ratio, so that the buses spread both ways.
proc top_bus_columns {} {
  set block [ord::get_db_block]
  lassign [top_spine_columns] west0 west1 east0 east1
  set buses {}
  set keys [dict create]
  foreach net [$block getNets] {
    if {[string first / [$net getName]] >= 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set stations {}
    set loads {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^u_station(\d+)/(.*)$} [$inst getName] -> number key] && [$term isInputSignal]
          && ![[$inst getMaster] isSequential] && ![$inst isFixed]} {
        lappend stations $number
        lappend loads [list $inst $number $key]
      }
    }
    if {[llength [lsort -unique $stations]] < 2} {
      continue
    }
    lappend buses [list [$net getName] [lindex [lsort -index 2 $loads] 0 2] $loads]
    foreach load $loads {
      dict set keys [lindex $load 2] 1
    }
  }

  set names [lsort [dict keys $keys]]
  set count [llength $names]
  set places [dict create]
  for {set rank 0} {$rank < $count} {incr rank} {
    set fraction [expr {($rank + 0.5) / $count}]
    set level [expr {fmod(($rank + 0.5) * 0.6180339887, 1.0)}]
    dict set places [lindex $names $rank] [list $fraction $level]
  }

  set ::top_bus_column [dict create]
  set moved 0
  foreach bus $buses {
    lassign $bus name key loads
    dict set ::top_bus_column $name [lindex [dict get $places $key] 0]
    foreach load $loads {
      lassign $load inst number key
      lassign [dict get $places $key] fraction level
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$number < 4} {
        set x [expr {int($west0 + $fraction * ($west1 - $west0 - $width))}]
      } else {
        set x [expr {int($east0 + $fraction * ($east1 - $east0 - $width))}]
      }
      set region [lindex [[$block findRegion station$number] getBoundaries] 0]
      set y [expr {int([$region yMin] + $level * ([$region yMax] - [$region yMin] - $height))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 954 "[llength $buses] buses, $moved loads in $count places."
}

# The buffers that repair puts on a net along the spine stand on its Steiner trunk. Each
# buffer tree moves to its bus's column in the half where it stands, or, for a net that
# is no bus, to a column picked from its root net's name, so that buffers added later to
# the same tree join it.
proc top_spread_buffers {} {
  set block [ord::get_db_block]
  lassign [top_spine_columns] west0 west1 east0 east1
  set middle [expr {($west1 + $east0) / 2}]

  # TREES
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch]
        || ![[$inst getMaster] isCore] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west0 || $x > $east1} {
      continue
    }
    set current $inst
    set seen {}
    while {1} {
      set net ""
      foreach term [$current getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || $driver in $seen || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend seen $driver
      set current $driver
    }
    if {$net ne "" && $net ne "NULL"} {
      dict lappend trees [$net getName] $inst
    }
  }

  # COLUMNS
  set moved 0
  set on_bus 0
  dict for {name insts} $trees {
    set fraction ""
    if {[info exists ::top_bus_column] && [dict exists $::top_bus_column $name]} {
      set fraction [dict get $::top_bus_column $name]
      incr on_bus
    }
    foreach inst $insts {
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      if {$fraction ne ""} {
        if {[$box xMin] < $middle} {
          set x [expr {int($west0 + $fraction * ($west1 - $west0 - $width))}]
        } else {
          set x [expr {int($east0 + $fraction * ($east1 - $east0 - $width))}]
        }
      } else {
        set slot [expr {[zlib crc32 $name] % 4096}]
        set x [expr {int($west0 + ($slot + 0.5) * ($east1 - $west0 - $width) / 4096.0)}]
      }
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
  utl::info FLW 953 "$moved buffers of [dict size $trees] trees spread, $on_bus trees on a bus column."
}

# Buffers and tie cells that the tools add join no region, and the legaliser would push
# them out of the fenced station they were put in, up to the whole fence's width away.
# Before legalisation each one inside a region joins that region's group, and each one
# that the placer left over a slice or in a channel (beside the slice pin it serves)
# joins the nearest region within 30 um.
proc top_join_regions {} {
  set block [ord::get_db_block]
  set reach [top_dbu 30]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set stranding {}
  foreach inst [top_slices] {
    set box [$inst getBBox]
    lappend stranding [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend stranding [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stranded 0
    foreach area $stranding {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set stranded 1
        break
      }
    }
    set nearest ""
    set best [expr {$stranded ? $reach : 1}]
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1, $y0 - $y, $y - $y1)}]
      if {$distance < $best} {
        set nearest $group
        set best $distance
      }
    }
    if {$nearest ne ""} {
      $nearest addInst $inst
      incr joined
    }
  }
  utl::info FLW 950 "$joined added cells joined the region they lie in or beside."
}

# The lane outputs leave a slice beside the block's edge, and the slice's budget leaves
# the top 25 ps of the 391 ps after the block's own 366 ps. The port buffer that
# buffer_ports adds there is a BUFx2 in LVT, 32.5 ps at SS in flat timing of run 17 with
# its 4 fF load, so each one becomes an SLVT BUFx4f (about 11 ps faster in the kit's
# tables at that load).
proc top_lane_output_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "No master $master_name for the lane output buffers"
  }
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set name [$bterm getName]
    if {![regexp {^lane\d+_(st_req_valid|st_req_index\[\d+\]|st_ready|ld_valid|ld_index\[\d+\]|ld_data\[\d+\]|flush)$} $name]} {
      continue
    }
    set net [$bterm getNet]
    set iterms {}
    if {$net ne "NULL"} {
      set iterms [$net getITerms]
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      utl::error FLW 942 "Lane output $name is not driven by one port buffer"
    }
    [[lindex $iterms 0] getInst] swapMaster $master
    incr swapped
  }
  if {$swapped == 0} {
    utl::error FLW 943 "No lane output port buffers found"
  }
  utl::info FLW 944 "$swapped lane output port buffers are now $master_name."
}

# The port buffers that buffer_ports adds stand where the placer left their net's other
# end, up to 20 um from the pin, so the port drove that wire itself. Each one moves onto
# the row point nearest its pin. The stub from the pin to the buffer is held, so that
# repair can neither remove the buffer nor buffer the stub. The buffer itself is not
# held: the resizer stops (RSZ-3006) where it must buffer a net whose only load is a
# held cell.
proc top_pin_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
  utl::info FLW 951 "$moved port buffers moved onto their pins."
}

# Every supply pin is on a net. The cells that placement and repair add come without
# supply connections until global_connect runs.
proc top_check_supply {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 952 "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# MISSION RISKS
# Sourced at the end of the flat session's mode func, whose design and variables it uses.
if {$mode ne "func"} {
  fail "risks: mode $mode, the mission risks are timed in the mode func"
}
set risk_report [open $out/risks.txt w]
set risk_table [open $out/risks.tsv w]
puts $risk_table "name\tslack_ps\tstart\tend"
set risk_excerpts {}

# Registers, macros and clock gates by full name. The top's netlist is flat, so a station's
# cells are found by the prefix of their names.
set risk_cells {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  dict set risk_cells [get_full_name $cell] $cell
}

proc risk_cells {pattern} {
  global risk_cells
  set cells {}
  dict for {name cell} $risk_cells {
    if {[regexp $pattern $name]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    fail "risks: no register matches $pattern"
  }
  return $cells
}

proc risk_level {name} {
  expr {[regexp {^(u_slice\d+)/} $name] ? "slice" : "top"}
}

proc risk_seconds {value} {
  sta::time_sta_ui $value
}

# The worst path of one check between two sets of cells, with its clock and data terms, or
# an empty dict after a fail. The ends are given as -from and -to options, and an end that
# is left out stays open. An empty end was already failed where its cells were looked up.
proc risk_path {name side ends} {
  global risk_table
  set options [list -path_delay $side]
  dict for {option cells} $ends {
    if {![llength $cells]} {
      return {}
    }
    lappend options $option $cells
  }
  set path [lindex [find_timing_paths {*}$options -group_path_count 1] 0]
  if {$path eq ""} {
    fail "risks: $name has no path"
    return {}
  }

  # A search frees the paths of the one before, and a pin's arrival may start one, so the
  # path is read out before any pin is asked.
  set start_pin [get_property $path startpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set arrival [risk_seconds [$path data_arrival_time]]
  set capture [risk_seconds [$path target_clk_delay]]
  set points [lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}]
  set pins [[$path path] pins]

  # LAUNCH CLOCK
  # The path's pins run from the endpoint back to the clock source, so the launch clock pin
  # follows the startpoint.
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq ""
      || [get_full_name [get_cells -of_objects $clock_pin]] ne [get_full_name [get_cells -of_objects $start_pin]]} {
    fail "risks: $name starts at $start, which has no launch clock pin on the path"
    return {}
  }
  set launch [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]

  # DATA PATH
  # An output pin ends a cell arc, an input pin a wire. Each step counts at the level of
  # the pin that it reaches. Buffers, inverters and hold buffers are also summed on their own.
  set terms [dict create top_cells 0.0 top_wire 0.0 slice_cells 0.0 slice_wire 0.0 buffers 0.0]
  set previous $launch
  foreach point $points {
    lassign $point pin time
    set delay [expr {$time - $previous}]
    set previous $time
    if {[get_property $pin direction] eq "output"} {
      set term [risk_level [get_full_name $pin]]_cells
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set terms buffers [expr {[dict get $terms buffers] + $delay}]
      }
    } else {
      set term [risk_level [get_full_name $pin]]_wire
    }
    dict set terms $term [expr {[dict get $terms $term] + $delay}]
  }

  # REPORT
  # The reconvergence credit is read from the report, whose slack must be the path's own.
  sta::redirect_string_begin
  report_checks {*}$options -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism$} $text -> crpr]
      || ![regexp -line {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $text -> reported]} {
    fail "risks: $name: the report gives no reconvergence or slack line"
    return {}
  }
  if {abs($reported - $slack) > 0.01} {
    fail "risks: $name: the report's slack $reported ps is not the path's [ps $slack] ps"
    return {}
  }

  puts $risk_table [join [list $name [ps $slack] $start $end] "\t"]
  dict create name $name side $side slack $slack start $start end $end arrival $arrival \
    launch $launch capture $capture skew [expr {$capture - $launch}] crpr $crpr terms $terms \
    report $text
}

# Table rows of paths, with the clock and data terms in ps.
proc risk_rows {paths} {
  global risk_report
  puts $risk_report [format "%-34s %5s %8s %7s %7s %6s %5s %6s %6s %6s %6s %6s %6s  %s" path check slack \
    launch capture skew crpr data "top c" "top w" "sl c" "sl w" buf "start -> end"]
  foreach path $paths {
    if {![dict size $path]} {
      continue
    }
    set terms [dict get $path terms]
    puts $risk_report [format "%-34s %5s %8s %7s %7s %6s %5s %6s %6s %6s %6s %6s %6s  %s -> %s" \
      [dict get $path name] [expr {[dict get $path side] eq "max" ? "setup" : "hold"}] \
      [ps [dict get $path slack]] [ps [dict get $path launch]] [ps [dict get $path capture]] \
      [ps [dict get $path skew]] [ps [dict get $path crpr]] \
      [ps [expr {[dict get $path arrival] - [dict get $path launch]}]] \
      [ps [dict get $terms top_cells]] [ps [dict get $terms top_wire]] \
      [ps [dict get $terms slice_cells]] [ps [dict get $terms slice_wire]] [ps [dict get $terms buffers]] \
      [dict get $path start] [dict get $path end]]
  }
  puts $risk_report ""
}

proc risk_worst {paths {side ""}} {
  set worst {}
  foreach path $paths {
    if {![dict size $path] || ($side ne "" && [dict get $path side] ne $side)} {
      continue
    }
    if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc risk_excerpt {path} {
  global risk_excerpts
  if {[dict size $path]} {
    lappend risk_excerpts [list [dict get $path name] [dict get $path report]]
  }
}

# The cells of every station given, or none if one of them has none.
proc station_cells {stations pattern} {
  set cells {}
  set complete 1
  foreach station $stations {
    set found [risk_cells "^u_station$station/$pattern"]
    set complete [expr {$complete && [llength $found]}]
    lappend cells {*}$found
  }
  expr {$complete ? $cells : {}}
}

puts $risk_report "Mission risks in flat timing at $corner, mode $mode, clocks $clocks"
puts $risk_report "top $top_netlist, slice $slice_netlist"
puts $risk_report ""
puts $risk_report "All figures in ps. launch and capture are the clock arrivals at the two registers,"
puts $risk_report "skew is capture less launch, and crpr is the reconvergence credit as the report adds"
puts $risk_report "it to the required time. data is the arrival less the launch clock, split into cell"
puts $risk_report "arcs (c) and wires (w) of the top and of the slices (sl). buf is the part of the"
puts $risk_report "cell arcs spent in buffers, inverters and hold buffers."
puts $risk_report ""

# SPINE ENDS
# Slices 0 and 4 sit at the south end of the spine, 3 and 7 at the north end. A request
# leaves the source station's registers (edge 1) and is selected 8:1 into the destination
# station's section request registers (edge 2). A read leaves the destination station's
# read registers (edge 6) and is selected 8:1 into the source station's port read
# registers (edge 7).
set request_from {src_(direct|write|bank|row|data|tag)(\[|\$)}
set request_to {(spine_sreq_(valid|write|bank|row|data|tag|port)(\[|\$)|u_sreq_data_gate\.)}
set return_from {dst_rd_(port|data|tag)(\[|\$)}
set return_to {(spine_prd_(valid|data|tag)(\[|\$)|u_prd_data_gate\.)}
set spine_paths {}
foreach {direction near far} {south_north {0 4} {3 7} north_south {3 7} {0 4}} {
  foreach side {max min} check {setup hold} {
    set path [risk_path spine_request_${direction}_$check $side \
      [dict create -from [station_cells $near $request_from] -to [station_cells $far $request_to]]]
    lappend spine_paths $path
    risk_excerpt $path
    set path [risk_path spine_return_${direction}_$check $side \
      [dict create -from [station_cells $near $return_from] -to [station_cells $far $return_to]]]
    lappend spine_paths $path
    risk_excerpt $path
  }
}
puts $risk_report "SPINE ENDS THROUGH THE 8:1 SELECT"
puts $risk_report "Request: stations 0 and 4 (south) or 3 and 7 (north), source registers, to the far"
puts $risk_report "end's section request registers. Return: read registers to the far end's port read"
puts $risk_report "registers."
puts $risk_report ""
risk_rows $spine_paths

# MACRO NEAREST THE NOTCH
# The notch is the placement blockage in the die's north-west corner. Its nearest macro is
# the one whose west edge lies closest east of it. Without a layout beside the slice
# netlist, as for a placed slice, bank 0's west macro is taken by name, since the macro
# placement sets the banks in order from the notch.
set macro_name u_section.u_bank0_macro0.u_macro
set def_file [file rootname $slice_netlist].def
if {[file readable $def_file]} {
  set file [open $def_file]
  set section ""
  set macros {}
  set notch {}
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x0 die_y0 die_x1 die_y1]} {
    } elseif {[regexp {^(COMPONENTS|BLOCKAGES) } $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|BLOCKAGES)} $line -> ended]} {
      set section ""
      if {$ended eq "BLOCKAGES"} {
        break
      }
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) fakeram\S* \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
      lappend macros [list $name $x $y]
    } elseif {$section eq "BLOCKAGES" && [regexp {^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      if {[info exists die_x0] && $x0 == $die_x0 && $y1 == $die_y1} {
        set notch [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $file
  set nearest {}
  if {[llength $notch] && [info exists units]} {
    foreach macro $macros {
      lassign $macro name x y
      set gap [expr {$x - [lindex $notch 2]}]
      if {$gap >= 0 && (![llength $nearest] || $gap < [lindex $nearest 3])} {
        set nearest [list $name $x $y $gap]
      }
    }
  }
  if {![llength $nearest]} {
    fail "risks: $def_file gives no notch in the north-west corner or no macro east of it"
    set located "$macro_name by name, since $def_file gives no notch or macro"
  } else {
    lassign $nearest macro_name x y gap
    set located [format "%s at (%.3f, %.3f) um, %.3f um east of the notch (%.3f, %.3f)-(%.3f, %.3f) um, from %s" \
      $macro_name [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$gap / double($units)}] \
      {*}[lmap value $notch {expr {$value / double($units)}}] $def_file]
  }
} else {
  set located "$macro_name by name, since no layout lies beside $slice_netlist"
}

set into_paths {}
set out_paths {}
foreach slice $slices {
  set macro [get_cells -quiet $slice/$macro_name]
  if {![llength $macro]} {
    fail "risks: no macro $slice/$macro_name"
    continue
  }
  foreach side {max min} check {setup hold} {
    lappend into_paths [risk_path bank_into_${slice}_$check $side [dict create -to $macro]]
    lappend out_paths [risk_path bank_out_of_${slice}_$check $side [dict create -from $macro]]
  }
}
set all_macros [risk_cells {^u_slice\d+/u_section\.u_bank\d+_macro\d+\.u_macro$}]
set any_paths {}
foreach side {max min} check {setup hold} {
  lappend any_paths [risk_path bank_into_any_macro_$check $side [dict create -to $all_macros]]
  lappend any_paths [risk_path bank_out_of_any_macro_$check $side [dict create -from $all_macros]]
}
foreach paths [list $into_paths $out_paths] {
  foreach side {max min} {
    risk_excerpt [risk_worst $paths $side]
  }
}
puts $risk_report "BANK PATH AT THE MACRO NEAREST THE NOTCH"
puts $risk_report "Macro: $located."
puts $risk_report "Into the macro from the section request register (edges 3 to 4), out of it to the"
puts $risk_report "read data register (edges 4 to 5), in all eight placements. The SRAM has one"
puts $risk_report "typical view for every corner, so these are estimates."
puts $risk_report ""
risk_rows [concat $into_paths $out_paths $any_paths]

# MIRRORED NEIGHBOURS
# Slice i and its station face slice i + 4 and its station across the spine. Hold between
# the two sides relies on the shared tap at the pair's height.
set mirror_paths {}
foreach pair {0 1 2 3} {
  set partner [expr {$pair + 4}]
  set sides {}
  foreach member [list $pair $partner] {
    set slice [risk_cells "^u_slice$member/"]
    set station [risk_cells "^u_station$member/"]
    lappend sides [expr {[llength $slice] && [llength $station] ? [concat $slice $station] : {}}]
  }
  lassign $sides west east
  set forward [risk_path mirror_${pair}_to_${partner}_hold min [dict create -from $west -to $east]]
  set backward [risk_path mirror_${partner}_to_${pair}_hold min [dict create -from $east -to $west]]
  lappend mirror_paths $forward $backward
  risk_excerpt [risk_worst [list $forward $backward]]
}
# The worst of all only when every pair was timed both ways.
set worst [risk_worst $mirror_paths]
if {[llength [lsearch -all -not -exact $mirror_paths {}]] != 8} {
  set worst {}
}
if {[dict size $worst]} {
  puts $risk_table [join [list mirror_worst_hold [ps [dict get $worst slack]] [dict get $worst start] [dict get $worst end]] "\t"]
}
puts $risk_report "HOLD ACROSS THE SPINE BETWEEN MIRRORED NEIGHBOURS"
puts $risk_report "Any path from slice i or station i to slice i + 4 or station i + 4, and back."
puts $risk_report ""
risk_rows $mirror_paths
if {[dict size $worst]} {
  puts $risk_report "Worst: [dict get $worst name], [ps [dict get $worst slack]] ps with skew [ps [dict get $worst skew]] ps."
  puts $risk_report ""
}

# EXCERPTS
puts $risk_report "REPORTS"
foreach excerpt $risk_excerpts {
  lassign $excerpt name text
  puts $risk_report ""
  puts $risk_report "== $name"
  puts $risk_report [string trim $text "\n"]
}
close $risk_report
close $risk_table
puts "risks: [llength $risk_excerpts] paths reported in $out/risks.txt"

source flow/common/session.tcl

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  puts [expr {$failures ? "FLAT TIMING FAILED: $failures items" : "FLAT TIMING PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

# Loads on the net of a driver pin or input port, or -1 for a name that is neither.
proc net_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    return -1
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      incr loads [expr {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      incr loads [expr {[get_property $port direction] eq "output"}]
    }
  }
  return $loads
}

proc ps {value} {
  format %.1f $value
}

# INPUTS
set names {FLAT_CORNER FLAT_MODE FLAT_CLOCKS FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST
  FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_MACRO_LIB FLAT_OUT}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    finish
  }
  set [string tolower [string range $name 5 end]] $::env($name)
}
if {$corner ni {SS FF} || $clocks ni {propagated ideal}} {
  fail "inputs: corner $corner or clocks $clocks unknown (SS or FF, propagated or ideal)"
  finish
}
set libs [concat [asap7_libs $corner] [list $macro_lib]]
foreach file [concat $libs [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef]] {
  if {![file readable $file]} {
    fail "inputs: $file is missing"
  }
}
if {$failures} {
  finish
}
file mkdir $out

# LINK
suppress_msg 1212
foreach file $libs {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
# A master that no library or netlist holds leaves the design unlinked, with a warning only.
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes vlsu} result]
set warnings [string trim [sta::redirect_string_end]]
if {$warnings ne ""} {
  puts $warnings
}
if {$failed || ![sta::network_is_linked]} {
  fail "link: [expr {$failed ? $result : [lindex [split $warnings "\n"] 0]}]"
  finish
}
set slices {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "vlsu_slice"} {
      lappend slices [get_full_name $cell]
    }
  } elseif {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
set slices [lsort $slices]
if {[llength $unlinked]} {
  fail "link: [llength $unlinked] instances without a timing view, such as [lindex $unlinked 0]"
}
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  fail "link: slice instances are {$slices}, u_slice0 to u_slice7 expected"
}
puts "linked vlsu: [llength [get_cells -hierarchical *]] instances, slices $slices"

# PARASITICS
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# A driver without parasitics counts only if its net reaches a load: unused inputs of the
# top have no net in the SPEF.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set file [open $out/annotation.txt]
set lines [split [read $file] "\n"]
close $file
set counts {}
set section ""
set missing {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    lappend missing [list $section $driver {}]
  } elseif {[regexp {^  (\S+)$} $line -> load] && [llength $missing]} {
    lset missing end 2 [concat [lindex $missing end 2] [list $load]]
  } elseif {$line eq ""} {
    continue
  } else {
    fail "annotation: unparsed line '$line'"
  }
}
if {[dict size $counts] != 2} {
  fail "annotation: the report gave no driver counts"
}
set unloaded 0
set bad {}
foreach entry $missing {
  lassign $entry kind driver unannotated
  set loads [net_loads $driver]
  if {$loads < 0} {
    fail "annotation: driver $driver not found in the design"
  } elseif {$kind eq "unannotated" && !$loads} {
    incr unloaded
  } else {
    lappend bad [list $driver $kind $unannotated]
  }
}
set file [open $out/annotation_misses.txt w]
foreach entry $bad {
  lassign $entry driver kind unannotated
  puts $file "$driver ($kind): [join $unannotated { }]"
}
close $file
if {[llength $bad]} {
  fail "annotation: [llength $bad] loaded nets without full parasitics, such as [join [lmap entry [lrange $bad 0 3] {lindex $entry 0}] {, }]"
} else {
  puts "PASS annotation: every loaded net annotated ($unloaded drivers reach no load)"
}

# CONSTRAINTS
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc_strict $sdc} result]} {
  fail "constraints: $result"
  finish
}

# The SRAM has only a typical view, so it takes twice the derate, as in the slice's own
# constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]
set uncertainty 25.0

# SLACK
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "clocks $clocks"
puts $summary "setup_wns_ps [ps $wns]"
puts $summary "setup_tns_ps [ps $tns]"
puts $summary "hold_wns_ps [ps $whs]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded > $out/hold_paths.txt
if {$wns < 0} {
  fail "setup: WNS [ps $wns] ps, TNS [ps $tns] ps at $corner"
} else {
  puts "PASS setup: WNS [ps $wns] ps at $corner"
}
if {$whs < 0} {
  fail "hold: worst slack [ps $whs] ps at $corner"
} else {
  puts "PASS hold: worst slack [ps $whs] ps at $corner"
}
foreach side {max min} name {setup hold} {
  puts "worst $name endpoints:"
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %8s  %s -> %s" [ps [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CLOCK ARRIVALS
# The rising edge at each register's clock pin, early and late. Clock gates are no sinks.
# Ideal clocks reach every register at 0 ps.
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "level\tkind\tpin\tearly_ps\tlate_ps"
set sums {}
set early_sums {}
set late_sums {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set kind [expr {[string match fakeram* $master] ? "sram" : "flop"}]
  if {$clocks eq "ideal"} {
    set early 0.0
    set late 0.0
  } else {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "clock: no arrival at $name"
    continue
  }
  puts $arrivals "$level\t$kind\t$name\t[ps $early]\t[ps $late]"
  if {$kind eq "flop"} {
    dict lappend sums $level [expr {($early + $late) / 2}]
    dict lappend early_sums $level $early
    dict lappend late_sums $level $late
  }
}
close $arrivals
# The mean is midway between early and late, as the budgets' reference register is
# picked. The timer applies a budget at that register's early arrival in a hold check
# and at its late one in a setup check, so the shares below count from the mean early
# and the mean late arrival.
set means {}
set early_means {}
set late_means {}
dict for {level values} $sums {
  dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set early_means $level [expr {[tcl::mathop::+ {*}[dict get $early_sums $level]] / [llength $values]}]
  dict set late_means $level [expr {[tcl::mathop::+ {*}[dict get $late_sums $level]] / [llength $values]}]
  puts $summary "clock_mean_${level}_ps [ps [dict get $means $level]]"
  puts $summary "clock_mean_early_${level}_ps [ps [dict get $early_means $level]]"
  puts $summary "clock_mean_late_${level}_ps [ps [dict get $late_means $level]]"
}
if {[llength [dict keys $means]] != 9} {
  fail "clock: registers found at [dict keys $means], the top and eight slices expected"
}
if {$clocks eq "propagated"} {
  report_clock_latency > $out/clock_latency.txt
  report_clock_skew > $out/clock_skew.txt
}

# PORT SHARES
# The top's share of a slice port, counted as the slice's SDC applies its budget at the
# port. For an input it is the latest arrival at the port's leaf pins against the slice
# registers' mean late arrival. For an output it is the time from the port's driver to
# the capture, less the slack, against the same mean: the cycle less the uncertainty,
# the driver's arrival above the mean and the slack, all from one path, whose slack
# carries the clock pessimism removal. The pins' own slacks do not serve: at SS they read
# up to 30 ps above the slack of the path through them (u_slice5/output345/Y, 426.0
# against 396.1 ps), which would take that much from the share. The worst path of each
# transition through a driver has its earliest required time, since every such path
# leaves the driver at its latest arrival.
proc port_leaves {slice hpin} {
  set name [get_full_name $hpin]
  set direction [get_property $hpin direction]
  set leaves {}
  set inner [get_nets -quiet $name]
  if {![llength $inner]} {
    return {}
  }
  foreach pin [get_pins -quiet -of_objects $inner] {
    if {[get_property $pin is_hierarchical]} continue
    if {[string first $slice/ [get_full_name $pin]] != 0} continue
    if {[get_property $pin direction] eq $direction} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Each port's share is searched once and kept for both tables.
set ::share_memo [dict create]

proc late_share {leaves direction mean_late} {
  global period uncertainty
  set key [list [lmap pin $leaves {get_full_name $pin}] $direction $mean_late]
  if {[dict exists $::share_memo $key]} {
    return [dict get $::share_memo $key]
  }
  set values {}
  foreach pin $leaves {
    if {$direction eq "input"} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend values [expr {$arrival - $mean_late}]
        }
      }
      continue
    }
    set name [get_full_name $pin]
    foreach through {-rise_through -fall_through} {
      set path [lindex [find_timing_paths $through $pin -path_delay max -group_path_count 1] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          lappend values [expr {$period - $uncertainty - ([get_property $point arrival] - $mean_late) - $slack}]
          break
        }
      }
    }
  }
  set share [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
  dict set ::share_memo $key $share
  return $share
}

# PORT GROUPS
# The worst setup path through each group of slice pins, and the group's largest late
# share. Set against the late budget of the slice's mission constraints, the share shows
# which side of a port holds the margin.
set groups {
  spine_sreq {spine_sreq_*} in 305
  spine_prd {spine_prd_*} in 244
  spine_ctl {spine_ctl_*} in 260
  rst_n_slice_id {rst_n slice_id*} in 244
  spine_preq {spine_preq_*} out 265
  spine_srd {spine_srd_*} out 305
  spine_sts {spine_sts_*} out 244
  lane_in {lane_st_valid lane_st_data* lane_ld_credit} in 470
  lane_out {lane_st_req_* lane_st_ready lane_ld_valid lane_ld_index* lane_ld_data* lane_flush} out 391
  scan_in {scan_in*} in 244
  scan_out {scan_out*} out 244
}
if {$mode eq "func"} {
  set table [open $out/port_groups.tsv w]
  puts $table "group\tsetup_ps\thold_ps\tslice\ttop_share_ps\tbudget_ps\tstartpoint\tendpoint"
  foreach {group patterns direction budget} $groups {
    set pins {}
    foreach slice $slices {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $slice/$pattern]
      }
    }
    if {![llength $pins]} {
      fail "port group $group: no slice pins match $patterns"
      continue
    }
    # A search frees the paths of the one before, so each path is read out at once.
    set setup [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
    if {$setup eq ""} {
      puts $table "$group\tnone\tnone\t-\t-\t$budget\t-\t-"
      puts $summary "port_${group}_setup_ps none"
      continue
    }
    set setup_slack [get_property $setup slack]
    set start [get_full_name [get_property $setup startpoint]]
    set end [get_full_name [get_property $setup endpoint]]
    set levels {}
    foreach point [get_property $setup points] {
      set name [get_full_name [get_property $point pin]]
      set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
      lappend levels [list $level [get_property $point arrival]]
    }
    set hold [lindex [find_timing_paths -through $pins -path_delay min -group_path_count 1] 0]
    set hold_slack [expr {$hold eq "" ? "none" : [ps [get_property $hold slack]]}]
    report_checks -through $pins -path_delay max -fields {slew cap fanout} -format full_clock_expanded \
      > $out/port_$group.txt
    # The crossing is the last entry into a slice for inputs and the first exit for outputs.
    set outside [lsearch -all -index 0 $levels top]
    set crossing [expr {$direction eq "in" ? [lindex $outside end] + 1 : [lindex $outside 0] - 1}]
    lassign [lindex $levels $crossing] slice arrival
    if {![llength $outside] || ![dict exists $late_means $slice]} {
      fail "port group $group: the worst path does not cross from the top into a slice or back"
      continue
    }
    # The group's share is the largest of its ports' shares in every placement, counted
    # as the port table counts them. The worst path names the group's closest pair.
    set share ""
    foreach candidate $slices {
      foreach pattern $patterns {
        foreach hpin [get_pins -quiet $candidate/$pattern] {
          set value [late_share [port_leaves $candidate $hpin] [get_property $hpin direction] \
            [dict get $late_means $candidate]]
          if {$value ne "" && ($share eq "" || $value > $share)} {
            set share $value
            set slice $candidate
          }
        }
      }
    }
    if {$share eq ""} {
      fail "port group $group: no port of the group has a share"
      continue
    }
    puts $table [join [list $group [ps $setup_slack] $hold_slack $slice [ps $share] $budget $start $end] "\t"]
    puts $summary "port_${group}_setup_ps [ps $setup_slack]"
    puts $summary "port_${group}_hold_ps $hold_slack"
    puts $summary "port_${group}_top_share_ps [ps $share]"
    puts [format "port group %-15s setup %7s hold %7s ps, top's share %6s of %d ps (%s)" \
      $group [ps $setup_slack] $hold_slack [ps $share] $budget $slice]
  }
  close $table
}
# PORT SLACKS
# Each slice port bit in every placement, seen at its leaf pins inside the slice: the port
# buffer's input for an input, the driver for an output. The late share is counted as in
# PORT SHARES, the early share of an input from the mean early arrival. Release 1.0's
# records counted both from the midpoint, which put half the early-to-late spread of the
# slice's clock (38 ps at SS, 23 ps at FF) into every share.
proc pin_figure {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
}

proc pin_slack {pins side} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc touches_sram {path} {
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $point]
    if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

if {$mode eq "func"} {
  set table [open $out/port_slacks.tsv w]
  puts $table "slice\tport\tdirection\tsetup_ps\thold_ps\tshare_max_ps\tshare_min_ps"
  set buses {}
  foreach slice $slices {
    set mean_early [dict get $early_means $slice]
    set mean_late [dict get $late_means $slice]
    foreach hpin [get_pins $slice/*] {
      set name [get_full_name $hpin]
      set port [string range $name [string length $slice/] end]
      set direction [get_property $hpin direction]
      set leaves [port_leaves $slice $hpin]
      if {![llength $leaves]} {
        puts $table "$slice\t$port\t$direction\tnone\tnone\tnone\tnone"
        continue
      }
      regsub {\[\d+\]$} $port "" bus
      dict lappend buses $bus {*}$leaves
      set setup [pin_slack $leaves max]
      set hold [pin_slack $leaves min]
      set early [pin_figure $leaves arrival_min min]
      set share_max none
      set share_min none
      set late_value [late_share $leaves $direction $mean_late]
      if {$late_value ne ""} {
        set share_max [ps $late_value]
      }
      if {$early ne "" && $direction eq "input"} {
        set share_min [ps [expr {$early - $mean_early}]]
      }
      puts $table [join [list $slice $port $direction [expr {$setup eq "" ? "none" : [ps $setup]}] \
        [expr {$hold eq "" ? "none" : [ps $hold]}] $share_max $share_min] "\t"]
    }
  }
  close $table
  if {![dict size $buses]} {
    fail "port slacks: no slice port reaches a leaf pin"
  }
  set table [open $out/port_paths.tsv w]
  puts $table "port\tsetup_start\tsetup_end\tsetup_sram\thold_start\thold_end\thold_sram"
  dict for {bus leaves} $buses {
    set row [list $bus]
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $leaves -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        lappend row - - 0
      } else {
        lappend row [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [touches_sram $path]
      }
    }
    puts $table [join $row "\t"]
  }
  close $table
  puts "port slacks: [dict size $buses] buses of eight slices written"
}

# BLOCK PORTS
# The worst setup and hold path from each group of the block's inputs and to each group
# of its outputs, for the integration notes.
if {$mode eq "func"} {
  set table [open $out/block_ports.tsv w]
  puts $table "ports\tsetup_ps\thold_ps\tsetup_path\thold_path"
  foreach {group patterns direction} {
    cmd_valid {cmd_valid} in
    cmd_data {cmd_data[*]} in
    rst_n {rst_n} in
    cmd_ready {cmd_ready} out
    lane_in {lane*_st_valid lane*_st_data[*] lane*_ld_credit} in
    lane_out {lane*_st_req_* lane*_st_ready lane*_ld_valid lane*_ld_index[*] lane*_ld_data[*] lane*_flush} out
  } {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set row [list $group]
    set names {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        fail "block ports: no $delay path $side $group"
        lappend row none
        lappend names -
        continue
      }
      lappend row [ps [get_property $path slack]]
      lappend names "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    puts $table [join [concat $row $names] "\t"]
    puts $summary "block_port_${group}_setup_ps [lindex $row 1]"
    puts $summary "block_port_${group}_hold_ps [lindex $row 2]"
  }
  close $table
}

# MISSION RISKS
if {$mode eq "func"} {
  source scripts/flat_risks.tcl
}

close $summary
finish

source flow/common/session.tcl

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  puts [expr {$failures ? "TIMING VIEWS FAILED: $failures items" : "TIMING VIEWS PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

# INPUTS
foreach name {CHECK_DESIGN CHECK_CORNER CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SLACKS CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    finish
  }
  set [string tolower [string range $name 6 end]] $::env($name)
}
set libs [concat [asap7_libs $corner] $::env(CHECK_LIBS)]
foreach file [concat $libs [list $netlist $spef $sdc $slacks]] {
  if {![file readable $file]} {
    fail "inputs: $file is missing"
  }
}
if {$failures} {
  finish
}
file mkdir $out

# LIBERTY
suppress_msg 1212
foreach file $libs {
  if {[catch {read_liberty $file} result]} {
    fail "liberty: [file tail $file]: $result"
  }
}
if {$failures} {
  finish
}
puts "PASS liberty: [llength $libs] files read, [join [lmap file $::env(CHECK_LIBS) {file tail $file}] {, }] among them"

# LINK
if {[catch {read_verilog $netlist} result]} {
  fail "netlist: $result"
  finish
}
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes $design} result]
set warnings [string trim [sta::redirect_string_end]]
if {$failed || ![sta::network_is_linked]} {
  fail "link: [expr {$failed ? $result : [lindex [split $warnings "\n"] 0]}]"
  finish
}
set unlinked {}
set instances 0
foreach cell [get_cells -hierarchical *] {
  incr instances
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
if {$warnings ne "" || [llength $unlinked]} {
  fail "link: [llength $unlinked] instances without a timing view, such as [lindex $unlinked 0] [lindex [split $warnings "\n"] 0]"
} else {
  puts "PASS link: $design, $instances instances, each with a timing view"
}

# PARASITICS
# A driver that reaches no load may have no parasitics: an unused input has no net in the
# SPEF. Every other driver must be annotated in full.
sta::redirect_string_begin
set failed [catch {read_spef $spef} result]
set warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {Warning|Error}]
if {$failed || [llength $warnings]} {
  fail "spef: [expr {$failed ? $result : "[llength $warnings] warnings, such as [lindex $warnings 0]"}]"
  finish
}
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    return -1
  }
  set count 0
  if {[llength $net] && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      incr count [expr {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      incr count [expr {[get_property $port direction] eq "output"}]
    }
  }
  return $count
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set file [open $out/annotation.txt]
set lines [split [read $file] "\n"]
close $file
set kinds 0
set kind ""
set missing {}
set unloaded 0
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr kinds
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set count [loads $driver]
    if {$count < 0} {
      fail "spef: driver $driver not found in the netlist"
    } elseif {$kind eq "unannotated" && $count == 0} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  } elseif {[regexp {^  \S+$} $line] || $line eq ""} {
    continue
  } else {
    fail "spef: unparsed line '$line' in the annotation report"
  }
}
if {$kinds != 2} {
  fail "spef: the annotation report gave no driver counts"
} elseif {[llength $missing]} {
  fail "spef: [llength $missing] loaded nets without full parasitics, such as [join [lrange $missing 0 3] {, }]"
} else {
  puts "PASS spef: [file tail $spef], every loaded net annotated ($unloaded drivers reach no load)"
}

# CONSTRAINTS
# A standalone file may source nothing, and every name in it must match.
rename ::source ::views_source
proc ::source {args} {
  error "sources [lindex $args end]"
}
set failed [catch {read_sdc_strict $sdc} result]
rename ::source {}
rename ::views_source ::source
if {$failed} {
  set where ""
  regexp {^Error: \S+, (\d+) (.*)$} [string map [list "$sdc: " ""] $result] -> where result
  fail "sdc: [file tail $sdc][expr {$where eq "" ? "" : " line $where"}]: $result"
  finish
}
puts "PASS sdc: [file tail $sdc] read with no error and no unmatched name"

# TIMING
# A search frees the paths of the one before, so each slack is read out at once.
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    fail "timing: report_checks finds no $side path"
    finish
  }
  set slack($side) [get_property $path slack]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -format full_clock_expanded > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -format full_clock_expanded > $out/hold.txt
puts [format "PASS timing: report_checks runs, setup %.1f ps, hold %.1f ps" $slack(max) $slack(min)]

# COMMITTED CONSTRAINTS
# The numbers stand in for the committed file's reference register, whose early and late
# arrivals are off the means by up to the recorded tolerance.
set file [open $slacks]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![regexp {^# tolerance_ps ([0-9.]+)$} [lindex $lines 0] -> tolerance]} {
  fail "constraints: [file tail $slacks] gives no tolerance"
  finish
}
set tolerance [expr {$tolerance + 0.01}]

# An untimed port's slack reads INF.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set worst 0.0
set worst_port ""
set compared 0
set off {}
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] name setup hold
  if {![llength [get_ports -quiet $name]]} {
    fail "constraints: port $name of the committed timing is not in the netlist"
    continue
  }
  foreach side {max min} expected [list $setup $hold] {
    set found [get_property [get_ports $name] slack_$side]
    if {![finite $expected] || ![finite $found]} {
      if {$found ne $expected} {
        lappend off "$name $side $found, $expected committed"
      }
      continue
    }
    set difference [expr {abs($found - $expected)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$name $side"
    }
    if {$difference > $tolerance} {
      lappend off "$name $side [format %.2f $found], [format %.2f $expected] committed"
    }
    incr compared
  }
}
if {[llength $off]} {
  fail "constraints: [llength $off] port slacks differ from the committed file's by over [format %.2f $tolerance] ps,\
    such as [join [lrange $off 0 2] {; }]"
} elseif {!$compared} {
  fail "constraints: no port slack to compare"
} else {
  puts [format "PASS constraints: %d port slacks within %.2f ps of the committed file's (largest %.2f ps, %s)" \
    $compared $tolerance $worst $worst_port]
}
finish

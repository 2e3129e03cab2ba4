source flow/common/session.tcl
source flow/views/parasitics.tcl

set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set committed $::env(VIEWS_SDC)
set spef $::env(VIEWS_SPEF)
set out $::env(VIEWS_OUT_SDC)
set slacks $::env(VIEWS_SLACKS)

# SESSION
# The committed constraints are read as sign-off reads them, one corner a session, so that
# at_mean_arrival picks its reference register from this corner's arrivals alone.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [concat [asap7_libs $corner] $::env(VIEWS_MACRO_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(VIEWS_ODB) holds [$block getName], not $design"
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc_strict $committed
read_parasitics $spef

# MEAN ARRIVAL
# The registers and their early and late arrivals come from sdc.tcl's own procedures, so
# that the numbers have its definition. A -max delay is timed from the late arrival at
# the reference register and a -min delay from the early one, so each side gets its mean.
proc register_arrivals {clock} {
  set found {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq $clock} { lappend early $time }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock} { lappend late $time }
    }
    if {![llength $early] || ![llength $late]} {
      error "no arrival of $clock at [sta::get_full_name $pin]"
    }
    dict set found [sta::get_full_name $pin] \
      [list [sta::time_sta_ui [tcl::mathfunc::min {*}$early]] [sta::time_sta_ui [tcl::mathfunc::max {*}$late]]]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set file [open $committed]
set text [read $file]
close $file
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] {set clock}]]
if {![llength $clocks]} {
  error "$committed calls no at_mean_arrival"
}
set arrivals {}
foreach clock $clocks {
  set registers [register_arrivals $clock]
  set early [mean [lmap {pin times} $registers {lindex $times 0}]]
  set late [mean [lmap {pin times} $registers {lindex $times 1}]]
  set midway [mean_clock_arrival $clock]
  if {abs(($early + $late) / 2 - $midway) > 0.01} {
    error "$clock: early and late means of [format %.2f $early] and [format %.2f $late] ps do not\
      centre on mean_clock_arrival [format %.2f $midway] ps"
  }
  set reference ""
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    set reference [sta::get_full_name $pin]
  }
  if {![dict exists $registers $reference]} {
    error "$clock: at_mean_arrival chose no register of the mean ($reference)"
  }
  lassign [dict get $registers $reference] reference_early reference_late
  dict set arrivals $clock [dict create registers [dict size $registers] early $early late $late \
    reference $reference reference_early $reference_early reference_late $reference_late]
  puts [format "%s at %s: %d registers, mean early %.2f ps, late %.2f ps; reference %s at %.2f and %.2f ps" \
    $clock $corner [dict size $registers] $early $late $reference $reference_early $reference_late]
}

# PORT SLACKS
# The committed constraints' slack at every port, against which the read-back check
# times the standalone file.
set tolerance 0.0
dict for {clock figures} $arrivals {
  set tolerance [expr {max($tolerance, abs([dict get $figures reference_early] - [dict get $figures early]),
    abs([dict get $figures reference_late] - [dict get $figures late]))}]
}
set table [open $slacks.partial w]
puts $table "# tolerance_ps [format %.3f $tolerance]"
foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
  if {[get_property [get_ports $port] direction] ni {input output}} continue
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  puts $table "$port\t$setup\t$hold"
}
close $table
file rename -force $slacks.partial $slacks

# STANDALONE FILE
# The committed file runs in an interpreter of its own, in which every SDC command writes
# itself out with its arguments evaluated, and a query writes itself as its command. The
# delays against at_mean_arrival are written against the clock's edge with the mean
# added, and comments and blank lines are kept in place.
set lines {}
set marker \u0001

# A query's text goes in as it is, any other word quoted.
proc words {list} {
  lmap word $list {
    if {[string index $word 0] eq $::marker} {
      string range $word 1 end
    } else {
      list $word
    }
  }
}

proc emit {args} {
  lappend ::lines [join [words $args]]
}

proc query {args} {
  return "$::marker\[[join [words $args]]\]"
}

proc mean_number {clock} {
  global arrivals
  expr {([dict get $arrivals $clock early] + [dict get $arrivals $clock late]) / 2}
}

proc mean_reference {clock} {
  global arrivals corner design spef source
  if {![dict exists $arrivals $clock]} {
    error "no arrival measured for $clock"
  }
  set figures [dict get $arrivals $clock]
  if {![dict exists $figures written]} {
    dict set arrivals $clock written 1
    lappend ::lines \
      "# $clock's arrival at the registers, measured by OpenROAD [ord::openroad_version] on the routed $design at $corner" \
      "# ([file tail $::env(VIEWS_ODB)] of [clock format [file mtime $::env(VIEWS_ODB)] -format {%Y-%m-%d %H:%M}],\
        [file tail $spef] of [clock format [file mtime $spef] -format {%Y-%m-%d %H:%M}], commit $::env(VIEWS_COMMIT))" \
      "# as $source's at_mean_arrival measures it: [dict get $figures registers] registers, mean early\
        [format %.2f [dict get $figures early]] ps, mean late [format %.2f [dict get $figures late]] ps." \
      "# A -max budget adds the late mean at an input and takes it off at an output, and a -min budget the early mean."
  }
  return [list -clock $clock -views_mean $clock]
}

# set_input_delay and set_output_delay: [options] delay objects. A delay against the mean
# without -max or -min is written as both.
proc delay {command args} {
  global arrivals
  set options {}
  set value ""
  set clock ""
  for {set at 0} {$at < [llength $args] - 1} {incr at} {
    set word [lindex $args $at]
    if {$word eq "-views_mean"} {
      set clock [lindex $args [incr at]]
    } elseif {$word in {-clock -reference_pin}} {
      lappend options $word [lindex $args [incr at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      set value $word
    }
  }
  set objects [lindex $args end]
  if {$clock eq ""} {
    emit $command {*}$args
    return
  }
  if {![string is double -strict $value]} {
    error "$command: budget '$value' is no number"
  }
  set sides [lmap side {max min} {expr {"-$side" in $options ? $side : [continue]}}]
  set options [lmap word $options {expr {$word in {-max -min} ? [continue] : $word}}]
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set latency [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
    set offset [format %.2f [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]]
    emit $command {*}$options -$side $offset $objects
  }
}

set propagated {}
proc propagate {args} {
  global propagated
  if {[lindex $args end] ni $propagated} {
    lappend propagated [lindex $args end]
    emit set_propagated_clock {*}$args
  }
}

# The tree is built, so each clock is propagated as it is created. Any command that is
# not a query or a delay writes itself out.
set source [file tail $committed]
set child [interp create]
foreach command {emit propagate} {
  $child alias $command $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_registers all_clocks} {
  $child alias $command query $command
}
foreach command {set_input_delay set_output_delay} {
  $child alias $command delay $command
}
$child alias set_propagated_clock propagate
$child alias at_mean_arrival mean_reference
$child alias mean_clock_arrival mean_number
$child eval {
  set ::clock_tree_built 1
  proc unknown {args} {
    emit {*}$args
  }
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "sources $file"
    }
  }
  proc create_clock {args} {
    emit create_clock {*}$args
    set at [lsearch -exact $args -name]
    if {$at >= 0} {
      set_propagated_clock [get_clocks [lindex $args $at+1]]
    }
  }
}

set chunk ""
set number 0
foreach line [split [string trimright $text "\n"] "\n"] {
  incr number
  append chunk $line "\n"
  if {![info complete $chunk]} continue
  set trimmed [string trim $chunk]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend lines [string trimright $chunk "\n"]
  } elseif {[catch {$child eval $chunk} message]} {
    error "$source:$number: $message"
  }
  set chunk ""
}
interp delete $child

# Nothing may need this installation any more.
foreach line $lines {
  set code [lindex [split $line "#"] 0]
  if {[regexp {source|at_mean_arrival|mean_clock_arrival|views_mean|/opt/} $code]} {
    error "$source: unconverted line '$line'"
  }
}
if {![llength [lsearch -all -regexp $lines {^set_propagated_clock}]]} {
  error "$source: no clock to propagate"
}
set file [open $out.partial w]
puts $file [join $lines "\n"]
close $file
file rename -force $out.partial $out
puts "wrote $out"

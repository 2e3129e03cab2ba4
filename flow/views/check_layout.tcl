set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  puts [expr {$failures ? "LAYOUT VIEW FAILED: $failures items" : "LAYOUT VIEW PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

# Runs a reader and turns its errors and warnings into one failure.
proc read_checked {item script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} result]
  set messages [utl::redirectStringEnd]
  set problems [lsearch -all -inline -regexp [split $messages "\n"] {ERROR|WARNING}]
  if {$failed || [llength $problems]} {
    fail "$item: [expr {$failed ? $result : "[llength $problems] warnings, such as [lindex $problems 0]"}]"
    finish
  }
}

# INPUTS
# Either an abstract (CHECK_LEF, read in a fresh session after the kit's technology) or
# the routed database (CHECK_ODB).
foreach name {CHECK_DESIGN CHECK_PORTS CHECK_SIZE CHECK_TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    finish
  }
  set [string tolower [string range $name 6 end]] $::env($name)
}
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {($lef eq "") == ($odb eq "")} {
  fail "inputs: set exactly one of CHECK_LEF and CHECK_ODB"
  finish
}
foreach file [concat $lef $odb $ports $tech_lef] {
  if {![file readable $file]} {
    fail "inputs: $file is missing"
  }
}
if {$failures} {
  finish
}
set expected {}
set file [open $ports]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line port direction
  dict set expected $port [string toupper $direction]
}
close $file

# READ
set db [ord::get_db]
if {$lef ne ""} {
  set item lef
  read_checked lef {read_lef -tech $tech_lef}
  read_checked lef {read_lef -library $lef}
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    fail "lef: [file tail $lef] has no MACRO $design"
    finish
  }
  set units [[$db getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  set pins {}
  foreach term [$master getMTerms] {
    dict set pins [$term getName] [list [$term getSigType] [$term getIoType]]
  }
  set kind "MACRO $design, CLASS [$master getType]"
} else {
  set item odb
  read_checked odb {read_db $odb}
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $design} {
    fail "odb: [file tail $odb] holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $design"
    finish
  }
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {([$die xMax] - [$die xMin]) / double($units)}]
  set height [expr {([$die yMax] - [$die yMin]) / double($units)}]
  set pins {}
  foreach term [$block getBTerms] {
    dict set pins [$term getName] [list [$term getSigType] [$term getIoType]]
  }
  set routed 0
  set signals 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signals
    incr routed [expr {[$net getWire] ne "NULL"}]
  }
  if {$routed < $signals} {
    fail "odb: [expr {$signals - $routed}] of $signals connected signal nets have no wire"
  }
  set kind "block $design, $routed of $signals connected signal nets routed, [llength [$block getInsts]] instances"
}

# PINS
set missing {}
set turned {}
set supplies {}
set extra {}
dict for {name figures} $pins {
  lassign $figures type direction
  if {$type in {POWER GROUND}} {
    lappend supplies $name
  } elseif {![dict exists $expected $name]} {
    lappend extra $name
  } elseif {[dict get $expected $name] ne $direction} {
    lappend turned "$name $direction"
  }
}
foreach name [dict keys $expected] {
  if {![dict exists $pins $name]} {
    lappend missing $name
  }
}
if {[llength $missing] || [llength $extra] || [llength $turned]} {
  fail "$item pins: [llength $missing] of the netlist's missing ([lrange $missing 0 2]), [llength $extra] extra\
    ([lrange $extra 0 2]), [llength $turned] of another direction ([lrange $turned 0 2])"
}
if {![llength $supplies]} {
  fail "$item pins: no supply pin"
}

# SIZE
# The abstract, the database and the stream all have the die's outline.
set file [open $size w]
puts $file [format "%.4f %.4f" $width $height]
close $file
if {!$failures} {
  puts [format "PASS %s: %s, %.3f x %.3f um, %d signal pins as in the netlist, supplies %s" \
    $item $kind $width $height [dict size $expected] [join [lsort $supplies] {, }]]
}
finish

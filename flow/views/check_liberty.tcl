set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  puts [expr {$failures ? "LIBERTY VIEW FAILED: $failures items" : "LIBERTY VIEW PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

# INPUTS
foreach name {CHECK_DESIGN CHECK_LIB CHECK_PORTS CHECK_SUPPLIES CHECK_PERIOD CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    finish
  }
  set [string tolower [string range $name 6 end]] $::env($name)
}
foreach file [list $lib $ports] {
  if {![file readable $file]} {
    fail "inputs: $file is missing"
  }
}
if {$failures} {
  finish
}
file mkdir $out

# READ
if {[catch {read_liberty $lib} result]} {
  fail "liberty: [file tail $lib]: $result"
  finish
}
set cells [get_lib_cells -quiet */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
  fail "liberty: [file tail $lib] holds [join [lmap cell $cells {get_full_name $cell}] {, }], the one cell $design expected"
  finish
}
set cell [lindex $cells 0]
puts "PASS liberty: [file tail $lib] read, cell [get_full_name $cell]"

# PORTS
# Bit by bit, against the netlist's ports. write_timing_model keeps the supply pins as
# plain inputs, which the netlist without supplies does not have.
set expected {}
set file [open $ports]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name direction
  dict set expected $name $direction
}
close $file
set found {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {[$pin is_bus] || [get_property $pin direction] in {power ground}} continue
  dict set found [get_name $pin] [get_property $pin direction]
}
set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] || $name in $supplies ? [continue] : $name}}]
set turned [lmap name [dict keys $expected] {
  expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
}]
if {[llength $missing] || [llength $extra] || [llength $turned]} {
  fail "ports: [llength $missing] of the netlist's missing ([lrange $missing 0 2]), [llength $extra] extra\
    ([lrange $extra 0 2]), [llength $turned] of another direction ([lrange $turned 0 2])"
} else {
  set kept [lmap name $supplies {expr {[dict exists $found $name] ? $name : [continue]}}]
  puts "PASS ports: [dict size $expected] signal pins as in the netlist, and the supply pins [join $kept {, }]"
}

# USE
# A wrapper instantiates the cell on buses like the netlist's, with every port timed at
# the clock's edge. The timer must find the model's setup and hold checks at the inputs and
# its clock-to-output arcs: the worst slacks and the latest output arrival are printed.
set buses {}
dict for {name direction} $expected {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name indexes} $buses {
  set range [expr {[llength $indexes] ? "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [open $out/wrapper.v w]
puts $wrapper "module wrapper ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
if {[catch {read_verilog $out/wrapper.v; link_design wrapper} result]} {
  fail "use: the wrapper does not link: $result"
  finish
}
create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
# A search frees the paths of the one before, so each path is read out at once.
set found {}
foreach {name side direction} {setup max -from hold min -from output max -to} {
  set ends [expr {$direction eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set path [lindex [find_timing_paths -path_delay $side $direction $ends -group_path_count 1] 0]
  if {$path eq ""} {
    fail "use: no $name path through $design"
    continue
  }
  set port [get_full_name [get_property $path [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]]
  if {$name eq "output"} {
    set time [get_property [lindex [get_property $path points] end] arrival]
  } else {
    set time [get_property $path slack]
  }
  lappend found [format "%s %s %.1f ps" $name $port $time]
}
report_checks -path_delay min_max -group_path_count 3 > $out/wrapper_paths.txt
if {[llength $found] == 3} {
  puts "PASS use: a wrapper links the cell, and report_checks times its arcs ([join $found {, }])"
}
finish

# The top's SPEF divides names with '|', since its nets keep the slashes of the tree's
# names. OpenROAD reads it with that divider and goes back to '/' for the SDC. A name
# that the reader can't find is only a warning, so any warning stops the session.
proc read_parasitics {spef} {
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [regexp {^\*(NAME_MAP|D_NET)} $line]} break
  }
  close $file
  sta::set_path_divider $divider
  utl::redirectStringBegin
  set failed [catch {read_spef $spef} result]
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  if {$failed || [llength $warnings]} {
    error "[file tail $spef]: [expr {$failed ? $result : "[llength $warnings] warnings, such as [lindex $warnings 0]"}]"
  }
}

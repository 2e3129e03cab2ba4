# SETTINGS
# HOLD_ODB is the database, HOLD_OUT the table written.
foreach name {HOLD_ODB HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_repairs: $name is not set"
  }
}
if {![file readable $::env(HOLD_ODB)]} {
  error "hold_repairs: missing $::env(HOLD_ODB)"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]=[[[$iterm getInst] getMaster] getName]"
}

# TABLE
# One line a buffer: name, master, area, driver of its input, then its loads.
set table [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(wire|load_slew|split|rebuffer|max_|place|input|output)} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set driver none
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set driver "[$bterm getName]=port"
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "[$bterm getName]=port"
      }
    }
  }
  puts $table "[$inst getName]\t[$master getName]\t[format %.4f $area]\t$driver\t[join $loads { }]"
  incr count
}
close $table
if {$count == 0} {
  error "hold_repairs: no repair buffers in $::env(HOLD_ODB)"
}
utl::report "hold_repairs: $count buffers written to $::env(HOLD_OUT)"

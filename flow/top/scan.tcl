# STITCH
proc top_scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc top_scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are vertical strips of equal length, ordered west to east. Each runs north
# along the west half of its strip and back south along the east half, so that it
# starts and ends at the south edge, where its ports are.
proc top_scan_order {flops chains} {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[top_scan_center $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]

  set ordered {}
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    set strip [lrange $located $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $north $south] {
      lappend chain [lindex $entry 0]
    }
    lappend ordered $chain
  }
  return $ordered
}

# The port's constant driver (a tie cell, perhaps behind a buffer) goes, and the
# port moves onto the last flop's output net.
proc top_scan_release_output {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 904 "[$bterm getName] is driven by $master, not by a constant"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      top_scan_drop_constant $input
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc top_scan_drop_constant {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# The top's own chains are the scan inputs that the RTL leaves unread, each with the
# scan output of the same bit, which the RTL ties low.
proc top_scan_ports {} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc top_scan_stitch {} {
  set block [ord::get_db_block]
  set flops [top_scan_flops]
  if {![llength $flops]} {
    utl::error FLW 905 "No scan flops to stitch"
  }
  set bits [top_scan_ports]
  set chains [llength $bits]
  if {!$chains} {
    utl::error FLW 908 "No unread scan input left for the top's chains"
  }
  set ordered [top_scan_order $flops $chains]

  set report [open $::env(REPORTS_DIR)/top_scan_chains.rpt w]
  for {set c 0} {$c < $chains} {incr c} {
    set bit [lindex $bits $c]
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 906 "No scan port for chain bit $bit"
    }

    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $previous
    }
    set chain [lindex $ordered $c]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    # A flop that already drives a port reaches scan_out through a buffer of its own
    if {[llength [$previous getBTerms]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_net_$bit"]
      [$buffer findITerm Y] connect $previous
      lassign [top_scan_center [lindex $chain end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    top_scan_release_output $out_port
    $out_port connect $previous
    puts $report "chain $bit flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
  close $report
  utl::info FLW 907 "Stitched [llength $flops] scan flops into $chains chains."
}

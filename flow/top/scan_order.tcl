# The scan flop whose SI the net reaches, directly or through buffers, and the buffers
# passed on the way.
proc top_scan_next {net} {
  set queue [list [list $net {}]]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach entry $queue {
      lassign $entry net through
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list $inst $through]
        }
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
          lappend next_queue [list [[$inst findITerm Y] getNet] [concat $through [list $inst]]]
        }
      }
    }
    set queue $next_queue
  }
  return [list "" {}]
}

# REORDER
# Once the tree is built, each of the top's chains keeps its flops but visits them one
# clock leaf at a time, in the order the leaves first appear along the chain. Neighbours
# then share their whole clock path, so shift paths need hold buffers only between
# leaves. A chain is traced from its scan input through SI and QN, and its end is the net
# that reaches the scan output, directly or through buffers.
proc top_scan_reorder {} {
  set block [ord::get_db_block]
  set bits {}
  set source [open $::env(REPORTS_DIR)/top_scan_chains.rpt]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) } $line -> bit]} {
      lappend bits $bit
    }
  }
  close $source
  if {![llength $bits]} {
    utl::error FLW 912 "No chains in the stitch report"
  }
  set total 0
  set report [open $::env(REPORTS_DIR)/top_scan_chains.rpt w]
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set head ""
    set chain {}
    set spare {}
    while {1} {
      lassign [top_scan_next $net] next through
      if {$next eq ""} {
        break
      }
      if {$head eq ""} {
        set head [[$next findITerm SI] getNet]
      } else {
        lappend spare {*}$through
      }
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    if {![llength $chain]} {
      utl::error FLW 909 "Chain $bit has no flop after its scan input"
    }

    # The end: the last QN net, or the first of the buffers that lead from it to the
    # scan output
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set tail ""
    set walk_net $out_net
    while {$walk_net ne $net} {
      set driver ""
      foreach iterm [$walk_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 910 "Chain $bit does not reach scan_out\[$bit\]"
      }
      set tail $driver
      set walk_net [[$driver findITerm A] getNet]
    }

    set leaves {}
    foreach inst $chain {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set walk {}
    dict for {leaf members} $leaves {
      lappend walk {*}$members
    }
    set previous $head
    foreach inst $walk {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$tail ne ""} {
      set input [$tail findITerm A]
      $input disconnect
      $input connect $previous
    } elseif {[llength [$previous getBTerms]]} {
      # The new last flop already drives a port, so the scan output gets a buffer.
      $port disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_reorder_$bit"]
      set port_net [odb::dbNet_create $block "scan_out_reorder_net_$bit"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $port connect $port_net
      lassign [top_scan_center [lindex $walk end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      $port disconnect
      $port connect $previous
    }
    # Buffers that carried the old links between flops and now drive nothing go.
    foreach inst $spare {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
    puts $report "chain $bit flops [llength $walk] first [[lindex $walk 0] getName] last [[lindex $walk end] getName]"
    utl::info FLW 911 "Chain $bit reordered over [dict size $leaves] clock leaves."
    incr total [llength $walk]
  }
  close $report
  if {$total != [llength [top_scan_flops]]} {
    utl::error FLW 913 "The chains hold $total of [llength [top_scan_flops]] scan flops"
  }
}

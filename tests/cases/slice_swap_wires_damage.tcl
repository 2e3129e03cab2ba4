# Takes the wire off one net of a copy of the routed slice, as a swap in the router's own
# session would, and expects the swap stage's wire count to see it; the script succeeds
# only if the check fails.
# The count is the swap stage's own proc, read from its script.
set file [open flow/slice/swap.tcl]
set script [read $file]
close $file
if {![regexp {proc routed_nets \{block\} \{.*?\n\}\n} $script proc]} {
  puts "no routed_nets proc in flow/slice/swap.tcl"
  exit 1
}
eval $proc

set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(DAMAGE_IN)
set block [[$copy getChip] getBlock]
set routed [routed_nets $block]

set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
odb::dbWire_destroy [$victim getWire]
puts "damage: the wire of [$victim getName] taken off"

if {[routed_nets $block] != $routed} {
  puts "check failed as it should: [expr {$routed - [routed_nets $block]}] nets without wires"
  exit 0
}
puts "check passed a damaged slice"
exit 1

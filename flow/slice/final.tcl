source flow/common/session.tcl

set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
open_stage build/slice/5_2_swap.odb constraints/vlsu_slice_func.sdc $macro_lib

# FILL
# Every row is filled, with fillers and decaps of the three thresholds, since the placer
# fills each row's gaps with cells of the flavour it sits between.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# NAMES
# The scan stitch named its port buffers and nets after the ports, with bare brackets in
# the middle of the name, which parasitics readers take for a bus index. They are
# renamed with underscores.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[} $name] && ![regexp {^[^\[]*\[\d+\]$} $name]} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
utl::report "$renamed names with bare brackets renamed"

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir build/slice/final
write_def build/slice/final/vlsu_slice.def
write_verilog build/slice/final/vlsu_slice.v
save_stage build/slice/final/vlsu_slice.odb

# TIMING
# Extraction reaches the timer only through a SPEF. The budgets' reference register is
# picked from the timing as the SDC is read, so the SPEF is read before it and again
# after it, for its loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/slice/final/vlsu_slice.spef
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner build/slice/final/vlsu_slice.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/vlsu_slice_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner build/slice/final/vlsu_slice.spef
}
report_clock_skew
report_tns
report_wns
corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

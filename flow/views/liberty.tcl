source flow/common/session.tcl
source flow/views/parasitics.tcl

set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set out $::env(VIEWS_OUT_LIB)
set view_sdc $::env(VIEWS_VIEW_SDC)

# SESSION
# One corner a session: with several loaded, every view takes the slow clock-to-output.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [concat [asap7_libs $corner] $::env(VIEWS_MACRO_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
if {[[ord::get_db_block] getName] ne $design} {
  error "$::env(VIEWS_ODB) holds [[ord::get_db_block] getName], not $design"
}

# CONSTRAINTS
# The mode's constraints less set_driving_cell, which write_timing_model would count into
# every arc, and less the case analysis, so that the scan arcs stay in the view for the
# shift mode of the design around it.
set source [open $::env(VIEWS_SDC)]
set view [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    puts $view $line
  }
}
close $source
close $view

# The budgets' reference register is picked from the timing as the SDC is read, so the
# SPEF is read before it and again after it, for its loads.
read_parasitics $spef
set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $out.partial
file rename -force $out.partial $out
puts "wrote $out"

source flow/open.tcl
set view $::env(HANDOFF_VIEW)
set target $::env(HANDOFF_TARGET)
set_thread_count $::env(THREADS)

# TIMING SESSION
# One corner, or for the constraints the slow one, with that corner's parasitics. The port budgets follow the
# extracted clock tree, so the parasitics come first and are read again after the port loads.
set corner [expr {$view eq "lib" ? $::env(HANDOFF_CORNER) : "slow_1p08V_125C"}]
open_stage final $corner
set sdc $::env(HANDOFF_SDC)

# The input drivers are left out of the timing model, which would count the driving cell into every arc from an
# input.
if {$view eq "lib"} {
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $lines] - [llength $kept] != 1} {
    utl::error FLW 62 "expected one set_driving_cell in $sdc"
  }
  set sdc $target.sdc
  set handle [open $sdc w]
  puts $handle [join $kept \n]
  close $handle
}

read_spef $::env(HANDOFF_SPEF)
set ::env(SDC_FILE) $sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

if {$view eq "lib"} {
  write_timing_model -library_name [file rootname [file tail $target]] -cell_name $::env(DESIGN) $target
  file delete $sdc
} else {
  write_sdc -no_timestamp -digits 4 $target
}
utl::report "handoff: $view written to $target"

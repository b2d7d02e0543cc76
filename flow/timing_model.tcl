source flow/open.tcl
set corner $::env(VIEW_CORNER)
open_stage final $corner

# CONSTRAINTS
# The input drivers are left out, as write_timing_model would count the
# driving cell into every arc from an input.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 1} {
  utl::error FLW 40 "expected one set_driving_cell in $::env(SDC_FILE), found $dropped"
}
set view_sdc $::env(OUT_DIR)/views/$::env(DESIGN)_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle

# The budgets count from the extracted clock tree, so the parasitics come
# first. They are read again after the port loads, which they would
# otherwise hide.
read_spef $::env(OUT_DIR)/final.spef
set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/final.spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(OUT_DIR)/views/$::env(DESIGN)_$corner.lib

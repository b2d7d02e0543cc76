source flow/open.tcl
set corner $::env(VIEW_CORNER)
open_stage 5_place $corner
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(OUT_DIR)/views/$::env(DESIGN)_$corner.lib

source flow/open.tcl
open_stage 5_place
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST AND PARASITICS
# Placement estimates stand in for extraction until the back end writes its own SPEF. The wire model has one RC
# set, so the same file serves every corner.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_verilog $view_dir/$::env(DESIGN).v
estimate_parasitics -placement -spef_file $view_dir/$::env(DESIGN).spef

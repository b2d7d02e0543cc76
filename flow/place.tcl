source flow/open.tcl
source flow/repair.tcl
open_stage 4_global_place
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PLACEMENT REPAIR
# Ports get their own buffers first, so that no port drives a whole net.
buffer_ports
buffer_macro_outputs RM_IHPSG13_* sg13g2_buf_4
# Reset nets with more reset pins than RESET_TREE_PINS get a tree of their
# own ahead of repair_design (flow/reset_tree.tcl).
if {[info exists ::env(RESET_TREE_PINS)]} {
  source flow/locations.tcl
  source flow/reset_tree.tcl
  build_reset_trees $::env(RESET_TREE_PINS) sg13g2_buf_4 sg13g2_buf_8 60.0
}
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only: hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# REBUFFER CHAINS
# The second pass may only size, swap and clone.
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
global_connect

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
check_power_grid -net VDD -error_file $::env(OUT_DIR)/reports/place_vdd.rpt
check_power_grid -net VSS -error_file $::env(OUT_DIR)/reports/place_vss.rpt

# TIMING
check_constraints
estimate_parasitics -placement
report_stage_timing 5_place
report_design_area
report_design_area > $::env(OUT_DIR)/reports/5_place.area.rpt
save_stage 5_place

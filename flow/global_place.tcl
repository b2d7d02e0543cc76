source flow/open.tcl
open_stage 3_pdn
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING RESOURCES
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# Timing driven, with the scan inputs still tied: the chains are ordered from
# this placement, and shift paths are repaired after the clock tree.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

estimate_parasitics -placement
report_stage_timing 4_global_place
save_stage 4_global_place

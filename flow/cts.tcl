source flow/corners.tcl
source flow/repair.tcl
open_corners 5_place
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SCAN ENABLE
# Under case analysis the scan enable is a constant that repair_design leaves
# alone, so its 7,900 loads are buffered here with the case released.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# CLOCK NETWORK
# Our own tree in place of the tree builder, whose trees were all buf_16 with
# chains of them for balance (release 1.0.1). Clock wires are estimated with
# Metal4's RC from here on, which came within 0.1 ns of route-11's extracted
# arrivals at the top.
source flow/locations.tcl
source flow/clock_network.tcl
if {$::env(CLOCK_NETWORK) eq "top"} {
  build_top_clock_network clk 3 64 600.0
  build_clock_network reg_clk "" 3 64
} else {
  build_clock_network clk $::env(CLOCK_ROOT_GATE) 3 64
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
if {$::env(CLOCK_NETWORK) eq "top"} {
  pad_own_tree clk [lsearch -inline -glob $::env(MACRO_LIBS) *gre_lane_slow_*] 0.1 6
} else {
  pad_free_side clk $::env(CLOCK_ROOT_GATE) sg13g2_dlygate4sd3_1 0.1 6
}
detailed_placement
estimate_parasitics -placement
report_clock_network $::env(OUT_DIR)/reports/6_cts.network.rpt
if {[info exists ::env(CLOCK_TREE_ONLY)]} {
  save_stage 6_tree
  exit
}

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
global_connect

# TIMING REPAIR
estimate_parasitics -placement
repair_design
# Buffer removal stays off, as it took out inner levels of the gated trees
# and left root buffers driving 16 loads.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal
}

# Scan enable is held low in the functional constraints. It is released for
# hold repair, so that the shift paths from each flop to the next in its
# chain get repaired in the same pass. A level may leave hold to the global
# route stage, whose parasitics include the routed clock and data wires.
if {![info exists ::env(HOLD_REPAIR_AT_GLOBAL_ROUTE)]} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_stage_timing 6_cts
report_corner_timing 6_cts
set report $::env(OUT_DIR)/reports/6_cts.clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_clock_skew
report_clock_latency
report_design_area
save_stage 6_cts

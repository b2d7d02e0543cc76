source flow/corners.tcl
open_corners 7_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DECAP
source flow/decap.tcl
insert_decap_with_reserve $::env(DECAP_RESERVE_SITES)
check_placement -verbose

# DETAILED ROUTE
# Signals stay on Metal5 and below.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $::env(THREADS)
set route_options [list -output_drc $::env(OUT_DIR)/reports/7_route.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# A few long nets break the rule only once they are wired. Each round puts
# diodes on them and reroutes what changed.
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  global_connect
  detailed_route {*}$route_options
  incr rounds
}
utl::report "antenna rounds after detailed route: $rounds"
check_antennas -report_file $::env(OUT_DIR)/reports/7_route.antenna.rpt
save_stage 7_route

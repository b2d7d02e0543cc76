gre_lane_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist
gre_lane_BLOCKS :=

# Used while the level has no designs/gre_lane.json
gre_lane_FILES = rtl/gre_lane_pkg.sv rtl/gre_lane.sv $(wildcard rtl/lane_*.sv) \
                 rtl/gre_sram_256x32.sv rtl/gre_clock_gate.sv rtl/gre_march_engine.sv rtl/gre_reset_sync.sv

# Detailed route to convergence, antenna rounds after it, and the ECO stage on extracted parasitics
gre_lane_ROUTE_ITERATIONS := 64
gre_lane_ANTENNA_ROUNDS   := 3
# Four ECO rounds: the first round's repairs read +0.019 ns of setup on their own estimates, and its result
# -0.019 ns once extracted (run route-11). With the spares, tie cells and decap of release 1.2 the second round
# began at -0.399 ns on u_forward.record_weight and left -0.163 ns once extracted (route-20).
gre_lane_FINAL_FROM       := 8_eco4

# The lane's reset leaves its synchroniser for 7,989 reset pins. repair_design
# gave it five levels of buf_1 behind a mux2_1, and recovery read -0.405 ns
# after the clock tree; the tree of flow/reset_tree.tcl replaces them.
gre_lane_FLOW_ENV := RESET_TREE_PINS=64 CLOCK_NETWORK=lane CLOCK_ROOT_GATE=u_root_gate.u_cell

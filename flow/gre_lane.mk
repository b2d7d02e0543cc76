gre_lane_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist
gre_lane_BLOCKS :=

# Used while the level has no designs/gre_lane.json
gre_lane_FILES = rtl/gre_lane_pkg.sv rtl/gre_lane.sv $(wildcard rtl/lane_*.sv) \
                 rtl/gre_sram_256x32.sv rtl/gre_clock_gate.sv rtl/gre_march_engine.sv

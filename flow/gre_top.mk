gre_top_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
gre_top_BLOCKS := gre_lane

# The lanes' ports draw the top's registers to the spine centre, where the
# clock tree and hold repair later add half as much area again.
gre_top_PLACE_DENSITY := 0.45

# Used while the level has no designs/gre_top.json
gre_top_FILES = $(gre_lane_FILES) rtl/gre_top.sv $(wildcard rtl/top_*.sv) rtl/gre_sram_256x64.sv rtl/gre_sram_256x16.sv \
                rtl/gre_sync2.sv

# The core reset's 1,578 reset pins get a tree of their own at placement
# (flow/reset_tree.tcl). After the clock tree stage its worst recovery slack
# was -0.31 ns without it (route-7, eight levels of buf_1) and +2.31 ns with
# it (route-8).
#
# Hold is first repaired at the global route stage. The tree stage's hold
# repair put delay cells on the outputs of free-running registers that fan
# out widely, such as u_egress.lane and bist_hold, where hold was met by 0.1
# to 1.1 ns at global route, and cost up to 0.26 ns of setup there (route-11's
# placed database, with and without: -0.263 and -0.015 ns at global route).
# PLACE_BY_LOADS=u_dealer.select_tag* moved the dealer's select registers to
# their loads, 500 to 960 um from their gate's other registers. Their leaf
# then clocked them 1.0 ns late, and the first route read -1.544 ns of setup
# on u_dealer.select_tag[9] where route-19 read -0.101 ns (run route-20), so
# the top leaves the select where global placement puts it. Instead, ahead of
# the first global route, each select register whose output net spans over
# 300 um gets a buf_8 beside it, and the buffers of its fanout tree that drive
# over 300 um become buf_8 (BUFFER_FAR_LOADS, flow/global_route.tcl).
gre_top_FLOW_ENV := RESET_TREE_PINS=64 HOLD_REPAIR_AT_GLOBAL_ROUTE=1 CLOCK_NETWORK=top BUFFER_FAR_LOADS=u_dealer.select_tag*

# The detailed route came down to 5 violations in 46 passes and then took
# eight minutes a pass without gaining (run route-6). It stops at 48 passes,
# and the ECO stage routes the nets in violation again, with the antenna
# rounds.
# Route-12's first ECO round came down to 9 violations by its 18th pass and
# stalled at 3 from about its 30th to its 48th; each round now stops at 24
# passes and the next round routes the nets in violation again.
gre_top_ROUTE_ITERATIONS := 24
gre_top_ANTENNA_ROUNDS   := 0
# Three ECO rounds: each round's routes, antenna diodes and sizes move slack
# and loads that only the next extraction shows (run route-9: the first
# round's repairs read +0.023 ns of setup, and sign-off -0.490 on its result).
# With the changed nets estimated, a second round on route-11's first round
# still read +0.002 ns after its repairs and -0.279 ns once extracted, and a
# third round on route-11's second took setup from -0.201 to -0.108 ns and
# hold from -0.011 to +0.022 ns at sign-off.
# With the own clock network and the ECO's useful skew (route-16), the third
# round ended at -0.063 ns of hold at fast on two SRAM write-data inputs that
# its own estimate read as met; a fourth round on route-16's databases read
# +0.056 ns of setup and +0.020 ns of hold once extracted.
# In route-20 the third and fourth rounds' hold repair read two SRAM
# write-data inputs as met on its own estimates (+0.023 ns) where the
# extraction gave -0.054 ns at the fast corner, and the fourth round began at
# +0.001 ns. A last round puts delay cells at pins within 0.02 ns of a hold
# miss on the extracted parasitics alone (flow/eco_hold.tcl).
gre_top_FINAL_FROM       := 8_hold

# The top's ECO rounds resize flops and input buffers in place. With a reserve
# of 10 sites no gap held a grown cell, and route-20's first round stopped in
# legalization on input7355 (a buf_4 at the east edge made larger). A reserve
# of 40 sites holds the largest cell that a round makes, sg13g2_sdfrbpq_2 with
# its padding (38 sites), so decap goes only into the spine's wide gaps.
gre_top_DECAP_RESERVE_SITES := 40


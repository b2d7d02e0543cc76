run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,note
place-1,gre_lane,5_place,ce8903b,-11.51,-12165.7,,,,986324,58,first lane placement; operand selects into the CMAC inputs are combinational
place-2,gre_lane,5_place,07c338c,-12.20,-13082.0,,,,1012827,58,lane RTL complete; same operand-select paths
place-2,gre_top,5_place,07c338c,-4.99,-1884.4,,,,7624117,86,lanes as placed-lane views; worst path is the lane's internal reset arc
place-3,gre_lane,5_place,2611a93,-6.31,-5294.8,,,,1162576,58,operand selects and divider operands registered; CMAC accumulate and autocorrelation pick chain remain
place-3,gre_top,5_place,2611a93,-5.62,-2044.9,,,,8695230,86,top-only paths met; worst paths through the lane views
place-4,gre_lane,5_place,670d90f,-0.62,-5.1,,,,1170416,58,setup repair and timing-driven global placement; Levinson divisor select into the divider remains
place-4,gre_top,5_place,670d90f,-0.61,-1.6,,,,8697082,86,ingress slice and FIFO select; bins_flagged counter add remains
place-5,gre_top,5_place,fc6c6a5,0.00,0.0,,,,8695455,86,counters step by carry select; setup met at placement (worst +0.13 ns on m_axis_tready)
place-6,gre_lane,5_place,42d3258,-0.06,-0.09,,,,1183709,58,datapath pipeline; synthesis without the quick ABC pass; rebuffer chains removed
place-6,gre_top,5_place,42d3258,0.00,0.0,,,,8846313,87,worst path +0.53 ns (m_axis_tready)
route-1,gre_lane,final,42d3258,-2.25,-23.26,-0.040,0,0,1242539,66,full signoff FAIL: size rtl routing lvs slack electrical record; ungated flops clocked 2.3 ns before the gated branches
route-2,gre_lane,final,f35c6e3,-2.41,-32.31,-0.014,0,,,,committed flow; routing and lvs pass; slack and electrical fail
cts-3,gre_lane,6_cts,666211b,-1.87,-6.34,,,,,,-balance_levels is obsolete (CTS-0132): no change; ungated flops stay early
route-3,gre_lane,7_route,ebfb996,-0.236,-0.236,-0.015,0,0,,,route-2's RTL and synthesis with chain removal at the tree and setup repair at global route; extracted before the ECO
route-4,gre_lane,final,ebfb996,-0.356,-0.595,0.009,0,0,1332083,65,synthesis of d2270bd and an ECO without repair_design; full signoff FAIL: size; slack and electrical at the 1.12 capacitance scaling of sign-off; rtl pairs every register; DRC and LVS clean
route-5,gre_lane,final,999be6b,0.018,0.0,0.018,0,0,1332228,65,third ECO on route-4's routed database; signoff slack and electrical pass
route-4,gre_top,final,999be6b,-2.853,-507.2,-0.318,0,2972,8950694,88,global route without overflow after the ceiling over the spine SRAMs and the notched lane abstract; detailed route bounded at 5 passes; full signoff FAIL (routing lvs drc antenna ir slack electrical clocks levels; configuration items mended)
route-6,gre_top,7_route,,-0.274,,-0.599,0,5,,,by hand on route-4 lane views with the new grid and density 0.45 and the balanced tree; detailed route 5 violations at pass 46 and 4 to 6 until pass 60; stopped without a database; timing at the global route stage
route-7,gre_lane,final,3958902,0.018,0.0,0.018,0,0,1332228,65,make from a clean clone; same final netlist as route-5; full signoff OPEN (size only)
route-7,gre_top,7_route,4d7e82b,-2.393,-481.9,-0.476,0,12,8945929,88,timing before the ECO repair on extracted parasitics; ECO rerouted 663 nets to 8 violations then stopped with DRT-0352 in its antenna round; no final files
route-8,gre_top,7_route,90443b1,-3.600,-338.1,-0.773,0,19,8941618,88,reset tree at placement (recovery +1.71 ns at global route); timing before the ECO repair; 19 shorts at the south SRAMs' pin edges
route-9,gre_top,final,163f8aa,-0.490,-23.7,-0.172,0,1,8948002,88,pin-edge obstructions over the SRAMs: detailed route clean after 11 passes; ECO with 3 antenna rounds left one net shorting VSS under an SRAM; full signoff FAIL (slack) and OPEN (routing lvs electrical levels); DRC clean; IR 0.31%
route-11,gre_lane,final,ed57d70,0.015,0.0,0.022,0,0,1332196,65,make signoff from a clean clone; two ECO rounds; full signoff OPEN (size only)
route-11,gre_top,final,ed57d70,-0.201,-0.404,-0.011,0,0,8944413,88,make signoff from a clean clone; ECO in two rounds: routing and LVS clean; full signoff OPEN (slack clocks levels); flat timing -0.294 ns recovery into the lanes
eco-2,gre_top,final,,-0.043,-0.062,0.022,0,0,,,third ECO round by hand on route-11's top with placement estimates ahead of the SPEF; not in the flow
route-12,gre_lane,final,4fa35b5..000bd43,-0.044,-0.044,0.021,0,0,1333208,65,supply pins on five TopMetal1 stripes under the top's straps; own reset synchroniser; two ECO rounds on estimates under the SPEF; 57.8% at placement; full signoff OPEN (slack: one path through 35 rebuffer cells); IR 0.36% at 51.8 mW; DRC and LVS clean
route-12,gre_top,final,4fa35b5..000bd43,0.034,0.0,0.021,0,10,8965008,88,five TopMetal2 taps per rail on the north and south edges; three ECO rounds; setup hold and port skew (0.462 ns) pass; full signoff FAIL on DRC (ten 80 um TopMetal2 straps over the 30 um slit rule) and OPEN on the lane's level; IR 0.98% on VSS at 229.3 mW
eco-3,gre_lane,final,,0.010,0.0,0.021,0,0,,,route-12's lane ECO rounds again with every rebuffer chain removed ahead of the session's global route; full signoff passes slack DRC LVS IR; not in the flow
route-13,gre_lane,final,5025cd9..bab256d,0.010,0.0,0.021,0,0,1331878,65,make signoff from a clean clone; rebuffer chains removed in the ECO; full signoff PASS and PASS with the release bars; IR 0.36% at 51.8 mW; DRC and LVS clean
route-13,gre_top,final,5025cd9..bab256d,0.031,0.0,0.024,0,0,8964982,88,TopMetal2 straps as three 23 um fingers joined every 100 um; second spine VSS stripes; three ECO rounds; signoff PASS with the release bars; IR 0.82% on VSS at 229.3 mW; port skew 0.330 ns; flat timing passes
route-14,gre_lane,final,c2f3889,0.010,0.0,0.021,0,0,1331878,65,release 1.0.1: make signoff from a clean clone unattended in 2 h 16 min; reset-tree nets named apart from their buffers; every stage and figure as route-13; signoff PASS and PASS with the release bars
route-14,gre_top,final,c2f3889,0.031,0.0,0.024,0,0,8964982,88,release 1.0.1: same run; signoff PASS and PASS with the release bars; own scripts and planted faults pass and fail as they must on the placed and the final files
clock-1,gre_lane,6_cts,0dbc466,-0.089,-0.089,0.003,,,,,own clock network at the tree stage (version b6): 1436 buffers and 210 delay cells against 2701 buf_16; slow insertion 1.88 to 2.30 ns against 3.44 to 4.07; clock network 6.98 mW against 25.41 mW by the tree-stage estimate
route-15,gre_lane,final,0dbc466,-0.101,-0.333,0.017,0,0,,,own clock network first full build: power 32.95 mW; signoff FAIL on setup only (seven endpoints launched late and captured early by the branch spread); clock slew 109 ps; port skew 0.140 ns; insertion 1.93 to 2.37 ns
route-15,gre_top,final,0dbc466,0.052,0.0,0.023,0,0,,,on route-15 lane views: power 141.0 mW; signoff FAIL on levels only (the lane); hierarchy insertion 3.18 to 4.21 ns from the pin; mean port-register arrival 3.32 ns at slow
route-16,gre_lane,final,e8f7ec9,0.053,0.0,0.008,0,0,1123558,60,release 1.1 candidate from a clean clone: own clock network with useful skew in the ECO rounds; signoff PASS and PASS with the release bars; power 32.96 mW (51.8 before); port skew 0.139 ns; clock slew 109 ps
route-16,gre_top,final,e8f7ec9,0.057,0.0,-0.063,0,,,,same clone: the third ECO round left two SRAM write-data inputs 0.063 ns short of hold at fast; make stopped before the top's sign-off ended
route-17,gre_top,final,a99d33f,0.056,0.0,0.020,0,0,323616,87,route-16's build with a fourth top ECO round: signoff FAIL on clock slew only (160 ps at typical behind one useful-skew cell with four registers); power 141.1 mW (229.3 before); flat timing and every own script pass; hierarchy insertion 4.08 ns
route-18,gre_top,final,899ab5d,0.044,0.0,0.022,0,,,,route-17's build with two registers to a skew cell: signoff --release FAIL on clock slew (170.67 ps at typical on four pins behind a skew cell with two registers 150 um apart); second ECO round's 356 setup misses traced to antenna diodes on the 900 um net of u_dealer.select_tag[9]
route-19,gre_lane,final,51f97d9,0.053,0.0,0.008,0,0,1123558,60,release 1.1 from a clean clone on a new machine: make signoff status 0 in 2 h 13 min; signoff PASS and PASS with the release bars; power 32.96 mW (clock 7.30); the same lane as route-16
route-19,gre_top,final,51f97d9,0.084,0.0,0.021,0,0,323078,87,same clone: signoff PASS and PASS with the release bars; power 141.08 mW (229.3 before); clock slew 124 ps with a buf_2 beside 5 far skew cells; hierarchy insertion 3.959 ns; gate-level full load 131.0 mW (214.0 before)
trial-20a,gre_lane,5_place,444108c,-0.415,-6.3,,,,,,placer's repairs not kept (keep_resize_below_overflow 0): placement repair put in 4808 buffers and began at -4.400 ns with 1619 failing endpoints; dropped
trial-20b,gre_lane,5_place,444108c,-0.146,-0.843,,,,1159840,56.7,48 spare groups (12802 um2) and tie cells shared by up to eight loads (4968 of 7507 removed); route-19 57.9%
trial-20c,gre_top,8_eco,444108c,-1.544,-341.2,,,,,,select registers moved to their loads (PLACE_BY_LOADS): select_tag[9] clocked 1.0 ns late at the end of a 900 um leaf; dropped in a3eac73
route-20,gre_lane,final,875d850,0.052,0.0,0.021,0,0,1104206,58.9,release 1.2 clean clone brought to fixes; 48 spare groups; 17666 decap cells (752.5 pF); four ECO rounds; signoff PASS and PASS with the release bars; power 34.70 mW; own clock-tree script FAIL (insertion 2.695 ns against 2.5) from 53 useful-skew cells
eco-trial-1,gre_lane,final,875d850,0.052,0.0,0.021,0,0,1104206,58.9,metal-only ECO trial on route-20's lane: two spare inverters cut into u_divider.held[34]; 5 nets rerouted; signoff PASS under gre_lane_eco.toml with frozen base layers
route-20,gre_top,final,b49cc81,0.169,0.0,0.023,0,0,326360,87.1,same clone: 46 spare groups; 36442 decap cells at a 40-site reserve; 121 useful-skew cells; signoff FAIL on electrical only (output7549 300.9 fF against 300); power 149.52 mW; one spare flop left PLACED by antenna repair
sel-2,gre_top,7_route,43779d9,-2.367,,,,,,,select attempt 2 on route-20's tree database: 8 select registers buffered with buf_8 and 3 tree buffers made buf_8; select_tag[9] +0.576 ns after the first route (route-20 -0.500); first ECO round 18 skew cells ahead of 26 registers (route-20 121)
route-21a,gre_lane,8_eco4,43779d9,-0.034,,,,,,,first start: useful skew within the insertion limit; sizing alone stopped at -0.034 ns on estimates at u_forward.record_weight (cells without a larger drive); stopped
route-21b,gre_lane,final,1558ce9,0.045,0.0,,,,,,second start: weak drivers' side loads behind buf_2; clock-tree script FAIL at 2.541 ns on spare flops through their groups' pad delay cells; stopped
route-21,gre_lane,final,7f97fcc,0.062,0.0,0.023,0,0,1103970,58.9,release 1.2: 48 spare groups; 17673 decap cells (752.8 pF); 37 useful-skew cells; spare pads made buf_1; signoff PASS and PASS with the release bars; power 34.70 mW; clock-tree script PASS at 2.465 ns
route-21,gre_top,final,7f97fcc,0.055,0.0,0.021,0,0,326120,87.1,release 1.2 top: 46 spare groups; 32788 decap cells (1558.1 pF); select attempt 2 (buf_8 beside 8 select registers); 55 useful-skew cells; 19 drivers resized in the last round; --release runs pass all checks but record (record run not ended); power 149.56 mW
eco-trial-2,gre_lane,final,7f97fcc,0.062,0.0,0.023,0,0,,,metal-only ECO trial on route-21 lane: two spare inverters cut into u_divider.held[34]; 5 nets rerouted; signoff PASS (30) under gre_lane_eco.toml with frozen base layers, pins and outline
route-22a,gre_lane,final,0bdccdf,0.050,0.0,0.021,0,0,1115900,58.7,clamp root and register handshake repaired; outline sized from the area grew to 2223.84 x 929.88 um; signoff FAIL on goals alone (die 2067900 um2 against 2045000); top stopped in its first ECO round
route-22,gre_lane,final,68c8238,0.033,0.0,0.020,0,0,1117520,59.5,outline kept at release 1.1's 2216.16 x 922.32 um (56.45% at the floorplan); 26 useful-skew cells; signoff PASS and PASS with the release bars; power 34.74 mW; THREADS=12
route-22,gre_top,final,68c8238,0.044,0.0,0.022,0,0,328540,87.4,register handshake resets as data; 46 spare groups; 36037 decap cells (1714.7 pF); 5 useful-skew cells; 20 drivers resized in the last round; signoff PASS with --record and with the release bars; power 151.14 mW; own clock-tree and floorplan script FAIL: two rst_n synchroniser first stages scan-stitched ahead of another flop (behind a repair buf_8)
route-23,gre_lane,final,7497c5f,0.033,0.0,0.020,0,0,1117520,59.5,global placement ran again with the stitcher that knows first stages by name and wrote route-22's database byte for byte; no later stage ran; signoff PASS with --record and with the release bars; metal-only ECO trial eco-trial-3 signoff PASS; THREADS=12
route-23,gre_top,final,7497c5f,0.042,0.0,0.020,0,0,328363,87.1,laid out again from global placement with both rst_n synchroniser first stages stitched right before their second stages; 3 useful-skew cells; 17 drivers resized in the last round; 36047 decap cells (1715.3 pF); signoff PASS with --record and with the release bars; every own script passes; power 151.14 mW; THREADS=8

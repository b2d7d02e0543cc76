==============================================
Run route-13: hand-off checks and views
==============================================

``make handoff-checks THREADS=4`` and ``make handoff HANDOFF_RUN=route-13 THREADS=4`` on route-13's final
databases, commit bab256d.

Power
=====

Gate-level activity of the top bench on the final netlists of both levels, typical corner, typical SPEF of both
levels, OpenSTA as in sign-off (``make power-gates``). Excerpt:

::

    run        bench run         ns  total mW  cells mW  SRAM mW clock mW   top mW  u_lane0 mW  u_lane1 mW  u_lane2 mW  u_lane3 mW        registers         pins annotated
    workload   workload      190974    214.00    211.41     2.59   112.00    21.40       47.90       48.20       47.90       48.60   35222 of  35235  1040113 of 1044682  99.6%
    idle       idle          101313     22.10     22.10     0.00    21.10    14.74        1.84        1.84        1.84        1.84   35222 of  35235  1040113 of 1044682  99.6%
    one_lane   one_lane      123889     75.30     74.37     0.93    47.20    20.05        6.64        7.05        7.46       34.10   35222 of  35235  1040113 of 1044682  99.6%
    mbist      mbist         238768     40.60     37.27     3.33    31.00    18.12        5.62        5.62        5.62        5.62   35222 of  35235  1040113 of 1044682  99.6%

Ratios: idle standard cells 22.10 of 211.41 mW (10.5%, limit 15%), one lane 75.30 of 214.00 mW (35.2%, limit 40%),
MBIST 40.60 mW (19.0%, below full load): POWER PASS. The lanes are the same netlists as in route-12, so the lane
figures repeat; the top's netlist changed only by its ECO rounds.

IR maps
=======

``make ir-map`` at the gate-level full-load power, each lane a load at its pins at the top, the busiest lane
(u_lane3) in the lane's own map:

::

    level     rail    load mW  drop mV  full % budget %  x1.25 %         worst point um
    gre_top   VDD      214.45    4.359   0.363      1.0    0.454       (3065.0, 1092.9)
    gre_top   VSS      214.45    9.814   0.818      1.0    1.022       (2407.7, 1292.8)
    gre_lane  VDD       48.56    3.162   0.264      0.6    0.329        (1552.1, 805.1)
    gre_lane  VSS       48.56    4.112   0.343      0.6    0.428          (89.3, 680.4)
    VDD: top and lane together 0.783% at 1.25 times full load (limit 2.0%)
    VSS: top and lane together 1.451% at 1.25 times full load (limit 2.0%)
    IR PASS: VDD 0.783%, VSS 1.451% at 1.25 times full load against 2.0%; maps in build/gates/ir; 99 s

The top's VSS peak stays in the spine's centre, under the north lane's edge east of the channel, now 0.818% against
route-12's 0.98%. The script's check of map against solver now allows the solver's printed rounding (three digits),
and drew all four maps. Pictures: route-13_ir_gre_top_VDD.png, route-13_ir_gre_top_VSS.png,
route-13_ir_gre_lane_VDD.png, route-13_ir_gre_lane_VSS.png.

MBIST and scan on the final netlists
====================================

::

    MBIST run on the final netlists: BENCH PASS in 169 s; SUMMARY mbist: 120 bins and 7680 egress beats checked,
      15 tiles sent, 1507 register accesses, 0 errors
    MBIST with bit 5 of u_lane2.g_bank[1] stuck at 0: BIST_RESULT 00010600, done 1, failing SRAM bits [9, 10]
      (expected [9, 10]), BENCH FAIL in 140 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in
      its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4396 flops, 4908
      shift cycles)

Views
=====

``HANDOFF PASS: 28 files of run route-13``: for the lane GDS, LEF with antenna areas, netlist, Liberty for each of
func and shift at slow, typical and fast, SPEF for each corner and SDC for each mode; for the top GDS, LEF, netlist,
Liberty for each of func and shift at each corner (each written with the lanes' views of its mode), SPEF for each
corner and SDC for each mode. build/handoff/MANIFEST.tsv lists each file with its corner or mode, the script that
made it and a checksum.

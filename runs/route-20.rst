===================================================================
Run route-20: release 1.2, tapeout base layers from a clean clone
===================================================================

- ``make signoff THREADS=8 RECORD=--record`` in a clean clone, started at 16:04 on commit 444108c and brought
  twice to a fix, each time by stopping make, pulling the fix and starting ``make signoff`` again, so that make
  redid only the stages whose inputs had changed (below). The lane was built at commit 875d850; the last start, at
  19:56 on commit b49cc81, built the top and ended with status 2 at 20:37.
- The lane's sign-off run in that last start was stopped at 20:15, as it repeated the runs that had passed on the
  same lane databases (18:47 with ``--record``, and ``--release`` at 19:44), so that the top's run could start. A
  signoff child killed by hand at 19:00 ended the first lane ``--release`` run with errors; it was run again.
- ``signoff run --release`` was run at the lane. The top's release run, the hand-off, its checks, ``make lef-pins``
  and the planted-fault runs on the final files were not run, as the top did not pass (below).

Trials before the run
=====================

The lane was judged at placement and global route, and the top at global route and after its first detailed
route, in scratch folders beside the main build, before the clean clone started.

- **Placer's repairs.** With ``global_placement -keep_resize_below_overflow 0`` the placer kept none of its
  buffers, and placement repair inserted 4,808 buffers in 1,375 nets (1,265 over the fanout limit of eight), against
  the 4,944 that the placer keeps. repair_timing then began with 1,619 failing endpoints at -4.400 ns and ended at
  -0.415 ns, against -0.143 ns in route-19. Dropped.
- **Tie cells.** The floorplan stage had put in 7,507 tie cells, one for each tied pin. Shared by up to eight loads
  within 20 um once placed, 4,968 of them went, and the lane placed at 56.7% with its 48 spare groups (12,802 um2),
  setup -0.146 ns (route-19: 57.9%, -0.143 ns).
- **Padding.** The first lane placement failed its placement check (DPL-0011) on the spare cells, which stood one
  site apart where the placement padding asks for two.
- **Sign-off's checks on the spares.** ``signoff run --only`` on a copy of the placed lane with its spares, under a
  scratch configuration that named that database: structure and equiv passed (16 and 26 s), gatesim and rtl passed
  (304 and 595 s; rtl with the same 26 of 24,433 points on random cycles as before). LVS passed (563 s) on
  route-19's routed lane with every ``fill_4`` and ``fill_8`` turned into decap, streamed to GDS. No ``[[allow]]``
  entry was needed.
- **The select (attempt 1).** The dealer's select registers moved to the centre of their loads after global
  placement, 526 to 965 um. Moved after the scan stitcher, ``select_tag[9]`` kept a scan neighbour 790 um away on its
  output; moved before it, it drove its loads within 10 um. After the first detailed route, though, setup read
  -1.544 ns (TNS -341 ns) from ``select_tag[9]``, whose clock came 3.947 ns after the pin against 2.9 ns for its
  gate's other registers: the moved register hung at the end of a leaf 900 um long. Route-19 read -0.101 ns at the
  same point. The top of this release leaves the select where the placer puts it (a3eac73).
- **Spare flops in the top's clock groups.** Mixed into the ungated groups, the spares spread them along the spine,
  and the trunk buffer that fed their stand-ins took 0.69 ns (0.47 ns with the spares in groups of their own). The
  hold miss at global route on an SRAM's write data stayed at -0.40 to -0.45 ns in both trials; the global route
  stage's hold repair put in 4 buffers where route-19's put in 158, and the ECO rounds repair it.
- **Decap and ECO.** On the lane's routed trial, 17,780 decap cells (204,020 um2) went in ahead of the detailed
  route, which ended clean after two antenna rounds with the diodes in the reserve. The first ECO round stopped on a
  method that odb's box lacks in the decap removal (fixed in 04dccab); run again, it removed 14 decap cells under 42
  new and resized cells and routed clean.

Fixes during the run
====================

- 04dccab (at the lane's first ECO round, 16:45): the decap removal above. The lane's detailed route was redone,
  as the route stage reads the same file.
- a3eac73 (before the top started): the top's select as in release 1.1.
- 875d850 (17:34): the lane's final database read -0.163 ns of setup (TNS -0.583 ns) on ``u_forward.record_weight``
  once extracted, after its second ECO round had begun at -0.399 ns (route-19: -0.090 ns). The lane takes four ECO
  rounds. The lane's sign-off run then passed on the databases below (18:47) and again in each later start of
  ``make signoff``, as make runs it every time.
- 6db7e58 (19:01): the top's first ECO round stopped in legalization (DPL-0036) on ``input7355``, the east edge's
  ``buf_4`` for ``m_axis_tready``, which the round had made larger. With a reserve of 10 sites no gap could take it.
  The top keeps 40 sites; the lane's stages did not change. The top's detailed route was redone.
- b49cc81 (19:56): the top's third round began at -0.054 ns of hold at the fast corner on two SRAM write-data inputs,
  which its hold repair read as met on its own estimates (+0.023 ns) and left, and the fourth round began at
  +0.001 ns. A last round (8_hold, flow/eco_hold.tcl) puts delay cells at pins within 0.02 ns of a hold miss on the
  extracted parasitics alone. Make was stopped during the fourth round, which was redone; it then ended at
  +0.023 ns, and 8_hold had nothing to add. A trial of 8_hold on the third round's database put four delay cells at
  the two pins and routed clean.

Stages
======

Setup and hold at each stage, from the flow's own reports (placement parasitics up to the tree, the global route's
estimates at global route, and from 8_eco on the round's extraction of the database before it).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - ended
   * - gre_lane
     - 5_place
     - -0.146
     - -0.843
     -
     - 16:11
   * - gre_lane
     - 6_cts
     - -0.238
     - -1.087
     - +0.025 / +0.034
     - 16:14
   * - gre_lane
     - 7_global_route
     - -0.268
     - -4.523
     - +0.090 / +0.019
     - 16:18
   * - gre_lane
     - 8_eco, before its repairs
     - -0.383
     - -3.029
     - -0.013 / -0.023
     - 17:22 (7_route 17:09, 23 min; 17,687 decap cells); 24 skew cells ahead of 34 registers
   * - gre_lane
     - 8_eco2, before its repairs
     - -0.399
     - -2.774
     - +0.081 / +0.021
     - 17:29; 23 skew cells ahead of 36 registers
   * - gre_lane
     - 8_eco3, before its repairs
     - -0.163
     - -0.583
     - +0.081 / +0.021
     - 17:40; 6 skew cells ahead of 6 registers
   * - gre_lane
     - 8_eco4, before its repairs
     - +0.052
     - 0
     - +0.081 / +0.021
     - 17:45; nothing to repair
   * - gre_lane
     - final, GDS, six timing views, abstract
     - +0.052
     - 0
     - +0.081 / +0.021
     - 17:53
   * - gre_top
     - 6_cts
     - +0.093
     - 0
     - -0.607 / -0.271
     - 17:54 (hold is repaired from global route on)
   * - gre_top
     - 7_global_route
     - +0.057
     - 0
     - -0.153 / -0.069
     - 17:56
   * - gre_top
     - 8_eco, before its repairs
     - -1.673
     - -48.664
     - -0.170 / -0.147
     - 19:46 (7_route 19:22, 26 min with 36,489 decap cells at a 40-site reserve); 121 skew cells ahead of 199
       registers, 3 ``buf_2`` beside far ones, 42 decap cells removed
   * - gre_top
     - 8_eco2, before its repairs
     - +0.083
     - 0
     - +0.109 / -0.055
     - 19:51; no skew cells, 5 hold buffers
   * - gre_top
     - 8_eco3, before its repairs
     - +0.168
     - 0
     - +0.112 / -0.054
     - 19:55; the hold repair read its two endpoints as met on its own estimates and added nothing
   * - gre_top
     - 8_eco4, before its repairs
     - +0.169
     - 0
     - +0.116 / +0.001
     - 20:05
   * - gre_top
     - 8_hold, before it
     - +0.169
     - 0
     - +0.116 / +0.023
     - 20:07; no pin within 0.02 ns of a hold miss, so no cell
   * - gre_top
     - final, GDS
     - +0.169
     - 0
     - +0.116 / +0.023
     - 20:08

Results against route-19
========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-19 (release 1.1)
     - route-20 (release 1.2)
   * - lane utilization at placement, with and without spares
     - 57.9%, no spares
     - 56.7%, 56.1% without them
   * - spare groups and their area
     - none
     - lane 48 (12,802 um2), top 46 (12,268 um2)
   * - tie cells in a lane
     - 7,507, one for each tied pin
     - 2,539 after sharing, plus 192 in the spare groups
   * - decap count, area, capacitance (gate oxide), leakage at typical
     - none
     - lane 17,666, 202,741 um2, 752.5 pF, 12.4 uW; top 36,442, 459,016 um2, 1,732.2 pF, 28.6 uW
   * - lane decap charge at a 5% droop against one full-load cycle (0.196 nC)
     -
     - 0.045 nC, 23%
   * - leakage, sign-off
     - lane 0.014 mW, top 0.005 mW
     - lane 0.026 mW, top 0.034 mW
   * - power, sign-off (goal)
     - lane 32.96 mW, top 141.08 mW
     - lane 34.70 mW (40), top 149.52 mW (175)
   * - clock network power, sign-off
     - lane 7.30 mW
     - lane 8.40 mW (96 spare flops behind the root gate)
   * - gate-level full load, idle, one lane, MBIST
     - 131.0 mW, 2.8%, 29.2%, 11.5%
     - not run; own power script on RTL activity: idle 2.7%, one lane 22.1%, MBIST 7.7%
   * - setup / hold WNS, sign-off, lane
     - +0.053 / +0.008 ns
     - +0.052 / +0.021 ns
   * - setup / hold WNS, sign-off, top
     - +0.084 / +0.021 ns
     - +0.169 / +0.023 ns (the run failed on electrical)
   * - useful-skew cells
     - lane 12, top 144 (17 and 127)
     - lane 53 (24, 23, 6), top 121 in the first round
   * - detailed route (first pass of each level)
     - lane 19 min, top 12 min
     - lane 23 min, top 26 min
   * - DRC run time in sign-off
     - lane 3,116 s, top 1,623 s
     - lane 3,197 s, top 1,218 s

Verdicts
========

::

    gre_lane   SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gre_lane   --release: SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gre_top    FAIL  electrical   17 of 19 items passed, 89 s
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output7549/X 300.9 fF (at most 300)
    gre_top    SIGNOFF FAIL gre_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Own scripts on the final files, in the same ``make signoff``::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (4043 to 4044 flops, ...)
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4455 flops, ...)
    PASS reset state gre_lane / gre_top, PASS clock gating hierarchy: 99.3% of 35698 flops behind gates
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access
    SPARES PASS gre_lane: 48 groups, reach inv_2 145.4 um, ..., sdfrbpq_1 145.9 um
    FAIL  spare_g037_sdfrbpq_1_0 is PLACED, not placed FIRM
    DECAP gre_lane: 17666 cells, 202741 um2, 752.53 pF, leakage 12.405 uW
    DECAP gre_top: 36442 cells, 459016 um2, 1732.20 pF, leakage 28.555 uW
    FLAT TIMING PASS: gre_top, setup WNS 0.052 ns, hold WNS 0.021 ns over 4 mode/corner runs
    POWER PASS: idle 2.7%, one_lane 22.1%, mbist 7.7% of full load
      gre_lane/slow: clk insertion 2.695 ns over 2.50 ns
    CLOCK TREE AND FLOORPLAN FAIL: ... slow clk insertion 2.695 ns in the lane alone and 4.380 ns from the top's pin

- **Electrical at the top.** The output port buffer ``output7549`` drives 300.9 fF against its 300 fF at the slow
  corner. The flow's own extraction, scaled as sign-off scales it, read it within, so no round mended it. The top's
  last round now gives drivers loaded over 285 fF the next drive strength (4c9498b). Run on the clone from 20:39, it
  resized 171 drivers, far more than the one pin needed, and added two hold cells; at 21:02 it was in its antenna
  rounds, with 1,396 violations at the start of a new route pass, and its final files and the top's sign-off run had
  not started. The rule should take only pins within 5% of their own Liberty limit.
- **Lane insertion.** The lane's four rounds put 53 useful-skew cells (about 0.25 ns each) ahead of registers, and
  the latest of them reaches 2.695 ns. The useful-skew step must leave a register alone whose clock would then pass
  the insertion limit; the step is in flow/clock_network.tcl, so the lane will be rebuilt from its clock tree stage.
- **Spare status.** ``repair_antennas`` put a diode on the scan input of ``spare_g037_sdfrbpq_1_0`` in the top's first
  round and left the flop PLACED at its place. The rounds must set the spares FIRM again after the antenna repair.

Not run or not met
==================

- Not run on route-20: the top's ``--release`` run, ``make handoff``, ``make handoff-checks`` (gate-level power, IR of
  both levels together, MBIST and scan on the final netlists), ``make lef-pins`` against release 1.1's top LEF, the
  planted-fault runs of the own scripts on the final files, and the top's routed picture. The spare and decap
  faults ran in CI and on the trials.
- Not met: the tile-buffer select (one attempt), the lane's insertion limit, the top's electrical check and the top's
  spare status, as above.
- The lane's route took 23 min where route-19's took 19, and the top's 26 min where route-19's took 12, with the decap
  in place; the DRC runs took 3,197 s and 1,218 s.

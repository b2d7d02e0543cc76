=========================================================
Runs route-7 (top) to route-9: reset tree and SRAM edges
=========================================================

Route-7's lane is recorded in runs/route-6-7.rst. This record holds route-7's top, built by make from the clean
clone (commit 4d7e82b for its ECO stage), and route-8, the top again from placement with a reset tree (commits
a229ed9 and 90443b1). Both tops read route-7's lane views and GDS. All runs on 6 threads.

Route-7: the top
================

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - 6_cts
     - -0.982
     - -21.5
     - -0.006 / -0.032
     - recovery -0.31 ns from the core reset synchroniser
   * - 7_global_route
     - -1.372
     - -216.7
     - -0.660 / -0.299
     - no overflow; recovery -0.74 ns (below)
   * - 8_eco, before repair
     - -2.393
     - -481.9
     - -0.476 / -0.266
     - extracted parasitics
   * - 8_eco, after repair
     - -0.004
     - (data paths)
     - +0.021
     - 203 cells sized up, 81 hold cells, 26 of 26 slew and load misses mended

The recovery path of route-7 after the global route stage: the core reset synchroniser's second stage, two hold
cells (1.26 ns), the test-mode mux (an ``o21ai_1`` with a 0.53 ns edge), three rebuffers, then eight levels of
``buf_1`` and ``buf_2`` with seven loads each (3.3 ns), which is how placement's general repair had buffered the
core reset's 1,578 reset pins. The ECO's setup repair does not work on recovery checks.

The detailed route took 1 h 43 min for its 48 passes and left 12 violations on 10 nets. The ECO stage rerouted 663
nets (the changed ones and those 10) in 1 h 50 min and left 8, all Metal5 shorts with VDD on the edge strap of the
east buffer's south SRAM (y = 1,085.28 to 1,086.88 um). Its first antenna round found 75 nets and put in 128 diodes;
the detailed route after it then stopped at once with DRT-0352 (input route guides are congested), so the stage
wrote no database and route-7's top has no final files. Reading the global router: ``repair_antennas`` routes the
nets that it changed again and marks their guides as congested wherever the global route has overflow. The same
steps on route-7's routed database marked 1,162 guides; a global route with ``-allow_congestion`` after it marked
them all again as usable. The ECO stage does that now (commit 90443b1).

Route-8: the top with a reset tree
==================================

Placement removes the 265 buffers that timing-driven placement had put on the core reset and builds a tree by
location in their place (flow/reset_tree.tcl): 221 ``buf_4`` cells for groups of at most eight reset pins within
60 um, then ``buf_8`` levels of 38, 9 and 3 cells within 180, 540 and 1,620 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - recovery WNS, slow (ns)
   * - 6_cts
     - -0.638
     - -1.5
     - -0.037 / -0.032
     - +2.31
   * - 7_global_route, before repair
     - -0.556
     - -12.8
     - -0.586 / -0.483
     -
   * - 7_global_route
     - -1.785
     - -9.7
     - -0.434 / -0.492
     - +1.71
   * - 8_eco, before repair
     - -3.600
     - -338.1
     - -0.773 / -0.487
     -
   * - 8_eco, after repair
     - +0.023
     - (data paths)
     - -0.070
     -

The worst path after the global route stage is a slew miss (an ``a21oi_1`` with a 2.74 ns edge on a net that the
second global route made long), which the ECO stage mends. Hold repair at the global route stage inserted nothing
(908 endpoints, all fixes would cost setup); the ECO stage's hold repair inserted two cells and left -0.070 ns at
``ingress_ready``.

The detailed route took 2 h 20 min for 48 passes and left 19 violations, all shorts on Metal4 and Metal5 at the
pin edges of the three south SRAMs (y = 1,083.5 to 1,086.9 um). The ECO stage rerouted 1,212 nets; its detailed
route stood at 36 violations after 31 passes (about 4 minutes a pass) when it was stopped in favour of route-9
below.

SRAM pin edges
==============

The shorts of both runs have one cause. Over an SRAM, Metal4 holds the SRAM's upright supply pins and Metal5 the
macro grid's straps, one of them along the SRAM's pin edge. The global router counts Metal4 and Metal5 in the tile
row that straddles that edge and runs nets along Metal5 over the SRAM in that row, in and out by Metal4: net
``_03648_`` of route-8 goes down on Metal4 at x = 1,296 um into the row y = 1,080 to 1,087.2 um, along Metal5 to
x = 1,706 um over the west buffer's south SRAM, and up again. The detailed router can then only cross the edge strap
on Metal5 or the supply pins on Metal4.

- A region adjustment of the global router's Metal5 (and Metal4) capacity in those tile rows, in the ECO's global
  route, left the detailed route of route-7's ten nets unchanged (12 violations after 20 passes, with and without
  it): the nets' new guides did not move. The ECO stage keeps the Metal5 adjustment (commit 90443b1), which the
  route-8 ECO runs with.
- Obstructions on Metal4 and Metal5 over an 8 um band along both edges of every SRAM, from the tree stage's
  database of route-8: the global route ended with 2 tiles one track over and stopped (GRT-0116). Over the pin
  edges only: one tile one track over, in the channel between the east buffer's rows.
- Pin edges only, and the top's Metal3 reserve at 0.10 in place of 0.15: the global route has no overflow. Slack
  after the global route stage: setup -0.530 ns (TNS -0.97 ns) at slow, hold -0.681 ns at slow and -0.627 ns at
  fast (left to the ECO stage). The detailed route ended clean after 11 passes in 24 minutes:

  .. list-table::
     :header-rows: 1

     * - pass
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
       - 7
       - 9
       - 11
     * - violations
       - 13,633
       - 4,250
       - 3,995
       - 220
       - 63
       - 53
       - 2
       - 1
       - 0

  It left 62 nets over the antenna ratio, as the top's route stage takes no antenna rounds; the ECO stage's rounds
  take them. This is the flow of commit 83d4ecc, run by hand on route-8's tree database; route-9 is the same under
  make.

Route-9: the top through to sign-off
====================================

Route-9 is route-8's top from its tree database with the flow of commit 83d4ecc, under make in the clean clone
(``make final-gre_top``, the lane's routed files held). Its global route and detailed route databases are byte for
byte those of the run by hand above.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - 7_global_route
     - -0.530
     - -0.97
     - -0.681 / -0.627
     - no overflow
   * - 7_route
     -
     -
     -
     - clean after 11 passes (24 min); 62 nets over the antenna ratio
   * - 8_eco, before repair
     - -1.204
     - -308.1
     - -0.538 / -0.389
     - extracted parasitics
   * - 8_eco, after repair
     - +0.023
     - (data paths)
     - -0.041
     - 45 cells sized up, 1 hold cell, 17 of 19 slew and load misses mended, 741 nets rerouted

The ECO stage's detailed route ended at 3 violations after 48 passes (6 from pass 7 to pass 38). Its three antenna
rounds took the antenna violations from 72 nets to none, with 133 diodes in the first, and ended at 12 violations,
all on one net (net10407) that runs down through the west buffer's south SRAM to a via at 1,669.9 um, 1,077.3 um.
The stage took from 19:17 to 19:49 for the repairs and the first route and about 12 minutes for each antenna round.

The first final netlist could not be read by sign-off: the reset tree and the balanced clock drivers had named 403
nets after their own driving instance, which Verilog does not allow, and the SPEF left 360 nets without parasitics.
The final stage now renames such nets (commit 163f8aa), and the final files were written again from the same ECO
database. The routed layout: runs/gre_top_routed.png.

The first full sign-off run, on the first final files, failed besides on every check that reads the netlist.
Sign-off of route-9's top on the renamed files, ``signoff run signoff/gre_top.toml --record`` (runs/signoff.csv)::

    PASS  drc          3 of 3 items passed, 1329 s
    OPEN  routing      4 of 6 items passed: 3 Metal4 short markers and 1 short, all net10407
    OPEN  lvs          11 of 12 items passed: 1 short, VSS with net10407
    PASS  ir           drop 0.3145% (3.77 mV) against the top's 1% share (route-4: 8.30%)
    PASS  power        240.98 mW, each lane counted with its own run's 54.81 mW
    PASS  antenna      no net over the ratio (gre_lane's inputs not checked: no ANTENNAGATEAREA in its abstract)
    PASS  clocks       16 of 16: clock slew 64 ps, port skew 0.46 ns
    OPEN  slack        setup func slow -0.490 ns (142 endpoints, 23.74 ns in all); hold slow -0.172 ns (4),
                       typical -0.016 ns (3), fast -0.071 ns (3); shift setup +1.407 ns at slow
    OPEN  electrical   4 pins over 300 fF at slow (351.7 fF at most), 1 SRAM address pin at 0.662 ns against 0.595
    OPEN  levels       the lane's own run is OPEN on size
    SIGNOFF OPEN gre_top (not signed off): 25 passed; open: routing, lvs, slack, electrical, levels;
    not applicable: frozen, rebuilt, faults, record

Every open item stands in signoff/pending with its figure and cause. Setup and hold WNS per mode and corner (ns): func slow -0.490 / -0.172, func typical +1.003 / -0.016, func fast
+1.782 / -0.071; shift slow +1.407 / -0.172, shift typical +3.722 / -0.016, shift fast +4.977 / -0.071.

Own scripts on route-9's final files (``make signoff-scripts-gre_top timing-scripts CHECK_STAGE=final``):

- scan shift: all 9 chains return the pattern after exactly their length (64 to 4,395 flops); reset state: no
  unknown control output; clock-gate share 99.6% of 35,214 flops, a gate at each lane root; SRAM enables: none
  without an access over the workload and MBIST runs. All pass.
- flat timing of the hierarchy: setup -0.490 ns and hold -0.172 ns, as in the top's sign-off run (fails).
- power, final netlists with extracted parasitics (typical corner, estimate): full load 378.0 mW (373.7 mW of
  standard cells), idle 6.3% of the standard cells' full load, one lane 25.6%, MBIST 11.8% (pass).
- clock tree, slow corner: top registers 6.25 to 7.94 ns, lane registers 6.05 to 6.66 ns, spread 1.89 ns over the
  hierarchy (1.69 ns among the top's own registers); fast corner spread 0.76 ns. The check fails only on the lane's
  final utilization (65.5% against 56%).

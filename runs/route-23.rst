====================================================================
Run route-23: the top laid out again with its synchronisers stitched
====================================================================

- Route-22's top failed the own clock-tree and floorplan script: ``rst_n`` reached the first stages of the two new
  synchronisers of the register handshake (``u_reg_front.u_core_reset_sync.meta`` and
  ``u_regfile.u_core_reset_sync.meta``) through a ``buf_8`` from repair, and scan stitching, which knew a first
  stage only by a port, a tie cell or another domain at its D pin, put each ahead of another flop of its chain.
  Commit 6add94e also knows a first stage by its name (``meta``, ``stages[0]``). Run route-23 built the flow and
  every input of commit 7497c5f.
- Clone A (a clean clone of 7497c5f with route-22's build folder copied in) ran ``make final-gre_lane
  abstract-gre_lane THREADS=12`` from 16:11. The stitcher's change is an input of global placement at both levels,
  so the lane's global placement ran again (16:11 to 16:13) and wrote a database identical to route-22's, byte for
  byte; every later lane stage saw unchanged inputs and was not run again. The lane's final.odb, final.v,
  final.def, final.spef, final.sdc and its LEF and Liberty views are identical to route-22's; its GDS was written
  again and differs only in the date fields of its library and structure headers.
- Clone B (the same commit and folder) ran the top from global placement with ``THREADS=8`` (16:12 to 17:09), with
  the lane's final files marked old for make (``-o``) so that it did not wait for clone A; the lane views that it
  read are the ones that clone A confirmed. The top's build was then copied into clone A, and ``make final-gre_top``
  there ran nothing.
- The sign-off runs were started by hand in clone A, each in a folder of its own: ``--record`` and then
  ``--release`` at each level, the lane first.

The stitching
=============

The top's chains after global placement, with the stitcher of commit 6add94e (own floorplan check on
4_global_place.odb)::

    ok    synchroniser stage u_reg_front.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage (['u_reg_front.core_running$_DFF_P_'])
    ok    synchroniser stage u_regfile.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage (['u_regfile.core_running$_DFF_P_'])
    floorplan and scan targets met

The same check on route-22's 4_global_place.odb::

    FAIL  synchroniser stage u_reg_front.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage (['reg_rdata\\[1\\]$_SDFFE_PN0P_', 'u_reg_front.core_running$_DFF_P_'])
    FAIL  synchroniser stage u_regfile.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage (['u_regfile.bist_fail_seen\\[0\\]$_SDFF_PN0_', 'u_regfile.core_running$_DFF_P_'])
    2 failed

The nine chains keep their lengths and their first and last flops (eight of 413 or 412 flops on ``clk``, one of 64
on ``reg_clk``).

Stages of the top
=================

From the flow's reports: placement parasitics up to the tree, the global route's estimates at global route, and
from 8_eco on each round's extraction of the database before it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - 4_global_place
     - -0.985
     - -4.832
     -
     - timing-driven placement
   * - 6_cts, 7_global_route
     - -0.009, +0.095
     - -0.009, 0
     - -0.646 / -0.288, -0.179 / -0.153
     - hold is repaired from global route on
   * - 8_eco, before its repairs
     - -0.468
     - -1.075
     - -0.173 / -0.089
     - 3 skew cells ahead of 4 registers (route-22: 4 ahead of 5); 36 decap cells removed under new cells
   * - 8_eco2, 8_eco3, before their repairs
     - +0.044, +0.043
     - 0
     - +0.090 / -0.004, +0.087 / -0.004
     - no skew cell; hold repaired at the fast corner in each round
   * - 8_eco4, 8_hold, before each
     - +0.043
     - 0
     - +0.097 / +0.020
     - 8_hold: 200 drivers over 285 fF, 17 within 5% of their own limit resized; no hold cell

Results against route-22
========================

The lane is route-22's, so only the top's figures and those of the hierarchy change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-22
     - route-23
   * - top placed cells, cell area (sign-off)
     - 14,733, 328,539 um2
     - 14,695, 328,363 um2
   * - top wire length, vias
     - 1,915,529 um, 124,644
     - 1,914,500 um, 123,865
   * - decap at the top
     - 36,037 cells, 1,714.7 pF
     - 36,047 cells, 1,715.3 pF
   * - power, sign-off (goal 175 mW)
     - top 151.14 mW
     - top 151.14 mW
   * - clock network power of the top's own cells, sign-off
     - 3.91 mW
     - 3.91 mW
   * - setup / hold WNS, sign-off, top
     - +0.044 / +0.022 ns
     - +0.042 / +0.020 ns
   * - flat timing of the hierarchy
     - +0.034 / +0.020 ns
     - +0.034 / +0.020 ns
   * - useful-skew cells at the top
     - 5
     - 3
   * - clock insertion at slow, own script
     - 2.492 ns lane, 4.289 ns hierarchy
     - 2.492 ns lane, 4.343 ns hierarchy
   * - mean ``clk`` arrival at the top's registers, slow / typical / fast
     - 3.517 / 2.205 / 1.451 ns
     - 3.517 / 2.205 / 1.451 ns
   * - clock slew at typical, port skew at slow, top
     - 129.65 ps, 0.202 ns
     - 130.40 ps, 0.196 ns
   * - IR drop at full load, sign-off, top
     - 0.45% (5.44 mV)
     - 0.45% (5.43 mV)
   * - gate-level full load; idle, one lane, MBIST
     - 141.0 mW; 4.8%, 30.6%, 13.6%
     - 141.0 mW; 4.8%, 30.6%, 13.6%

Verdicts
========

::

    gre_lane   --record:  SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gre_lane   --release: SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gre_top    --record:  SIGNOFF PASS gre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    gre_top    --release: SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults

A first ``--record`` run of the top was started at 17:21, while the lane's ``--record`` run was still going, and
its LVS check stopped on the lane::

    ERROR lvs          12 of 13 items passed, 388 s
          error inside/gre_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

That run was ended during its DRC check, and the top's ``--record`` run above was started again at 18:39, after
the lane's had passed.

Own scripts on the final files::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (4081 to 4081 flops, 4593 shift cycles)
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4494 flops, 5006 shift cycles)
    PASS reset state gre_lane / gre_top; PASS clock gating hierarchy: 98.8% of 36015 flops behind gates
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access, 229065 accesses over 13 SRAMs
    SPARES PASS gre_lane: 48 groups, reach inv_2 145.4 um, ..., a21oi_1 155.2 um, sdfrbpq_1 145.9 um
    SPARES PASS gre_top: 46 groups, reach centre/elsewhere inv_2 95.0/190.6 um, ..., o21ai_1 101.5/196.0 um, ...
    DECAP gre_lane: 15887 cells, 180451 um2, 668.49 pF, leakage 11.020 uW
    DECAP gre_top: 36047 cells, 454456 um2, 1715.26 pF, leakage 28.275 uW
    FLAT TIMING PASS: gre_top, setup WNS 0.034 ns, hold WNS 0.020 ns over 4 mode/corner runs
    POWER PASS: idle 3.2%, one_lane 22.1%, mbist 8.1% of full load
    CLOCK TREE AND FLOORPLAN PASS: gre_lane and gre_top, largest latency spread 1.078 ns, slow clk insertion 2.492 ns
      in the lane alone and 4.343 ns from the top's pin

Planted faults of the own scripts, on these final files (``make -k signoff-scripts-faults timing-scripts-faults
CHECK_STAGE=final FAULT_VIEWS=FINAL THREADS=2``, exit 0, then ``make handoff-checks-faults THREADS=2``, exit 0).
Each script fails on its bad input, as it must::

    FAIL scan shift gre_lane: 1 of 2 chains return the pattern after exactly their length (4081 to 4081 flops, 4593 shift cycles)
    FAIL reset state gre_lane: 384 unknown values of 6 control outputs (...) over 64 cycles after a 200 ns reset
    FAIL clock gating gre_lane: 0.0% of 8162 flops behind gates (at least 92.0%), root gate in each lane no
    FAIL SRAM enables (RTL, test=workload and test=mbist): 585388 enabled cycles without an access, 229065 accesses over 13 SRAMs
    PASS script faults: every own sign-off script failed on its planted fault
    FLAT TIMING FAIL: gre_top, setup WNS 0.034 ns, hold WNS 0.012 ns over 4 mode/corner runs, 4 problems
    FAIL  idle standard-cell power at most 15% of full load: 289.75 of 289.75 mW, 100.0%
    FAIL  VDD: 4 taps on the north edge, 5 required
    FAIL  clk insertion of gre_lane alone at most 2.50 ns at slow (5.978 ns)
    IR FAIL: VDD 12.542%, VSS 17.716% at 1.25 times full load against 2.0%; maps in build/gates/faults/ir
    FAIL  idle standard-cell power at most 15% of full load: 138.41 of 138.41 mW, 100.0%
    PASS hand-off script faults: IR and power each failed on their bad input

Hand-off
========

``make handoff HANDOFF_RUN=route-23 THREADS=2``: ``HANDOFF PASS: 28 files of run route-23``. ``make lef-pins``
against route-22's top LEF (the one that its hand-off wrote on this machine)::

    LEF PINS PASS: gre_top, 254 pins and 272 pin shapes against 254 pins; outline 4520.88 x 2260.44 um; antenna figures differ on 21 pins (not compared)

``make lef-pins-fault`` (the clk pin moved down by 0.42 um) fails as it must (``LEF PINS FAIL``, 1 difference).
``make handoff-checks THREADS=2``::

    POWER PASS: idle 4.8%, one_lane 30.6%, mbist 13.6% of full load
    IR PASS: VDD 0.627%, VSS 0.886% at 1.25 times full load against 2.0%; maps in build/gates/ir; 111 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4494 flops, 5006 shift cycles)

The metal-only ECO trial (eco-trial-3)
======================================

``make eco-metal-gre_lane THREADS=3`` on a copy of the lane's final database (17:33 to 17:42), with the trial change
list (eco/gre_lane_trial.txt)::

    spare cell                       kind       net                                          distance_um
    spare_g005_inv_2_0               inv_2      u_divider.held\[34\]                           144.07
    spare_g005_inv_2_1               inv_2      spare_g005_inv_2_0_out                         126.11
    nets rerouted: 5
    u_divider.held\[34\] before: setup 6.195 ns, hold 0.124 ns; after: setup 5.838 ns, hold 0.228 ns

``signoff run signoff/gre_lane_eco.toml --record -j 4`` from 17:49::

    SIGNOFF PASS gre_lane-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff`` at commit 8f4e584
==================================

Clone A, checked out at commit 8f4e584 (the lane bench's ``in_ready`` check and the corrected Lane protocol
sentence; no input of a layout stage changed), with the folders of the runs above moved aside, ran
``make signoff THREADS=7`` from 21:01 to 22:08 (67 min 18 s), exit 0. ``make final-gre_lane abstract-gre_lane`` and
``make final-gre_top`` found every stage's inputs unchanged and ran no stage. It ran without ``RECORD``, so
runs/signoff.csv keeps the figures of the ``--record`` runs above, which these equal::

    SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_bin128_cycles=1491 bench_bin128_period=1397 synth_cells=1.2846e+05 die_area_um2=2.044e+06
      cell_area_um2=1.1175e+06 power_mw=34.735 period_ns=7.142 setup_slack_ns=0.033467 hold_slack_ns=0.020273
    SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_tile_cycles=2534 synth_cells=9742 die_area_um2=1.0219e+07 cell_area_um2=3.2836e+05
      power_mw=151.14 period_ns=7.142 setup_slack_ns=0.042297 hold_slack_ns=0.020036

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (4081 to 4081 flops, 4593 shift cycles)
    PASS reset state gre_lane: 0 unknown values of 6 control outputs over 64 cycles after a 200 ns reset
    PASS clock gating gre_lane: 99.9% of 8162 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4494 flops, 5006 shift cycles)
    PASS reset state gre_top: 0 unknown values of 3 control outputs over 64 cycles after a 200 ns reset
    PASS clock gating hierarchy: 98.8% of 36015 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access, 229065 accesses over 13 SRAMs
    SPARES PASS gre_lane: 48 groups
    SPARES PASS gre_top: 46 groups
    DECAP gre_lane: 15887 cells, 180451 um2, 668.49 pF, leakage 11.020 uW
    DECAP gre_top: 36047 cells, 454456 um2, 1715.26 pF, leakage 28.275 uW
    FLAT TIMING PASS: gre_top, setup WNS 0.034 ns, hold WNS 0.020 ns over 4 mode/corner runs
    POWER PASS: idle 3.2%, one_lane 22.1%, mbist 8.1% of full load
    CLOCK TREE AND FLOORPLAN PASS: gre_lane and gre_top, largest latency spread 1.078 ns, slow clk insertion 2.492 ns in the lane alone and 4.343 ns from the top's pin

Both sign-off runs used the lane bench of commit 8f4e584, so the lane's bench, mutants and gatesim checks (the
final netlist from three random starts and from all ones) also judged every edge of ``in_ready``. A first
``make signoff`` at 20:59 failed at once on the lane (``another run is using build/signoff/gre_lane``): ``make -n
signoff``, called at 20:29 to list the stages, had started the lane's sign-off run in that folder, since make runs a
recipe line that calls make even in a dry run. That first run had gone on to the top's sign-off and the own scripts
when both were ended at 21:00; their folders were removed and the run above started afresh. The planted
faults and the hand-off were not run again at this commit; their results above are those of commit 7497c5f, with
the same databases.

The top bench of commit 07ad25b
===============================

Commit 07ad25b changes only the top bench: its beat source and register master wait for the drive skew once and then
assign all their inputs. Sign-off was run again on it for the checks that read the bench, each with its own
``--out``::

    signoff run signoff/gre_top.toml --only lock,design,bench,mutants,coverage -j 6   (commit 07ad25b, 6 min 28 s)
    PASS  bench        16 of 16 items passed
    PASS  coverage     13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PARTIAL gre_top (not signed off): 5 passed

    signoff run signoff/gre_top.toml --only gatesim -j 6   (clone A at commit 07ad25b, route-23's netlists, 3 min 0 s)
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PARTIAL gre_top (not signed off): 1 passed

Every top bench run printed the same notes and figures as with the previous bench (``reset_sweep``: 64 reads under
``rst_n``, 20 / 19 / 9 / 16 in its four outcomes). The mutant draw leaves no survivor at the top. The full
``make signoff`` above ran with the previous top bench; it was not run again.

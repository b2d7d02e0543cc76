=======================================================================
Run route-13: both levels signed off, slotted TopMetal2 straps
=======================================================================

- ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 5025cd9, brought to 864e52b before the
  top's grid stage ran (that commit changed only the top's grid and the IR map script) and to bab256d before the
  lane's sign-off run was started again (benches and the pending list, below). Every stage of both levels ran once,
  from synthesis to GDS, on 8 threads.
- The sign-off runs of both levels, with and without the release bars, and the own scripts, all on commit bab256d.

What changed since route-12
===========================

- **Rebuffer chains.** The lane's ECO session removes every chain of rebuffer cells before its first global
  route, as run eco-3 did by hand. The lane's global route stage leaves 177 such cells, the top's 4.
- **Slotted straps.** Each of the top's ten TopMetal2 straps is 80 um across in three fingers of 23 um with 5.5 um
  gaps, joined by 10 um bars at both ends (the taps) and every 100 um between, since TopMetal2 wider than 30 um needs
  slits. Each lane pin lies wholly under a finger, and the grid script stops if one does not.
- **Spine VSS.** Between the two VSS straps either side of the channel, VSS has a second Metal5 stripe in every
  30.24 um.

Before the run, the grid change was judged on route-12's routed top with the own IR map script
(``scripts/ir_grid.tcl``, route-12's gate-level full-load power, 214 mW):

.. list-table::
   :header-rows: 1

   * - top grid
     - VSS worst drop
     - VDD worst drop
   * - 80 um straps (route-12)
     - 11.7 mV (0.98%)
     - 4.1 mV (0.34%)
   * - fingers joined at the ends only
     - 13.6 mV (1.14%)
     - 6.0 mV (0.50%)
   * - fingers joined at the ends only, extra spine VSS stripes
     - 11.7 mV (0.97%)
     - 6.0 mV (0.50%)
   * - fingers with bars every 100 um
     - 11.8 mV (0.98%)
     - 4.3 mV (0.36%)
   * - fingers with bars every 100 um, extra spine VSS stripes
     - 9.8 mV (0.82%)
     - 4.3 mV (0.36%)

The worst point stays in the top row of the spine east of the channel, under the north lane's edge. A copy of the
new straps passed a check of TopMetal2 width (nothing left after shrinking by 15 um) and of spacing before the run.

Lane
====

Every stage up to the first ECO round gave route-12's figures again (same inputs, 8 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - 6_cts
     - -0.400
     - -0.88
     - -0.005 / +0.029
     -
   * - 7_global_route
     - -0.620
     - -5.07
     - +0.109 / +0.002
     - 177 rebuffer cells in chains after the setup repair
   * - 8_eco, before repair
     - -0.285
     - -0.70
     - -0.005 / -0.055
     - the 177 chained rebuffers removed ahead of the session's global route
   * - 8_eco2, before repair
     - -0.195
     - -0.47
     - +0.135 / +0.020
     - no chain left
   * - final
     - +0.010
     - 0
     - +0.136 / +0.021
     - 65.2% of the core after the tree and repairs

Sign-off (``signoff run``, full): **SIGNOFF PASS**, 29 checks passed, 5 not applicable. Setup +0.010 ns (func,
slow, u_autocorr.remaining), typical +1.417, fast +2.125; shift +20.49 / +21.85 / +22.55. Hold +0.136 (slow),
+0.067 (typical), +0.021 ns (fast), shift the same within 1 ps. DRC clean (2,933 s), LVS clean, antennas and routing
clean. IR drop at the load run's 51.8 mW: VSS 4.34 mV (0.36%), VDD 3.38 mV (0.28%), against 0.6%. Port skew 0.33 ns.
60,221 cells. Mutants 29 of 30 and 18 of 20, with the three survivors of route-12 (below).

A first sign-off run on the same databases at commit 864e52b was stopped after 20 minutes: it had failed only on
the pending row for the lane's setup, under which nothing failed any more. It was started again once that row and
the top's rows that depended on it were gone (bab256d), which also brought in the new bench runs.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - 6_cts
     - -0.118
     - -0.12
     - -0.857 / -0.517
     - hold left to the global route stage
   * - 7_global_route
     - -0.037
     - -0.30
     - -0.431 / -0.226
     - no overflow; 4 rebuffer cells in a chain after the setup repair
   * - 7_route
     -
     -
     -
     - clean after 23 passes
   * - 8_eco, before repair
     - -1.249
     - -34.6
     - -0.062 / -0.111
     - the worst path ran through the 4 chained rebuffers (``u_port2.lane_out_ready``), which the round removed; 43
       cells added or resized, 97 nets routed again, 2 antenna rounds; route clean
   * - 8_eco2, before repair
     - +0.029
     - 0
     - +0.100 / -0.052
     - 11 hold buffers, 24 nets, 1 antenna round; route clean
   * - 8_eco3, before repair
     - +0.030
     - 0
     - +0.099 / +0.024
     - nothing to repair
   * - final
     - +0.031
     - 0
     - +0.099 / +0.024
     - 88% of the die's cell rows (spine)

Sign-off (``signoff run --release``, full): **SIGNOFF PASS** with the release bars, 31 checks passed, 3 not applicable. Setup +0.031 ns (func, slow), typical +1.376,
fast +2.076; shift +1.254 / +3.646 / +4.957. Hold +0.099 (slow), +0.076 (typical), +0.024 ns (fast), shift the same
within 1 ps. Port skew 0.330 ns against 0.5 (route-12: 0.462). Power 229.3 mW with each lane at its load run.
DRC clean (519 s), LVS clean, antennas and routing clean. IR drop at
229.3 mW: VSS 9.89 mV (0.82%, route-12: 0.98%) at the spine's top row east of the channel, VDD 4.47 mV (0.37%),
against 1.0%. The lane's level passes on the lane's release run. Mutants 29 of 30 and 20 of 20, with one survivor
(20, a stuck select in u_port3's chirp queue), not worked through in this run.

The top's sign-off run in make was stopped during its DRC: its LVS check had read the lane's run folder while the
lane's run was being made again, and found no passing run of the lane (``nothing shows that this macro is clean``).
Every other check of that run that had ended had passed. The top was
then signed off by hand on the same databases and commit: ``--record`` on the checks whose figures runs/signoff.csv
keeps (signoff does not take ``--record`` with ``--release``), then the whole run with ``--release``.

The release runs' verdicts, from their logs:

::

    signoff run signoff/gre_lane.toml --release
    PASS  slack        36 of 36 items passed, 177 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  lvs          10 of 10 items passed, 734 s
    PASS  drc          3 of 3 items passed, 842 s
    SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gre_top.toml --release
    PASS  slack        36 of 36 items passed, 67 s
    PASS  ir           2 of 2 items passed, 407 s
    PASS  lvs          12 of 12 items passed, 466 s
    PASS  drc          3 of 3 items passed, 519 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults

Own scripts
===========

- Flat timing of the hierarchy (both netlists, each level's SPEF, func and shift at slow and fast): PASS, setup
  WNS +0.010 ns (the lane's own path in each copy), hold WNS +0.016 ns (inside a lane at fast, 5 ps under the
  lane's own run, as expected flat), no boundary path under +0.016 ns.
- Scan shift (2 lane chains, 9 top chains, 64 to 4,396 flops), reset state, clock-gate share (99.6% of 35,222 flops,
  99.9% of 7,991 in a lane), SRAM enables: PASS on the final netlists.
- Clock tree and floorplan: PASS. Insertion delay at slow: 6.10 to 6.81 ns at the top's registers, 5.53 to 6.37 ns
  at the lanes' registers in the hierarchy, 3.45 to 4.05 ns in a lane alone; largest spread 1.282 ns. The lane's
  placed cells fill 57.9% of its core; five taps per rail on each of the north and south edges.
- Power ratios (RTL activity mapped onto the netlists, 374 mW at full load): idle 6.5%, one lane 25.8%, MBIST
  12.0%: PASS. Gate-level on the final netlists: runs/route-13-handoff.rst.
- ``make signoff`` ended with an error status, from its two stopped sign-off runs only. Run again on the built
  clone at bab256d (``make signoff THREADS=8``, no stage redone), it gave SIGNOFF PASS at gre_lane (30 checks) and
  at gre_top (31 checks).
- Planted faults, on route-13's final files (``CHECK_STAGE=final FAULT_VIEWS=FINAL``): scan shift with a chain
  input tied low, reset state without resets, clock gating with the gates as buffers, SRAM enables always on, flat
  timing on a lane SPEF without its first 50 nets, power with the workload as idle, the floorplan with a lane moved
  10 um east, the grid with one north VDD tap removed, and the hand-off's IR map at twenty times full load and its
  power with the workload as idle: each fails as it must. On the placed files, which are these targets' default,
  the scan-shift and flat-timing runs failed for another reason: the placed netlist and SPEF have a reset-tree
  buffer and a net of one name, which Verilator and the timer refuse.

Mutants
=======

The lane's three survivors of route-12 were worked through with hand-made copies of the RTL:

- Survivor 22 (``u_levinson.cmac_issue`` never reset) can only show from a power-up state in which its valid bit is
  0 and other bits are set: its junk then enters the first repairable bin's products. From zero or all ones it
  cannot, since the register holds a non-zero value only while valid, and clears at the next edge, which the open
  root gate gives inside every reset. The lane's ``reset`` and ``reset_length`` runs now start from random register
  contents, and catch the hand-made mutant (``reset`` with its seed, and 7 of 16 random starts of ``corners``).
  Sign-off's own mutant run still lists it as a survivor: its mutant build passed every random start that was tried
  with it.
- Survivor 97 (``u_forward.position[9]`` stuck at 0) is equivalent. The forward position moves only between 0 and
  the bin length (128 or 256) once started, so bit 9 is always 0, and before the first start every reader is gated.
  A monitor in a copy of the RTL never saw the position outside 0 to 256 in all lane and top runs, from zero,
  all-ones and random starts, and fires when its bound is tightened.
- Survivor 99 (``u_autocorr.g_lag[4].hit`` stuck at 1) is equivalent. ``hit`` only enables the term register, and
  the value added still comes from the lag-4 compare, so the mutant adds zero on extra cycles. The autocorrelation
  ends only after six cycles without products, so its frozen term is zero, and the next bin clears the accumulator
  before a lag-4 product arrives.

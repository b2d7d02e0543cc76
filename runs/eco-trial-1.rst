===============================================================
Run eco-trial-1: the metal-only ECO stage on route-20's lane
===============================================================

The metal-only ECO stage was tried once on a copy of route-20's lane, with a change that keeps the function. It
is not part of a release.

- A clean clone of commit 875d850 held a copy of route-20's whole lane build (every stage's database and stamp), so
  make redid no stage. ``make eco-metal-gre_lane THREADS=4`` ran the default change list, eco/gre_lane_trial.txt:
  two spare inverters in series between ``u_divider.held[34]``'s driver and its loads.
- Then ``signoff run signoff/gre_lane_eco.toml -j 4 --record`` on the ECO copy (build/eco_metal/gre_lane), whose
  ``[frozen]`` section keeps ``base_layers``, ``pins`` and ``outline`` against the copy of the released database
  that make took before the stage.

The stage's report (build/eco_metal/gre_lane/reports/eco_metal.rpt)::

    spare cell                       kind       net                                          distance_um
    spare_g002_inv_2_0               inv_2      u_divider.held\[34\]                            82.72
    spare_g002_inv_2_1               inv_2      spare_g002_inv_2_0_out                          87.55
    nets rerouted: 5
    u_divider.held\[34\] before: setup 6.101 ns, hold 0.111 ns; after: setup 5.867 ns, hold 0.183 ns

The detailed route of the five nets came to 0 violations in its third pass, and the stage took 14 minutes with its
extraction and GDS.

Sign-off of the ECO copy::

    PASS  frozen       3 of 3 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  lvs          10 of 10 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 3206 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gre_lane-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - released lane (route-20)
     - ECO copy
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 5 (the cut net, the two new nets, two tie nets)
   * - setup / hold, worst, every mode and corner
     - +0.052 / +0.021 ns
     - +0.052 / +0.021 ns
   * - power
     - 34.70 mW
     - 34.70 mW
   * - DRC, LVS
     - clean, clean
     - clean, clean

The record check had no earlier row under the name ``gre_lane-eco``, so the run wrote its 14 figures (now in
runs/signoff.csv) without comparing them. The ECO copy's own spare check was not run: its two used inverters are
no longer free, which the check would report as untied inputs.

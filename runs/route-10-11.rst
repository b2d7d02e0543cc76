=====================================================================
Runs eco-1, route-10, route-11 and eco-2: ECO rounds on extraction
=====================================================================

- Eco-1: the ECO stage in two rounds, run by hand on route-9's routed top (commit 0da9576, 8 threads), to find why
  route-9's ECO read +0.023 ns of setup and sign-off -0.490 ns on its result.
- Route-10: the top at commit 4b5a8f2 by make, on route-7's lane held by ``make -o``. Stopped in its first ECO
  round to free the cores for route-11; no results.
- Route-11: ``make signoff`` in a clean clone (below), both levels to GDS, both sign-off runs and the own scripts.
- Eco-2: a third ECO round with placement estimates, run by hand on route-11's top (6 threads); not in the flow.

Eco-1: what route-9's ECO saw
=============================

- **Parasitics lost.** Route-9's ECO read its SPEF with 1,001 warnings STA-1652 (pin not found): a SPEF node of a
  net named like an instance, ``reset_tree_core_rst_n_2_2:248``, reads as a pin of that instance, so the 403 nets
  of the reset tree and of the balanced clock drivers had no parasitics in the ECO. The final stage renamed them,
  too late for the ECO. Renamed in the extraction's session and in each ECO session alike, the ECO read the same
  SPEF without a warning, and its starting point was -1.341 ns (TNS -364.1 ns) where route-9's read -1.204 (-308.1).
- **Optimistic repair.** Round one reached +0.020 ns by sizing. Round two's extraction of round one's result read
  -0.474 ns (TNS -2.77 ns, 29 endpoints, against route-9's sign-off -0.490 and -23.7 ns on 142): the path from
  ``u_dealer.select_tag[3]``, whose ``sdfrbpq_1`` drives 321 fF with a 2.02 ns edge, was untouched, and the limit
  report, written after the repairs, no longer listed that pin. The slew and load mending now comes first, on the
  extraction alone.
- **Budgets.** The constraints' port budgets follow the clock tree's mean arrival, and the ECO read them before the
  SPEF. Round two left setup at -0.225 ns on ``m_axis_tready`` into a clock gate, which the final stage, reading the
  SPEF first, showed. The ECO now reads the SPEF ahead of the constraints too.
- **Hold.** repair_timing -hold left seven endpoints (RSZ-0064) without a buffer, with 0.9 ns of setup and more at
  each: ``u_lane0/out_data[63]`` into ``u_port0.beat_entry[0][63]`` (-0.071 ns fast) and the MBIST fail flags
  (-0.094 ns slow). Delay cells at their pins, one at a time while setup keeps 0.3 ns, mended them in a trial
  session (nine ``dlygate4sd1_1``); the ECO does that now.
- **Routing.** Round one's detailed route stopped at 9 violations after 48 passes: Metal4 of two nets that cross
  the channel between the east buffer's SRAMs, dropped into the south SRAM's pin-edge band and shorted its supply
  pins, as net10407 did in route-9. Round two routed those nets again with the others that it changed (90 nets)
  and ended with no violation. One antenna violation was left after three antenna rounds; the ECO now allows five.

Eco-1's final stage (round two's result): setup -0.225 ns slow (TNS -5.66 ns), hold +0.015 ns slow and -0.072 ns
fast; detailed route clean.

Route-11: ``make signoff`` from a clean clone
============================================

A clone of commit 0da9576 into an empty folder, ``make signoff THREADS=6``. The lane's sign-off run then failed every
check that reads its netlist: the ECO named new cells and nets after its stage (``8_eco_pin_net_2``), which
write_verilog leaves unescaped and Yosys refuses. Commit 2a9f6c5 names them ``eco_`` and ``eco2_``. Its lane, with
one ECO round, read -0.019 ns of setup at the final stage, and commit ed57d70 gives the lane a second round. After
each fix the clone was brought to the commit and ``make signoff THREADS=8`` run again, which redid the stages whose
inputs had changed: the lane's ECO rounds onward, and the whole top (the lane's views changed). Every stage's inputs
are those of commit ed57d70; the lane's stages up to its detailed route ran on 6 threads, the rest on 8. The lane's
sign-off run went beside the top's build.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - lane, 8_eco before repair
     - -0.357
     - -0.562
     - -0.047 / -0.085
     - 3 slew and load pins mended; 53 nets routed again, clean
   * - lane, 8_eco2 before repair
     - -0.019
     - -0.019
     - +0.150 / +0.022
     - round one's own figures read +0.019 ns
   * - lane, final
     - +0.015
     - 0
     - +0.150 / +0.022
     - sign-off: OPEN, 29 passed, size open
   * - top, 7_global_route
     - -1.143
     - -6.1
     - -0.623 / -0.376
     - no overflow
   * - top, 8_eco before repair
     - -2.471
     - -368.6
     - -0.915 / -0.446
     - 22 pins mended, 216 cells sized, 167 hold buffers; 738 nets routed again, 15 violations left after 48
       passes; 4 antenna rounds
   * - top, 8_eco2 before repair
     - -1.988
     - -9.17
     - -0.079 / -0.031
     - its limit report: ``_11593_/Y`` at 310 fF with a 2.91 ns edge; 6 pins mended, 21 cells sized, 15 hold buffers; 112 nets
       routed again, clean; 1 antenna round
   * - top, final
     - -0.201
     - -0.404
     - +0.056 / -0.011
     - equal to sign-off's figures

The top's detailed route took 19 minutes and ended clean, its first ECO round 43 minutes and its second 7.

The second round read -0.446 ns after mending its six pins, and +0.039 ns after sizing; the final stage read -0.201
ns. Its log shows why: EST-0027, no estimated parasitics, using wire load models. With a SPEF read and no
estimate made, repair_timing takes the Liberty wire load models for every net that a repair touches.

Route-11's sign-off runs
------------------------

- gre_lane: SIGNOFF OPEN, 29 passed; open: size (60,202 cells against 54,000). Setup +0.015 ns, hold +0.022 ns;
  DRC (3,044 s) and LVS clean; IR drop 0.133% on VSS; 54.81 mW; port skew 0.23 ns.
- gre_top: SIGNOFF FAIL, 24 passed. Routing, LVS and electrical passed on every measured item and failed only on
  the pending rows for route-9's short and pins, which nothing matched any more; record failed on the setup and
  hold figures recorded from route-9. Open: slack (setup -0.201 ns func slow on 3 endpoints, hold -0.011 ns fast on
  1), levels (the lane's size). Failed: clocks, port skew 0.639 ns at slow against 0.5 (4 of 380 port registers;
  ``s_axis_tready``'s register behind three delay cells of its leaf's free-running driver). DRC clean (1,355 s),
  IR drop within the top's share, antennas pass, 241.27 mW.
- The stale rows were taken out of signoff/pending, the clock row put in, and the top's sign-off run again with
  ``--record``: SIGNOFF OPEN, 27 passed; open: slack, clocks, levels. runs/signoff.csv holds its figures.

Route-11's own scripts
----------------------

Scan shift through every chain of both levels, reset state, the clock-gate share (99.6% of 35,214 flops, a root gate
in each lane), SRAM enables and power ratios (idle 6.3%, one lane 25.7%, MBIST 11.9% of 378.0 mW) pass. Flat timing
fails: setup -0.294 ns in func at slow on 248 endpoints, the recovery checks of the lanes' registers from the top's
core reset synchroniser, which the top's sign-off with the lane views does not show; hold -0.012 ns at fast on 9,
the lanes' ``out_data`` into the ports' beat registers. The clock tree and floorplan script fails on the lane's
utilization (65.5% against 56%); the latency spread over the hierarchy is 1.754 ns at slow (top registers 6.084 to
7.692 ns, lane registers 5.938 to 6.695 ns). ``make signoff`` then exits with an error, as it should while a
script fails.

Eco-2: a third round with placement estimates
=============================================

One line ahead of the first SPEF read in the ECO, ``estimate_parasitics -placement``: the SPEF then still stands for
every routed net, and a repair estimates the nets that it touches from their pins' places. Round three on route-11's
routed top read -0.201 ns before repair (as the final stage), found 6 setup and 2 hold endpoints, sized 4 and 2
cells (+0.030 ns and +0.022 ns in its own figures; no EST-0027), and routed 16 nets again, clean with no antenna
round. Its final stage: setup -0.043 ns (TNS -0.062 ns), hold +0.057 ns slow and +0.022 ns fast. Not run through
make or sign-off, and not in the flow, whose figures stand as route-11's.

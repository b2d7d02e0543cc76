===========================================================
Run route-22: the clamp and the register handshake repaired
===========================================================

- The lane's clamp divisor and the register handshake's resets were repaired in the RTL (doc/design_review.rst, D1
  and D2), so both levels were laid out again. A clean clone of commit 0bdccdf (nothing built before it) ran ``make
  final-gre_lane abstract-gre_lane THREADS=8`` from 10:52, and the top's RTL and constraints of commits d16728f and
  4c19cce were pulled into it while the lane ran.
- The first lane (route-22a) gave every sign-off check but one, goals: the floorplan sizes the lane from the
  synthesised area, the clamp's root and its registers added about 13,000 um2 of cells, and the outline grew by two
  rows and 16 sites to 2,223.84 x 929.88 um, 2,067,900 um2 against the goal of 2,045,000. The top, which follows
  the lane's outline, was stopped in its first ECO round.
- Commit 68c8238 keeps the lane's outline at route-12's 4,617 sites by 244 rows (2,216.16 x 922.32 um), which the
  top's die and pins follow, and stops the floorplan when the cells and SRAMs fill it more than a point off 56%.
  The clone ran the lane again with ``THREADS=12`` and then the top with ``THREADS=8``. The sign-off runs were
  started by hand, each in a folder of its own.

The two repairs
===============

- **Clamp** (D1). The lane case ``tones`` sends 16 tone bins across the band with chirps 54 to 73 corrupted and
  judges each gap against the true tone. On the previous clamp (the RTL and model of 0bdccdf's parent, with the
  new case's vectors regenerated there) 9 bins failed the 20 dB bar, at -5.9 to -7.7 dB, and the model still
  agreed with the RTL on every beat. On the repair the bins lie at -40.3 to -73.0 dB. The root adds about 25 cycles
  to a clamp at most once a bin, and ``bin128_cycles`` stays 1,491 (2,316 at ``CMACS`` = 1, 1,414 at 3).
- **Register handshake** (D2). With the reset crossing entry narrowed to the ``clk`` domain's synchroniser,
  sign-off's crossings check fails on the previous RTL (a scratch clone of 0bdccdf with the new configuration, its
  top netlist taken at the floorplan)::

    FAIL  crossings    8 of 11 items passed, 5 s
          fail unlisted/func: 4 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
          u_reg_front.u_reset_sync.stages[1] (reg_clk), rst_n (asynchronous) to
          u_reg_front.u_core_reset_sync.stages[1] (reg_clk).

  On the repaired RTL's floorplan netlist it passed 11 of 11, and on the final top 9 of 9 in the ``--record`` run (2 reset, 2 + 2 synchroniser and 2 qualified entries matched). The top
  bench's ``reset_sweep`` run now also reads ORDER under ``rst_n`` at eight phases of each ``reg_clk`` cycle of the
  read's completion::

    NOTE reset_sweep: 64 reads under rst_n: 20 performed and acknowledged before the reset, 19 performed before it
         and acknowledged during it, 9 performed before it and acknowledged after it, 16 performed after it

- **Lane outline.** Route-22a's lane failed sign-off's goals alone::

    fail die_area_um2: 2.0679e+06 (at most 2.045e+06)

  The floorplan now keeps 4,617 sites by 244 rows and reports 56.45%; a copy with 230 rows stops as it must::

    [ERROR FLW-0010] lane utilization 59.88% at the floorplan, over a point from 56%

Stages
======

From the flow's reports: placement parasitics up to the tree, the global route's estimates at global route, and
from 8_eco on each round's extraction of the database before it.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - gre_lane (route-22a)
     - 7_global_route, final
     - -0.389, +0.050
     - -7.456, 0
     - +0.074 / +0.009, sign-off +0.021
     - outline 2,223.84 x 929.88 um; sign-off failed goals on the die area alone
   * - gre_lane
     - 6_cts, 7_global_route
     - +0.027, -0.302
     - 0, -5.311
     - +0.049, +0.027
     - outline 2,216.16 x 922.32 um, 56.45% at the floorplan, 57.5% placed
   * - gre_lane
     - 8_eco, before its repairs
     - -0.055
     - -0.145
     - -0.043 / -0.003
     - 4 skew cells ahead of 5 registers, two made ``buf_1``
   * - gre_lane
     - 8_eco2, before its repairs
     - -0.222
     - -2.731
     - +0.041 / +0.020
     - 13 skew cells ahead of 22 registers, one made ``buf_1``
   * - gre_lane
     - 8_eco3, 8_eco4, before their repairs
     - -0.032, +0.024
     - -0.051, 0
     - +0.041 / +0.020
     - 8 and 2 skew cells; one taken out over the insertion limit
   * - gre_top
     - 6_cts, 7_global_route
     - -0.009, +0.046
     - -0.009, 0
     - -0.646 / -0.288, +0.016 / -0.093
     - hold is repaired from global route on
   * - gre_top
     - 8_eco, before its repairs
     - -0.655
     - -0.986
     - -0.226 / -0.103
     - 4 skew cells ahead of 5 registers (route-21: 53 ahead of 79 at -2.194 ns)
   * - gre_top
     - 8_eco2, 8_eco3, before their repairs
     - +0.011, +0.050
     - 0
     - +0.086 / -0.002, +0.009 / -0.039
     - 1 skew cell; hold repaired at the fast corner in each round
   * - gre_top
     - 8_eco4, 8_hold, before each
     - +0.051
     - 0
     - +0.141 / +0.022
     - 8_hold: 193 drivers over 285 fF, 20 within 5% of their own limit resized; no hold cell

Results against route-21
========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-21
     - route-22
   * - lane outline, utilization at the floorplan and placed
     - 2,216.16 x 922.32 um, 55.8%, 56.7%
     - 2,216.16 x 922.32 um, 56.45%, 57.5%
   * - lane cells (buffers aside), flops, chains
     - 60,221, 4,044 and 4,043
     - 61,351, 8,066 flops, chains of 4,081 and 4,081
   * - top cells (buffers aside)
     - 8,682
     - 8,983, 3,275 flops
   * - decap, lane and top
     - 17,673 cells, 752.8 pF; 32,788 cells, 1,558.1 pF
     - 15,887 cells, 668.5 pF; 36,037 cells, 1,714.7 pF
   * - power, sign-off (goal)
     - lane 34.70 mW, top 149.56 mW
     - lane 34.74 mW (40), top 151.14 mW (175)
   * - clock network power, sign-off
     - lane 8.40 mW, top 3.61 mW
     - lane 8.52 mW, top 3.91 mW
   * - gate-level full load, idle, one lane, MBIST
     - 139.0 mW, 3.8%, 30.1%, 12.7%
     - 141.0 mW, 4.8%, 30.6%, 13.6%
   * - setup / hold WNS, sign-off, lane
     - +0.062 / +0.023 ns
     - +0.033 / +0.020 ns
   * - setup / hold WNS, sign-off, top
     - +0.055 / +0.021 ns
     - +0.044 / +0.022 ns
   * - flat timing of the hierarchy
     - +0.055 / +0.021 ns
     - +0.034 / +0.020 ns
   * - useful-skew cells
     - lane 37, top 55
     - lane 26, top 5
   * - clock insertion at slow, own script
     - 2.465 ns lane, 3.942 ns hierarchy
     - 2.492 ns lane, 4.289 ns hierarchy
   * - mean ``clk`` arrival at the top's registers, slow / typical / fast
     - 3.330 / 2.070 / 1.346 ns
     - 3.517 / 2.205 / 1.451 ns
   * - clock slew at typical, port skew at slow
     - lane 114.17 ps, 0.209 ns; top 126.95 ps, 0.212 ns
     - lane 121.7 ps, 0.238 ns; top 129.65 ps, 0.202 ns
   * - IR drop at full load, sign-off
     - lane 0.28%, top 0.40%
     - lane 0.28% (3.31 mV), top 0.45% (5.44 mV)

Verdicts
========

::

    gre_lane   --record:  SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gre_lane   --release: SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gre_top    --record:  SIGNOFF PASS gre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    gre_top    --release: SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults
    gre_lane   route-22a --record: SIGNOFF FAIL gre_lane (not signed off): 28 passed; failed: goals

Own scripts on the final files::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (4081 to 4081 flops, 4593 shift cycles)
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4494 flops, 5006 shift cycles)
    PASS reset state gre_lane / gre_top; PASS clock gating hierarchy: 98.8% of 36015 flops behind gates
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access, 229065 accesses over 13 SRAMs
    SPARES PASS gre_lane: 48 groups, reach inv_2 145.4 um, ..., a21oi_1 155.2 um, sdfrbpq_1 145.9 um
    SPARES PASS gre_top: 46 groups, reach centre/elsewhere inv_2 95.0/190.6 um, ..., o21ai_1 101.5/196.0 um, ...
    DECAP gre_lane: 15887 cells, 180451 um2, 668.49 pF, leakage 11.020 uW
    DECAP gre_top: 36037 cells, 454308 um2, 1714.68 pF, leakage 28.266 uW
    FLAT TIMING PASS: gre_top, setup WNS 0.034 ns, hold WNS 0.020 ns over 4 mode/corner runs
    POWER PASS: idle 3.2%, one_lane 22.1%, mbist 8.1% of full load
    CLOCK TREE AND FLOORPLAN FAIL: gre_lane and gre_top, largest latency spread 1.077 ns, slow clk insertion 2.492 ns
      in the lane alone and 4.289 ns from the top's pin, 1 problems
      FAIL  synchroniser stage u_reg_front.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage
            (['reg_rdata\\[1\\]$_SDFFE_PN0P_', 'u_reg_front.core_running$_DFF_P_'])
      FAIL  synchroniser stage u_regfile.u_core_reset_sync.meta$_DFF_P_ feeds only its next stage
            (['u_regfile.bist_fail_seen\\[0\\]$_SDFF_PN0_', 'u_regfile.core_running$_DFF_P_'])

The clock-tree script's insertion limits pass; its floorplan part fails on the top. ``rst_n`` reaches both first
stages through ``wire5867``, a ``buf_8`` that repair put on the port net, so the stitcher, which knew a first stage
only by a port, a tie cell or another domain at its D pin, took them for ordinary flops and put each ahead of
another flop of its chain. ``reg_rst_n``'s first stages, fed from the port itself, were stitched right before their
second stages. Commit 6add94e also knows a first stage by its name; it has not been laid out yet, so route-22's top
is not signed off in full. Sign-off's crossings check passes on the top, as the functional mode holds ``scan_en``
at 0.

Hand-off
========

``make handoff HANDOFF_RUN=route-22 THREADS=2``: ``HANDOFF PASS: 28 files of run route-22``. ``make lef-pins`` was
not run: no earlier top LEF is on this machine. ``make handoff-checks THREADS=2``::

    run        bench run         ns  total mW  cells mW  SRAM mW clock mW   top mW
    workload   workload      191109    141.00    138.41     2.59    35.80    11.90
    idle       idle          101313      6.62      6.62     0.00     4.00     5.80
    one_lane   one_lane      124710     43.20     42.28     0.93    13.20    10.30
    mbist      mbist         238768     19.20     15.87     3.33     7.76     9.04
    POWER PASS: idle 4.8%, one_lane 30.6%, mbist 13.6% of full load
    IR PASS: VDD 0.629%, VSS 0.887% at 1.25 times full load against 2.0%; maps in build/gates/ir; 114 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4494 flops, 5006 shift cycles)

Not run on these final files: ``make handoff-checks-faults``, ``signoff-scripts-faults`` and
``timing-scripts-faults``, the metal-only ECO trial, and ``make signoff`` to its end (its stages and sign-off runs
were started by hand as above).

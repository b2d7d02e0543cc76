=======================================================
Run route-15: the own clock network, first full build
=======================================================

- ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 0dbc466 (the own clock network of run
  clock-1, version b6), started at 03:10 and left alone.
- The lane built in 47 minutes and the top after it. The lane missed setup by 0.10 ns, and the release candidate
  moved on to run route-16 with the fix below while this run finished the top and its sign-off for the record.

Lane
====

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
   * - 6_cts
     - -0.089
     - -0.089
     - +0.003 / +0.043
   * - 7_global_route
     - -0.264
     - -1.775
     - -0.087 / +0.024
   * - 8_eco, before its repairs
     - -0.079
     - -0.199
     - +0.067 / -0.020
   * - 8_eco2, before its repairs
     - -0.087
     - -0.269
     - +0.069 / +0.008
   * - final
     - -0.101
     - -0.333
     - +0.069 / +0.017

Sign-off gave SIGNOFF FAIL at ``gre_lane`` with 28 checks passed and one failed::

    FAIL  slack        35 of 36 items passed, 108 s
            fail setup/func/slow_1p08V_125C: -0.10104 ns (at least 0), u_backward_scan.fifo_head$_DFFE_PN0P_/Q to
            u_backward.record_weight[0][15]$_DFFE_PP_/D; 7 of 16312 endpoints miss, by 0.3328 ns in all

Every other check passed, among them the clock checks (clock slew 109 ps, port skew 0.140 ns against release
1.0.1's 0.327 ns), IR drop (0.27%), DRC and LVS. Power came to 32.95 mW (release 1.0.1: 51.8 mW), of which 7.29 mW is
clock power by sign-off's grouping; the 1,646 cells of the clock network draw 6.87 mW.

Cause. The seven endpoints are registers of ``u_backward`` whose data comes from ``u_backward_scan.fifo_head``
through about 6 ns of logic. The launching register sits on a branch of four registers whose two one-load levels are
delay cells (clocked at 2.04 ns at slow); the capturing registers sit on a branch of 26 (1.83 ns). The spread of the
branches' arrivals costs these paths about 0.2 ns. The ECO rounds repair setup by sizing alone, read their own
changes on estimates (``8_eco2``'s repairs read the design met), and the extraction after each round gave the miss
back.

Fix. A useful-skew step (``delay_capture_clocks`` in flow/clock_network.tcl): on the extracted parasitics, before
its sizing, each ECO round gives a register under 0.05 ns of setup a ``dlygate4sd1_1`` of its own ahead of its
clock pin, at most four registers to a cell, where the paths that it launches have 0.3 ns to spare and it faces no
port. Tried as a third round on this run's ``8_eco2`` (scratch, not a flow stage): eight cells ahead of 11
registers, and once extracted::

    8_eco4_before slow: setup worst slack 0.052 ns, TNS 0.000 ns, hold worst slack 0.069 ns, TNS 0.000 ns
    8_eco4_before fast: setup worst slack 2.148 ns, TNS 0.000 ns, hold worst slack 0.023 ns, TNS 0.000 ns

The same step after the tree stage's repair (threshold 0.15 ns) put 17 cells ahead of 36 registers and changed
nothing at global route (-0.288 ns against -0.264 ns), so it stays with the ECO rounds. The clock-tree stage's worst
path ends at an SRAM's input, whose clock is not moved.

Top
===

The top was built on this run's lane views. Its clock network: four ``buf_8`` repeaters over 2,348 um to the split,
a buffer at each lane pin, and the own tree behind one ``dlygate4sd1_1``. The lane view's clock tree path is
1.846 ns (the mean of its minimum and maximum), so the top's own registers were padded to a mean of 3.18 ns at the
tree stage, against the lane pins at 1.33 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
   * - 6_cts
     - +0.074
     - 0
     - -0.569 / -0.264 (hold is repaired from global route on)
   * - 7_global_route
     - -0.041
     - -0.041
     - -0.232 / -0.127
   * - 8_eco, before its repairs
     - -0.588
     - -0.975
     - -0.308 / -0.197
   * - 8_eco2, before its repairs
     - -0.195
     - -0.964
     - -0.048 / -0.113
   * - 8_eco3, before its repairs
     - +0.052
     - 0
     - +0.170 / +0.019
   * - final
     - +0.052
     - 0
     - +0.170 / +0.023

Release 1.0.1's top ended at +0.031 / +0.024 ns after the same three rounds.

The top's sign-off gave SIGNOFF FAIL with 29 checks passed and one failed, ``levels``, because the lane's run had
failed. Its own figures: setup +0.052 ns at slow, hold +0.023 ns at fast, power 141.0 mW (release 1.0.1: 229.3 mW),
IR drop 0.39%, port skew 0.270 ns, clock slew 122 ps. The mean ``clk`` arrival at its port registers was 3.321,
2.071 and 1.353 ns at slow, typical and fast (release 1.0.1: 6.218, 3.930 and 2.690 ns).

Own scripts on the final files (``make signoff`` ended with status 2 after 6,916 s, for the two failed runs):

- Clock tree: a lane alone 1.930 to 2.373 ns at slow (limit 2.5 ns), the hierarchy 3.175 to 4.212 ns from the top's
  pin (limit 4.5 ns). The top's own registers came at a mean of 3.488 ns, the lanes' at 3.43 ns. ``reg_clk``: 1.434
  ns.
- Flat timing failed on the lane's setup path (-0.101 ns); hold was +0.019 ns.
- Power ratios (RTL activity): idle 2.0%, one lane 21.2%, MBIST 6.7% of full load.
- Scan shift, reset state, clock gating (99.6% of 35,222 flops) and SRAM enables passed.

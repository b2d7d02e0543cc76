=====================================================
Run route-16: release 1.1, the clock network at size
=====================================================

- ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit e8f7ec9, started at 04:28 and left alone
  until the lane's sign-off run had ended with SIGNOFF PASS (05:56). The top's final report then showed a hold miss
  at the fast corner, so ``make`` was stopped before the top's sign-off run had finished. The own scripts on the
  lane's files had passed; those on the top's were stopped with it.
- Commit a99d33f adds a fourth ECO round at the top. Its build folder was copied to a second clone at a99d33f, where
  ``make signoff THREADS=8 RECORD=--record`` redid only what that commit changed: the top's fourth round, its final
  files and GDS (and the lane's GDS stream, whose script is newer in the clone). That second part is written up
  below as route-17.

What changed since route-14
===========================

- **Clock network.** flow/clock_network.tcl builds both levels' trees (doc/plan.rst, section Clock network;
  runs clock-1 and route-15). The tool's tree builder is no longer used.
- **Useful skew in the ECO rounds.** A register under 0.05 ns of setup on the extracted parasitics takes its clock
  through a ``dlygate4sd1_1`` of its own (route-15's lane missed setup by 0.10 ns without it).
- **Top sign-off.** The shift mode reads the lanes' shift views through corners of its own; the pending tool row is
  gone.
- **Goals.** ``power_mw`` at most 40 in the lane and 175 at the top.
- The RTL, the benches, the constraints and the locked limits are those of release 1.0.1.

Lane
====

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - note
   * - 6_cts
     - -0.089
     - -0.089
     - +0.003 / +0.043
     - as run clock-1, b6
   * - 7_global_route
     - -0.264
     - -1.775
     - -0.087 / +0.024
     -
   * - 8_eco, before its repairs
     - -0.079
     - -0.199
     - +0.067 / -0.020
     - 7 skew cells ahead of 7 registers
   * - 8_eco2, before its repairs
     - -0.090
     - -0.229
     - +0.067 / +0.008
     - 5 skew cells ahead of 8 registers
   * - final
     - +0.053
     - 0
     - +0.067 / +0.008
     -

Up to its first ECO round the lane repeated route-15 exactly. Sign-off: SIGNOFF PASS at ``gre_lane`` with 29 checks
passed (the levels, frozen, rebuilt, faults and record checks have nothing to judge here).

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - note
   * - 6_cts
     - +0.074
     - 0
     - -0.592 / -0.312
     - hold is repaired from global route on
   * - 7_global_route
     - +0.128
     - 0
     - -0.193 / -0.104
     -
   * - 8_eco, before its repairs
     - -0.101
     - -0.183
     - -0.063 / -0.117
     - 14 skew cells ahead of 23 registers
   * - 8_eco2, before its repairs
     - -0.551
     - -112.3
     - -0.031 / -0.151
     - 87 skew cells ahead of 200 registers (the step's limit)
   * - 8_eco3, before its repairs
     - +0.037
     - 0
     - +0.084 / -0.063
     - 3 skew cells ahead of 3 registers
   * - final
     - +0.057
     - 0
     - +0.084 / -0.063
     -

The third round left two SRAM write-data inputs (``u_buffer0.g_sram[0].u_sram.wdata[32]`` into both SRAMs of tile
buffer 0) 0.063 ns short of hold at the fast corner. That round's own estimate read them met (no endpoint left to
its hold repair), and the extraction after it did not. A fourth round on these databases (scratch) read +0.056 ns of
setup and +0.020 ns of hold once extracted, so commit a99d33f makes it part of the top's flow.

The top's second round is the weak spot of this run: after the first round's route, 569 endpoints read setup misses
(-0.551 ns, TNS -112 ns), which the second round's useful skew and sizing took back to +0.037 ns. The cause was not
found; route-15's top, without useful skew, read -0.195 ns at the same point.

Route-17: the top's fourth round
================================

On a copy of route-16's build folder, in a clone at a99d33f, ``make signoff THREADS=8 RECORD=--record`` redid the
top's fourth ECO round, its final files and both GDS streams, and ran both sign-off runs and the own scripts. It
ended with status 2 after 4,043 s.

- Top, final report: setup +0.056 ns at slow, hold +0.020 ns at fast (the fourth round put in one hold buffer and no
  skew cell).
- ``gre_lane``: SIGNOFF PASS, 29 passed (the same lane as route-16). ``signoff run --release`` on route-16's clone gave
  SIGNOFF PASS with 30 checks.
- ``gre_top``: SIGNOFF FAIL, 29 passed, one failed::

      FAIL  clocks       14 of 16 items passed, 136 s
              fail slew/func/typ_1p20V_25C: 160.46 ps (at most 150), u_port2.u_chirps.entry[13]$_DFFE_PN0P_/CLK; 6 of
              3258 pins over

  The six pins hang on useful-skew cells of the second round. ``eco2_skew_418875`` (``dlygate4sd1_1``) drives four
  registers of ``u_port2.u_chirps``. Commit 899ab5d allows two registers to a cell (route-18).
- Every other figure of the top: power 141.1 mW (goal 175 mW), IR drop 0.37% on VSS, port skew 0.322 ns (limit 0.5),
  setup in shift +2.360 ns, the mean ``clk`` arrival at the port registers 3.413, 2.153 and 1.424 ns at slow, typical
  and fast.
- Own scripts, all passing on the final files: flat timing (setup +0.041 ns, hold +0.010 ns over four mode and
  corner runs), clock tree (a lane alone 1.930 to 2.376 ns, the hierarchy 3.169 to 4.082 ns from the top's pin,
  ``reg_clk`` 1.539 ns), power ratios (RTL activity: idle 2.0%, one lane 21.2%, MBIST 6.7%), scan shift (9 chains),
  reset state, clock gating (99.6% of 35,222 flops) and SRAM enables.
- Clock network cells, from the clock-tree script: a lane has 1,436 buffers (44 ``buf_16``), 222 delay cells (210 of
  the tree, 12 of useful skew) and 166 gates; the top's own has 674 buffers (22 ``buf_16``), 245 delay cells (142 of
  the tree, 103 of useful skew) and 115 gates. Release 1.0.1 had 2,672 buffers and 570 dummy loads in a lane, all
  of the buffers ``buf_16``, and 1,535 buffers (1,267 ``buf_16``) and 330 dummy loads at the top.
- The top's abstract against the one that release 1.0.1's flow wrote (route-14's hand-off), ``make lef-pins``: LEF
  PINS PASS, 254 pins and 272 pin shapes equal, outline 4,520.88 x 2,260.44 um, antenna figures different on 23 pins
  (not compared). ``make lef-pins-fault`` fails as it must with the ``clk`` pin moved 0.42 um.
- Not run on route-17: ``signoff run --release`` at the top, ``make handoff`` and ``make handoff-checks``.

Route-18: two registers to a skew cell
======================================

Commit 899ab5d allows at most two registers to a useful-skew cell. The lane's cells of route-16 hold one or two
registers each, so its rounds came out as before: on a copy of route-17's build, in a clone at 899ab5d, ``make
final-gre_top`` redid the lane's tree stage and everything after it (its stamps hash the changed script, and the
later stages follow their inputs' dates), and every lane database from ``6_cts`` to ``final``, the final netlist and
every view came out byte for byte as route-16's. The lane's GDS was streamed again and differs as a file; it was not
compared by shapes. The top was rebuilt from its tree stage the same way.

.. list-table:: The top's ECO rounds in route-18 (flow's own extraction; slow setup, fast hold)
   :header-rows: 1

   * - round
     - setup before, ns (TNS)
     - hold before, ns
     - useful skew
   * - 1
     - -0.101 (-0.18)
     - -0.117
     - 17 cells ahead of 23 registers
   * - 2
     - -0.406 (-49.3)
     - -0.065
     - 121 cells ahead of 200 registers
   * - 3
     - +0.037
     - -0.063
     - 1 cell
   * - 4
     - +0.044
     - -0.063
     - none
   * - final
     - +0.044
     - +0.022
     -

**The second round's setup misses.** The weak spot of route-16 (569 endpoints at -0.551 ns before the second round)
came back: 356 endpoints at -0.406 ns. Its cause was read from the first round's databases
(``report_checks`` on ``7_route`` and ``8_eco`` with their extractions, and the pins of the nets on the worst path):

- All 356 but one are launched by one register, ``u_dealer.select_tag[9]`` (``sdfrbpq_1``), and end in the four
  ports' ``u_chirps`` entries and ``out_data``. The register stands at x = 925 um, and its loads, an inverter and a
  buffer, at x = 1,832 um. After the route its Q net carried 0.219 pF with 1.13 ns of slew at slow, and it launched
  all four endpoints that missed before the first round (worst -0.101 ns).
- The first round's global route put four antenna diodes (``ANTENNA_86`` to ``ANTENNA_89``) on that net at its far
  end, among the 120 that it inserted. The net rose to 0.290 pF and 1.50 ns of slew; the register's clock-to-Q grew
  from 1.19 to 1.41 ns and the inverter behind it from 1.31 to 1.46 ns, and every path through it lost about 0.3 ns.
- The second round met this with 121 useful-skew cells ahead of 200 capture registers, where one buffer on the long
  net might have served. That was not tried. The skew cells cost clock power, and the long net stays in the layout.

**Sign-off.** ``signoff run --release`` on route-18's top ran in route-17's build folder, where no lane run had judged
the lane's newly streamed GDS. It gave SIGNOFF FAIL with 26 checks passed:

- ``clocks``: clock slew 170.67 ps at typical (limit 150 ps) on four register clock pins, the worst
  ``u_port3.u_chirps.out_data[3]``. They hang on cells of the second round. ``eco2_skew_438880`` drives two registers
  about 150 um apart from a point between them; the flow's own estimate of its output slew at slow is 0.286 ns.
  Pairs up to 50 um apart read at most 0.152 ns at slow. Commit d70891e pairs two registers only where their clock
  pins lie within 60 um. Every pair of the lane's rounds lies within 46 um, so the lane's rounds stay as they were.
- ``levels``, ``lvs`` (``inside/gre_lane``: nothing shows the macro clean), a fourth ``drc`` item that route-17's run
  did not have (4,096 ``metal1_pin`` off-grid markers, all inside the lanes' area) and the record's power figure
  (9.25 mW, the top's own cells) follow from the lane's GDS not being judged by a lane run in that folder. Route-19
  judges both levels from a clean clone.
- Passed, among others: slack (setup +0.044 ns, hold +0.022 ns), electrical, corners, gate simulation, IR, routing
  and antennas.

Pictures
========

.. figure:: route-16_gre_lane_clock.png

   The lane's clock network at the tree stage (route-16; the same tree as run clock-1's b6).

.. figure:: route-16_gre_top_clock.png

   The top's clock network at the tree stage: the repeated trunk from the pin on the west edge to the split between
   the lane pins, the lanes' buffers, and the own tree along the spine.

========
Releases
========

Release 1.2
===========

Release 1.2 of Zittau-GRE puts spare cells and decoupling capacitance into the base layers of both levels and adds
a metal-only ECO stage, so that a fix after tapeout needs new metal masks only. It also repairs two faults of the
design: the lane's reflection clamp, whose divisor was up to 11.8% over the magnitude of acc off the axes, and the
register handshake, into which the resets reached as asynchronous data. It is commit 2a5b729, which adds run
route-23's records. Its flow and every input of its build are those of commit 7497c5f, which run route-23 built. Both levels
give SIGNOFF PASS, also with the release bars, and every own script passes on the final files. The workloads, the
corners, the power goals, the insertion limits, the clock network's structure and the top's outline and pins are
those of release 1.1.

What changes
------------

- **Clamp.** A clamped reflection coefficient is the direction of acc scaled to (2^14 - 16) / 2^14 by a divisor
  within 2^-11 of the magnitude of acc: acc is brought to 14 bits, the CMAC squares it, a serial root of 15 steps
  rounds up, and the root is scaled back (*Zittau-GRE specification*, section Levinson-Durbin). A steady target at
  any phase step is repaired about 40 dB under the signal, where the previous clamp gave -6 to -8 dB at most
  steps. The model, its vectors and the RTL change together; ``bin128_cycles`` stays 1,491.
- **Resets in the register handshake.** The register front end and the register file take ``rst_n`` and
  ``reg_rst_n`` as data through two flops that no reset clears, and act on them synchronously. The register file
  clears its registers, and a copy of the MBIST flags, in the cycles in which it holds accesses off, and
  ``reg_rst_n`` gates ``reg_ack`` at the port. ``reg_ack`` can rise within two ``reg_clk`` cycles after ``rst_n``
  falls, for an access that the core performed before it (*Zittau-GRE ports and registers*, section Concurrent
  requests).
- **Benches.** The lane case ``tones`` (16 phase steps, each gap at least 20 dB under the signal) and 64 reads of
  ORDER under ``rst_n`` in the top's ``reset_sweep`` run. The benches and vectors are no longer locked.
- **Constraints.** The top's ``reg_rst_n`` to ``reg_ack`` is a false path, and sign-off's crossing entry for the core
  reset names only the ``clk`` domain's synchroniser.
- **Lane outline.** The floorplan keeps release 1.1's outline and stops when the cells fill it more than a point
  off 56% (56.45% in route-23), since the clamp's root would otherwise have grown the lane, and with it the top.
- **Spare groups.** 48 groups in each lane and 46 at the top, created and fixed before global placement, each with
  two ``inv_2``, ``nand2_2`` and ``nor2_2``, one ``mux2_2``, ``a21oi_1``, ``o21ai_1`` and ``buf_4``, and two
  ``sdfrbpq_1`` (*Zittau-GRE specification*, section Tapeout base). Inputs are tied, at most eight pins to a tie
  cell, and the spare flops are clocked and scanned like every other register, so the lane's chains hold 4,081 flops
  each (route-23).
- **Tie cells.** Tied pins share a tie cell, up to eight within 20 um, once they are placed. The lane places at
  57.5% with its spares in route-23 (56.45% at the floorplan, with the clamp's root), against 57.9% without spares
  in release 1.1.
- **Decap.** ``sg13g2_decap_8`` and ``decap_4`` go into every gap between cells ahead of the first detailed route,
  with a reserve of free sites in each gap for later stages (10 in a lane, 40 at the top). An ECO round removes the
  decap under a new cell by name.
- **Tile-buffer select.** Ahead of the first global route each select register whose net spans over 300 um gets a
  ``buf_8`` beside it, and the buffers of its tree that drive over 300 um become ``buf_8``. The top's rounds put 3
  useful-skew cells in on route-23, against 144 in release 1.1.
- **ECO rounds.** Useful skew stops at the insertion limit (a late cell becomes ``buf_1`` or ``buf_2``, or goes); a
  driver without a larger drive keeps only its critical loads on a failing path; the spare flops' clock pads become
  ``buf_1`` where the spares would pass the insertion limit; the spares get FIRM status again after antenna repair.
  The top has a last round that puts delay cells at pins near a hold miss and resizes drivers within 5% of their own
  Liberty load limit, both judged on the extracted parasitics alone.
- **Metal-only ECO.** ``make eco-metal-LEVEL`` applies a change list in eco/ to a copy of a level's final database
  with the nearest free spares and routes only the touched nets. signoff/gre_lane_eco.toml signs the copy off with
  a frozen section on base layers, pins and outline (*Integration notes*, section Spare cells and metal-only
  changes).
- **Scan stitching.** A synchroniser's first stage is also known by its name (``meta``, ``stages[0]``), besides a
  port, a tie cell or another domain at its D pin, so no chain ends on one when repair has buffered the port net.
- **Own scripts.** ``make spares-gre_lane`` and ``spares-gre_top`` check the groups and their reach, ``make
  decap-report-gre_lane`` and ``decap-report-gre_top`` give the decap figures, and ``make
  build/gre_lane/base.png`` draws the spares and decap. ``make spares-fault`` and ``decap-report-fault`` plant
  their faults.

Changed views
-------------

- **GDS, netlists and SPEF** of both levels hold the spare groups (instances ``spare_gNNN_<cell>_<k>``) and decap,
  and the lane's clamp and the top's register handshake.
- **Liberty** (both levels, every mode and corner) changes with the layout. The mean ``clk`` arrival at the top's registers is 3.517 ns at slow, 2.205 ns at typical and 1.451 ns at fast (release 1.1: 3.336, 2.072 and 1.351 ns), so a chip balanced to release 1.1 must move its interface flops by up to 0.18 ns.
- **LEF.** The top's outline is that of release 1.1 (4,520.88 x 2,260.44 um), and its pins are placed by the
  floorplan scripts of release 1.1, unchanged. ``make lef-pins`` passes against route-22's top LEF (254 pins and
  272 shapes equal). The lane's LEF is written from its new layout, with the outline of release 1.1.
- **Constraints.** The top's ``reg_rst_n`` to ``reg_ack`` is a false path; the rest is that of release 1.1.
- **Output timing.** ``reg_ack`` is no longer straight from a flop: ``reg_rst_n`` forces it low through one gate.

Verdicts
--------

Run route-23 (runs/route-23.rst). The sign-off runs were started by hand on the final databases, ``--record`` and
then ``--release`` at each level, the lane first, since sign-off's release bars compare with the record.

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - setup, func, slow
     - hold, fast
     - power (goal)
     - IR drop at full load
   * - ``gre_lane``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +0.033 ns
     - +0.020 ns
     - 34.74 mW (40)
     - 0.28%
   * - ``gre_top``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.042 ns
     - +0.020 ns
     - 151.14 mW (175)
     - 0.45%

The own scripts pass on the final files, and each fails on its planted fault there. The metal-only ECO trial ran on
route-23's lane: the stage took two spare inverters and rerouted five nets, and the copy gave SIGNOFF PASS (30
passed) under its own configuration, with frozen base layers, pins and outline.

Release 1.1
===========

Release 1.1 of Zittau-GRE rebuilds the clock network of both levels for power. It is commit 8fb5226, which adds
the last of run route-19's records. Its flow and every input of its build are those of commit 51f97d9, which run
route-19 built from a clean clone. The RTL, the benches and their vectors (locked), the
constraints, the workloads, the corners and the top's outline and pins are those of release 1.0.1.

What changed
------------

- **Clock network.** flow/clock_network.tcl builds each level's tree in place of the tool's tree builder
  (*Zittau-GRE specification*, section Clock network). Every gated branch has one depth, every buffer is the
  smallest that holds its load, the lane's free-running registers and input gate take the clock at the pin ahead of
  the root gate, and the top's own tree hangs from a shared delay at the split between the lanes. A lane has 1,436
  clock buffers (44 ``buf_16``, none in series for delay) and 210 delay cells in its tree, where release 1.0.1 had
  2,672 ``sg13g2_buf_16`` and 570 dummy loads.
- **Useful skew.** Each ECO round gives a register short of setup on the extracted parasitics a delay cell ahead of
  its clock pin where its own paths allow: at most two registers to a cell, both with clock pins within 60 um, and
  a ``buf_2`` beside a cell that legalization puts more than 45 um from a register. The top has a fourth ECO round.
- **Sign-off.** Goals of 40 mW for the lane and 175 mW for the top. The top's shift mode is signed off on the lanes'
  shift views, through corners of its own, which closes the one pending item of release 1.0.1.
- **Own scripts.** The clock-tree script fails over 2.5 ns of insertion in a lane alone and 4.5 ns from the top's pin,
  and reports the clock network's cells by level and name. New: the clock-tree stage's power estimate (``make
  cts-power-gre_lane``) and the check of the top's outline and pins against an earlier abstract (``make lef-pins``).

Changed views
-------------

Every view of both levels changes with the tree.

- **Liberty** (both levels, every mode and corner). The mean ``clk`` arrival at the top's registers moved from
  6.218 to 3.336 ns at the slow corner (typical 3.930 to 2.072 ns, fast 2.690 to 1.351 ns), and the ``clk`` arcs of
  ``gre_top`` move with it. A chip must balance its interface flops to the new arrival (*Integration notes*, section
  Clocks).
- **LEF.** The top's outline and pin shapes are those of release 1.0.1: ``make lef-pins`` against the LEF that
  release 1.0.1's flow writes (built from a clean clone of c2f3889 beside route-19) found 254 pins and 272 shapes
  equal and the outline 4,520.88 x 2,260.44 um. Its antenna figures differ on 24 pins.
  The lane's LEF is written from its new layout, with the outline of release 1.0.1.
- **GDS, netlists, SPEF and constraints** change with the layout. The constraints' budgets are those of release
  1.0.1; they count from the new mean arrival.

Verdicts
--------

Run route-19 (runs/route-19.rst) built both levels from a clean clone of 51f97d9 with ``make signoff THREADS=8
RECORD=--record``, unattended, which ended with status 0 after 2 h 13 min. The release runs were then made on the
same databases.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - setup, func, slow
     - hold, fast
     - power (goal)
     - IR drop at full load (VSS, VDD)
     - DRC, LVS
   * - ``gre_lane``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +0.053 ns
     - +0.008 ns
     - 32.96 mW (40); release 1.0.1 51.8 mW
     - 0.27%, 0.19% (limit 0.6%)
     - clean, clean
   * - ``gre_top``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.084 ns
     - +0.021 ns
     - 141.08 mW (175); release 1.0.1 229.3 mW
     - 0.37%, 0.21% (limit 1.0%)
     - clean, clean

Every own script passed on the final files in the same run: flat timing (setup +0.053 ns, hold +0.010 ns), the clock
tree (a lane alone 1.930 to 2.376 ns at slow, the hierarchy up to 3.959 ns from the pin), scan shift through all nine
chains, reset state, clock-gate share (99.6%), SRAM enables and power ratios. The hand-off (``make handoff
HANDOFF_RUN=route-19``, 28 files) and its checks passed: gate-level power 131.0 mW at full load (214.0 in release
1.0.1), of it 29.8 mW in the clock network (112.0), with idle at 2.8%, one lane at 29.2% and MBIST at 11.5%; IR drop
of top and lane together 0.778% on VSS at 1.25 times full load; and MBIST and the scan shift on the final netlists.

Known misses
------------

- The top's second ECO round meets about 0.4 ns of setup misses launched by ``u_dealer.select_tag[9]``, whose net
  runs about 900 um and gains four antenna diodes in the first round's route, with 127 useful-skew cells; one buffer
  on that net was not tried.
- Four mutants survive sign-off's draw, within its bars: lane 22, 97 and 99 and top 20, all equivalent at the ports.
- Margins are thin: lane setup +0.053 ns and hold +0.008 ns, top setup +0.084 ns and hold +0.021 ns; lane insertion
  2.376 ns against 2.5 ns.

Release 1.0.1
=============

Release 1.0.1 of Zittau-GRE is commit c2f3889. It works through what release 1.0 left open. The
RTL, the constraints, the locked limits and the benches are those of release 1.0, and every result of the flow is
the same. After this release the testbench is held fixed for the clock-network power job.

What changed
------------

- The placement stage's reset trees give each buffer's output net its own name (the buffer's name with ``_net``),
  so the placed netlist and SPEF are legal Verilog and SPEF. The own scripts and their planted faults now run on the
  placed files, their default, as well as on the final ones.
- ``make signoff`` runs the own scripts beside the top's sign-off run. From a clean clone it took 2 h 16 min on 15
  cores, unattended.
- The top's surviving mutant 20 is proved equivalent in CI (``make ci-mutant-proofs``) and watched by a monitor on
  a copy of the RTL (``make monitor-fifo``). The lane's survivor 22 was worked through and is equivalent too
  (doc/design_review.rst, C3 and C4).
- The placed layout picture of the top is drawn again. Its DEF held supply wires without shapes, which KLayout
  refuses. This fix to the picture script came after the tag and does not touch the flow's databases.

Verdicts
--------

Run route-14 (runs/route-14.rst) built both levels from a clean clone of c2f3889 with ``make signoff THREADS=8
RECORD=--record``, which ended with status 0. The release runs were then made on the same databases.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - setup, func, slow
     - hold, fast
     - IR drop at full load (VSS, VDD)
     - DRC, LVS
   * - ``gre_lane``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +0.010 ns
     - +0.021 ns
     - 0.36%, 0.28% (limit 0.6%)
     - clean, clean
   * - ``gre_top``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.031 ns
     - +0.024 ns
     - 0.82%, 0.37% (limit 1.0%)
     - clean, clean

Every own script passed on the final files in the same run: flat timing (setup +0.010 ns, hold +0.016 ns), scan
shift through all nine chains, reset state, clock-gate share (99.6%), SRAM enables, power ratios and the clock tree
and floorplan check. Scan shift, reset state, clock gating and SRAM enables passed on the placed files too, and
every planted fault failed its script on the placed and on the final files. The hand-off (``make handoff
HANDOFF_RUN=route-14``, 28 files) and its checks passed: gate-level power 214.0 mW at full load with idle at 10.5%,
one lane at 35.2% and MBIST at 19.0%, IR drop of top and lane together 1.451% on VSS at 1.25 times full load, and
MBIST and the scan shift on the final netlists.

Known misses
------------

- The top's shift mode is signed off on the lanes' functional views, because ``signoff`` reads one Liberty per
  corner for a macro in every mode (tool, tried again with signoff 1.6d and a variable set by each mode). The shift
  views differ from them only by the reset pin's arcs, which the shift mode holds by case analysis.
- Four mutants survive sign-off's draw, within its bars: lane 22, 97 and 99 and top 20. All four are equivalent at
  the ports, so no test can kill them.
- Setup slack is thin at both levels: +0.010 ns in the lane and +0.031 ns at the top, at the slow corner.
- The clock network (C1 and C2 of the design review) is left to the next job: it draws about half of the block's
  power, and the top's registers are clocked 6.1 to 6.8 ns after the pin.

Release 1.0
===========

Release 1.0 of Zittau-GRE is commit bab256d. It holds the whole block at full size: the RTL of ``gre_lane`` and
``gre_top``, their benches and the bit-exact model, the constraints for the functional and shift modes, the flow
from synthesis to GDS under make, the sign-off configurations, and the hand-off views that ``make handoff`` writes
from the final databases.

Verdicts
--------

Both sign-off runs of the release were made on commit bab256d, on the databases of run route-13, with the release
bars (``signoff run signoff/NAME.toml --release``), in which an open item fails.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, func, slow
     - hold, fast
     - IR drop at full load (VSS, VDD)
     - DRC, LVS
   * - ``gre_lane``
     - SIGNOFF PASS, 30 checks passed
     - +0.010 ns
     - +0.021 ns
     - 0.36%, 0.28% (limit 0.6%)
     - clean, clean
   * - ``gre_top``
     - SIGNOFF PASS, 31 checks passed
     - +0.031 ns
     - +0.024 ns
     - 0.82%, 0.37% (limit 1.0%)
     - clean, clean

Both levels passed the whole sign-off run without the release bars too (``gre_lane`` with ``--record``; ``gre_top``
with ``--record`` on the checks whose figures are recorded, then in full with the release bars). runs/route-13.rst
has the run's records, runs/route-13-handoff.rst the hand-off's.

Contents
--------

- GDS, LEF, Liberty for each mode (func, shift) and corner (slow, typical, fast), netlist, SPEF for each corner and
  SDC for each mode, at both levels, with a manifest (``make handoff HANDOFF_RUN=route-13``).
- Power reports of the full-load, idle and one-lane workloads and of MBIST on the final netlists, IR maps of both
  levels, MBIST and the scan shift on the final netlists (``make handoff-checks``).
- doc/plan.rst (specification, floorplan and clocking), doc/interface.rst (ports and registers),
  doc/integration.rst (what the chip must provide and what it gets), doc/design_review.rst.

Known misses
------------

- ``make signoff`` from the clean clone did not end clean. Its stages ran once and its own scripts passed, but both
  of its sign-off runs were stopped and made again by hand on the same databases and commit (runs/route-13.rst).
  Run again on the built clone, with no stage to redo, ``make signoff`` gave SIGNOFF PASS at both levels.
- The top's shift mode is signed off on the lanes' functional views, because ``signoff`` reads one Liberty per
  corner for a macro in every mode (tool, tried again with signoff 1.6d). The shift views differ from them only by
  the reset pin's arcs, which the shift mode holds by case analysis.
- Three lane mutants and one top mutant survive sign-off's draw, within its bars. Two of the lane's are equivalent,
  the third shows only from a random power-up state and is caught by hand, and the top's was not worked through.
- The own scripts' planted-fault runs take the final files (``CHECK_STAGE=final FAULT_VIEWS=FINAL``). The placed
  netlist and SPEF that are their default have a reset-tree buffer and a net of one name, which Verilator and the
  timer refuse, so there the runs fail for that reason rather than on their planted fault.
- Setup slack is thin at both levels: +0.010 ns in the lane and +0.031 ns at the top, at the slow corner.

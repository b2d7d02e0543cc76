=====================================================================
Run route-19: release 1.1, make signoff unattended from a clean clone
=====================================================================

- ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 51f97d9 on a new machine (nothing built
  before it), started at 10:33 and left alone. It ended with status 0 at 12:46 (2 h 13 min). No stage and no
  sign-off run was stopped, redone or run by hand.
- Then, on the same clone and databases, by one script: ``signoff run signoff/gre_lane.toml --release -j 4`` (started
  once make's lane run had ended, beside the top's sign-off run), ``signoff run signoff/gre_top.toml --release -j 6``,
  ``make handoff HANDOFF_RUN=route-19``, the clock-tree power estimate on the tree-stage and on the final databases,
  ``make handoff-checks``, ``make handoff-checks-faults``, the planted-fault targets on the final and on the placed
  files, the pictures, and ``make lef-pins`` against the top LEF that release 1.0.1's flow writes (below).

What changed since route-16
===========================

Commit 51f97d9 differs from route-16's e8f7ec9 in the top's flow and in the useful skew of the ECO rounds:

- **A fourth ECO round at the top** (a99d33f, run route-17): the third round had left two SRAM write-data inputs
  0.063 ns short of hold at the fast corner.
- **Useful-skew pairs.** At most two registers to a skew cell (899ab5d, route-18), and only two whose clock pins
  lie within 60 um of each other (d70891e). Route-17's top failed the clock slew at typical behind a cell with four
  registers (160 ps), route-18's behind a cell whose two registers lay 150 um apart (171 ps).
- **A buffer beside a far skew cell** (5314515). Where legalization puts a round's skew cell more than 45 um from a
  register (the rows at the top's spine are full), a ``sg13g2_buf_2`` beside the cell drives its registers; the
  buffers are legalized with every other cell held. On route-18's databases a cell left alone on a 55 um wire to one
  register still read 0.258 ns of slew at slow.
- The lane's skew cells lie within 42 um of their registers, so the lane's flow is route-16's: every lane stage
  below gave route-16's figures again.
- The RTL, the benches and their vectors (locked), the constraints, the workloads and the locked limits are those
  of release 1.0.1.

Stages
======

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - ended
   * - gre_lane
     - 6_cts
     - -0.089
     - -0.089
     - +0.003 / +0.043
     - 10:40
   * - gre_lane
     - 7_global_route
     - -0.264
     - -1.775
     - -0.087 / +0.024
     - 10:42
   * - gre_lane
     - 8_eco, before its repairs
     - -0.079
     - -0.199
     - +0.067 / -0.020
     - 11:10 (7_route 11:01); 7 skew cells ahead of 7 registers
   * - gre_lane
     - 8_eco2, before its repairs
     - -0.090
     - -0.229
     - +0.067 / +0.008
     - 11:15; 5 skew cells ahead of 8 registers
   * - gre_lane
     - final, GDS, six timing views, abstract
     - +0.053
     - 0
     - +0.067 / +0.008
     - 11:20
   * - gre_top
     - 6_cts
     - +0.074
     - 0
     - -0.592 / -0.312
     - 11:22 (hold is repaired from global route on)
   * - gre_top
     - 7_global_route
     - +0.128
     - 0
     - -0.193 / -0.104
     - 11:23
   * - gre_top
     - 8_eco, before its repairs
     - -0.101
     - -0.183
     - -0.063 / -0.117
     - 12:02 (7_route 11:35); 17 skew cells ahead of 23 registers, one ``buf_2`` beside a cell 52.1 um from a
       register
   * - gre_top
     - 8_eco2, before its repairs
     - -0.438
     - -53.4
     - +0.094 / -0.069
     - 12:05; 127 skew cells ahead of 200 registers (the step's limit), four ``buf_2`` beside cells 62 to 94 um
       from a register
   * - gre_top
     - 8_eco3, before its repairs
     - +0.093
     - 0
     - +0.098 / -0.067
     - 12:08; no skew cell
   * - gre_top
     - 8_eco4, before its repairs
     - +0.084
     - 0
     - +0.116 / +0.021
     - 12:10; no skew cell
   * - gre_top
     - final, GDS
     - +0.084
     - 0
     - +0.116 / +0.021
     - 12:11

The figures before each round are the flow's own, on its own extraction of the routed database. The lane took 47
minutes to its views and the top 51 more to its GDS. The lane's sign-off run (52 minutes, to 12:13) ran beside the
top's build, and the top's (27 minutes, to 12:40) beside the own scripts (to 12:46).

**The top's second round.** The weak spot of route-16 and route-18 came back: after the first round's route, setup
read -0.438 ns (TNS -53.4 ns) before the second round's repairs, as in route-18 (-0.406 ns), where its cause was read
from the databases: one register, ``u_dealer.select_tag[9]``, at x = 925 um drives loads at x = 1,832 um, and the
first round's global route put four antenna diodes on that net. The second round took it back with 127 useful-skew
cells ahead of 200 capture registers; one buffer on the long net might have served, and was not tried.

Sign-off
========

From the run's logs:

::

    signoff run signoff/gre_lane.toml -j 8 --record        (make signoff)
    PASS  gatesim      22 of 22 items passed, 551 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  lvs          10 of 10 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 753 s
    PASS  rtl          7 of 7 items passed, 948 s
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/gre_top.toml -j 8 --record         (make signoff)
    PASS  clocks       16 of 16 items passed, 146 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 503 s
    PASS  lvs          12 of 12 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1623 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    signoff run signoff/gre_lane.toml --release -j 4      (12:13 to 12:36)
    PASS  lvs          10 of 10 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gre_top.toml --release -j 6       (12:46 to 13:02)
    PASS  lvs          12 of 12 items passed, 502 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars the ``record`` check ran on the runs/signoff.csv that the ``--record`` runs of ``make
signoff`` had just written, and its 16 items passed at both levels.

``--record`` renewed runs/signoff.csv, which is committed with this record.

.. list-table::
   :header-rows: 1

   * - figure
     - gre_lane
     - gre_top
   * - setup, func, slow / typical / fast (ns)
     - +0.053 / +1.428 / +2.146
     - +0.084 / +1.419 / +2.169
   * - setup, shift, slow / typical / fast (ns)
     - +20.54 / +21.86 / +22.58
     - +2.362 / +4.232 / +5.286
   * - hold, slow / typical / fast (ns)
     - +0.068 / +0.073 / +0.008
     - +0.116 / +0.066 / +0.021
   * - clock slew at typical (limit 150 ps)
     - 109.36 ps
     - 124.15 ps
   * - port skew, slow / typical / fast (limit 0.5 ns)
     - 0.139 / 0.108 / 0.087 ns
     - 0.294 / 0.208 / 0.151 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.083 / 1.342 / 0.905 ns
     - 3.336 / 2.072 / 1.351 ns
   * - power (goal), clock network
     - 32.96 mW (40), 7.30 mW
     - 141.08 mW (175), of it the top's own cells 9.26 mW and its clock network 2.70 mW
   * - IR drop, VSS / VDD
     - 3.30 mV (0.27%) / 2.25 mV (0.19%) at 32.96 mW
     - 4.42 mV (0.37%) / 2.51 mV (0.21%) at 141.08 mW
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - mutants, all / control
     - 29 of 30 / 18 of 20 (survivors 22, 97, 99)
     - 29 of 30 / 20 of 20 (survivor 20)

The survivors are route-14's and are equivalent at the ports (*Design review*, C3 and C4, and the records of runs
route-13 and route-14).

Before and after
================

Release 1.0.1 is run route-14 (commit c2f3889), release 1.1 this run (commit 51f97d9). Cells are counted by the
clock-tree script on the final netlists, power is sign-off's at typical on the locked workloads unless marked.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.0.1 (route-14)
     - release 1.1 (route-19)
   * - lane clock buffers by cell
     - 2,672, every one ``sg13g2_buf_16``, and 570 dummy loads
     - 1,436: ``buf_1`` 124, ``buf_2`` 611, ``buf_4`` 524, ``buf_8`` 133, ``buf_16`` 44 (none in series for delay);
       no dummy load
   * - lane delay cells
     - 205 of the ``buf_16`` served as delay buffers; the free-running registers sat behind 34 of them in series
     - 222: ``dlygate4sd1_1`` 219 (205 in place of branch levels, 2 on the free side, 12 of useful skew),
       ``dlygate4sd3_1`` 3 (the free side)
   * - top's own clock buffers by cell
     - 1,535 (1,267 ``buf_16``) and 330 dummy loads
     - 679: ``buf_1`` 89, ``buf_2`` 335 (5 of them beside far skew cells), ``buf_4`` 185, ``buf_8`` 48, ``buf_16``
       22
   * - top's own delay cells
     - 386 of the ``buf_16`` served as delay buffers
     - 285 ``dlygate4sd1_1``: 141 of the tree (the shared delay at the split and fixed-depth levels), 144 of useful
       skew
   * - clock network power, lane
     - 25.40 mW of 51.8 mW
     - 7.30 mW of 32.96 mW
   * - clock network power, top's own cells
     - 15.7 mW by the tree-stage estimate (*Zittau-GRE specification*, section Clock network); the top's own
       cells drew 22.1 mW (229.3 mW less four lanes at 51.8 mW)
     - 2.70 mW; the top's own cells 9.26 mW (141.08 mW less four lanes at 32.96 mW)
   * - total power at sign-off
     - lane 51.8 mW, top 229.3 mW
     - lane 32.96 mW, top 141.08 mW
   * - clock insertion at slow, a lane alone
     - 3.45 to 4.048 ns
     - 1.930 to 2.376 ns (limit 2.5)
   * - clock insertion at slow, from the top's pin to the registers of the hierarchy
     - up to 6.814 ns
     - 3.152 to 3.959 ns (limit 4.5)
   * - port skew at slow
     - lane 0.327 ns, top 0.330 ns
     - lane 0.139 ns, top 0.294 ns
   * - setup / hold WNS at sign-off
     - lane +0.010 / +0.021 ns, top +0.031 / +0.024 ns
     - lane +0.053 / +0.008 ns, top +0.084 / +0.021 ns
   * - gate-level power at full load (``workload``), clock network
     - 214.0 mW, 112.0 mW
     - 131.0 mW, 29.8 mW
   * - gate-level idle (standard cells), clock network, share of full load
     - 22.1 mW, 21.1 mW, 10.5%
     - 3.64 mW, 2.64 mW, 2.8% (limit 15%)
   * - gate-level one lane busy, clock network, share of full load
     - 75.3 mW, 47.2 mW, 35.2%
     - 38.2 mW, 10.5 mW, 29.2% (limit 40%)
   * - gate-level MBIST, clock network, share of full load
     - 40.6 mW, 31.0 mW, 19.0%
     - 15.1 mW, 5.64 mW, 11.5% (below full load)
   * - IR drop of top and lane together at 1.25 times full load, VDD / VSS
     - 0.783% / 1.451%
     - 0.461% / 0.778% (limit 2.0%)

Own scripts
===========

On the final files, in ``make signoff``, all PASS:

::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (3995 to 3996 flops, 4508 shift cycles)
    PASS reset state gre_lane: 0 unknown values of 6 control outputs (...) over 64 cycles after a 200 ns reset
    PASS clock gating gre_lane: 99.9% of 7991 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4396 flops, 4908 shift cycles)
    PASS reset state gre_top: 0 unknown values of 3 control outputs (...) over 64 cycles after a 200 ns reset
    PASS clock gating hierarchy: 99.6% of 35222 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access, 229065 accesses over 13 SRAMs
    FLAT TIMING PASS: gre_top, setup WNS 0.053 ns, hold WNS 0.010 ns over 4 mode/corner runs
    POWER PASS: idle 2.0%, one_lane 21.2%, mbist 6.7% of full load
    ok    clk insertion of gre_lane alone at most 2.50 ns at slow (2.376 ns)
    ok    clk insertion from the top's pin to every register and SRAM of the hierarchy at most 4.50 ns at slow (3.959 ns)
    CLOCK TREE AND FLOORPLAN PASS: gre_lane and gre_top, largest latency spread 0.807 ns, slow clk insertion 2.376 ns in the lane alone and 3.959 ns from the top's pin

The power ratios of the own power script come from RTL activity on the final netlists; the gate-level runs of the
hand-off are below.

Planted faults
==============

On the final files (``make signoff-scripts-faults timing-scripts-faults CHECK_STAGE=final FAULT_VIEWS=FINAL``,
24 min, which ends with ``make taps-fault insertion-fault``), each script failed, with its planted fault named in its
report:

::

    FAIL scan shift gre_lane: 1 of 2 chains return the pattern after exactly their length (...)
    FAIL reset state gre_lane: 384 unknown values of 6 control outputs (...)
    FAIL clock gating gre_lane: 0.0% of 7991 flops behind gates (at least 92.0%), root gate in each lane no; ...
    FAIL SRAM enables (RTL, test=workload and test=mbist): 585312 enabled cycles without an access, ...
    PASS script faults: every own sign-off script failed on its planted fault
    FLAT TIMING FAIL: gre_top, setup WNS 0.053 ns, hold WNS 0.020 ns over 4 mode/corner runs, 4 problems
    FAIL  idle standard-cell power at most 15% of full load: 279.61 of 279.61 mW, 100.0%
      gre_top: FAIL  channel between u_lane0 and u_lane1 is 39.76 um
    FAIL  VDD: 4 taps on the north edge, 5 required
    FAIL  clk insertion of gre_lane alone at most 2.50 ns at slow (5.830 ns)

The four flat timing problems are the 200 loaded nets without parasitics in each mode and corner run (the lane
SPEF's 50 missing nets in each of the four lanes).

On the placed files, the default (``make signoff-scripts-faults timing-scripts-faults``, 12 min), every planted
fault failed its script again, with the same lines for scan shift, reset state, clock gating and SRAM enables,
and:

::

    FLAT TIMING FAIL: gre_top, setup WNS -0.143 ns, hold WNS -0.397 ns over 4 mode/corner runs, 9 problems
    FAIL  idle standard-cell power at most 15% of full load: 222.57 of 222.57 mW, 100.0%
      gre_top: FAIL  channel between u_lane0 and u_lane1 is 39.76 um
    FAIL  VDD: 4 taps on the north edge, 5 required
    FAIL  clk insertion of gre_lane alone at most 2.50 ns at slow (31.567 ns)

On the placed files the timing scripts run with ideal clocks and estimated parasitics, so their slack, power and
insertion figures there are not results of the design; the targets check that the report names the fault. The
own sign-off scripts on the placed files (``make signoff-scripts-gre_lane signoff-scripts-gre_top``, 315 s) all
passed: scan shift through 2 lane and 9 top chains, reset state at both levels, clock gating 99.6% of 35,222 flops
with a root gate in each lane, and no idle SRAM enable.

The tree-stage power estimate, read with the activity of the whole design in place of one lane's (``make
cts-power-fault``), failed as it must:

::

    CTS POWER FAIL gre_lane 6_cts: total 32.7 mW clock network 6.7 mW clock gates 0.53 mW sequential 15.4 mW ...

Clock-tree power estimate
=========================

``make cts-power-gre_lane`` and ``cts-power-gre_top`` on the tree-stage databases (typical, placement parasitics,
the workload's activity mapped by register name), and the same script on the final databases:

::

    CTS POWER gre_lane 6_cts total 45.7 mW clock network 7.0 mW clock gates 0.44 mW sequential 16.9 mW combinational 20.9 mW ...
    CTS POWER gre_lane final total 46.0 mW clock network 7.0 mW clock gates 0.44 mW sequential 16.9 mW combinational 21.1 mW ...
    CTS POWER gre_top 6_cts total 9.4 mW clock network 2.5 mW clock gates 0.29 mW ..., 192.4 mW with 4 lanes at 45.7 mW
    CTS POWER gre_top final total 9.5 mW clock network 2.5 mW clock gates 0.29 mW ..., 193.4 mW with 4 lanes at 46.0 mW

The estimate's clock network (7.0 mW in the lane, 2.5 mW at the top) lies within 0.3 mW of sign-off's on the routed
levels (7.30 and 2.70 mW). Its total reads high, as in run clock-1 (a lane at 45.7 against 32.96 mW), since the timer's
activity in the logic runs high; only the clock network's figure is compared. By cell, at the
lane's tree stage: ``buf_4`` 2.04 mW, ``buf_2`` 1.82, ``buf_8`` 1.42, ``buf_16`` 1.26, the 207 ``dlygate4sd1_1``
0.27, ``buf_1`` 0.14 and the three ``dlygate4sd3_1`` 0.03 mW; at the top's, ``buf_16`` 0.79, ``buf_4`` 0.59,
``buf_8`` 0.49, ``buf_2`` 0.39, ``buf_1`` 0.10 and the tree's 141 ``dlygate4sd1_1`` 0.10 mW.

Hand-off
========

``make handoff HANDOFF_RUN=route-19 THREADS=8`` (176 s): ``HANDOFF PASS: 28 files of run route-19``, with the
manifest. ``make handoff-checks THREADS=6`` (1,918 s):

::

    run        bench run         ns  total mW  cells mW  SRAM mW clock mW   top mW ...  pins annotated
    workload   workload      190974    131.00    128.41     2.59    29.80     8.80 ...  99.7%
    idle       idle          101313      3.64      3.64     0.00     2.64     2.92 ...  99.7%
    one_lane   one_lane      123889     38.20     37.27     0.93    10.50     7.45 ...  99.7%
    mbist      mbist         238768     15.10     11.77     3.33     5.64     6.18 ...  99.7%
    POWER PASS: idle 2.8%, one_lane 29.2%, mbist 11.5% of full load
    IR PASS: VDD 0.461%, VSS 0.778% at 1.25 times full load against 2.0%; maps in build/gates/ir; 151 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4396 flops, ...)

Idle and one-lane shares fell with full load, not rose: the clock network that made idle 10.5% of full load in
release 1.0.1 (21.1 of 22.1 mW) now draws 2.64 mW at idle, 2.25 mW of it in the top's own tree and 0.10 mW in
each lane. ``make handoff-checks-faults`` failed each hand-off script on its
bad input, as it must:

::

    IR FAIL: VDD 9.228%, VSS 15.566% at 1.25 times full load against 2.0%; maps in build/gates/faults/ir; 140 s
    FAIL  idle standard-cell power at most 15% of full load: 128.41 of 128.41 mW, 100.0%
    PASS hand-off script faults: IR and power each failed on their bad input

Top outline and pins
====================

The top LEF of this run's hand-off is compared with the one that release 1.0.1's flow writes. No such LEF was left
on this machine, so a second clone at c2f3889 builds it from clean beside this run (``make
build/handoff/gre_top/gre_top.lef THREADS=3``, 10:33 to 14:45; its top's final report read setup +0.031 ns and hold +0.024 ns, route-14's figures).
Then ``make lef-pins`` with that LEF as the reference:

::

    LEF PINS PASS: gre_top, 254 pins and 272 pin shapes against 254 pins; outline 4520.88 x 2260.44 um; antenna figures differ on 24 pins (not compared)


Before that build ended, the abstract of that clone's top floorplan database (written by release 1.0.1's
flow/abstract.tcl, whose first step, ``write_abstract_lef``, ran before the script stopped on the floorplan's lack
of obstructions) against this run's top LEF: all 252 signal pins and their shapes equal, outline 4,520.88 x
2,260.44 um; ``VDD`` and ``VSS`` are not in a floorplan database, so ``lef_pins.py`` reported them as added and
failed. That comparison is no substitute for the one above.

``make lef-pins-fault`` fails as it must, with the ``clk`` pin moved 0.42 um::

    pin clk: shapes [('Metal3', (0.0, 1041.5, 1.0, 1041.7))] against [('Metal3', (0.0, 1041.92, 1.0, 1042.12))]
    LEF PINS FAIL: gre_top, 254 pins and 272 pin shapes against 254 pins; outline 4520.88 x 2260.44 um; ...

Pictures
========

.. figure:: gre_lane_routed.png

   The routed lane (route-19). ``make build/gre_lane/routed.png`` wrote the same file as route-16's.

.. figure:: gre_top_routed.png

   The routed top (route-19).

.. figure:: route-16_gre_lane_clock.png

   The lane's clock network at the tree stage. Route-19's picture is the same file as route-16's.

.. figure:: route-16_gre_top_clock.png

   The top's clock network at the tree stage. Route-19's picture is the same file as route-16's: the skew cells and
   their buffers come in the ECO rounds, after the tree stage.

.. figure:: route-19_ir_gre_top_VSS.png

   The top's VSS drop at full load, gate-level power of the hand-off checks (route-19).

The IR maps of both rails at both levels are runs/route-19_ir_*.png.

Not done or not clean
=====================

- The top's second ECO round: -0.438 ns of setup before its repairs, from one long net with four antenna diodes
  (above); 127 useful-skew cells answer it, where one buffer on the net was not tried.
- Margins stay thin: lane setup +0.053 ns and hold +0.008 ns, top setup +0.084 ns and hold +0.021 ns, lane insertion
  2.376 ns against 2.5 ns.
- The four surviving mutants stay on sign-off's list as equivalent; none was killed by a test. ``make monitor-fifo``
  was not run in this run; ``make ci-mutant-proofs`` ran in CI.
- Not run: the lane-alone timing scripts (``make timing-scripts-gre_lane``) and the timing scripts on the placed
  stand-ins (``make timing-scripts-placed``), which judge nothing there.


==========================================================
Run route-21: release 1.2 from a clean clone, six starts
==========================================================

- A clean clone of commit 43779d9 (nothing built before it), ``make signoff THREADS=8 RECORD=--record``, started at
  21:35. It was stopped and brought to a fix five times, each time by pulling the fix into the clone and starting
  make again, so that make redid only the stages whose inputs had changed (below). The databases below come from
  commit 7f97fcc.
- The last start ran the two levels as two makes side by side (``make final-gre_lane abstract-gre_lane THREADS=6``
  and ``make -o abstract-gre_lane -o build/gre_lane/final.gds final-gre_top THREADS=8``), which ended at 02:04 and
  02:42. The sign-off runs were then started by hand, each in a folder of its own: ``signoff run --record -j 4`` and
  ``signoff run --release -j 3`` at the lane from 02:10, the same at the top with ``-j 5`` and ``-j 4`` from 02:45,
  as sign-off refuses ``--release`` and ``--record`` in one run. The own scripts that ``make signoff`` runs were run
  by their own targets on the same files. ``make signoff`` itself was not run to its end on these databases.
- A copy of the lock was put beside the clone only after the third start's lane sign-off run had begun; that run
  (lock N/A) was stopped with the third start, and every run below compared the lock.

Starts
======

1. 21:35, commit 43779d9. The lane was byte for byte route-20's up to its detailed route (the same database hashes
   at placement, tree, global route and route). Its rounds took the useful skew within the insertion limit, and the
   fourth round began at -0.172 ns and ended at -0.034 ns on estimates at ``u_forward.record_weight``: sizing found no
   larger ``o21ai_1``, ``xnor2_1`` or ``nand3_1``, and buffering on the routed database stops on its global routes
   (RSZ-0074). Stopped at 22:45.
2. 22:45, commit 1558ce9 (weak drivers' side loads behind a ``buf_2``). The lane's third and fourth rounds began at
   +0.047 and +0.045 ns. The lane's clock-tree script then read 2.541 ns of insertion at slow, at spare flops, over
   2.5 ns; the functional registers ended by 2.465 ns. Stopped at 23:33.
3. 23:34, commit b513083 (spare-only clock delay cells made ``buf_1``). Lane: clock-tree script PASS at 2.465 ns.
   The top's first round stopped on ``scan_out[0]``, an output port at the end of a path within the useful-skew
   margin (STA-2204 in the skew procedure). Stopped at 01:08.
4. 01:11, commit 0ac5a5c (the skew procedure skips output ports). The lane's tree stage came out byte for byte the
   same, but its global and detailed routes ran again on the new date of the tree database alone. Stopped at 01:19.
5. 01:22, commit 7f97fcc (a stage's database depends on its stamp alone). The routes were not redone. Stopped at
   01:24 and split into the two makes of the last start, so that the top did not wait for the lane's rounds.
6. 01:24, the two makes above. The lane's four rounds came out byte for byte those of the third start, and its final
   stage and views were not redone; the top's tree stage came out byte for byte the same, and the top ran from its
   first ECO round.

Trials beside the run
=====================

- **Select, attempt 2** (sel-2), on route-20's top tree database, 6 threads: the eight select registers got their
  ``buf_8`` and three tree buffers became ``buf_8``. Global route -0.048 ns; after the first detailed route the worst
  path through ``select_tag[9]`` read +0.576 ns (route-20 at the same point: -0.500 ns). The worst path was now
  ``u_port2.count[0]`` into a clock gate at -2.367 ns, through a ``nor2_1`` that drove 0.338 pF of detoured wire; the
  first ECO round's sizing read it at +0.042 ns, put 18 useful-skew cells ahead of 26 registers (route-20: 121
  ahead of 199), and its extraction read -0.048 ns.
- **Load rule of the top's last round**, on route-20's fourth-round top: 183 drivers over 285 fF, 13 output-port
  ``buf_1`` within 5% of their own 300 fF (296 to 301 fF) resized to ``buf_2``; the route ended clean, and the spare
  flop that antenna repair had left PLACED was FIRM again.
- **Useful skew within the insertion limit**, on route-20's second-round lane: four of six new cells became
  ``buf_1``, two were taken out; sizing read -0.002 ns on estimates and the extraction -0.079 ns.
- **Weak drivers**, on the first start's third-round lane (up to the repairs only): four drivers kept their
  critical loads and moved 1 to 5 others behind a ``buf_2``; sizing then read +0.052 ns on estimates.
- **Spare flops' clock**, on the same database: both pad cells of the spares' groups became ``buf_1``, and the
  spares' latest clock fell from 2.541 to 2.428 ns.

Stages of the last start
========================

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
   * - gre_lane
     - 6_cts, 7_global_route
     - -0.238, -0.268
     - -1.087, -4.523
     - +0.025 / +0.034, +0.090 / +0.019
     - route-20's databases, byte for byte
   * - gre_lane
     - 8_eco, before its repairs
     - -0.383
     - -3.029
     - -0.013 / -0.023
     - 24 skew cells ahead of 34 registers, one made ``buf_1``; both spare pads made ``buf_1`` (spares 2.430 and
       2.416 ns)
   * - gre_lane
     - 8_eco2, before its repairs
     - -0.393
     - -2.406
     - +0.081 / +0.023
     - 13 skew cells ahead of 18 registers; loads moved off four weak drivers
   * - gre_lane
     - 8_eco3, 8_eco4, before their repairs
     - +0.062
     - 0
     - +0.081 / +0.023
     - nothing to repair
   * - gre_top
     - 6_cts
     - +0.131
     - 0
     - -0.482 / -0.211
     - hold is repaired from global route on
   * - gre_top
     - 7_global_route
     - +0.186
     - 0
     - -0.088 / -0.108
     - eight select registers buffered, two tree buffers made ``buf_8``
   * - gre_top
     - 8_eco, before its repairs
     - -2.194
     - -31.979
     - -0.065 / -0.082
     - detailed routing 16.5 min by the router's report; ``u_egress.lane[1]`` into ``collect_beat`` and ``u_lane1/out_valid`` into a clock gate
       at -2.19 ns, ``select_tag[9]`` at -0.458 ns; 53 skew cells ahead of 79 registers, 2 ``buf_2`` beside far ones
   * - gre_top
     - 8_eco2, before its repairs
     - -0.053
     - -0.106
     - +0.060 / +0.014
     - 2 skew cells ahead of 2 registers
   * - gre_top
     - 8_eco3, 8_eco4, 8_hold, before each
     - +0.066
     - 0
     - +0.103 / +0.021
     - 8_hold: 232 drivers over 285 fF, 19 within 5% of their own limit resized (15 output-port ``buf_1``, three
       ``sdfrbpq_1``, one ``buf_2``); no hold cell

The tile-buffer select
======================

The second attempt fixed the first hop: on route-21's first route ``select_tag[9]`` switches 0.375 ns after its
clock (1.281 ns in route-20) and its ``buf_8`` drives the 0.217 pF wire in 0.219 ns. The path still read -0.458 ns
there: the global route's repairs had put an inverter behind the new buffer, so the tree buffers below it, ``buf_1``
on wires of 0.127 pF, were not among those resized, and an ``a21oi_1`` in the port drove 0.193 pF at 2.48 ns of
slew. ``u_dealer.select_valid``, which the pattern does not name, read -0.466 ns. The first ECO round took these with
53 useful-skew cells ahead of 79 registers, and the second with 2: 55 in all, against 144 in route-19 and 121 in
route-20's first round. The second round began at -0.053 ns, so route-19's -0.438 ns did not come back there.

Results against route-19 and route-20
=====================================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - route-19 (release 1.1)
     - route-20
     - route-21 (release 1.2)
   * - lane utilization at placement, with and without spares
     - 57.9%, no spares
     - 56.7%, 56.1%
     - 56.7%, 56.1% (the same placement)
   * - spare groups and their area
     - none
     - lane 48 (12,802 um2), top 46
     - lane 48 (12,802 um2), top 46
   * - decap count, area, capacitance, leakage at typical
     - none
     - lane 17,666, 202,741 um2, 752.5 pF; top 36,442, 1,732.2 pF
     - lane 17,673, 202,825 um2, 752.8 pF, 12.4 uW; top 32,788, 412,885 um2, 1,558.1 pF, 25.7 uW
   * - power, sign-off (goal)
     - lane 32.96 mW, top 141.08 mW
     - lane 34.70 mW, top 149.52 mW
     - lane 34.70 mW (40), top 149.56 mW (175)
   * - clock network power, sign-off
     - lane 7.30 mW, top 2.70 mW
     - lane 8.40 mW, top 3.59 mW
     - lane 8.40 mW, top 3.61 mW
   * - leakage, sign-off
     - lane 0.014 mW, top 0.005 mW
     - lane 0.026 mW, top 0.034 mW
     - lane 0.026 mW, top 0.031 mW
   * - gate-level full load, idle, one lane, MBIST
     - 131.0 mW, 2.8%, 29.2%, 11.5%
     - not run
     - 139.0 mW, 3.8%, 30.1%, 12.7%
   * - setup / hold WNS, sign-off, lane
     - +0.053 / +0.008 ns
     - +0.052 / +0.021 ns
     - +0.062 / +0.023 ns
   * - setup / hold WNS, sign-off, top
     - +0.084 / +0.021 ns
     - +0.169 / +0.023 ns (electrical failed)
     - +0.055 / +0.021 ns
   * - useful-skew cells
     - lane 12, top 144
     - lane 53, top 121 in the first round
     - lane 37 (24, 13), top 55 (53, 2)
   * - clock insertion at slow, own script
     - 2.376 ns lane, 3.959 ns hierarchy
     - 2.695 ns lane (over 2.5), 4.380 ns
     - 2.465 ns lane, 3.942 ns hierarchy
   * - detailed route, first pass (router's report)
     - lane 19 min, top 12 min
     - lane 23 min, top 26 min
     - lane 23 min (route-20's database), top 16.5 min
   * - DRC run time in sign-off
     - lane 3,116 s, top 1,623 s
     - lane 3,197 s, top 1,218 s
     - lane 3,950 s at ``-j 4``, top 1,070 s in the first ``--release`` run at ``-j 4``

Verdicts
========

::

    gre_lane   --record:  SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gre_lane   --release: SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gre_top    --release (first, 02:45):   SIGNOFF FAIL gre_top (not signed off): 30 passed; failed: record
                 fail power_mw: 149.56, recorded as 141.08; wire_length_um: 1.9568e+06, recorded as 1.8115e+06;
                 excepted_endpoints: 932, recorded as 930
    gre_top    --release (second, 04:05):  SIGNOFF FAIL gre_top (not signed off): 30 passed; failed: record (the same)
    gre_top    --record (first, 02:45):    stopped at 04:28 after 95 minutes in one DRC deck (extra4); 26 checks had passed
    gre_top    --record (second, 04:28) and --release (third, 04:29): running at the close

The lane's ``--release`` run ran beside its ``--record`` run and compared with route-20's recorded figures, which
route-21's lane matches within the bars. The top's first ``--release`` run, started beside its ``--record`` run,
failed on one check, record, as it compared with route-19's figures (149.56 mW against 141.08 mW, wire length and
excepted endpoints); every other check passed. The second was started while the first ``--record`` run hung, and failed the same way; the record still held
route-19's figures. The top is therefore not signed off in route-21.

Own scripts on the final files::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (4043 to 4044 flops, 4556 shift cycles)
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4455 flops, 4967 shift cycles)
    PASS reset state gre_lane / gre_top; PASS clock gating hierarchy: 99.3% of 35698 flops behind gates
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access
    SPARES PASS gre_lane: 48 groups, reach inv_2 145.4 um, nand2_2 147.4 um, nor2_2 154.2 um, ... sdfrbpq_1 145.9 um
    SPARES PASS gre_top: 46 groups, reach centre/elsewhere inv_2 95.0/190.6 um, ..., o21ai_1 101.5/196.0 um, ...
    DECAP gre_lane: 17673 cells, 202825 um2, 752.84 pF, leakage 12.410 uW
    DECAP gre_top: 32788 cells, 412885 um2, 1558.05 pF, leakage 25.684 uW
    FLAT TIMING PASS: gre_top, setup WNS 0.055 ns, hold WNS 0.021 ns over 4 mode/corner runs
    POWER PASS: idle 2.7%, one_lane 22.0%, mbist 7.7% of full load
    CLOCK TREE AND FLOORPLAN PASS: gre_lane and gre_top, largest latency spread 0.843 ns, slow clk insertion 2.465 ns in the lane alone and 3.942 ns from the top's pin

Hand-off
========

``make handoff HANDOFF_RUN=route-21 THREADS=3``: ``HANDOFF PASS: 28 files of run route-21``. ``make lef-pins``
against release 1.1's top LEF (route-19's hand-off)::

    LEF PINS PASS: gre_top, 254 pins and 272 pin shapes against 254 pins; outline 4520.88 x 2260.44 um; antenna figures differ on 35 pins (not compared)

``make handoff-checks THREADS=3``::

    run        bench run         ns  total mW  cells mW  SRAM mW clock mW   top mW
    workload   workload      190974    139.00    136.41     2.59    35.00    10.20
    idle       idle          101313      5.15      5.15     0.00     3.60     4.37
    one_lane   one_lane      123889     41.80     40.87     0.93    12.80     8.91
    mbist      mbist         238768     17.70     14.37     3.33     7.33     7.62
    POWER PASS: idle 3.8%, one_lane 30.1%, mbist 12.7% of full load
    IR PASS: VDD 0.520%, VSS 0.820% at 1.25 times full load against 2.0%; maps in build/gates/ir; 197 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4455 flops, 4967 shift cycles)

Not run on these final files: ``make handoff-checks-faults``, ``signoff-scripts-faults`` and
``timing-scripts-faults`` (the planted faults of the own scripts), and the IR map pictures.

The metal-only ECO trial (eco-trial-2)
======================================

``make eco-metal-gre_lane THREADS=3`` on a copy of route-21's lane (03:16 to 03:28), with the trial change list
(eco/gre_lane_trial.txt)::

    spare cell                       kind       net                                          distance_um
    spare_g002_inv_2_0               inv_2      u_divider.held\[34\]                            82.72
    spare_g002_inv_2_1               inv_2      spare_g002_inv_2_0_out                          87.55
    nets rerouted: 5
    u_divider.held\[34\] before: setup 6.101 ns, hold 0.111 ns; after: setup 5.867 ns, hold 0.183 ns

``signoff run signoff/gre_lane_eco.toml --record -j 4`` from 03:37::

    SIGNOFF PASS gre_lane-eco: 30 passed; not applicable: rebuilt, levels, faults, record

===========================================================
Run route-14: release 1.0.1, make signoff unattended
===========================================================

- ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit c2f3889, started once and left alone. It
  ended with status 0 after 8,150 s (2 h 16 min). No stage and no sign-off run was stopped, redone or run by hand.
- Then, on the same clone and databases: ``signoff run signoff/NAME.toml --release`` at both levels (the lane's
  started once make's lane run had ended, beside the top's build), ``make handoff HANDOFF_RUN=route-14``,
  ``make handoff-checks``, the own scripts on the placed files, and the planted-fault targets on the placed and on
  the final files.

What changed since route-13
===========================

- **Reset-tree names.** The placement stage's reset trees named each new buffer and its output net alike
  (``reset_tree_<net>_<level>_<index>``). A module keeps cells and wires in one name space, so Verilator and the
  timer refused the placed netlist and SPEF (149 such nets in the lane, 269 at the top). The output net now takes the
  buffer's name with ``_net``, which is the name that the extraction's renaming gave it before. Some tools order
  their work by name, so the change was first run from the placement stage on route-13's databases at both levels:
  placement, the tree and global routing gave the same cells at the same places, and the routed SPEF of both levels
  was the same file apart from its date line.
- **Sign-off target.** ``make signoff`` runs the own scripts beside the top's sign-off run instead of after it.
- **Benches.** Unchanged. The two surviving mutants that were open were worked through and are equivalent (below).

Every stage of both levels gave route-13's results again. The final netlists and SPEF of both levels are the same
files as route-13's, apart from the SPEF date line, and every sign-off figure is the same.

Stages
======

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - ended
   * - gre_lane
     - 6_cts
     - -0.400
     - -0.88
     - 22:17:50
   * - gre_lane
     - 7_global_route
     - -0.620
     - -5.07
     - 22:22:36
   * - gre_lane
     - 7_route, 8_eco, 8_eco2
     - 
     - 
     - 22:42:45, 22:56:18, 23:03:44
   * - gre_lane
     - final, GDS, six timing views, abstract
     - 0.000 (flow), +0.010 at sign-off
     - 0
     - 23:08:31
   * - gre_top
     - 6_cts
     - -0.118
     - -0.12
     - 23:09:47
   * - gre_top
     - 7_global_route
     - -0.037
     - -0.30
     - 23:11:23
   * - gre_top
     - 7_route, 8_eco, 8_eco2, 8_eco3
     - 
     - 
     - 23:37:19, 23:54:54, 00:00:04, 00:03:01
   * - gre_top
     - final, GDS
     - 0.000 (flow), +0.031 at sign-off
     - 0
     - 00:03:44

The run started at 22:11:53. The lane took 57 minutes to its views and the top 55 more to its GDS. The lane's
sign-off run (42 minutes, 23:08 to 23:50) ran beside the top's build, and the top's (19 minutes, 00:04 to 00:23)
beside the own scripts (24 minutes, to 00:28).

Sign-off
========

From the run's logs:

::

    signoff run signoff/gre_lane.toml -j 8 --record        (make signoff)
    PASS  slack        36 of 36 items passed, 108 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  lvs          10 of 10 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  drc          3 of 3 items passed, 2496 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/gre_top.toml -j 8 --record         (make signoff)
    PASS  slack        36 of 36 items passed, 55 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  lvs          12 of 12 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 873 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    signoff run signoff/gre_lane.toml --release -j 4      (1,099 s)
    PASS  drc          3 of 3 items passed, 856 s
    SIGNOFF PASS gre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gre_top.toml --release -j 8       (641 s)
    PASS  drc          3 of 3 items passed, 452 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gre_top: 31 passed; not applicable: frozen, rebuilt, faults

``--record`` wrote the same figures that runs/signoff.csv held, so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - gre_lane
     - gre_top
   * - setup, func, slow / typical / fast (ns)
     - +0.010 / +1.417 / +2.125
     - +0.031 / +1.376 / +2.076
   * - setup, shift, slow / typical / fast (ns)
     - +20.49 / +21.85 / +22.55
     - +1.254 / +3.646 / +4.957
   * - hold, slow / typical / fast (ns)
     - +0.136 / +0.067 / +0.021
     - +0.099 / +0.076 / +0.024
   * - port skew, slow (ns)
     - 0.327
     - 0.330
   * - IR drop, VSS / VDD
     - 4.34 mV (0.36%) / 3.38 mV (0.28%) at 51.8 mW
     - 9.89 mV (0.82%) / 4.47 mV (0.37%) at 229.3 mW
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - mutants, all / control
     - 29 of 30 / 18 of 20 (survivors 22, 97, 99)
     - 29 of 30 / 20 of 20 (survivor 20)

Own scripts
===========

On the final files, in ``make signoff``: scan shift through 2 lane chains and 9 top chains, reset state at both
levels (no unknown control output), clock gating 99.6% of 35,222 flops with a root gate in each lane, SRAM enables
(no idle enable over 229,065 accesses), flat timing (setup +0.010 ns, hold +0.016 ns over func and shift at slow
and fast), power ratios (idle 6.5%, one lane 25.8%, MBIST 12.0% on RTL activity) and the clock tree and floorplan
check, all PASS.

On the placed files, their default (``make signoff-scripts-gre_lane signoff-scripts-gre_top``, 252 s), which
Verilator and the timer now read:

::

    PASS scan shift gre_lane: 2 of 2 chains return the pattern after exactly their length (3995 to 3996 flops, ...)
    PASS reset state gre_lane: 0 unknown values of 6 control outputs (...) over 64 cycles after a 200 ns reset
    PASS clock gating gre_lane: 99.9% of 7991 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4396 flops, ...)
    PASS reset state gre_top: 0 unknown values of 3 control outputs (...) over 64 cycles after a 200 ns reset
    PASS clock gating hierarchy: 99.6% of 35222 flops behind gates (at least 92.0%), root gate in each lane yes
    PASS SRAM enables (RTL, test=workload and test=mbist): 0 enabled cycles without an access, 229065 accesses ...

Planted faults
==============

On the placed files, the default (``make signoff-scripts-faults``, 94 s, then ``make timing-scripts-faults``,
605 s, which ends with ``make taps-fault``), each script failed, with its planted fault named in its report:

::

    FAIL scan shift gre_lane: 1 of 2 chains return the pattern after exactly their length (...)
    FAIL reset state gre_lane: 384 unknown values of 6 control outputs (...)
    FAIL clock gating gre_lane: 0.0% of 7991 flops behind gates (at least 92.0%), root gate in each lane no; ...
    FAIL SRAM enables (RTL, test=workload and test=mbist): 585312 enabled cycles without an access, ...
    PASS script faults: every own sign-off script failed on its planted fault
      func/slow: 200 loaded nets without parasitics (u_lane0/_199422_/Y ...)
    FLAT TIMING FAIL: gre_top, setup WNS -0.143 ns, hold WNS -0.396 ns over 4 mode/corner runs, 9 problems
    FAIL  idle standard-cell power at most 15% of full load: 222.57 of 222.57 mW, 100.0%
      gre_top: FAIL  channel between u_lane0 and u_lane1 is 39.76 um
    FAIL  VDD: 4 taps on the north edge, 5 required

On the placed files the flat timing and power scripts run with ideal clocks and estimated parasitics, so their
slack and power figures there are not results of the design; the targets check that the report names the fault (the
nets without parasitics, the idle run that is the workload).

On the final files (``make signoff-scripts-faults timing-scripts-faults CHECK_STAGE=final FAULT_VIEWS=FINAL``,
1,170 s) every planted fault failed its script again, with the same lines for scan shift, reset state, clock gating
and SRAM enables, and:

::

    FLAT TIMING FAIL: gre_top, setup WNS 0.010 ns, hold WNS 0.019 ns over 4 mode/corner runs, 4 problems
    FAIL  idle standard-cell power at most 15% of full load: 369.61 of 369.61 mW, 100.0%
      gre_top: FAIL  channel between u_lane0 and u_lane1 is 39.76 um
    FAIL  VDD: 4 taps on the north edge, 5 required

The four flat timing problems are 200 loaded nets without parasitics in each mode and corner run (the lane SPEF's
50 missing nets in each of the four lanes).  

Mutants
=======

Sign-off's draw leaves the same survivors as route-13. All four are equivalent at the ports, so no test can kill
them (doc/design_review.rst, C3 and C4, and runs/route-13.rst for lane 97 and 99).

- **Top 20** (``u_port3.u_chirps.g_entry[3].load_popped`` stuck at 1). The mutant differs from the chirp queue
  only on a pop that leaves three words or fewer, and then writes entry 3 while the entry lies beyond the
  occupancy. The count rises by one a cycle, and the only way past three words is a push at three, which writes
  entry 3 in both designs, so entry 3 is never read while the two differ. ``make ci-mutant-proofs`` proves it: the
  real queue against the mutated copy, from reset, with free inputs, in 4 s. The same change at the head entry and
  a held load forced at entry 3 both fail, as they must. ``make monitor-fifo`` runs the top bench on a copy of the
  RTL with a shadow of entry 3: silent over all 12 runs at a bound of three words (entry 3 of ``u_port3`` read 698
  times), 8 firings in the two stress runs at a bound of two.
- **Lane 22** (``u_levinson.cmac_issue`` never reset). Sign-off's mutant takes the reset off one register cell,
  the ``first`` flag of the issue bundle, since synthesis keeps a cell for each field. The hand-made copy of
  route-13 left the whole register unreset, and its stale operands and tag corrupt the next autocorrelation, which
  is why that copy was caught. A ``first`` left at 1 changes no output: the CMAC's issue slots are ORed, the
  Levinson stage's first issue of a bin sets ``first`` itself, and the autocorrelation and scaling slots carry it
  already. Forward prediction comes first only after an order-1 clamp, whose taps restart the sum over
  coefficients that the stage cleared at its start, so only zero products are dropped. Sign-off's own mutant build
  passed the ``reset`` run from random starts (seeds 3, 5 and 7; the bit starts at 0 or 1) and from all ones. A
  scratch copy of the bench that places each reset while the register holds a valid slot with ``first`` set,
  followed by a bin that clamps at order 1, saw the stale flag reach 112 issue slots with every beat matching, on
  the mutant's netlist and on an RTL copy. That bench reaches inside the lane, so it is not a project test.

Hand-off
========

``make handoff HANDOFF_RUN=route-14 THREADS=4`` (137 s): ``HANDOFF PASS: 28 files of run route-14``, with the
manifest. ``make handoff-checks THREADS=8`` (1,378 s) gave route-13's figures again:

::

    run        bench run         ns  total mW  cells mW  SRAM mW clock mW   top mW ...  pins annotated
    workload   workload      190974    214.00    211.41     2.59   112.00    21.40 ...  99.6%
    idle       idle          101313     22.10     22.10     0.00    21.10    14.74 ...  99.6%
    one_lane   one_lane      123889     75.30     74.37     0.93    47.20    20.05 ...  99.6%
    mbist      mbist         238768     40.60     37.27     3.33    31.00    18.12 ...  99.6%
    POWER PASS: idle 10.5%, one_lane 35.2%, mbist 19.0% of full load
    VSS: top and lane together 1.451% at 1.25 times full load (limit 2.0%)
    IR PASS: VDD 0.783%, VSS 1.451% at 1.25 times full load against 2.0%; maps in build/gates/ir; 115 s
    MBIST GATES PASS: 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM
    PASS scan shift gre_top: 9 of 9 chains return the pattern after exactly their length (64 to 4396 flops, ...)

The IR maps are the same files as route-13's (runs/route-13_ir_*.png). ``make handoff-checks-faults`` (358 s)
failed each hand-off script on its bad input, as it must:

::

    IR FAIL: VDD 15.670%, VSS 29.013% at 1.25 times full load against 2.0%; maps in build/gates/faults/ir; 93 s
    FAIL  idle standard-cell power at most 15% of full load: 211.41 of 211.41 mW, 100.0%
    PASS hand-off script faults: IR and power each failed on their bad input

Not done or not clean
=====================

- The top's shift mode is still signed off on the lanes' functional views (pending row, tool), tried again with a
  variable set by each mode: ``there is no file build/gre_lane/views/gre_lane_${lane_mode}slow_1p08V_125C.lib``.
- Setup margin stays thin: +0.010 ns in the lane and +0.031 ns at the top.
- The four surviving mutants stay on sign-off's list as equivalent; none was killed by a test.
- ``make monitor-fifo`` and ``make ci-mutant-proofs`` were run on a clone of c2f3889 beside this run, not in it.
- The placed picture of the top needed a fix to the picture script (supply wires without shapes), made after the
  tag. It does not touch the databases. The routed pictures and the IR maps are the same files as route-13's.
- The timing scripts on the placed stand-ins (``make timing-scripts-placed``, 495 s) give what a design before its
  clock tree gives, and judge nothing there: flat timing FAIL (setup -0.143 ns at func slow, hold -0.396 ns before
  hold repair), power PASS (idle 1.5%, one lane 21.4%, MBIST 6.4%), clock tree and floorplan FAIL (no tree, so the
  clock nets have no parasitics and the latency spread is 28.7 ns; every floorplan item passes). The timing scripts
  judge the hierarchy on the final files only.
- Not run: the lane-alone timing scripts.

===========
Release 1.0
===========

Release 1.0 of Zittau-GRE is commit bab256d. It holds the whole block at full size: the RTL of ``gre_lane`` and
``gre_top``, their benches and the bit-exact model, the constraints for the functional and shift modes, the flow
from synthesis to GDS under make, the sign-off configurations, and the hand-off views that ``make handoff`` writes
from the final databases.

Verdicts
========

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
========

- GDS, LEF, Liberty for each mode (func, shift) and corner (slow, typical, fast), netlist, SPEF for each corner and
  SDC for each mode, at both levels, with a manifest (``make handoff HANDOFF_RUN=route-13``).
- Power reports of the full-load, idle and one-lane workloads and of MBIST on the final netlists, IR maps of both
  levels, MBIST and the scan shift on the final netlists (``make handoff-checks``).
- doc/plan.rst (specification, floorplan and clocking), doc/interface.rst (ports and registers),
  doc/integration.rst (what the chip must provide and what it gets), doc/design_review.rst.

Known misses
============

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

=======================================================
Run place-4: setup repair and timing-driven placement
=======================================================

Both levels were placed again with ``make place-gre_top`` at 4 threads (commit 670d90f), with three flow changes and two top RTL
changes against place-3. The lane RTL is that of place-3, and both benches pass (the top with its listed miss).

Flow changes:

- placement runs ``repair_timing -setup`` after ``repair_design``; before, only slew, capacitance and fanout were
  repaired, and the fanout trees were strings of ``sg13g2_buf_1`` with slews up to 1.6 ns;
- global placement is timing driven;
- the scan stitch puts each synchroniser's first stage right before its second stage.

Top RTL changes:

- a two-entry register slice between the ``s_axis`` port and the framing logic, so that ``s_axis_tvalid`` (3.2 ns
  into the cycle by the port budget) meets only the slice's enables;
- the egress FIFO forms both next states from its registered count, and ``m_axis_tready`` only selects one.

Steps on the lane, all on the same netlist::

    place-3 flow (no setup repair)                    WNS -6.31 ns   TNS -5,295 ns
    + repair_timing -setup (2 threads)                WNS -2.00 ns   TNS -1,605 ns
    + timing-driven global placement (4 threads)      WNS -0.62 ns   TNS     -5.1 ns

With setup repair alone, the top's worst paths were ``s_axis_tvalid -> s_axis_tready`` at -1.8 to -3.1 ns, with
``repair_timing`` stringing up to 17 ``rebuffer`` cells on one of them; the slice removed that family (top WNS
-0.07 ns before timing-driven placement).

.. list-table::
   :header-rows: 1

   * - level
     - WNS place-3 (ns)
     - WNS place-4 (ns)
     - TNS place-3 (ns)
     - TNS place-4 (ns)
     - utilization
   * - gre_lane
     - -6.31
     - -0.62
     - -5,295
     - -5.1
     - 58%
   * - gre_top
     - -5.62
     - -0.61
     - -2,045
     - -1.6
     - 86% (of the core, lanes included)

Remaining paths::

    gre_lane  -0.62  u_levinson.smaller -> u_divider.held (divisor select into the divider's operand register)
    gre_lane  -0.19  u_backward_scan.fifo_head -> u_backward.record_weight
    gre_top   -0.61  u_egress.returned_bin -> u_regfile.bins_flagged (the counter's 32-bit add behind its increment)

Both are within a few tenths of the target of about -0.36 ns but not inside it. Hold, the clock tree and routing are
not run in this record.

Run place-5 (top only)
======================

The event counters of the register file now step their upper 29 bits ahead from the count, and the low sum's carry
only selects them (commit fc6c6a5). The top was placed again on the lane views of place-4: setup is met at
placement (WNS 0.00 ns, worst path +0.13 ns on ``m_axis_tready``).

Run place-6: lane datapath pipeline and synthesis without the quick ABC pass
============================================================================

Both levels were placed with ``make place-gre_top`` at 4 threads (commit 42d3258). The lane's datapath units were
pipelined against the place-4 paths (divider, CMAC sum and accumulate, Levinson-Durbin, scaling, autocorrelation);
synthesis now runs its fine step without the quick ABC pass, which had turned the Kogge-Stone adders into ripple
chains; and placement removes chains of ``rebuffer`` cells after setup repair. Runs of the same RTL between these
changes had shown chains of 40 to 50 ``sg13g2_buf_1`` cells on nets a few microns long, with the worst path moving
between -1.2 and -5.2 ns from run to run; this run found no chain to remove.

.. list-table::
   :header-rows: 1

   * - level
     - WNS place-4/5 (ns)
     - WNS place-6 (ns)
     - TNS place-6 (ns)
     - cells without buffers
   * - gre_lane
     - -0.62
     - -0.06
     - -0.09
     - 60,399 (7,993 flops)
   * - gre_top
     - 0.00
     - 0.00 (worst +0.53)
     - 0.0
     - 8,744

The lane bench passes its 12 runs with ``bin128_cycles`` at 1,491; the top bench passes as before with
``tile_cycles`` at 2,531. The lane's three worst paths (-0.06 to -0.01 ns) are the clamp divisor build and the
backward gap scan's reciprocal fetch. The lane's utilization after placement repair is 58.1%, against 56.0% at the
floorplan.

=======================================================
Run clock-1: the lane's clock network at the tree stage
=======================================================

Release 1.0.1's lane tree came from the tool's tree builder. Every clock buffer was a ``sg13g2_buf_16``, and sign-off
put 25.1 of the lane's 51.8 mW in them. We replaced the builder with a network of our own (flow/clock_network.tcl,
drawn in doc/plan.rst, section Clock network) and judged each version on the lane's clock-tree database, from
route-14's placement (the same placement that the flow makes from the release's RTL). No version was routed here.

- Arrivals are the late ``clk`` arrival at every register and SRAM clock pin at the slow corner, with the 5% derates,
  placement parasitics and Metal4 RC on clock wires. The same script read release 1.0.1's ``6_cts`` database.
- Power is ``make cts-power-gre_lane`` on the full tree-stage database (after timing repair): typical corner, the
  workload's activity for ``u_lane0``. On release 1.0.1's database it read 25.41 mW of clock network where sign-off
  read 25.40 mW on the routed lane, and 64.5 mW in all, where sign-off read 51.8 mW, since the timer's activity in
  the logic runs high. Only the clock network's figure is compared.
- Timing is the tree stage's own report after its setup and hold repair.

Versions
========

.. list-table::
   :header-rows: 1

   * - version
     - change
     - clock cells
     - slow insertion, min / median / max (ns)
   * - release 1.0.1
     - tool's tree builder
     - 2,701 ``buf_16`` and 570 dummy loads
     - 3.444 / 3.691 / 4.073
   * - a1
     - own network, first build
     - 1,540 buffers, 7 delay cells
     - 1.805 / 2.444 / 3.444
   * - a2
     - the buffer under a gate sits beside it
     - 1,540 buffers, 7 delay cells
     - 1.745 / 2.283 / 2.592
   * - a3
     - gates at their registers' centre; a one-load level takes a ``dlygate4sd1_1``; no extra head at the root gate
     - 1,319 buffers, 220 delay cells
     - 1.898 / 2.265 / 2.572
   * - a4
     - buffers above the leaves sized to 60% of the load rule
     - 1,325 buffers, 221 delay cells
     - 1.857 / 2.147 / 2.364
   * - b1
     - trunk groups wider than 1,000 um split
     - 1,328 buffers, 218 delay cells
     - 1.881 / 2.145 / 2.325
   * - b4
     - leaves sized to 80% of the load rule
     - 1,328 buffers, 218 delay cells
     - 1.882 / 2.142 / 2.304
   * - b6
     - leaf groups wider than 250 um split
     - 1,436 buffers, 210 delay cells
     - 1.882 / 2.133 / 2.304

Paths read between versions:

- a1: gate ``_234322_`` (135 registers over 1,078 x 382 um) drove the first branch buffer at the centre of its
  registers, 0.111 pF away, with 0.70 ns of slew and 0.64 ns of delay in the gate. The gate's buffer now sits beside
  it, which is also the rule that keeps ``sg13g2_slgcp_1`` within its load.
- a2: a small branch (``_234260_``, three registers) arrived 0.84 ns before the big ones, as its three buffers
  each drove one light load (0.10 ns a level). A level of one buffer feeding one buffer now takes a
  ``dlygate4sd1_1`` (0.21 to 0.25 ns), so branches of any size are close in time. The early registers moved from 1.75
  to 1.90 ns.
- a3 to b1: the worst path ran through the trunk's long wires from the root gate (x = 1,742 um) to the west end of
  the lane, 0.48 ns in one trunk buffer with 0.41 pF. Sharper upper levels and splitting the widest trunk groups
  took 0.25 ns off the latest register. Upper scales of 0.45 and 0.35 gained only 0.03 ns more (2.338 and 2.333 ns)
  for up to four times the ``buf_16`` cells, and a trunk split at 700 um left more than eight groups under the top.
- b4: ``u_load.count[1]`` read 0.226 ns of clock slew at slow (about 0.146 ns at typical, against sign-off's 150 ps).
  It sat 0.11 ns of wire away from the other seven registers of its leaf. A leaf group wider than 250 um is now split
  where the branch keeps its depth: the worst slew at a register is 0.166 ns at slow. A 120 um split gave the same
  slew with 654 ``buf_1`` leaves and 2.369 ns.

The free side (the eight free-running registers and the input gate's 46 registers) takes two ``dlygate4sd3_1`` and
one ``dlygate4sd1_1`` between them beside the pin, and comes within 0.1 ns of the gated mean (2.13 ns).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure (lane, tree stage)
     - release 1.0.1
     - b6
   * - clock buffers
     - 2,701 ``buf_16`` (and 570 dummy loads)
     - 124 ``buf_1``, 611 ``buf_2``, 524 ``buf_4``, 133 ``buf_8``, 44 ``buf_16``
   * - delay cells
     - none apart from the ``buf_16`` chains (205 delay buffers)
     - 207 ``dlygate4sd1_1``, 3 ``dlygate4sd3_1``
   * - clock network power, estimate (mW)
     - 25.41
     - 6.98
   * - lane power, estimate (mW)
     - 64.5
     - 45.7
   * - insertion at slow, min to max (ns)
     - 3.44 to 4.07
     - 1.88 to 2.30
   * - insertion at fast, min to max (ns)
     - 1.38 to 1.61
     - 0.77 to 1.02
   * - setup WNS, slow, after the stage's repair (ns)
     - -0.400
     - -0.089
   * - hold WNS, fast, after the stage's repair (ns)
     - +0.029
     - +0.043
   * - hold buffers put in by the stage
     - 433
     - 172

Sign-off read 51.8 mW for release 1.0.1's routed lane. The estimate's drop of 18.8 mW puts this network's lane near
33 mW, against the goal of 40 mW. That figure stands only once the routed lane is signed off.

Not done here: no version was routed or extracted, and the gate-level power runs of the hand-off were not repeated.
The top's network was built on this placement's views of release 1.0.1 only to check that the flow runs; its
figures wait for the new lane views.

.. figure:: clock-1_gre_lane_clock.png

   Version b6 of the lane's clock network at the tree stage, from the pin (lower right) through the root gate, the
   trunk (yellow and green), the gates (teal) and the branch levels (blue and violet) to the leaf buffers. The
   registers are left out. The two SRAMs sit at the north edge.

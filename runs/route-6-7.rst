==========================================================
Runs route-6 and route-7: the top's grid, placement and tree
==========================================================

The top of route-4 failed its sign-off on IR drop (8.30%), on a detailed route that did not converge in the spine
centre, and on timing. Reading its databases again gave three causes.

- The grid was fed through ten TopMetal2 pins of 2.2 um on the north and south edges. The spine lies about 1,100 um
  from both edges, and its only straps towards them are the channel pair, so the whole grid sat 96 mV below the
  supply on average (worst 99.6 mV).
- The spine centre (x = 1,950 to 2,640 um) was 62.8% full after placement and 87.6% after the tree and the global
  route stage. Flops alone took 45.7% of its rows. The tree added 79,000 um2 of ``buf_16`` cells (1,955 clock
  buffers and 432 delay buffers for 3,258 registers), and hold repair 1,600 cells.
- The tree builder counts a clock gate as a sink. Behind a gate, a register is clocked later by the gate and the
  gate's own tree, so the top's 120 free-running registers were about 0.9 ns ahead of the gated ones at the slow
  corner. The reset synchroniser is one of them, so hold repair put 2.9 ns of delay cells on the reset
  synchroniser's output, and recovery failed by 1.4 ns across the die.

Changes
=======

- Top grid (flow/pdn_gre_top.tcl): TopMetal2 straps of 12 um in pairs at a pitch of about 48 um (6 um at 75.6
  before), and a 12 um square supply pin at both ends of each strap on the west and east edges, 94 pins a rail.
  The north and south pins and their via copies, which broke TopVia2 spacing, are gone.
- Top placement density 0.45 (0.60 before).
- Top tree: buffers every 200 um (100 um before), with ``buf_4`` and ``buf_8`` in the builder's list; it still
  chose the root's ``buf_16`` for 869 of its 1,127 tree buffers and all its delay buffers. After the tree, sinks more
  than 250 um from their buffer get a ``buf_8`` beside them, and the free-running registers of each leaf net move
  behind a ``buf_4`` of their own, with ``dlygate4sd1_1`` cells ahead of it until they are within 0.1 ns of the
  gated registers' median (flow/clock_balance.tcl). The builder's ``-balance_levels`` option changed nothing.
- Top route: the detailed route stops at 48 passes, and the ECO stage reroutes every net that its violation report
  names (see route-6 below).

Route-6: the top by hand
========================

Route-6 ran the top's stages by hand on the views and GDS of the route-4 lane, from the floorplan of route-4, to
judge each change at placement, tree and global route.

Tree experiments on one placement at density 0.45 (slow corner, placement parasitics; hold cells inserted by the
tree stage's repair):

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - clock buffer area (um2)
     - hold cells
     - setup WNS after the tree (ns)
   * - stock (``buf_16`` allowed, 100 um)
     - 1,884
     - 77,411
     - 970
     - -2.653
   * - 200 um, ``buf_4`` and ``buf_8`` listed
     - 1,752
     - 62,573
     - 900
     - -3.174
   * - the same, free-running registers balanced (45 cells)
     - 1,752
     - 62,573
     - 839
     - -0.983
   * - the same, far sinks buffered, drivers by location (233 cells)
     - 1,787
     - 63,399
     - 847
     - -1.002

Without the far-sink buffers, 48 register clock pins had slews over 150 ps at the typical corner (up to 443 ps, on
leaf nets that the builder had spread over 1,500 um). With them there are none. A first version placed the buffer
for a lane's clock pin at the lane's origin, 2,000 um from the pin, and hold repair then added 2,500 cells; the
pin's own position is used now.

Global route without overflow after 22 extra iterations; the spine centre is 69% full after the global route stage
(87.6% in route-4). Slack after the global route stage: setup -0.274 ns at slow, hold -0.599 ns at slow and -0.520
ns at fast (repaired by the ECO stage). The detailed route:

.. list-table::
   :header-rows: 1

   * - passes
     - 0
     - 3
     - 12
     - 29
     - 46
     - 47 to 60
   * - violations
     - 13,105
     - 406
     - 80
     - 15
     - 5
     - 4 to 6

Route-4 stood at 2,972 after five passes. From pass 58 on, each pass took about eight minutes without gaining, and
the run was stopped at pass 60 with no database written.

The grid was judged with the route-4 power map of the top's sign-off (each instance's power as sign-off had set it)
on the global-route database of route-4 with the new grid: worst static drop 0.51% on VDD (6.1 mV) and 0.44% on VSS
(5.2 mV), against 8.30% and 7.10% with the old pins. This is our own estimate with the same resistances as sign-off,
not a sign-off figure.

Route-7: both levels from a clean checkout
==========================================

Route-7 is ``make`` from a clean clone into an empty build folder. The lane (commits 3958902, synthesis to views)
took 1 h 23 min on 6 threads and reproduced route-5: its final netlist is byte for byte the same, and so are its
final figures (setup +0.018 ns at slow, hold +0.018 ns at fast).

The lane's ECO script has changed since (the nets in violation, see above), and its route ends clean. Its ECO and
final stages were run again with the new script on route-7's routed lane in a scratch folder: the ECO database, the
final netlist, DEF and SDC are byte for byte the same, and the SPEF differs only in its date line.

Sign-off of the route-7 lane, ``signoff run signoff/gre_lane.toml --record`` from the clean clone::

    OPEN  size         1 of 2 items passed, 44 s
            fail cells: 60202 cells (at most 54000), buffers and ties aside; 36000 planned
    PASS  slack        36 of 36 items passed, 158 s
    PASS  drc          ... ran 862 KLayout rules, 2673 s
    PASS  ir           drop/VSS 0.13408 % (at most 0.6), drop/VDD 0.086 %
    SIGNOFF OPEN gre_lane (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults,
    record

Every check but size passes, DRC and LVS included, so the lane's DRC has now run on the closed database (route-5's
database had not been through DRC). Setup +0.0177 ns at slow, hold +0.0178 ns, clock slew 93 ps, power 54.81 mW on
the bench's random run. The size check stays open on the locked limit (signoff/pending).

=========================================
Runs place-1 and place-2: first placement
=========================================

Both levels were taken through synthesis, floorplan, power grid, scan replacement and stitching, global and
detailed placement with ``make place-gre_top``, at 8 threads. Timing is the slow corner
(``slow_1p08V_125C``) with 5% derates, the specification's uncertainty and placement parasitics. Hold, global
route overflow and DRC were not run at this stage, so those columns of the runs table are empty.

Lane
====

The lane at ``CMACS`` = 2 synthesised to about 54,000 cells without ABC's buffers, three times the planned
18,000. At 56% the outline became 2,050.08 x 846.72 um instead of the planned 1,492.32 x 563.22 um.

The worst paths all end at the CMAC input registers or at the divider's operand registers::

    -11.51  u_scale.issue_lag[1]/Q      -> g_cmac[0].u_cmac.x[0][10]/D
    -10.32  lag_limit[2]/Q              -> g_cmac[0].u_cmac.y[0][4]/D
     -9.82  u_levinson.step[1]/Q        -> g_cmac[0].u_cmac.y[0][13]/D
     -9.77  u_levinson.residual_re[0]/Q -> u_divider.denominator[36]/D

Each unit selects its CMAC operands from register arrays by a state counter, shifts or negates them, and the lane
then multiplexes the units onto the shared CMAC inputs, all in one cycle. Placement repair strings small buffers
on the select fan-out. The fix is in the RTL: register each unit's request before the shared multiplexer, and
register the divider's operands.

Top
===

The top placed at a 4,218.48 x 2,109.24 um die (2:1), with lanes in their planned orientations, a 29.76 um
channel, a 340.2 um spine and 1,000.16 um of the spine centre free of SRAMs. WNS was -4.99 ns, but the worst
path is the lane's own reset arc as its placed-lane view reports it, so it goes with the lane fix. The first
top-only path has -0.05 ns (``u_core_reset_sync.stages[1]`` to the MBIST engine's counter, the synchronised
reset's fan-out).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ns)
     - TNS (ns)
     - utilization
   * - place-1
     - gre_lane
     - -11.51
     - -12,166
     - 58%
   * - place-2
     - gre_lane
     - -12.20
     - -13,082
     - 58%
   * - place-2
     - gre_top
     - -4.99
     - -1,884
     - 86% (lanes as macros)

Unchecked in these runs: timing repair (the flow has none yet), clock trees, hold, routing. The lane views count
the 5% derate, and the top applies its own again, so the top's slack through a lane is pessimistic.

The floorplan check on the placed top (``scripts/check_floorplan.py gre_top``) passed every floorplan item and
failed four synchroniser items: the scan stitch joins a synchroniser's first stage to a flop other than its second
stage (``u_core_reset_sync``, ``u_done_sync``, ``u_port_reset_sync`` and ``u_request_sync``). The stitch order
must keep those stages together.

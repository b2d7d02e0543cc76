===============================================
Runs route-1 and route-2: the first routed lane
===============================================

The lane of run place-6 (RTL of commit 42d3258) was taken through the clock tree, global and detailed routing,
antenna repair, fill and GDS at 6 threads. Route-1 used the back-end scripts before three late changes (port
clearance in the lane grid, no buffer removal in the tree's setup repair, ``repair_design`` inside the incremental
global route); it was the one judged by a full ``signoff run signoff/gre_lane.toml`` in both modes. Route-2 is the
committed flow (commit f35c6e3) from the power grid on, judged with ``--only routing,lvs,slack,electrical,antenna,
grid,clocks``, which passes routing, lvs, antenna, grid and clocks. The top was not routed: its global route still had overflow after more than 200 extra iterations
and was stopped (see Open below).

Full sign-off of route-1::

    SIGNOFF FAIL gre_lane (not signed off): 22 passed; failed: size, rtl, routing, lvs, slack, electrical, record
    PASS  drc          3 of 3 items passed, 2711 s       (density not checked)
    PASS  ir           0.099% (1.19 mV)
    PASS  power        56.4 mW on the random bench run (clock 28.9 mW)
    PASS  clocks       latency 3.49 ns, skew 0.81 ns, port skew 0.50 ns, clock slew 123 ps
    FAIL  size         cells: 60389 cells (at most 54000), buffers and ties aside; 36000 planned
    FAIL  rtl          registers: 271 of 8014 registers' next states differ from the RTL
    FAIL  routing      shorts: 3 shorts: VSS to in_data[24] on Metal4 ...
    FAIL  lvs          shorts: 1 shorts: VSS ... with in_data[24] ... with in_data[23]
    FAIL  slack        setup/func/slow: -2.2537 ns, proc_state[2] to sts_busy; 134 of 16317 endpoints miss
                       hold/func/fast: -0.040204 ns, u_forward.wb_value[0] to g_bank[1] A_DIN[0]; 4 endpoints
    FAIL  electrical   SRAM A_DOUT loads up to 84 fF (at most 64), A_DIN/A_ADDR slew 0.64 ns (at most 0.595),
                       two clock buffers with fanout 16 (at most 8)
    ERROR record       runs/signoff.csv has no row for gre_lane

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup WNS, func, slow (ns)
     - -2.25 (134 endpoints)
     - -2.41 (152 endpoints)
   * - hold WNS, func, fast (ns)
     - -0.040 (4 endpoints)
     - -0.014 (1 endpoint)
   * - setup WNS, func, typical / fast (ns)
     - +1.34 / +2.08
     - not run
   * - shorts (routing, lvs)
     - 3 VSS to Metal4 port pins
     - routing and LVS pass
   * - DRC markers
     - 0
     - not run
   * - utilization, placed cells
     - 65.8%, 79,086
     - not run
   * - wire length (um)
     - 3,697,892
     - 3,705,400

Causes, as read from the reports:

- The setup misses are one family: ``proc_state`` and its neighbours, clocked through the root gate and a second
  gate about 3.8 ns after the clock port, feed ``sts_busy`` and five other flops that sit on the ungated clock and
  are clocked about 2.3 ns earlier. The tree builder balanced them with chains of ``buf_16`` delay buffers that fall
  short. Between placement (-0.06 ns) and the tree (-1.87 ns) the rest of the lane stayed near met.
- The shorts came from the lane grid's via stacks landing on Metal4 port pins where a TopMetal1 stripe crosses the
  south edge; route-2 leaves those stacks out and passes the routing and LVS checks.
- The rtl check pairs registers by name. Synthesis merges equal registers, so registers such as
  ``g_cmac[0].u_cmac.y[0][*]`` and ``div_quotient1`` have no partner, and the registers they feed
  (``autocorr_issue``, ``u_scale.saturate_mask``) are reported as differing. The equivalence check between the
  synthesised and the final netlist passes.
- The hold misses are SRAM data inputs at the fast corner, a few picoseconds each; no hold repair on extracted
  parasitics has run.
- The size miss is the lane's cell count (run place-6).

Not run: the top's layout and sign-off, the own scripts on the final files, the typical- and fast-corner setup
of route-2, and DRC of route-2.

Run cts-3: balancing option
===========================

The clock tree of route-2 was built again with ``-balance_levels`` added (scratch copy of commit 666211b). The tool
reports ``[WARNING CTS-0132] -balance_levels is obsolete.`` and the stage ends exactly as before (6_cts: WNS -1.873
ns, TNS -6.340 ns, worst path ``proc_state[2]`` to ``sts_busy``). The log shows why the branches stay apart: the
builder splits the clock into ``clk`` (2 macro sinks), ``clk_regs`` (the 6 ungated flops), ``core_clk`` (168 sinks
that are the second-level clock gates, handled as macros) and ``core_clk_regs`` (1,296 flops), and the ungated
flops are not delayed to the depth of the gated trees. The option was not kept. The next step is an explicit delay
on the ``clk_regs`` branch after the tree (``insert_buffer -load_pins``), or moving those flops behind an
always-enabled gate in the RTL.

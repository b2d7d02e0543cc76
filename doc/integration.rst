=================
Integration notes
=================

Zittau-GRE (``gre_top``) is one hard block with four placed copies of the hardened lane (``gre_lane``) and 13 SRAMs
inside. The chip sees only ``gre_top``: its ports, its register map, its supply taps and its timing views. The ports
and registers are specified in *Zittau-GRE ports and registers*, and the function, clocks, resets and floorplan in
*Zittau-GRE specification*. These notes collect what a chip integrator must line up with the block.

Supply taps and IR drop
=======================

The chip's TopMetal2 straps meet the block at five taps per rail on the north edge and five on the south edge. The
block continues each of them north to south over the whole die with a TopMetal2 strap of its own, and the rest of
its grid hangs from those ten straps. No supply pin stands on the west or east edge.

- Each strap is 80 um wide and runs the full height of the die. It ends in a tap at each end, a TopMetal2 pin of
  80 x 10 um at the die edge, so each rail has ten taps and the block twenty. Inside the block a strap is three
  fingers of 23 um with 5.5 um gaps, joined by a 10 um bar every 100 um, because TopMetal2 wider than 30 um needs
  slits. The chip's strap may be slotted the same way where it meets the tap.
- The strap positions follow the lanes. flow/pdn_gre_top.tcl finds the TopMetal1 supply pins of the four lanes by
  query, groups pins of one net whose centres lie closer than a strap width into one column, and centres a strap on
  each column. The two inner VDD pins of a row face each other across the channel and share one strap. That gives
  five VDD straps and four VSS straps, and the fifth VSS strap runs along the west edge.
- The script stops if a rail does not get exactly five straps or if the gap between two straps is under 10 um. Its
  log prints the centre of every strap, and the block's LEF carries every tap.
- The spacing of the straps is therefore not regular.

What the chip must line up:

- Read the tap positions from the block's LEF (pins ``VDD`` and ``VSS`` on TopMetal2) and run a chip strap of the
  same net onto each tap, on both the north and the south edge, covering the tap's 80 um width.
- Feed all twenty taps. The block's IR analysis feeds the grid at every tap, and a strap fed from one edge only
  is not what was analysed.
- Route nothing of the chip over the block. The block uses every layer up to TopMetal2, its signals stay on Metal5
  and below, and its LEF obstructs each layer that it uses over its whole extent.

Tap centres, north and south edges alike, in um from the west edge (run route-13): VDD at 421.0, 1,328.2,
2,260.3, 3,192.4 and 4,099.6; VSS at 40.0, 610.0, 1,668.4, 2,852.2 and 3,910.6.

The block's limit is a static drop of 2% per rail at 1.25 times full-load power (all four lanes busy, a quarter of
the chirps corrupted), measured from its taps. Drop is linear in current, so this is 1.6% at full load. It is
split 1.0% for the top (taps to lane pins and top cells) and 0.6% inside a lane (lane pins to lane cells), as
*Zittau-GRE specification*, section "Power grid", derives. The drop of the chip's grid up to the taps comes on top
and belongs to the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - limit
     - measured
   * - full-load power, ``workload`` run, typical corner
     - reference
     - 141.1 mW at sign-off, with each lane at its load run (32.96 mW); 131.0 mW gate-level on the final
       netlists (run route-19). Release 1.0.1: 229.3 and 214.0 mW (run route-14)
   * - static IR drop, top level, VDD and VSS
     - 1.0% at full load
     - 0.21% and 0.37% (run route-19)
   * - static IR drop, inside a lane, VDD and VSS
     - 0.6% at full load
     - 0.19% and 0.27% (run route-19)

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - port
     - function
     - shift
     - notes
   * - ``clk``
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns)
     - core, lanes and register file, set by the 256-word SRAMs
   * - ``reg_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - the control processor's clock, used only by the register front end and its synchronisers

- ``clk`` and ``reg_clk`` are asynchronous. The block needs no phase or frequency relation between them, and the
  tester may run them without one in shift. Every crossing is a two-flop synchroniser or a bus held stable while a
  synchronised handshake qualifies it, bounded by ``set_max_delay -ignore_clock_latency`` of 7.0 ns.
- ``reg_clk`` may stop while no access is in flight (``reg_req`` and ``reg_ack`` low). ``clk`` may stop while
  STATUS reads 0, no access is in flight and neither reset is asserted.
- Neither clock is divided or generated inside the block, and no port is timed against a divided clock.
- The chip's clock tree ends at the clock pin, and the block's own trees carry the clock to its registers. The
  port budgets count from the mean clock arrival at the block's registers, so the chip must clock its own flops on
  these interfaces in step with that arrival, not with the pin. The Liberty view folds the block's insertion delay
  into its arcs.
- Release 1.1 rebuilt the clock network, and the mean arrival at the registers moved about 2.9 ns earlier at
  the slow corner (table below). A chip that clocks its interface flops to the release 1.0.1 figures misses hold on
  every ``clk`` output, so its own tree must be balanced to these, and the release 1.1 Liberty views must replace
  the old ones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean ``clk`` arrival at the top's registers (ns)
     - slow
     - typical
     - fast
   * - release 1.2 (run route-23)
     - 3.517
     - 2.205
     - 1.451
   * - release 1.1 (run route-19)
     - 3.336
     - 2.072
     - 1.351
   * - release 1.0.1 (run route-14)
     - 6.218
     - 3.930
     - 2.690

- The figures are sign-off's mean ``clk`` arrival at the top's registers at each corner, from which the port budgets
  count (its port registers lie within 0.294 ns of it at slow). Route-17's build, with other useful-skew cells at
  the top, gave 3.413, 2.153 and 1.424 ns, so a chip should take the figures of the release that it integrates.
- Insertion delay at the slow corner (own clock-tree script, run route-19): 3.152 to 3.959 ns from the pin at the
  registers of the hierarchy, 3.152 to 3.601 ns at the lanes', and 1.930 to 2.376 ns in a lane from its own pin.
  ``reg_clk`` reaches its 64 registers 1.473 to 1.535 ns after its pin.
- Timing is closed at ``slow_1p08V_125C`` with 5% OCV, hold also at ``fast_1p32V_m40C``. The setup uncertainty is
  0.21 ns on ``clk`` and 0.6 ns on ``reg_clk``, and the hold uncertainty 0.05 ns on both.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and may be asserted and released at any time,
so the chip drives both straight from its reset controller, with no relation to either clock. ``rst_n`` clears the
core asynchronously and is released there through a two-flop synchroniser. Everywhere else, ``reg_rst_n`` in both
clocks and ``rst_n`` in the register file and the register front end, a reset enters as data through two flops and
acts synchronously, so ``reg_clk`` and ``clk`` must both run during either reset.

- Each must be held low for at least 200 ns, with both clocks running. The longest chain that a reset clears is a
  two-flop release followed by a two-flop handshake synchroniser in the slower clock (4 x 20 ns), and 200 ns
  covers it with margin.
- Each lane retimes the core reset's release once more at its own clock root. The top's synchronised ``rst_n``
  still clears a lane asynchronously, and the lane's registers leave reset two ``clk`` edges after the top's. The
  200 ns minimum covers these two stages, and ``s_axis_tready`` rises within 5 ``clk`` cycles after ``rst_n``
  rises.
- Either reset may be asserted alone, in any order or together, and in any cycle of a transfer. What each does
  alone, and the outcome for an access in flight, are given in *Zittau-GRE specification*, section "Resets", and in
  *Zittau-GRE ports and registers*, section "Concurrent requests".
- With ``test_mode`` at 1, the synchronised core reset, at the top and in each lane, follows its pin directly, so the
  tester controls it, and ``s_axis_tready`` rises two cycles sooner. In shift both resets must be held high.
- The register master must hold ``reg_req`` low while ``reg_rst_n`` is low. A request still high when the front end
  leaves reset is taken as a new request.

Port budgets
============

The budgets are the time outside the block, against the mean clock arrival at the block's registers. Every input
is budgeted with an ``sg13g2_buf_4`` driver and every output with a 20 fF load, and the chip must drive no weaker
and load no heavier. The minimum outside delay is 0 on every port, so the chip must hold its inputs to the block at
least until that arrival. The constraints are constraints/gre_top.func.sdc and constraints/gre_top.shift.sdc.

Functional mode (``func``):

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - ports
     - clock
     - outside, input and output (maximum)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - ``clk``
     - 3.2 ns
   * - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 3.6 ns
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 9.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40% of the period (2.857 ns)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 40% of the period (8.0 ns)
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, no budget (the block bounds the path from each reset pin inside it to 7.0 ns)
   * - ``test_mode``, ``scan_en``
     - none
     - static, held at 0

Shift mode (``shift``), both clocks at 40 ns:

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - ports
     - clock
     - outside, input and output (maximum)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 40% of the shift period (16 ns)
   * - ``scan_in[8]``, ``scan_out[8]``, ``reg_*``
     - ``reg_clk``
     - 40% of the shift period (16 ns)
   * - ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - none
     - static, held at 1

The sign-off also limits how far the clock arrival at each port register may lie from that mean at every corner
(0.5 ns on ``clk`` in function).

Streams and register master
===========================

- The source sends whole tiles of 512 beats. Framing counts beats, so a short or long tile shifts every later tile,
  and ERRORS[0] or ERRORS[1] records the ``tlast`` that disagrees.
- A write to SHAPE or FRAME_BINS applies from the first tile that starts after it, and that tile starts a new frame
  with bin index 0.
- The block sustains a 1,024-sample tile every 3,072 ``clk`` cycles at most, a third of a sample per cycle, with
  the source always valid and the sink always ready. A sink that holds ``m_axis_tready`` low stops the block in
  order back to ``s_axis_tready``, and nothing is lost.
- The register master follows the four-phase handshake, keeps address, write flag and data stable from the rise of
  ``reg_req`` until ``reg_ack`` rises, and raises a new request only once ``reg_ack`` is low.

Test
====

The block is full scan with nine chains at its ports. The chains never mix clocks, and no chain ends on the first
stage of a synchroniser. Chain lengths come from the flow's chain report.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - chain
     - clock
     - composition
   * - 0 to 7
     - ``clk``
     - chain c is a segment of the top's ``clk`` flops followed by chain c mod 2 of lane c/2
   * - 8
     - ``reg_clk``
     - the register front end

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks and resets
   * - function and MBIST
     - 0
     - 0
     - both clocks at their functional rates, resets as above
   * - scan shift
     - 1
     - 1
     - both clocks at 25 MHz, both resets held high, every clock gate open
   * - scan capture
     - 1
     - 0
     - the tester clocks the block, and both resets follow their pins

MBIST
-----

MBIST covers all 13 SRAMs. It runs from the register port in functional mode and needs only the two functional
clocks. Each engine tests one SRAM at a time with March C-, which keeps the draw of MBIST below full load. The
chip runs it as follows:

1. Stop sending tiles and wait until STATUS reads 0 in bits [4:0]: no tile in the ingress or the buffers, and every
   lane idle. A start in any other state is refused. Beats still on their way to the egress may keep leaving.
2. Write 1 to BIST_CTRL. The block drops ``s_axis_tready`` within 3 ``clk`` cycles and holds it low until the run
   ends or the start is refused.
3. Poll BIST_CTRL until bit 0 reads 0. A refusal ends it within 20 ``clk`` cycles of the write, and an accepted run
   within 40,000 (about 286 us at 140 MHz).
4. Read BIST_RESULT. Bit 17 set means the start was refused, and ERRORS[2] is then set too (clear it by writing 4
   to ERRORS). Bit 16 set means the run completed, and bits [12:0] then hold one fail bit per SRAM, all 0 on a good
   part.
5. Send tiles again. The buffers and banks are empty after a run, and the register settings are kept.

Only ``rst_n`` stops a run. The bit assignment of BIST_RESULT is given in *Zittau-GRE ports and registers*.

Spare cells and metal-only changes
==================================

From release 1.2 both levels carry spare-cell groups and decap in their base layers, so that a late change can be
made in the metal and via layers alone. The groups are part of every view: they are in the GDS, the netlists
(instances ``spare_gNNN_<cell>_<k>``) and the SPEF, and the spare flops are in the scan chains.

- **Content.** A group holds two ``sg13g2_inv_2``, two ``nand2_2``, two ``nor2_2``, one each of ``mux2_2``,
  ``a21oi_1``, ``o21ai_1`` and ``buf_4``, and two ``sdfrbpq_1``. Logic inputs and flop data pins are tied low on
  ``spare_gNNN_lo_<k>`` (at most eight pins to a ``tielo``), the flops' resets high on ``spare_gNNN_hi``, and logic
  outputs are open. The spare flops are clocked by ``clk``, in a lane behind its root gate, and are stitched into
  the scan chains, so their Q drives the next flop's scan input.
- **Where.** 48 groups in each lane on a grid of 12 columns by 4 lines over the lane's core, and 46 at the top in two
  lines along the spine, 110 um apart in the spine centre and 195 um apart elsewhere. ``make spares-gre_lane`` and
  ``make spares-gre_top`` list every group with its place, and give the largest distance from a row point to the
  nearest spare of each kind.
- **Decap.** ``sg13g2_decap_8`` and ``sg13g2_decap_4`` fill the rows around the cells, with a reserve of free
  sites in each gap. ``make decap-report-gre_lane`` gives the count, area and capacitance of each level.

A change is made on a copy of a level's released final database by ``make eco-metal-LEVEL ECO_CHANGES=eco/NAME.txt``
(the lane's trial list is the default). The change list has one change a line, and ``#`` starts a comment. A net
is named as in the DEF (``u_divider.held\[34\]``) or as in the Verilog netlist (``\u_divider.held[34]``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - change
   * - ``inverter_pair NET``
     - two spare ``inv_2`` in series between the net's driver and all its loads, which keeps the function
   * - ``gate CELL cut NET``
     - one spare of a one-input kind (``inv_2`` or ``buf_4``) between the net's driver and all its loads

The driver keeps the net, and the loads move to a new net named after the spare (``<spare>_out``). Where the net
drives an output port, the port keeps the net and the driver moves to ``<spare>_in``. Clock nets, spare tie nets,
nets without exactly one driver and nets from an input port to an output port are refused.

- Make copies the level's final.odb, final.spef and 1_synth.v to build/eco_metal/LEVEL as start.odb, start.spef
  and synth.v. The stage takes, for each new gate, the nearest free spare of its kind, measured from the centre of
  the pins of the net that it cuts into. A spare is free while each of its inputs is on its group's tie net and its
  output is open. The spare's inputs leave the tie nets, and the tie cells stay.
- The touched nets lose their wires and are routed by an incremental global route and the detailed router. No cell,
  decap or fill cell is added, removed or moved.
- The stage writes final.odb, final.def, final.v, the SPEF of each corner, final.sdc and final.gds, and
  reports/eco_metal.rpt lists each spare taken, its distance, the nets routed again and each named net's slack
  before and after.
- It stops when a net of the list does not exist, when no free spare of a kind is left, when the detailed route
  ends with violations and when a routed net breaks the antenna rule. A diode would be a new cell, so a long cut
  must take another net or another spare.

``signoff run signoff/gre_lane_eco.toml`` judges the lane's ECO copy under the name ``gre_lane-eco``, with the
lane's locked limits and a ``[frozen]`` section that keeps ``base_layers``, ``pins`` and ``outline`` against
start.odb. A change at the top needs a configuration of the same kind for ``gre_top``. A functional change needs
the resynthesized netlist as the configuration's ``synth`` file, so that the equivalence check compares with it.

Hand-off views
==============

``make handoff`` writes every view from each level's final database into build/handoff, one folder per level,
and a manifest that names the run and the commit and lists each file with its view, corner, mode, the script that
wrote it and a checksum. It fails if a view that the list below names is missing. Nothing of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - ``gre_top`` with its four lanes and 13 SRAMs, from the routed database
   * - LEF
     - abstract of ``gre_top``: outline, signal pins on their edges, the twenty supply taps on TopMetal2 and an
       obstruction over the block on every layer that it uses
   * - Liberty
     - timing model of ``gre_top``, one file for each corner (``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``) and mode (``func``, ``shift``)
   * - netlist
     - final Verilog netlists of ``gre_top`` and ``gre_lane``, with scan stitched
   * - SPEF
     - extracted parasitics of each level, one file for each corner, with the capacitance scaled as sign-off scales
       it (1.12 at the slow corner, 0.88 at the fast corner)
   * - SDC
     - the constraints of each mode, with the port budgets written out as numbers on the extracted clock tree at
       the slow corner

A chip-level run reads the views as follows.

- **One corner per session.** Each Liberty view is written in its own tool session with only its corner loaded, and
  a chip run loads one corner's view at a time. When our flow loaded several corners of one cell in one session,
  every view took the slow corner's clock-to-output.
- **One Liberty view per mode.** A functional run (``func``) reads the functional view of its corner, which is
  written with ``scan_en`` and ``test_mode`` at 0. A shift run reads the shift view, written with both at 1 and the
  resets held high. The functional view has no arcs from ``scan_in``, because ``scan_en`` at 0 blocks them.
- **No input driver in the views.** The views are written without the ``sg13g2_buf_4`` driver of the block's
  constraints, because the timing model would count the driving cell into every arc from an input. The chip run
  times its own driver into the pin. The arcs have no input-slew axis, so a driver weaker than ``sg13g2_buf_4`` is
  not seen by the view.
- **Flat runs.** A chip run that times the block flat reads both netlists, each level's SPEF of the same corner (a
  lane's under its instance path, ``u_lane0`` to ``u_lane3``) and the SDC of its mode for the block's clocks, case
  analysis and crossing bounds. It must keep the block's exceptions, which are the bounds on the ``clk`` to
  ``reg_clk`` crossings and on the reset inputs, with their hold checks removed.
- The lane's own views (LEF, and Liberty for each corner and mode) are handed over beside the top's, as the top was
  built and signed off with them. They are written the same way, one corner per session and without the input
  driver. A chip run that reads ``gre_top``'s views does not need them.

Measured figures
================

The sign-off runs of release 1.0 (run route-13, commit bab256d) give these figures.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - figure
     - target
     - measured
   * - die size
     - 2:1, at most 10,270,000 um2
     - 4,520.88 x 2,260.44 um, 10,219,178 um2
   * - placed cells, ``gre_top`` with lanes
     - about 84,000 (the requirements' estimate)
     - 16,884 in the top and 78,587 in each lane, 331,232 in all (logic cells without buffers and ties: 8,682
       and 60,221, 249,566 in all)
   * - setup slack, ``slow_1p08V_125C``, ``func`` and ``shift``
     - at least 0
     - func +0.031 ns (top), +0.010 ns (lane); shift +1.254 ns (top)
   * - hold slack, ``fast_1p32V_m40C``, ``func`` and ``shift``
     - at least 0
     - func +0.024 ns (top), +0.021 ns (lane); shift +0.024 ns (top)
   * - full-load power (``workload`` run)
     - reference
     - 229.3 mW at sign-off; 214.0 mW gate-level
   * - idle standard-cell power
     - at most 15% of full load
     - 10.5% (gate-level)
   * - one lane busy
     - at most 40% of full load
     - 35.2% (gate-level)
   * - MBIST run power
     - below full load
     - 19.0% of full load (gate-level)
   * - static IR drop, top and lane
     - 1.0% and 0.6% at full load
     - top 0.82% (VSS), lane 0.36% (VSS)
   * - flops behind clock gates
     - at least 92%
     - 99.6% of 35,222 flops
   * - ``FIGURE tile_cycles``
     - at most 3,072
     - 2,531
   * - ``FIGURE bin128_cycles``
     - at most 1,536
     - 1,491

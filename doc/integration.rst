=================
Integration notes
=================

Zittau-GRE (``gre_top``) is one hard block with four placed copies of the hardened lane (``gre_lane``) inside. The
chip sees only ``gre_top``: its ports, its register map and its supply pins. The ports and registers are specified in
*Zittau-GRE ports and registers*, and the function, clocks, resets and floorplan in *Zittau-GRE specification*.

Hand-off views
==============

The Makefile builds every view from the checkout. Nothing below is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - ``gre_top`` with the four lanes and 13 SRAMs, from the routed database
   * - LEF
     - abstract of ``gre_top``: outline, pins on their edges, obstructions on every layer it uses, supply pins on
       TopMetal2
   * - Liberty
     - timing model of ``gre_top``, one file per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - netlist
     - final Verilog netlists of ``gre_top`` and ``gre_lane``, with scan stitched
   * - SPEF
     - extracted parasitics of each level, per corner
   * - SDC
     - the constraints of each mode (``func``, ``shift``), by clock and interface

Each Liberty view is written in its own tool session with one corner loaded, so no view carries a second corner's
delays. The lane's views that the top flow reads are made the same way. Flat timing of the whole hierarchy is
checked by our own script from each level's final netlist and parasitics.

Clocks and resets at the boundary
=================================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - what the chip provides
   * - ``clk``
     - 140 MHz (7.142 ns) in function and 25 MHz in shift, with the chip's clock tree ending at the pin
   * - ``reg_clk``
     - the control processor's clock, 50 MHz (20 ns) and asynchronous to ``clk``, 25 MHz in shift
   * - ``rst_n``
     - active low, asserted asynchronously for at least the specification's minimum length, synchronised inside
   * - ``reg_rst_n``
     - as ``rst_n``, for the register port, and either reset may be asserted alone or in any order
   * - ``test_mode``, ``scan_en``
     - both 0 in function and both 1 in shift

Neither clock is divided inside the block, and no port is timed against a divided clock. The two resets are
synchronised inside, so the chip drives them straight from its reset controller.

Port timing
===========

The budgets are the time outside the block, against the clock at the pin. The block meets them with each port
registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - ports
     - clock
     - outside, input and output
   * - ``s_axis_*``
     - ``clk``
     - 3.2 ns
   * - ``m_axis_*``
     - ``clk``
     - 3.6 ns
   * - ``reg_*``
     - ``reg_clk``
     - 9.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 7), ``reg_clk`` (chain 8)
     - 40% of the shift period (16 ns)

Every input is characterised with an ``sg13g2_buf_4`` driver and every output with a 20 fF load. The chip must
drive no weaker and load no heavier.

Supply and IR drop
==================

- The block's TopMetal2 straps, 12 um wide in VDD and VSS pairs at a pitch of about 48 um, cross it from the west
  edge to the east edge. Each strap ends in a 12 um square supply pin on both edges, 47 pins per rail on each edge.
  The chip's TopMetal2 rails must abut every pin on both edges.
- The block uses TopMetal2 for its own straps. Its signals stay on Metal5 and below. The chip routes nothing over
  the block on TopMetal1 or TopMetal2 but its supply straps.
- The block's limit is a static drop of 2% per rail at 1.25 times full-load power, measured from its supply pins.
  That is 1.6% at full load, split 1.0% for the top level and 0.6% inside a lane. The drop of the chip's grid up to
  the pins comes on top and is the chip's.

Test
====

- Nine scan chains at the top, shifted at 25 MHz: chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``. The tester
  holds both resets released while the chains shift.
- MBIST of all 13 SRAMs runs from the register port (BIST_CTRL, BIST_RESULT) and needs only the functional clocks.

What the integrator must provide
================================

- Both clocks and both resets as above, with each reset held for at least the specification's minimum length.
- ``test_mode`` and ``scan_en`` tied or driven to 0 in function.
- A register master that follows the four-phase handshake, never raises a request while ``reg_ack`` is high, and
  holds ``reg_req`` low during ``reg_rst_n``.
- A source that sends whole tiles of 512 beats, and writes SHAPE or FRAME_BINS between tiles when a clean frame
  start is wanted.
- A sink that accepts the egress stream without dropping ``m_axis_tready`` for long, as the lanes stall once the
  egress is full.
- TopMetal2 rails on the 188 supply pins of the west and east edges, and the chip's share of the IR budget.

Measured figures
================

These lines are filled in from the sign-off run of the release.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - target
     - measured
   * - die size
     - 2:1, about 3,094.6 x 1,546.4 um
     - to be measured
   * - placed cells, ``gre_top`` with lanes
     - about 84,000
     - to be measured
   * - setup slack, ``slow_1p08V_125C``
     - at least 0
     - to be measured
   * - hold slack, ``fast_1p32V_m40C``
     - at least 0
     - to be measured
   * - full-load power (workload run)
     - reference
     - to be measured
   * - idle standard-cell power
     - at most 15% of full load
     - to be measured
   * - one lane busy
     - at most 40% of full load
     - to be measured
   * - MBIST run power
     - below full load
     - to be measured
   * - static IR drop, top / lane
     - 1.0% / 0.6% at full load
     - to be measured
   * - flops behind clock gates
     - at least 92%
     - to be measured
   * - ``FIGURE tile_cycles``
     - at most 3,072
     - to be measured
   * - ``FIGURE bin128_cycles``
     - at most 1,536
     - to be measured

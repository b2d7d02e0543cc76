================================
Zittau-GRE ports and registers
================================

``gre_top`` has three interfaces: the ingress stream and the egress stream on ``clk``, and the register port on
``reg_clk``. Inside, the four lanes (``gre_lane``) are fed by the dealer and drained by the egress collector. Both
levels have no parameters. Cycle counts below are in the clock of the port concerned. The function, the reset
lengths and the cycle budgets are given in *Zittau-GRE specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: synchronised resets follow their pins
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift: flops take scan inputs, clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - ``clk``, ``reg_clk``
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted when both are high at an edge
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - chirp n of bin 2j in [31:0] and of bin 2j+1 in [63:32], each with I in the low half
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - [i] = 1: sample i of the beat is corrupted
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - expected on beat 512 of each tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - egress beat taken when both are high at an edge
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - chirp 2k of the bin in [31:0], chirp 2k+1 in [63:32]
   * - ``m_axis_tuser``
     - out
     - 13
     - ``clk``
     - [9:0] bin index, [10] repaired, [11] flagged, [12] first bin of frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of the bin
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_wr``
     - in
     - 1
     - ``reg_clk``
     - 1 = write, 0 = read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read

Ingress
-------

A tile is 512 beats in chirp order. For a tile of B bins (8 by 128 chirps or 4 by 256) beat k holds chirp
k / (B/2) of bins 2j and 2j+1 with j = k mod (B/2). The shape is the value of SHAPE at the tile's first beat.

- ``s_axis_tready`` comes from the ingress slice, which holds up to two beats ahead of the tile buffers. It is low
  while ``rst_n`` or its synchronised release holds the core in reset, from the cycle after a BIST start is taken
  until the start is refused or MBIST ends, and while the slice is full, which follows within two beats once both
  buffers hold tiles.
- The source keeps ``s_axis_tvalid`` and the beat stable until the beat is taken, as in AXI4-Stream.
- Framing counts beats. A ``tlast`` on a beat other than the 512th sets ERRORS[0], a 512th beat without ``tlast``
  sets ERRORS[1], and the tile is taken as 512 beats either way.

Egress
------

Bins leave in the order they were dealt. A 128-chirp bin is 64 beats and a 256-chirp bin is 128, with
``m_axis_tlast`` on the last one. ``m_axis_tuser`` is the same on every beat of a bin.

- Once ``m_axis_tvalid`` is high, it and the beat stay unchanged until the beat is taken.
- There can be idle cycles between the beats of a bin and between bins.
- ``m_axis_tvalid`` is low while the core is in reset.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access once in ``clk`` and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data
   while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may raise ``reg_req`` again once ``reg_ack`` is low.

With neither reset asserted, ``reg_ack`` rises within 10 ``reg_clk`` cycles after ``reg_req`` rises and falls
within 10 ``reg_clk`` cycles after ``reg_req`` falls. The value of ``reg_rdata`` at any other time is not specified.
The front end loads address, write flag and data into hold registers only when it accepts a new request, so they
cannot change under a request that the core has seen.

Register map
============

12-bit byte address, 32-bit data. Every address not listed, including any address with bits [1:0] not zero, reads 0
and ignores writes. Bits not listed read 0 and ignore writes. Writes to read-only registers are ignored, except
where the table says that a write clears.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x47524501
     -
   * - 0x004
     - SHAPE
     - RW
     - 0
     - [0] 0 = 8 bins x 128 chirps, 1 = 4 bins x 256 chirps
   * - 0x008
     - FRAME_BINS
     - RW
     - 256
     - [9:0] bins per frame, 0 means 1024
   * - 0x00C
     - ORDER
     - RW
     - 8
     - [3:0] predictor order limit of every lane, values above 8 act as 8
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] ingress busy (a tile partly filled, or filled and not yet dealt), [4:1] ``sts_busy`` of lanes 0 to 3,
       [5] MBIST running, [6] egress holds data
   * - 0x014
     - BIST_CTRL
     - RW
     - 0
     - [0] write 1 to request MBIST, reads 1 while MBIST runs
   * - 0x018
     - BIST_RESULT
     - RO
     - 0
     - [12:0] fail per SRAM, [16] done since the last start, [17] last start refused
   * - 0x01C
     - ERRORS
     - W1C
     - 0
     - sticky: [0] ``tlast`` early, [1] ``tlast`` missing, [2] MBIST start refused
   * - 0x020
     - BINS_REPAIRED
     - RO, write clears
     - 0
     - bins whose last beat left with ``tuser[10]`` set
   * - 0x024
     - BINS_FLAGGED
     - RO, write clears
     - 0
     - bins whose last beat left with ``tuser[11]`` set
   * - 0x028
     - TILES_IN
     - RO, write clears
     - 0
     - tiles whose 512th beat was taken
   * - 0x02C
     - CLAMPS
     - RO, write clears
     - 0
     - ``sts_clamped`` pulses of all lanes

Field notes:

- SHAPE, FRAME_BINS and ORDER read back the value written, including ORDER values above 8 and FRAME_BINS = 0.
- The counters are 32 bits and wrap to 0. A write with any data clears one. CLAMPS adds every pulse of a cycle, so
  it can grow by up to 4 at once. A bin counted in CLAMPS is counted no later than its last beat leaves.
- STATUS samples its sources in the cycle of the access, and each bit can lag its source by up to 3 cycles.
- BIST_RESULT bit assignment: [0] buffer 0 SRAM 0, [1] buffer 0 SRAM 1, [2] buffer 1 SRAM 0, [3] buffer 1 SRAM 1,
  [4] mask SRAM, [5 + 2i] and [6 + 2i] the two banks of lane i. A lane reports one fail bit for both banks, so both
  bits of a lane take its ``bist_fail``. The fail bits are valid once [16] is set.
- Every start clears BIST_RESULT. A refused start then sets [17] and ERRORS[2], and a completed run sets [16].
- BIST_CTRL[0] reads 1 from the start until the run ends or the start is refused. A refusal is recorded in
  BIST_RESULT[17] and ERRORS[2] within 20 cycles of the write.
- A write of 0 to BIST_CTRL[0] has no effect. A run cannot be stopped except by ``rst_n``.
- ORDER is static. Write it only while STATUS[4:1] is 0.

Concurrent requests
===================

The core performs a register access in one ``clk`` cycle. A read returns the value held in that cycle, before any
update that the same edge makes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - counter read and increment in the same cycle
     - The read returns the value before the increment.
   * - counter clear and increment in the same cycle
     - The counter holds the number of increments of that cycle (1 for a single event).
   * - W1C of an ERRORS bit in the cycle the bit is set
     - The bit stays set.
   * - ERRORS read in the cycle a bit is set
     - The read returns the value before the set.
   * - two register accesses
     - They cannot overlap, because the four-phase handshake serialises them.
   * - SHAPE or FRAME_BINS write while a tile is partly taken
     - The tile keeps the shape and frame size sampled at its first beat. The next tile samples the new values, and
       its first bin gets index 0.
   * - SHAPE or FRAME_BINS write in the cycle of a tile's first beat, or one cycle before it
     - The order is free. That tile takes either the old values or the new ones with the index restart. Shape,
       frame size and restart always apply together, from the same tile.
   * - SHAPE or FRAME_BINS write while bins of the old shape are in the lanes
     - Those bins are processed and leave with their own length, index and flags.
   * - ORDER write while a lane is busy
     - Not allowed. A bin in flight may use either value.
   * - BIST start and an ingress beat taken in the same cycle, or before ``s_axis_tready`` falls
     - The beat is taken, and the start is judged with it in the buffer and refused.
   * - BIST start after a tile's 512th beat was taken and before the tile was dealt
     - Refused.
   * - BIST start while a chirp is in the dealer or in front of a lane, or a lane is busy
     - Refused.
   * - BIST start with both buffers empty, the dealer empty and every lane idle
     - Accepted. Beats already on their way to the egress keep leaving.
   * - BIST start while a start is judged or MBIST runs
     - Ignored. It is neither refused nor restarts the run.
   * - BIST_CTRL or BIST_RESULT read while MBIST runs
     - BIST_CTRL[0] reads 1. BIST_RESULT[16] reads 0, and its fail bits are not specified.
   * - ``rst_n`` during MBIST
     - The run stops, and BIST_RESULT and BIST_CTRL read 0 after the reset.
   * - ``reg_rst_n`` during MBIST
     - The run goes on to its end.
   * - ``rst_n`` while a request has not yet reached the core
     - The access is performed after the core's reset ends, on the reset values, and then acknowledged.
   * - ``rst_n`` after the core performed an access and before ``reg_ack`` rose
     - The access is not repeated, and ``reg_ack`` rises after the core's reset ends. A read returns the data read
       before the reset, and a written register holds its reset value.
   * - ``rst_n`` while ``reg_ack`` is high
     - The handshake completes normally. ``reg_ack`` falls after ``reg_req`` falls, even during the reset.
   * - ``reg_rst_n`` while a request is in flight
     - The request is withdrawn and ``reg_ack`` stays low. The core has performed the access exactly as captured, or
       not at all, and never writes another register or another value. The master can read back to find out.
   * - ``rst_n`` and ``reg_rst_n`` together
     - The access is lost, and every register holds its reset value.
   * - request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - The request waits until the front end's release and is then served normally.
   * - request raised in the first ``reg_clk`` cycle after ``rst_n`` rises
     - The request is served normally once the core's reset has ended.
   * - ingress beat offered in the first ``clk`` cycle after ``rst_n`` rises
     - The beat waits for ``s_axis_tready`` and is then the first beat of a tile.
   * - ``rst_n`` in the middle of a tile or a bin
     - The tile, the bins in the lanes and the beats in the egress are lost. Framing restarts at the next beat.
   * - ``reg_rst_n`` in mid-traffic
     - Traffic is unaffected.

The master should hold ``reg_req`` low while ``reg_rst_n`` is low. A request still high when the front end leaves
reset is taken as a new request. A withdrawn write that the master repeats is then performed twice, which matters
only for a counter clear, a W1C and a BIST start.

Lane ports
==========

``gre_lane`` has no parameters. Every port is registered inside the lane. All ports but ``rst_n`` are synchronous
to ``clk``. A transfer on either stream takes place when valid and ready are high at a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's synchroniser: asynchronous assert, synchronous release
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two chains, ``scan_out`` tied to 0 in the RTL
   * - ``in_valid``
     - in
     - 1
     - chirp valid
   * - ``in_ready``
     - out
     - 1
     - lane can take a chirp, driven by an ungated flop
   * - ``in_data``
     - in
     - 32
     - sample: I in [15:0], Q in [31:16], two's complement
   * - ``in_corrupt``
     - in
     - 1
     - 1 = this chirp is corrupted
   * - ``in_last``
     - in
     - 1
     - last chirp of the bin (chirp 127 or 255)
   * - ``in_long``
     - in
     - 1
     - bin length (0 = 128 chirps, 1 = 256), read with the first chirp
   * - ``in_tag``
     - in
     - 11
     - [9:0] bin index, [10] first bin of frame, read with the first chirp and returned unchanged
   * - ``out_valid``
     - out
     - 1
     - beat valid
   * - ``out_ready``
     - in
     - 1
     - beat taken
   * - ``out_data``
     - out
     - 64
     - chirp 2k in [31:0], chirp 2k+1 in [63:32]
   * - ``out_last``
     - out
     - 1
     - last beat of the bin
   * - ``out_repaired``, ``out_flagged``
     - out
     - 1
     - bin outcome, constant over all beats of the bin
   * - ``out_tag``
     - out
     - 11
     - the bin's ``in_tag``
   * - ``cfg_order_max``
     - in
     - 4
     - predictor order limit (values above 8 act as 8), static while the lane is busy
   * - ``sts_busy``
     - out
     - 1
     - the lane holds or processes a bin, its output register holds a beat, or MBIST runs
   * - ``sts_clamped``
     - out
     - 1
     - one-cycle pulse for each bin whose recursion clamped a reflection coefficient
   * - ``bist_start``
     - in
     - 1
     - MBIST request, a level held until ``bist_done``
   * - ``bist_done``
     - out
     - 1
     - MBIST finished, high until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 1
     - a bank failed, valid with ``bist_done``

Lane protocol
-------------

- A bin is N chirps in order with ``in_last`` on chirp N-1 exactly, N given by ``in_long`` of the first chirp.
  ``in_valid`` may fall between chirps of a bin. The lane's behaviour for an ``in_last`` on another chirp is not
  specified, and the dealer never sends one.
- The lane takes a new bin into its free bank while the other bank is processed or drained. ``in_ready`` follows the
  wake rules of the specification: high whenever a bank is free, and never falling within a bin.
- Once ``out_valid`` is high, it and the beat stay unchanged until the beat is taken. ``out_repaired``,
  ``out_flagged`` and ``out_tag`` are constant over the bin.
- ``sts_clamped`` pulses before the bin's last beat leaves the lane.
- The top raises ``bist_start`` only while ``sts_busy`` is low and no chirp is offered, and offers no chirp until
  ``bist_done`` has fallen. What the lane does with a chirp offered during MBIST is not specified.
- ``bist_done`` and ``bist_fail`` fall within 4 cycles after ``bist_start`` falls.
- If ``bist_start`` falls before ``bist_done`` rises, the run continues to its end with ``sts_busy`` high, and
  ``bist_done`` is then high for one cycle, with ``bist_fail`` valid.
- While ``rst_n`` is low, ``in_ready``, ``out_valid``, ``sts_busy``, ``sts_clamped``, ``bist_done`` and
  ``bist_fail`` are low. A bin or MBIST run in progress is lost.

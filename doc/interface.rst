================================
Zittau-GRE ports and registers
================================

``gre_top`` has three interfaces: the ingress stream and the egress stream on ``clk``, and the register port on
``reg_clk``. Inside, the four lanes (``gre_lane``) are fed by the dealer and drained by the egress collector. Both
levels have no parameters. Cycle counts below are in the clock of the port concerned, and a cycle of the core means
a cycle of ``clk``. The function, the reset lengths and the cycle budgets are given in *Zittau-GRE specification*.

Top ports
=========

Every output is driven straight from a flop, and no output depends on an input in the same cycle, except that
``reg_rst_n`` forces ``reg_ack`` low through one gate. Inputs are sampled at the rising edge of their clock.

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
     - core reset, active low, asserted asynchronously and released through a synchroniser in ``clk``, and taken
       as data through two flops by the register handshake
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously and taken as data through two flops in each clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function. 1 in test, where the synchronised core reset, at the top and in each lane, follows its pin
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in function. 1 in shift, where the flops take their scan inputs and every clock gate is open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - ``clk``, ``reg_clk``
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``, stitched by the flow (the RTL ties ``scan_out`` to 0)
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
     - chirp n of bin 2j in [31:0] (sample 0) and of bin 2j+1 in [63:32] (sample 1), each with I in the low half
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

Both clocks must run while either reset is asserted. The core half of the register handshake sees ``reg_rst_n``
only through two ``clk`` flops, and the register front end sees ``rst_n`` only through two ``reg_clk`` flops.

Ingress
-------

A tile is 512 beats in chirp order. For a tile of B bins (8 by 128 chirps or 4 by 256) beat k holds chirp
k / (B/2) of bins 2j and 2j+1 with j = k mod (B/2). The shape is the value of SHAPE at the tile's first beat.

- ``s_axis_tready`` comes from the ingress slice, which holds up to two beats ahead of the tile framing. It is low
  while ``rst_n`` or its synchronised release holds the core in reset, and it rises within 5 cycles after ``rst_n``
  rises.
- A tile's first beat is framed only into a free tile buffer. While both buffers hold tiles that the dealer has not
  finished reading, the slice takes up to two beats of the next tile and then holds ``s_axis_tready`` low until a
  buffer is freed.
- A BIST start holds ``s_axis_tready`` low from 2 cycles after the core performs the BIST_CTRL write until the start
  is refused or MBIST ends. Beats taken at the two edges before it falls are kept (section Concurrent requests).
- The source keeps ``s_axis_tvalid`` and the beat stable until the beat is taken, as in AXI4-Stream. Gaps in
  ``s_axis_tvalid`` are allowed anywhere, also within a tile, and change only the timing.
- Framing counts beats. A ``tlast`` on a beat other than the 512th sets ERRORS[0], a 512th beat without ``tlast``
  sets ERRORS[1], and the tile is taken as 512 beats either way.

Egress
------

Bins leave in the order they were dealt. A 128-chirp bin is 64 beats and a 256-chirp bin is 128, with
``m_axis_tlast`` on the last one. ``m_axis_tuser`` is the same on every beat of a bin.

- Once ``m_axis_tvalid`` is high, it and the beat stay unchanged until the beat is taken. The only exception is
  ``rst_n``, which withdraws the beat.
- There can be idle cycles between the beats of a bin and between bins.
- ``m_axis_tvalid`` is low while the core is in reset.
- ``m_axis_tready`` may stay low for any time. The block then stops in order (section Concurrent requests) and
  loses, repeats and reorders no beat.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them stable until
   ``reg_ack`` rises.
2. The block performs the access once in ``clk`` and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data
   while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may raise ``reg_req`` again once ``reg_ack`` is low.

With neither reset asserted, and ``clk`` at least as fast as ``reg_clk``, ``reg_ack`` rises within 10 ``reg_clk``
cycles after ``reg_req`` rises and falls within 10 ``reg_clk`` cycles after ``reg_req`` falls. At other clock ratios
only the function is promised. An access that meets ``rst_n`` is acknowledged within 10 ``reg_clk`` cycles after
``rst_n`` rises. The value of ``reg_rdata`` at any other time is not specified.
The front end loads address, write flag and data into hold registers only when it accepts a new request, so they
cannot change under a request that the core has seen.

Register map
============

12-bit byte address, 32-bit data. Every address not listed, including any address with bits [1:0] not zero, reads 0
and ignores writes. Bits not listed read 0 and ignore writes. Writes to read-only registers are ignored, except
where the access column says otherwise. No address aliases another.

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
     - [0] ingress holds data, [4:1] ``sts_busy`` of lanes 0 to 3, [5] MBIST start judged or run in progress,
       [6] egress holds data
   * - 0x014
     - BIST_CTRL
     - RO, write 1 starts
     - 0
     - [0] write 1 to request MBIST, reads 1 while a start is judged or MBIST runs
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
- STATUS[0] is set while a beat waits in the ingress slice, and while a tile buffer holds a tile that is partly
  filled or that the dealer has not finished reading. STATUS[6] is set while a beat is anywhere between the lanes'
  port registers at the top and ``m_axis``, including a beat offered on ``m_axis`` and not yet taken.
- STATUS samples its sources in the cycle of the access, and each bit can lag its source by up to 3 ``clk`` cycles.
- The counters are 32 bits and wrap to 0. A write with any data clears one. CLAMPS adds every pulse of a cycle, so
  it can grow by up to 4 at once.
- A counter reads an event from the third ``clk`` cycle after it. For BINS_REPAIRED and BINS_FLAGGED the event is the
  transfer of the bin's last beat at ``m_axis``. For TILES_IN, ERRORS[0] and ERRORS[1] it is the transfer of the
  beat at ``s_axis``, delayed further while the beat waits in the ingress slice, for a BIST start or for a free tile
  buffer. A bin counted in CLAMPS is counted
  no later than its last beat leaves.
- BIST_RESULT bit assignment: [0] buffer 0 SRAM 0, [1] buffer 0 SRAM 1, [2] buffer 1 SRAM 0, [3] buffer 1 SRAM 1,
  [4] mask SRAM, [5 + 2i] and [6 + 2i] the two banks of lane i. A lane reports one fail bit for both banks, so both
  bits of a lane take its ``bist_fail``. The fail bits are valid once [16] is set.
- Every start that is not ignored clears BIST_RESULT. A refused start then sets [17] and ERRORS[2], and a completed
  run sets [16].
- BIST_CTRL[0] reads 1 from the start until the run ends or the start is refused. A refusal is recorded in
  BIST_RESULT[17] and ERRORS[2] within 20 cycles of the write. An accepted run ends within 40,000 cycles of the
  write.
- A write of 0 to BIST_CTRL[0] has no effect. A run cannot be stopped except by ``rst_n``.

Concurrent requests
===================

The core performs a register access in one ``clk`` cycle. A read returns the value held in that cycle, before any
update that the same edge makes. Where the table names the cycle of a write, it is the cycle in which the core
performs it.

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
   * - ORDER write while bins are in the lanes or in the dealer
     - Each bin uses one value throughout, the one that its lane holds when it starts to process the bin. A bin
       already dealt may use either value, and the order is free. Every bin of a tile whose first beat is taken
       after ``reg_ack`` has risen for the write uses the new value. To change the limit for a known set of bins,
       write ORDER while STATUS[4:1] reads 0.
   * - ingress beats while both tile buffers hold tiles
     - Up to two beats of the next tile are taken into the slice, then ``s_axis_tready`` stays low until the dealer
       has read the older tile. No beat is lost or reordered.
   * - ``m_axis_tready`` held low
     - The egress path fills (four beats between the collector and ``m_axis``), then the two-beat
       registers at each lane's pins and each lane's output register. The lanes then stop taking bins, the dealer stops, the
       tile buffers fill, and ``s_axis_tready`` falls. Everything resumes in order once ``m_axis_tready`` rises.
   * - BIST start and an ingress beat taken in the same cycle, or before ``s_axis_tready`` falls
     - The beat is taken, and the start is judged with it in the buffer and refused.
   * - BIST start after a tile's 512th beat was taken and before the dealer has read the tile
     - Refused.
   * - BIST start while a chirp is in the dealer or in front of a lane, or a lane is busy (also a lane whose
       output register holds a beat under back-pressure)
     - Refused.
   * - BIST start with both buffers empty, the ingress slice empty, the dealer empty and every lane idle
     - Accepted. Beats already on their way to the egress keep leaving.
   * - BIST start while a start is judged or MBIST runs
     - Ignored. It is neither refused nor restarts the run, and BIST_RESULT is not cleared.
   * - ingress beats offered after ``s_axis_tready`` has fallen for a BIST start
     - Not taken. ``s_axis_tready`` stays low, and the beat is taken once the start is refused or the run ends.
   * - register accesses while MBIST runs
     - Served normally. A SHAPE or FRAME_BINS write applies from the first tile after the run.
   * - BIST_CTRL or BIST_RESULT read while MBIST runs
     - BIST_CTRL[0] reads 1. BIST_RESULT[16] reads 0, and its fail bits are not specified.
   * - ``rst_n`` during MBIST
     - The run stops, and BIST_RESULT and BIST_CTRL read 0 after the reset.
   * - ``reg_rst_n`` during MBIST
     - The run goes on to its end.
   * - ``rst_n`` while a request has not yet reached the core
     - The access is performed after the core's reset ends, on the reset values, and then acknowledged. The core
       sees ``rst_n`` two ``clk`` cycles late, and an access that it performs in those cycles falls under the next
       row.
   * - ``rst_n`` after the core performed an access and before ``reg_ack`` rose
     - The access is not repeated. A read returns the whole word read before the reset, and a written register
       holds its reset value. ``reg_ack`` rises within two ``reg_clk`` cycles after ``rst_n`` falls, or else after
       the core's reset ends.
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
   * - ``rst_n`` while a beat is offered on ``s_axis``
     - ``s_axis_tready`` falls, and the beat is not taken. The source keeps offering it, and it becomes the first
       beat of a tile after the reset.
   * - ``rst_n`` while a beat is offered on ``m_axis`` and not yet taken
     - ``m_axis_tvalid`` falls without a transfer. The beat is lost with the rest of its bin.
   * - ``rst_n`` asserted close to an edge at which a beat is transferred on either stream
     - The order is free. The beat was taken or not.
   * - ``rst_n`` in the middle of a tile or a bin
     - The tile, the bins in the lanes and the beats in the egress are lost. Framing restarts at the next beat.
   * - ``reg_rst_n`` in mid-traffic
     - Traffic is unaffected.

The master should hold ``reg_req`` low while ``reg_rst_n`` is low. A request still high when the front end leaves
reset is taken as a new request. A withdrawn write that the master repeats is then performed twice, which matters
only for a counter clear, a W1C and a BIST start.

Shared resources inside
-----------------------

These meet inside the block and are seen at the ports only as cycle counts.

- The mask SRAM serves ingress writes and dealer reads. A write goes first, and the dealer waits one cycle.
- A tile buffer is written by the ingress or read by the dealer, never both, because a buffer is filled again only
  after the dealer has read its tile.
- In a lane, one bank loads while the other is processed. In the processed bank the forward prediction goes first,
  then the backward prediction, the autocorrelation and the drain.
- MBIST and functional traffic never use an SRAM in the same cycle. The functional enables stay low in the cycle
  before and after each change of the SRAM's ``A_BIST_EN``.

Lane ports
==========

``gre_lane`` has no parameters. Every output comes from a flop, and no output depends on an input in the same
cycle. All ports but ``rst_n`` are synchronous to ``clk``. A transfer on either stream takes place when valid and
ready are high at a rising edge.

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
     - core reset, active low. It clears the lane asynchronously, and the lane's own synchroniser releases it two
       ``clk`` edges after the pin rises
   * - ``test_mode``
     - in
     - 1
     - 0 in function. 1 in test, where the lane's synchronised reset follows ``rst_n``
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
     - predictor order limit (values above 8 act as 8), sampled once for each bin
   * - ``sts_busy``
     - out
     - 1
     - the lane holds, loads or processes a bin, its output register holds a beat, MBIST runs or ``bist_done`` is
       high. For a bin, high from the edge after its first chirp is taken until the edge after its last beat is
       taken, unless another bin or MBIST holds it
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
- ``in_ready`` is high whenever a bank is free to load. It falls at the edge that takes ``in_last`` and stays low
  until the lane starts to process that bin. The lane does so once the previous bin's last beat has been taken
  (``in_ready`` rises at the edge after that beat), or
  at the second edge after ``in_last`` if it holds no other bin and runs no MBIST. ``in_ready`` never falls within a
  bin.
- Once ``out_valid`` is high, it and the beat stay unchanged until the beat is taken. ``out_repaired``,
  ``out_flagged`` and ``out_tag`` are constant over the bin.
- ``cfg_order_max`` may change at any time. A bin uses the value held at one edge between the transfer of its last
  chirp and the transfer of its first beat (both edges included), and which edge that is, is not specified. A value held over that whole
  span is the one used.
- ``sts_clamped`` pulses before the bin's last beat leaves the lane.
- The top raises ``bist_start`` only while ``sts_busy`` is low and no chirp is offered, and offers no chirp until
  ``bist_done`` has fallen. What the lane does with a chirp offered during MBIST is not specified.
- ``sts_busy`` rises within 5 cycles after ``bist_start`` rises. A run of both banks raises ``bist_done`` within
  5,140 cycles after ``bist_start`` rises.
- ``bist_done`` and ``bist_fail`` fall within 4 cycles after ``bist_start`` falls.
- If ``bist_start`` falls before ``bist_done`` rises, the run continues to its end with ``sts_busy`` high, and
  ``bist_done`` is then high for one cycle, with ``bist_fail`` valid.
- While ``rst_n`` is low, and at the first two ``clk`` edges after it rises, ``in_ready``, ``out_valid``,
  ``sts_busy``, ``sts_clamped``, ``bist_done`` and ``bist_fail`` are low. The top releases ``rst_n`` just after an
  edge, and ``in_ready`` then rises at the third edge. With ``test_mode`` at 1 the two edges fall away and
  ``in_ready`` rises at the first. A bin or MBIST run in progress is lost.

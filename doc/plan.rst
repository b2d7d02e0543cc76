=========================
Zittau-GRE specification
=========================

Zittau-GRE repairs corrupted chirps in the slow-time sequence of every range bin, after the range FFT and ahead of
the Doppler FFT. Tiles of 1,024 complex samples arrive on a 64-bit stream and are held in one of two tile buffers at
the top. The top deals each tile one range bin at a time to four identical lanes (``gre_lane``, instances
``u_lane0`` to ``u_lane3``). A lane estimates a linear predictor of order up to 8 from the clean chirps of its bin,
fills every gap from both sides and sends the bin on. The repaired bins leave in the order they were dealt on a
second 64-bit stream.

The ports, the stream formats and the register map are given in *Zittau-GRE ports and registers*. This document
gives the function, the arithmetic, the timing and the physical plan. Where a rule below names a cycle, it is a
cycle of ``clk``.

Data flow
=========

A tile is 512 ingress beats. A beat carries one chirp of two adjacent bins, so a tile of 8 bins by 128 chirps has
4 beats per chirp and a tile of 4 bins by 256 chirps has 2. The shape (register SHAPE) and the frame size (register
FRAME_BINS) are sampled at the tile's first beat and travel with the tile.

- **Tile buffers.** Buffer 0 (west) and buffer 1 (east) each hold one tile in two 256x64 SRAMs. Ingress beat k of
  a tile is written to word k of its buffer (words 0 to 255 in SRAM 0, 256 to 511 in SRAM 1). The masks of both
  buffers share one 256x16 SRAM: buffer b uses words 64b to 64b+63, beat k goes to word 64b + k/8, and the mask of
  sample i of that beat is bit 2(k mod 8) + i. The buffers alternate: one fills while the other is dealt.
- **Dealer.** The dealer reads the tile by bin. Chirp n of bin b (of B bins) is half b mod 2 of word
  n * B/2 + b/2. Each bin goes whole to the next lane of a round-robin pointer that starts at lane 0 after reset.
  Because a tile has 8 or 4 bins, every tile starts at lane 0. A buffer is free again once its last chirp has been
  taken by a lane.
- **Bin index.** A running counter gives the index of each bin. With S the counter at a tile's first beat, F the
  frame size (FRAME_BINS, where 0 means 1024) and B the tile's bins, bin b of the tile gets index (S + b) mod F and
  the counter moves to (S + B) mod F. The counter is 0 after reset and is set to 0 at the first tile whose first
  beat follows a write to SHAPE or FRAME_BINS, whatever value was written. A bin whose index is 0 is marked as the
  first bin of a frame.
- **Egress.** An egress collector follows the dealer's pointer, so bins leave in the order they were dealt. A beat
  carries two consecutive chirps of one bin and the bin's index, repaired and flagged bits and frame-start bit.

Ingress framing counts beats. A ``tlast`` on any beat but the 512th, or a 512th beat without it, sets a sticky
error bit and changes nothing else.

The ingress port is a two-entry register slice, so the stream's valid meets only the slice's enables. A beat reaches
the framing logic one cycle after the port takes it, or later while framing holds its ready low. Wherever this
document samples something at a tile's first beat, it is the cycle in which framing takes that beat.

Lane function
=============

A lane has two 256x32 SRAM banks. One bank loads the next bin while the other is processed in place and drained.
While a bin loads, the lane counts its clean chirps, its clean pairs for lags 0 to 8 and its longest gap. Every bin
ends in one of three outcomes: PASS (unchanged), FLAG (unchanged, ``flagged`` set) or REPAIR (gaps replaced,
``repaired`` set). The two bits are constant over all beats of the bin. ``repaired`` and ``flagged`` are never set
together.

The arithmetic below is bit exact. The Python model and the RTL must agree on every output bit, and the benches
compare them on every beat.

Notation
--------

- N is 128 or 256. x[n] is the complex sample of chirp n, with 16-bit signed I and Q. c[n] is 1 for a clean chirp.
- ``>>>`` is an arithmetic shift right, which rounds toward minus infinity (floor). ``trunc`` rounds a quotient
  toward zero. ``sat16(v)`` clamps v to [-32768, 32767].
- Complex operations act per component. The products are::

    z * conj(v) = (z_re v_re + z_im v_im) + j (z_im v_re - z_re v_im)
    h * z       = (h_re z_re - h_im z_im) + j (h_re z_im + h_im z_re)

- Every sum is formed exactly and shifted or rounded once at the end.

Classification
--------------

The lane classifies the bin from the counts taken while it loads::

    C    = number of n with c[n] = 1
    G    = length of the longest run of corrupted chirps
    P[k] = number of n in [k, N-1] with c[n] = 1 and c[n-k] = 1,   k = 0..8

- If C = N the outcome is PASS.
- Otherwise, if 2C < N or G > 32, the outcome is FLAG.
- Otherwise the lane runs the model below. If it ends at order p = 0 the outcome is FLAG, else REPAIR.

Autocorrelation
---------------

::

    r[k] = sum over n in [k, N-1] with c[n] = 1 and c[n-k] = 1 of x[n] * conj(x[n-k]),   k = 0..L

L is the lag limit defined below. r[k] is held in 40-bit signed accumulators per component. It cannot overflow,
because a bin that reaches this step has at most N-1 clean chirps and each product component is at most 2^31 in
magnitude.

Lag scaling and block floating point
------------------------------------

The lag limit L is the lag just below the first lag without a clean pair, capped by the order limit::

    L = (smallest k in 1..8 with P[k] = 0) - 1,   or 8 if every P[k] > 0
    L = min(L, cfg_order_max, 8)

Each lag is scaled by the reciprocal of its pair count, and the set is normalised with one shared exponent::

    t[k] = floor(log2(P[k]))                     k = 0..L
    d[k] = floor(2^(14 + t[k]) / P[k])           range 8193..16384, on the serial divider
    s    = smallest s >= 0 with (r[0] >> s) < 2^15
    u[k] = r[k] >>> s                            fits 16-bit signed
    w[k] = (u[k] * d[k]) >>> t[k]
    e    = smallest e >= 0 with (w[0] >> e) < 2^14
    a[k] = sat16(w[k] >>> e)

a[0] is real and not negative.

Levinson-Durbin
---------------

The recursion finds the predictor x^[n] = sum over i = 1..p of h[i] x[n-i]. Its formats:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - quantity
     - format
     - note
   * - a[k]
     - 16-bit signed integer
     - from the scaling step
   * - h[i]
     - Q3.12, 16-bit signed
     - saturated on every update
   * - kappa
     - Q1.14, 16-bit signed
     - magnitude always below 1
   * - acc
     - Q12 integer, up to 40 bits
     - formed exactly
   * - E
     - Q12 integer, below 2^26, held signed
     - prediction error power, which an update can leave slightly below 0

::

    E_0 = a[0] << 12
    if E_0 = 0 or L = 0: p = 0, stop
    for m = 1..L:
        if E_{m-1} <= 0: p = m-1, stop
        acc = (a[m] << 12) - sum over i = 1..m-1 of h[i] * a[m-i]          (exact)
        overflow = |acc_re| >= E_{m-1} or |acc_im| >= E_{m-1}
        if not overflow:
            kappa_c = trunc(acc_c * 2^14 / E_{m-1})                         c = re, im
            overflow = kappa_re^2 + kappa_im^2 >= 2^28
        if overflow (clamp):
            s = bitlength(|acc_re| | |acc_im|) - 14
            if s > 0:  n_c = ceil(|acc_c| / 2^s),  b_c = |acc_c|,  D = ceil(sqrt(n_re^2 + n_im^2)) << s
            else:      n_c = |acc_c| << -s,        b_c = n_c,      D = ceil(sqrt(n_re^2 + n_im^2))
            kappa_c = sign(acc_c) * floor(b_c * (2^14 - 16) / D)
        h'[i] = sat16(h[i] - ((kappa * conj(h[m-i])) >>> 14))               i = 1..m-1, from the old h
        h'[m] = kappa >>> 2
        h = h'
        p = m
        if overflow: stop
        E_m = E_{m-1} - ((kappa_re * acc_re + kappa_im * acc_im) >>> 14)
    h[i] = 0 for i > p

The clamp brings acc to 14 bits (n), takes the rounded-up root of its squared magnitude and scales it back. So
b_c / D equals the magnitude of acc_c over a divisor that lies between the magnitude of acc and 1 + 2^-11 times it,
in every direction of acc. The clamped kappa keeps the direction of acc, and its magnitude lies between
(2^14 - 32) / 2^14 and (2^14 - 16) / 2^14. The CMAC forms the squares, and a serial root gives one bit a cycle. A bin
whose recursion clamps pulses ``sts_clamped`` once.

Prediction and blend
--------------------

Two recurrences run over the whole bin, independent of each other::

    F[n] = x[n]                                                            if c[n] = 1
    F[n] = sat16((sum over i = 1..8 of h[i] * F[n-i] + 2^11) >>> 12)         otherwise
    B[n] = x[n]                                                            if c[n] = 1
    B[n] = sat16((sum over i = 1..8 of conj(h[i]) * B[n+i] + 2^11) >>> 12)   otherwise
    F[j] = 0 for j < 0,  B[j] = 0 for j >= N

For each gap (a maximal run of corrupted chirps) from g0 to g1, of length Lg = g1 - g0 + 1, and each chirp n in it
with q = n - g0::

    if g0 = 0:         y[n] = B[n]
    else if g1 = N-1:  y[n] = F[n]
    else:
        rec = floor(2^15 / (Lg + 1))             on the serial divider
        wb  = (q + 1) * rec
        wf  = 2^15 - wb
        y[n] = sat16((F[n] * wf + B[n] * wb + 2^14) >>> 15)

Clean chirps leave as they came (y[n] = x[n]). The lane writes y back in place and drains it.

Rounding summary
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - step
     - rounding
   * - u, w, a, h update, h[m], E
     - floor (arithmetic shift), then sat16 where shown
   * - d, rec
     - floor (positive operands)
   * - kappa, clamped or not
     - toward zero
   * - clamp magnitudes n and root
     - up (ceiling)
   * - prediction F, B
     - add 2^11, floor, sat16 (half rounds up)
   * - blend y
     - add 2^14, floor, sat16 (half rounds up)

Hazards
=======

Every case below follows from the rules above. We list them because each one breaks a simpler implementation, and
the lane bench has a case for each.

- **Lag with no clean pair.** If P[k] = 0 for some k in 1..8, lags from k on are not used and the order is at most
  k-1. Alternating clean and corrupted chirps give P[1] = 0, so L = 0 and the bin is flagged, although it is half
  clean and no gap is longer than 1. With ORDER = 0 every bin that is not clean is flagged.
- **Error power not positive.** E_0 = 0 (every clean sample is 0) flags the bin. A later E_{m-1} <= 0 stops the
  recursion at order m-1 with the coefficients reached so far.
- **Reflection coefficient of magnitude 1 or more.** The clamp rule keeps the coefficient just inside the unit
  circle, keeps its order and stops the recursion there. A strong steady target (A, jA, -A, -jA, ...) is exactly
  predictable at order 1: with chirps 60 to 67 corrupted and A = 20000 the scaling gives a[0] = 12206 and
  a[1] = j12206, so acc_im equals E_0 at m = 1. The clamp gives kappa = j16368, h[1] = j4092 and p = 1, and the bin is
  repaired. Stopping at the order reached before the clamp would have flagged it. A steady target at any other
  phase step clamps the same way, since the divisor follows the magnitude of acc in every direction, and its gap is
  repaired about 40 dB below the signal.
- **Gap at chirp 0 or at the last chirp.** Such a gap takes only the backward or only the forward prediction.
  A single gap cannot touch both ends, because such a bin would be under half clean.
- **Fewer than 8 neighbours.** The recurrences run over the whole bin with F[j] = 0 before chirp 0 and B[j] = 0
  after chirp N-1. Within a short clean run between two gaps, the taps that reach into the earlier gap use that
  gap's own forward (or backward) predictions, never the blended values.
- **Saturation.** a, h, F, B and y saturate as shown. u, w, r and acc cannot overflow their widths.
- **Shape change between tiles.** Each bin carries its own length (``in_long``) and tag into the lane, and each
  bank keeps the length of the bin it holds. A lane can therefore drain a 128-chirp bin while it loads a
  256-chirp bin. The egress collector frames bins by ``out_last`` and follows the dealt order, so bins of the old
  shape leave ahead of the new ones with their own indices.

Lane structure and cycle budget
===============================

A lane has two complex MACs (``CMACS = 2`` in the lane package). Each CMAC is four 16x16 multipliers with
registered inputs and outputs, an adder stage for the partial products and an accumulator. The autocorrelation
keeps nine lag accumulators and a window of the last eight chirps, and issues a product only for a clean pair. A
serial divider gives one quotient bit per cycle. The forward and backward recurrences are interleaved on the CMACs.
A predicted chirp must reach the tap that uses it within 5 cycles, and the taps of each prediction are ordered so
that the newest sample is used last.

A bank is a single-port SRAM, so it reads or writes one chirp per cycle. The drain starts only once the bin's
outcome is known: at once after loading for PASS and for a FLAG by count or gap, and after the recursion for
REPAIR and for a FLAG at order 0. It then reads the chirps in order in the bank's idle cycles, each as soon as it is
final, so only a tail remains after the last blend. A beat holds two chirps, so a 128-chirp bin is 64 beats and
128 reads.

The budget below is for the worst repairable 128-chirp bin: 64 corrupted chirps in two gaps of 32, about 470
clean pairs.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - phase
     - work
     - cycles at 2 CMACs
   * - autocorrelation
     - at most 500 complex products
     - 250
   * - lag scaling
     - 9 reciprocals on the divider, overlapped with the autocorrelation, then 9 products
     - 30
   * - Levinson-Durbin
     - 56 complex products, 8 divisions of about 26 cycles, pipeline latency, and at most one clamp (a square and
       15 root steps, about 25 cycles, in place of the last update)
     - 300
   * - prediction and blend
     - 64 x 16 products and 64 blends, drain in idle bank cycles
     - 580
   * - drain tail
     - at most 128 reads
     - 128
   * - total
     -
     - about 1,290

With few corrupted chirps the autocorrelation grows and the prediction shrinks, so every repairable bin stays under
about 1,310 cycles. A PASS bin, or one flagged by count or gap, drains in about 130 cycles. One CMAC would need
about 2,140 cycles and three about 1,000. A 256-chirp bin takes about twice as long, and each lane then gets one bin
per tile, so the rate per sample is the same.

Throughput figures
------------------

The benches print two figures, and the goals on them are locked.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - definition
     - goal
   * - ``FIGURE bin128_cycles N``
     - longest time from a bin's last input chirp (``in_valid && in_ready && in_last``) to its last output beat
       (``out_valid && out_ready && out_last``), output always ready, 128-chirp bins, with the lane holding no
       other bin when the last chirp is taken
     - at most 1,536
   * - ``FIGURE tile_cycles N``
     - mean cycles per 1,024-sample tile from the fourth tile on, counted between the last beats of successive
       tiles at ``m_axis``, input always valid, output always ready
     - at most 3,072

3,072 cycles per tile is a third of a sample per cycle. The lane bench prints ``bin128_cycles`` in its run of worst
repairable bins. The top bench prints ``tile_cycles`` in its full-load workload and in a rate run made of worst
repairable bins.

Lane wake
---------

An idle lane has its root clock gate closed. The input registers sit outside the root gate, behind their own gate
enabled by ``in_valid`` at the pin, and ``in_ready`` comes from an ungated flop.

- The first chirp offered to an idle lane with ``in_ready`` high is taken at the edge where it is offered. The root
  gate opens for the next edge, which moves the chirp into the bank.
- ``in_ready`` is high whenever a bank is free to load and the lane is not in reset. Once a bin has started, it
  stays high until that bin's ``in_last`` is taken, so a bin is never stalled halfway.
- ``bist_start`` is a level, so a lane that wakes on it misses nothing.
- The root gate stays open while ``sts_busy`` or ``bist_done`` is high, so the MBIST engine sees ``bist_start`` fall
  after its run. The request itself is sampled by a free-running flop. An output register that still holds a beat
  counts as busy,
  so a lane never stops with a beat waiting under back-pressure.

MBIST
=====

Every SRAM is tested by a March C- engine with solid backgrounds over its 256 words (10 operations a word, 2,560
accesses per SRAM). An engine tests one SRAM at a time, with one idle cycle without access before and after each
change of ``A_BIST_EN``. The functional enables of a memory stay low in the cycle before and after its ``A_BIST_EN``
changes. Testing one memory at a time keeps the MBIST draw below full load.

A start written to BIST_CTRL drops ``s_axis_tready`` and halts the dealer within 3 cycles. The start is judged once
every path that can still carry a beat or a chirp has settled, so a beat taken before ``s_axis_tready`` fell counts
as being in the block. The start is accepted only if both tile buffers are empty (no tile partly or completely
filled and not yet dealt), no chirp is in the dealer or in the registers in front of the lanes, and every lane's
``sts_busy`` is low. Otherwise it is refused, and traffic resumes. Beats already on their way to the egress keep
leaving in either case.

An accepted run tests the five top SRAMs in turn (buffer 0 SRAM 0 and 1, buffer 1 SRAM 0 and 1, mask), then raises
``bist_start`` of lane 0 to 3 one lane at a time. Each lane tests its two banks in turn. The top lowers a lane's
``bist_start`` once it has seen ``bist_done``, and raises the next lane's once the previous ``bist_done`` has fallen.
A memory takes 2,563 cycles, so a complete run takes about 33,400 cycles and must end within 40,000 cycles of the
accepted start. The buffers and banks are empty afterwards, and traffic resumes.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 7.142 ns (140 MHz)
     - core, lanes and register file, set by the 256-word SRAMs
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - register port front end only, asynchronous to ``clk``
   * - shift
     - 40 ns (25 MHz)
     - both clock ports in scan shift, with ``scan_en`` and ``test_mode`` at 1

Timing is closed at ``slow_1p08V_125C`` with 5% OCV. Hold is also closed at ``fast_1p32V_m40C``, where the SRAMs use
their fast view, which the kit characterises at -55 C. The setup
uncertainty is 0.21 ns on ``clk`` and 0.6 ns on ``reg_clk``, and the hold uncertainty is 0.05 ns.

- SRAM clock-to-output is 5.15 to 5.45 ns at the slow corner. Every SRAM output goes into a flop next to the macro
  pins, with no logic before it but the buffer that the flow puts at the pin.
- A 16x16 multiply takes nearly a full period, so multiplier inputs and outputs are registered and the partial
  products are summed in the next stage.
- Every lane port is registered inside the lane, and every signal to or from a lane is registered at the top next
  to the lane pins. Each crossing of the spine is therefore one full cycle, shared evenly: half a period outside each
  lane port in the lane's constraints.
- Paths between ``clk`` and ``reg_clk`` and from asynchronous inputs are bounded by
  ``set_max_delay -ignore_clock_latency`` of at most 7.0 ns. The register port crossings are a level request and a
  level completion through two-flop synchronisers, and buses held stable while they are qualified.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and asserted asynchronously. Each must be held low
for at least 200 ns. The longest chain a reset must clear is a two-flop release followed by a two-flop handshake
synchroniser in the slower clock (4 x 20 ns = 80 ns), and 200 ns covers it with margin.

- ``rst_n`` is synchronised in ``clk`` (asynchronous assert, two-flop release) and resets the core and the lanes.
  The register file takes ``rst_n`` as data through two ``clk`` flops that no reset clears, and clears its
  registers synchronously in the cycles in which it holds accesses off, so the read-data register never samples a
  register under an asynchronous clear. The register front end sees ``rst_n`` only through two ``reg_clk`` flops,
  used as data, which keep ``reg_ack`` from rising while the core is in reset. The core half of the register
  handshake (request synchroniser, completion flop and read-data register) is never reset by ``rst_n``.
- ``reg_rst_n`` passes two flops as data in each clock, without asynchronous reset, and acts only as a synchronous
  clear: of the front end in ``reg_clk``, and of the core half of the handshake in ``clk``. The port gates
  ``reg_ack`` with ``reg_rst_n`` itself, so ``reg_ack`` is low while ``reg_rst_n`` is low. An asynchronous clear could
  tear a write that the core is performing, or let the hold registers load under a request that it performs.
- Each lane retimes the release once more at its own clock root. The top's synchronised ``rst_n`` still clears a
  lane asynchronously, and the lane's registers leave reset two ``clk`` edges after the top's, from two flops next
  to the lane's clock pin. Its reset tree is then timed inside the lane, and the lane's ``in_ready`` stays low until
  the release has passed, so no beat is handed to a lane in reset. The 200 ns minimum covers the two extra stages.
- In ``test_mode`` the synchronised core reset, and the lanes', follow their pins directly, so scan controls them.
- SRAM contents are not cleared by any reset. Buffers and banks are empty after ``rst_n`` because their pointers are.

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - Tiles, bins in the lanes, beats in the egress and any MBIST run are lost. Every register returns to its reset
       value, including counters, sticky bits, BIST_RESULT and the bin counter. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from the assertion until the synchronised release, and ``s_axis_tready`` rises
       within 5 cycles after ``rst_n`` rises. A register access in flight is performed exactly once, before or
       after the reset, and acknowledged once.
   * - ``reg_rst_n`` alone
     - The register front end returns to idle and ``reg_ack`` is low. Traffic and every register of the register
       map are unaffected. A request in flight is withdrawn, and the core has either performed it exactly as captured
       or never seen it.
   * - both
     - As ``rst_n``, and no access is pending afterwards.

The outcomes for a register access that meets a reset are listed in *Zittau-GRE ports and registers*, section
Concurrent requests.

Clock gating
============

At least 92% of the flops of the whole hierarchy are behind a clock gate.

- Each lane has one gate (``gre_clock_gate`` on ``sg13g2_slgcp_1``) at its clock root, enabled by ungated wake logic
  that sees ``in_valid``, ``bist_start`` and the lane's busy state. The input registers have their own gate, enabled
  by ``in_valid`` at the pin.
- Below the root gate and at the top, every register that holds its value is written with an enable, and synthesis
  infers the gates (``sg13g2_slgcp_1``).
- ``scan_en`` drives the test enable (SCE) of every gate, so all gates are open in shift.
- The flops left ungated are mainly the wake logic, ``in_ready``, the synchronisers and the reset flops.

Scan
====

Full scan. The flow inserts and stitches the chains. The RTL ties ``scan_out`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - chains
     - composition
   * - ``gre_lane``
     - 2 (``clk``)
     - the lane's flops split evenly, about 4,000 each
   * - ``gre_top``, chains 0 to 7
     - 8 (``clk``)
     - chain c is a top segment followed by chain c mod 2 of lane c/2 (integer division)
   * - ``gre_top``, chain 8
     - 1 (``reg_clk``)
     - the register front end

Chains never mix clocks, and no chain ends on the first stage of a synchroniser. The top's ``clk`` flops are split
evenly over its eight segments.

Floorplan
=========

The die is a 2:1 rectangle. The lanes sit two by two, and the spine between the rows holds the top logic and its
SRAMs. Ingress, ``clk`` and ``rst_n`` are on the west edge, egress on the east edge, and the register port and test
ports on the south edge. Standard cells of the top stay in the spine, and the margins and channels carry wires and
straps only.

Sizes
-----

The lane core holds its cells and its two SRAMs at the utilization U = 0.56::

    A_cells = N_ff * a_ff + (N_cells - N_ff) * a_other
    A_sram  = 2 * 416.64 um * 118.78 um = 98,979 um2
    A_lane  = (A_cells + A_sram) / U

The die follows from the lane with spine height S, north and south margins m_y, west and east margins m_x and the
channel c between the two lanes of a row::

    H_die = 2 H + S + 2 m_y
    W_die = 2 W + c + 2 m_x = 2 H_die
    so    W = 2 H + k,   with k = S + 2 m_y - m_x - c/2
    and   W * H = A_lane  gives  H = (sqrt(k^2 + 8 A_lane) - k) / 4

H is rounded down to a row of 3.78 um, since every row that a lane gains adds two to the die's height and four
to its width, and W = A_lane / H is rounded up to the site grid of 0.48 um. The die height is then 2H + S + 2 m_y,
its width twice that, and the west and east margins take what is left, (W_die - 2W - c) / 2, which must stay at
least 20 um.

Utilization is the area of the placed standard cells and SRAMs over the lane's core, after placement and its
repairs, and must be 56% within 2 points. Placement's repairs add about 2.1 points (run route-11), so the outline
is sized at U - 0.2 points = 55.8% of the synthesised cells and SRAMs. The figure after the clock tree, hold repair
and ECO is reported beside it; it is higher, and the plan sets it no limit. The outline also has a goal of at most
2,045,000 um2 for the lane and 10,270,000 um2 for the die.

The first estimate took N_cells = 18,000 with N_ff = 3,500 scan flops of a_ff = 64 um2 and a_other = 10.1 um2, so
A_cells = 370,000 um2 and A_lane = 837,500 um2. With 40 um margins all round, a 340 um spine and a 30 um channel it
gave a lane of 1,492.32 x 563.22 um (3,109 sites by 149 rows, 55.8% full) and a die of about 3,094.6 x 1,546.4 um.
Run route-12 repeated the derivation on the synthesised netlist, with the vertical figures on the row grid and the
channel on the site grid, and the top's die and pins have followed that outline since. The floorplan script keeps it
(4,617 sites by 244 rows) and stops when the synthesised cells and SRAMs fill it more than a point off 56%, since
placement and the spares add about one more (56.45% at the floorplan in run route-22):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - after synthesis
   * - spine S
     - 90 rows, 340.2 um
     -
   * - margin m_y
     - 10 rows, 37.8 um
     -
   * - margin m_x (in k)
     - 40 um
     - 29.28 um west, 29.52 um east (run route-12)
   * - channel c
     - 62 sites, 29.76 um
     -
   * - lane W x H
     - 1,492.32 x 563.22 um (estimate)
     - 2,216.16 x 922.32 um, 2,044,009 um2 (run route-12)
   * - lane utilization
     - 56%, within 2 points
     - 55.80% at floorplan, 57.8% placed, 65.2% final (run route-12)
   * - die W_die x H_die
     - about 3,094.6 x 1,546.4 um (estimate)
     - 4,520.88 x 2,260.44 um, 10,219,178 um2 (run route-12)

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - instance
     - orientation
     - place
   * - ``u_lane0``
     - R0
     - north-west, at (m_x, m_y + H + S)
   * - ``u_lane1``
     - MY
     - north-east, at (m_x + W + c, m_y + H + S)
   * - ``u_lane2``
     - MX
     - south-west, at (m_x, m_y)
   * - ``u_lane3``
     - R180
     - south-east, at (m_x + W + c, m_y)

- **Lane.** In the lane's own frame the two SRAMs stand side by side against the north (outer) edge, centred, in R0,
  with 9.6 um between them. Their pins face south into the lane. The CMACs and the sample window sit under the SRAM
  pin edge, the control in the middle, and the ports on the south edge (spine edge), grouped at the east end on
  Metal4. With the orientations above, every lane's SRAMs face the die edge and every lane's ports meet at the
  centre of the spine.
- **Spine.** The spine SRAMs stand in two rows, 2 rows (7.56 um) inside the lane edges, which leaves a channel of
  about 87 um between them for the SRAM pins, their capture flops and the east-west buses. The north row is placed
  in R0 and the south row in MX, so every spine SRAM faces its pins to the spine's centre line. The mask SRAM takes
  the west end of the south row at x = m_x. Buffer 0 follows 9.6 um east of it (word 0 to 255 north, 256 to 511
  south), and buffer 1 is its mirror image about the die's centre line.
- **Spine centre.** No macro lies within 450 um of the die's centre line. With the mask and buffer 0 in one row from
  the west margin, buffer 0 ends at about m_x + 1,031 um, so the free span is about 950 um at the estimate and a
  span of 1,000 um cannot be kept. The dealer, the lane interfaces, the egress collector and the register file sit
  there, where the lane ports meet. The ingress write path to buffer 1 and the egress path to the east edge pass
  register stages on the way.
- **Pins.** Ingress and egress pins are on Metal3 within the spine's height. The register port (81 signals with
  ``reg_clk`` and ``reg_rst_n``) sits on the south edge at the mouth of the channel between ``u_lane2`` and
  ``u_lane3``, one track each on Metal2 and Metal4 (124 tracks in 30 um). The test ports sit at the west end of the
  south edge and are routed up the west margin.

The floorplan check in CI holds the placed design to these rules: lane utilization, die ratio within 2% of 2:1,
channel width at most 30 um, the keep-out at the spine centre, SRAM orientation and place, pin sides, supply pin
layers, signal layers up to Metal5 and the scan chains.

Power grid
==========

The chip's TopMetal2 straps meet the block at five places per rail on the north edge and five on the south edge.
The top continues each of them north to south over the whole die, and everything below hangs from those ten straps.

- **Top.** Ten TopMetal2 straps of 80 um, five for each rail, with a 10 um supply pin (tap) at each end. TopMetal2
  wider than 30 um needs slits, so each strap is three fingers of 23 um with 5.5 um between them, joined by 10 um
  bars at both ends and every 100 um between. Each strap covers the lanes' TopMetal1 pins of its column under one
  finger, joined to them by a column of TopVia2 cuts along the pin's whole length. Below them, Metal1 rails in the
  spine, the margins and the channel, TopMetal1 stripes of 2.2 um in pairs every 75.6 um where the lanes leave
  room, one wider pair up the channel, and Metal5 stripes of 2 um over every fourth rail of each net, which carry
  the spine's current east and west to the stripes that a strap covers. The spine's centre lies under the
  channel's VDD strap, about 600 um from the VSS straps on either side, so between those two straps VSS has a
  second Metal5 stripe in every 30.24 um. Metal5 stripes over each spine SRAM join its Metal4 supply pins to
  TopMetal1. Top signals stay on Metal5 and below.
- **Lane.** Metal1 rails, joined by stacked vias to TopMetal1 stripes of 2.2 um every 37.8 um (VSS and VDD in turn),
  and Metal5 stripes of 2 um over every fourth rail of each net (one of each net every 30.24 um), which spread the
  current east and west. A Metal5 stripe lies over a rail of its own net, where that rail's via stacks already join it to TopMetal1,
  and no stack of the other net crosses it. Metal5 stripes over the SRAMs join their Metal4 supply pins to
  TopMetal1. Lane signals stay on Metal5 and below.
- **Lane pins.** Only five TopMetal1 stripes are supply pins: VDD at about 17% and 60% of the lane's width and
  10 um from its inner (east) edge, VSS at about 27% and 75%. The lanes of a row are mirrored, so the two inner VDD
  pins lie 49.76 um apart across the channel and one strap covers both. Every other strap covers one pin column of
  the west or east lanes. With five straps a rail and mirrored lanes, one rail must have an odd strap that covers no
  lane pin: the fifth VSS strap runs along the west edge and feeds the spine's west end and the mask store.
- **Why Metal5.** A strap feeds a lane only along its pin columns, up to about 600 um from the farthest cell. The
  rails alone spread current at about 2.3 ohm per square per rail, and the lane's full load (89 mW, 74 mA, run
  route-11's power script) then drops about 1.3% over that distance. The Metal5 stripes add 1.56 ohm per square in
  parallel, which brings the estimate to about 0.5%.
- **Built by hand.** pdngen joins a layer only to one that crosses it, so the Metal5 stripes along the rails and the
  TopMetal2 straps over TopMetal1 pins of the same direction are drawn by the grid scripts, with their vias, after
  pdngen has built the rest. ``check_power_grid`` then finds every shape of both nets connected.

The limit is a static drop of 2% per rail at 1.25 times full-load power. Drop is linear in current, so this is 1.6%
at the full-load power of the workload run. We split it 1.0% for the top (taps to lane pins and top cells) and 0.6%
inside a lane (lane pins to lane cells), and each level's IR check applies its share at the workload's power. The
top's analysis takes each lane as a load at its pins, so all current reaches the lanes and the spine through the
top's own TopMetal2 straps, and the lane's analysis feeds the lane at those pins only.

Power targets
=============

Full load is all four lanes busy with a quarter of the chirps corrupted. Power is measured on the final netlist with
extracted parasitics and the activity of a bench run, at 7.142 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - run
     - stimulus
     - target
   * - ``workload``
     - 8x128 tiles, input always valid, output always ready, 32 of the 128 chirps of every bin corrupted in
       repairable gaps
     - full load (reference)
   * - ``idle``
     - clocks running, no traffic, after reset and register setup
     - standard-cell power at most 15% of full load
   * - ``one_lane``
     - 4x256 tiles with one bin to repair and three clean bins each, every tile sent once the previous one has
       left, so one lane is busy for most of the run
     - at most 40% of full load
   * - ``mbist``
     - one complete MBIST run
     - below full load

The IR analysis uses the workload's power. The SRAMs' share comes from the scalar power tables of their Liberty
views, so every power figure is an estimate to that extent.

Three figures of full-load power stood side by side after run route-11, and they differ for known reasons:

- Sign-off's top power counts the top's own cells from the top's workload and each lane at the power of the
  lane's own bench run. The lane's run was its random mix of bins (54.8 mW), which draws more than a lane in the
  full-load workload, so the top read 241.3 mW. The lane's power workload is now its load run, the top's workload
  bin for bin, so sign-off counts each lane at full load and the lane's IR check runs at that power.
- The own power script mapped RTL activity onto the netlist and left unannotated pins at the default activity. It
  read 378 mW, and a first gate-level run with 47.5% of the pins annotated still read 356 mW.
- The gate-level power run of the hand-off (``make power-gates``) simulates the top bench on the final netlists of
  both levels and annotates 99.5% of the pins. On route-11's databases it read 216.0 mW at full load: 21.8 mW in the
  top's own cells and 48.3 to 49.0 mW in each lane (run handoff-1). Its top cells agree with sign-off's within
  0.2 mW. This run is the reference for the ratios and for the IR maps.

Size
====

The estimate is 18,000 cells per lane and 12,000 for the top, about 84,000 placed cells with 13 SRAMs. The CMAC
count moves the lane size most. Two is planned, and 1 to 3 is accepted, with the bin time roughly inverse to the
count.

The first synthesis (run place-1, Yosys with the area script of the flow, cells without ABC's buffers) gave these
lane sizes. The worst repairable bin time is from the lane bench's worst-case run, then and in brackets on the
present RTL, whose datapath pipeline added 54 cycles at every count. CI runs the lane bench at 1 and 3 as well as at
2.

.. list-table::
   :header-rows: 1

   * - CMACS
     - cells
     - flops
     - worst bin (cycles)
   * - 1
     - 43,573
     - 5,176
     - 2,262 (2,316 on the present RTL)
   * - 2
     - 53,504
     - 5,601
     - 1,437 (1,491)
   * - 3
     - 63,279
     - 5,876
     - 1,360 (1,414)

We keep ``CMACS`` = 2. One CMAC comes nearest the 18,000-cell estimate but misses the 1,536-cycle goal, which is
the specification's limit. No value comes near the estimate: each CMAC is about 10,000 cells, and the rest of the
lane about 33,000, most of it in the autocorrelation, Levinson-Durbin and scaling units. The lane is therefore about
three times the estimate. Its planned size is corrected to about 60,000 cells, and the locked ceiling is twice that,
120,000. The outline and die grow with it. The top synthesised to 7,897 cells.

Verification
============

The bit-exact Python model writes the vectors, and the benches compare every output beat, flag and count with it.
Each reset test holds the reset for exactly the minimum length, and offers a register access or a beat in the first
cycle after the reset ends. Every lane run also judges each edge of ``in_ready`` against *Zittau-GRE ports and
registers*, section Lane protocol, from the first edge after a reset at which ``in_ready`` is high and outside MBIST;
CI builds the lane bench on two copies of the RTL whose ``in_ready`` rises or falls one edge late, and its
``corners`` run must fail on both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - checks
   * - ``gre_lane_tb +test=corners``
     - the lane cases for outcome, lag limit, error power, clamp, gap edges, saturation and order limit against the
       model, with flags on every beat
   * - ``gre_lane_tb +test=backpressure``, ``+test=random``
     - the same and random bins with gaps in the input and random ``out_ready``
   * - ``gre_lane_tb +test=idle``
     - bins into an idle lane at many alignments, the last beat held under back-pressure
   * - ``gre_lane_tb +test=worst``
     - worst repairable bins, printing ``FIGURE bin128_cycles``
   * - ``gre_lane_tb +test=load``
     - the first 40 bins of the top's workload case, input always valid and output always ready; the lane's power
       workload
   * - ``gre_lane_tb +test=reset``, ``+test=reset_length``
     - short resets in random traffic, then seven resets of exactly 200 ns at random points of the cycle, from
       traffic and from MBIST, with ``test_mode`` alternating; the next bin's first chirp is taken in the first
       cycle of ``in_ready``. Both runs start from random register contents. Every lane run checks that outputs
       fall with ``rst_n`` before any clock edge, stay low in reset and rise only after the lane's release (the
       third edge, the first in ``test_mode``). The first reset of a run from random contents is judged from the
       third edge, because a synchroniser that starts low gives the simulator no falling reset
   * - ``gre_lane_tb +test=bist``
     - MBIST from idle, ``bist_done`` held and released, a request withdrawn mid-run, traffic afterwards
   * - ``gre_top_tb +test=workload``, ``+test=rate``
     - the workload and rate cases against the model, printing ``FIGURE tile_cycles``, activity for power
   * - ``gre_top_tb +test=idle``, ``+test=one_lane``
     - activity for the power targets
   * - ``gre_top_tb +test=shapes``, ``+test=stress``
     - shape, frame-size and order changes between tiles, ``tuser`` on every bin, framing errors, back-pressure;
       ``stress`` also fills each lane's input FIFO in the cycle before the lane takes a bin
   * - ``gre_top_tb +test=registers``
     - reset values, unlisted addresses, read-back, counter clears and W1C against traffic
   * - ``gre_top_tb +test=mbist``
     - MBIST from idle, refusals with a partial tile and busy lanes, starts in every cycle around the first and the
       512th beat
   * - ``gre_top_tb +test=resets``
     - each reset alone and both together in mid-traffic, with an access in flight, and the reset bypass in
       ``test_mode`` (``s_axis_tready`` rises two cycles sooner). Each reset again with a beat waiting on
       ``m_axis`` and on ``s_axis``: ``rst_n`` withdraws the egress beat and a sink made ready in the reset sees
       none, ``reg_rst_n`` alone leaves it on offer unchanged, the ingress beat kept on offer becomes the first beat
       of a tile, ``s_axis_tready`` rises within 5 cycles and a register access starts in the first ``reg_clk``
       cycle after the reset
   * - ``gre_top_tb +test=reset_sweep``
     - each reset alone at its minimum length in every core cycle of a register write and read
   * - ``gre_top_tb +test=order_change``
     - ORDER written with bins in the lanes and in the dealer, from 8 to 3, 3 to 0, 0 to 8, 8 to 0, 0 to 1, 1 to 0,
       0 to 3, 3 to 8 and 8 to 15: a bin that has begun to leave keeps the old value, every bin of a tile whose
       first beat follows ``reg_ack`` takes the new one, every other bin one of the two throughout, and no lane
       returns to the old value

Clock network
-------------

Release 1.0.1 left the clock tree to the tool's tree builder. Every one of the lane's 2,701 clock buffers was a
``sg13g2_buf_16``, 205 of them delay buffers that balanced branches against each other, and the clock network drew
25.1 of the lane's 51.8 mW (25.4 mW with its dummy loads and gates' buffers counted as clock network). Insertion was 3.45 to 4.05 ns in a lane and up to 6.8 ns from the top's pin. From
release 1.1 each level's network is built by flow/clock_network.tcl as drawn below. Cells, loads and slews are the
Liberty's; delays are at the slow corner with the 5% derates and placement parasitics (Metal4 RC on clock wires).

Lane
~~~~

The ``clk`` pin lies at the east end of the spine (south) edge, at x = 2,196 um, beside the other ports. The root
gate (``u_root_gate``) is placed by the placer about 450 um west of it, next to the wake logic. The network has
three parts:

- **Free side.** The pin's net splits ahead of the root gate into the root gate, the free-running registers (the
  wake logic, ``in_ready``, the reset synchroniser, eight flops) and the input gate with its 46 input registers.
  Each of the two free branches starts with delay cells beside the pin, ``sg13g2_dlygate4sd3_1`` while the lag is
  over 0.6 ns and ``sg13g2_dlygate4sd1_1`` after that, until its registers' mean arrival is within 0.1 ns of the gated
  registers' mean. Each branch has its own leaf buffers ahead of the registers, so this takes one to three cells a
  branch (three in all at the tree stage). A wake flop never sits behind the root gate, so
  ``bist_start`` and ``in_valid`` reach it while the lane is idle.
- **Trunk.** The root gate drives one buffer beside it, the top of a trunk built by medians over the 185 trunk loads
  (the clock pins of 164 gates and of 21 stand-ins, below). The trunk has three levels: the top, five buffers (a
  group wider than 1,000 um in half-perimeter is split), and 24 buffers that each drive at most eight loads.
- **Branches.** Every gate below the root gate moves to the centre of its registers and gets a branch of exactly
  three levels: one buffer beside the gate, at most eight below it, and leaves with at most eight registers each
  (up to 512 registers; the largest branch has 368). A leaf group wider than 250 um is split where the branch keeps
  its depth. A level that has a single buffer feeding a single buffer takes a ``sg13g2_dlygate4sd1_1`` instead, so
  a branch of three registers is as deep in time as one of 300. The 1,296 registers without a gate of their own sit
  in 21 groups of at most 64 by location, each behind a buffer that stands in for a gate and then the same three
  levels. The input gate's branch is built the same way.

Every register below the root gate is therefore seven cells from the root gate: three trunk buffers, a gate or its
stand-in, and three branch levels.

Cells
~~~~~

Each buffer is the smallest of ``buf_1``, ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` whose load stays within 30,
60, 120, 240 and 480 fF. Those loads give about 0.2 ns of output slew at the slow corner (0.13 ns at typical). The
load is the input pins plus the half-perimeter of the net's pins at 0.17 fF/um, widened by 10% for each pin past
three. Leaves take 80% of those loads, since a routed leaf is longer than its estimate; a far register on a leaf read
0.226 ns of slew at the slow corner before the wide leaf groups were split, against sign-off's 150 ps at typical (about
0.23 ns at slow). Buffers above the leaves take 60%, as there are few of them and their edges set the insertion.
``sg13g2_slgcp_1`` holds 150 ps at typical only up to about 27 fF, so every gate drives exactly one buffer beside
it. The root gate's is the trunk's top (17 fF), every other gate's is the first branch level (2 to 17 fF).

With the cells' fanout limit of eight, the lane's 7,993 register and SRAM clock pins need at least 1,000 leaves and
1,144 buffers in all. The network has 1,436 buffers and 210 delay cells at the clock-tree stage. The surplus comes
from rounding each of the 186 branches to whole leaves, the one-buffer first level of each branch, and the delay
cells that stand in for levels of small branches (205 ``dlygate4sd1_1``) and pad the free side (three
``dlygate4sd3_1`` and two ``dlygate4sd1_1``; tree report of run route-19).

Insertion budget
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - segment (lane alone, slow corner)
     - budget (ns)
     - at the tree stage (ns)
   * - pin net, with the sign-off's ``buf_4`` driver
     - 0.20
     - 0.16
   * - root gate
     - 0.30
     - 0.28
   * - trunk, three levels
     - 0.85
     - 0.70 to 0.83
   * - gate or stand-in
     - 0.30
     - 0.20 to 0.26
   * - branch, three levels
     - 0.85
     - 0.55 to 0.80
   * - total, against 2.5
     - 2.50
     - 1.88 to 2.30

The free side arrives within 0.1 ns of the gated mean (2.13 ns at the tree stage). At the fast corner the lane's
registers see 0.77 to 1.02 ns.

Top
~~~

The top's ``clk`` pin stays where release 1.0.1 put it, on the west edge at the spine centre. The lanes' clock pins
sit within about 150 um of the die's centre line, where each lane's ports face the spine. The network has four
parts:

- **Spine trunk.** Four repeaters at equal steps carry the clock 2,348 um from the pin to the split, the centre of
  the four lane clock pins. Each is sized by the rule above.
- **Lanes.** Each lane's clock pin gets a buffer of its own next to it, fed from the split and sized by the rule for
  upper levels from the pin's Liberty load. The lanes' pins are reached about 1.35 ns after the top's pin.
- **Own tree.** The top's 113 gates and 2 groups of free-running registers and SRAM clock pins are built as in the
  lane (three branch levels, a trunk by medians) and hang from one buffer at the split. A shared delay of
  ``dlygate4sd3_1`` and ``dlygate4sd1_1`` cells heads it, added until the top's own registers' mean arrival is within
  0.1 ns of the lane pins' mean arrival plus the lane view's clock tree path (the mean of its minimum and maximum).
  The top's registers that face a lane are then clocked with the lane's port registers on average. The spread of
  both sides is left to the top's hold repair, which is far smaller than 386 ``buf_16`` on the top's leaves.
- **Register clock.** ``reg_clk`` drives its two gates and one group through a tree of its own, built the same way.

From the top's pin, a lane's registers see about 1.35 + 2.3 ns, within the 4.5 ns that the clock-tree script
allows. The port budgets of both levels count from the mean arrival at their port registers, as before, so a
shorter tree moves the port timing of the block as a whole (*Integration notes*, section Clocks). The lane views
change with the tree: the mean arrival at the port registers falls by about 1.5 ns, so the release notes list the
Liberty as a changed view and the integration notes give the new arrival at each corner.

Power
~~~~~

The clock network's power is estimated at the clock-tree stage by ``make cts-power-gre_lane`` (typical Liberty,
placement parasitics, the workload's activity for one lane mapped by register name, gates' outputs at the clock rate
times their enable's duty). It read 25.4 mW for release 1.0.1's network, as sign-off did, and 6.6 mW for this one.
At the lane's sign-off figure of 51.8 mW that gives about 33 mW, against the goal of 40 mW. The top's own network
reads 2.3 mW against 15.7 mW, so the top should come to about 4 x 33 + 9 = 141 mW, against 175 mW. Every figure
of this section is an estimate until the routed levels are signed off.

Clock tree, routing and ECO
---------------------------

Each level goes through the same stages under make, one database each: clock tree (6_cts), global route
(7_global_route), detailed route (7_route), two ECO rounds (8_eco, 8_eco2) and the final files.

- The clock network is built at the clock tree stage as drawn above.
- Useful skew. Each ECO round first gives a register whose setup slack on the extracted parasitics is under 0.05 ns
  a ``dlygate4sd1_1`` of its own ahead of its clock pin (about 0.25 ns, at most two registers to a cell), where the
  paths that it launches have 0.3 ns to spare and it faces no port. Without it, route-15's lane ended 0.10 ns short of
  setup on paths launched late and captured early by the spread of the branches (2.04 against 1.83 ns), which the
  rounds' sizing did not mend; a third round with it on route-15's databases put eight cells ahead of 11 registers
  and read +0.052 ns once extracted. The same step at the tree stage changed nothing at global route. Two registers
  share a cell only where their clock pins lie within 60 um, and a cell that legalization puts more than 45 um from
  one of its registers (the rows round it are full) gets a ``buf_2`` beside it that drives them: at the top's spine,
  route-18's cells landed 50 to 94 um from their registers and gave 171 ps of clock slew at typical, over sign-off's
  150 ps.
- Reset nets are buffered at placement, ahead of the general repair. Left to it, the top's core reset (1,578 reset
  pins) became eight levels of ``buf_1`` with seven loads each, 3.3 ns at the slow corner, and its recovery checks
  failed. A net that drives more than 64 reset pins now gets a tree by location instead: ``buf_4`` cells for groups
  of at most eight pins within 60 um, then ``buf_8`` cells for groups of eight of those within three times the span,
  up to the driver (four levels at the top; flow/reset_tree.tcl). The lane's resets are left to the general repair,
  where their recovery checks pass.
- Setup repair after the tree can string small buffers in series on one path. Such chains are removed and repaired
  again by sizing. Once a global route exists, removing buffers crashes the router, so later stages only count them.
- Every SRAM output drives its own ``buf_4`` at the pin, because the SRAM views give delays for loads up to 64 fF
  only.
- The global route stage repairs slew and load with 10% margins, then setup and hold on the global route's
  parasitics, and routes again. Antenna diodes go in before the detailed route.
- The ECO stage works in rounds, one database each (8_eco, then 8_eco2, at both levels). A round extracts the database
  before it in a session of its own, reads the SPEF with its capacitance scaled by 1.12 at the slow and 0.88 at the
  fast corner (as sign-off does), ahead of the constraints, whose port budgets follow the extracted clock tree, and
  once more after them. On those parasitics alone it mends the slew and load misses pin by pin (a larger driver, or
  a buffer beside a driver that has no larger size, or a buffer at a slow input pin); then it repairs setup by
  sizing and hold by delay cells, and puts delay cells at the pin of any hold endpoint that the hold repair leaves
  while setup there keeps 0.3 ns. It moves only new and resized cells and routes the changed nets again, with the
  nets that the previous route left in violation, followed by up to five antenna rounds. repair_timing takes the
  Liberty wire load models for every net that it touches (EST-0027), so a round's own figures are optimistic on
  long nets; the next round's extraction shows what it left (runs/route-10-11.rst).
- At the top, TopMetal1 is given to the global router as a ceiling without capacity, so that Metal5 counts over the
  spine SRAMs, and no signal is routed above Metal5. The lane abstract blocks each layer over the lane, with a notch
  at each signal pin. The top's detailed route stops at 48 passes, and its ECO stage routes again every net that
  the route's violation report names (runs/route-6-7.rst).
- Over an SRAM, Metal4 holds its supply pins and Metal5 the macro grid's straps, one of them on the pin edge, so a
  net on Metal5 over the SRAM cannot leave it there. At the top, Metal4 and Metal5 are obstructed over an 8 um band
  along each SRAM's pin edge before the global route, and the top keeps a Metal3 reserve of 0.10; the detailed
  route then ends clean (runs/route-7-9.rst).
- After each antenna repair the ECO stage routes globally again, allowing the overflow, because antenna repair
  marks the guides that it makes as congested and the detailed router refuses them.
- Any net that carries the name of an instance is renamed, in the same way in every session that opens a routed
  database: Verilog does not allow it, and a SPEF node of such a net reads as a pin of the instance, so that its
  parasitics are lost (route-9's ECO read 403 nets so).

Tapeout base
------------

From release 1.2 both levels carry spare cells and decoupling capacitance in their base layers, so that a late fix
needs new metal masks only. The outline, the pins and the function stay as released.

Spare groups
~~~~~~~~~~~~

A spare group holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one each of ``mux2_2``, ``a21oi_1``,
``o21ai_1`` and ``buf_4``, and two ``sdfrbpq_1``. Its 22 logic inputs and flop data pins are tied low by three
``tielo`` cells with at most eight pins each, and the two flops' ``RESET_B`` by one ``tiehi``. Logic outputs are
left open. The 16 cells stand in three stacked rows about 35 um wide, with the placement padding between them, and
take 266.7 um2.

flow/spares.tcl creates the groups at the global placement stage, ahead of the placer, and fixes them (FIRM). Every
instance is named ``spare_gNNN_<cell>_<k>`` and its tie nets ``spare_gNNN_lo_<k>`` and ``spare_gNNN_hi``. Logic and
tie cells and the tie nets are dont_touch, so no repair, resizing or ECO round changes them. The flops stay free,
because the clock network and the scan stitcher connect them:

- **Clock.** A spare flop is an ordinary sink. In a lane its clock pin joins the root gate's output, so it sits
  behind the root gate in one of the groups that stand in for a gate, at the same depth as every other register;
  at the top it joins ``clk`` in the own tree. No spare sits behind a functional clock gate, whose enable belongs to
  other registers.
- **Scan.** The flops are stitched into the chains by location with every other scan flop. A tied data pin makes a
  spare a first stage to the stitcher, so no chain ends on one. A metal-only change therefore rewires only D and Q.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - level
     - grid
     - reach (largest distance from a row point to the nearest spare of each kind)
   * - ``gre_lane``
     - 48 groups on 12 columns and 4 lines over the core (184.7 x 230.6 um); a point under the SRAMs moves below them
     - at most 160 um (about 150 um at the groups' centres)
   * - ``gre_top``
     - two lines 85 um inside the spine's edges, 9 columns on the 1,000 um spine centre and 195 um apart elsewhere;
       where an SRAM covers a line the group moves to the middle band between the SRAM rows
     - at most 110 um in the spine centre, where the dealer and the lane ports are, and 200 um elsewhere in the spine

``make spares-gre_lane`` and ``make spares-gre_top`` (scripts/spare_cells.py) list the groups, check their content,
ties, clock, scan and dont_touch, and measure the reach of each kind on a 2 um grid over the rows. The top's figure
outside the centre is set by the short row ends at the die's west edge and in the lanes' channel. ``make spares-fault``
removes one lane group and must fail.

Lane area
~~~~~~~~~

The plan holds the lane to 56% within 2 points at placement, and release 1.1 placed it at 57.9%, so 48 groups
(0.63 points) did not fit without recovering area first. The floorplan stage gives every tied pin a tie cell of its
own (``repair_tie_fanout``), which came to 7,507 cells and 54,500 um2 in the lane, 2.7 points of its core. Once the
cells are placed and the scan inputs stitched, up to eight loads within 20 um now share one tie cell and the rest
go: 4,968 cells and 36,100 um2, 1.76 points. The floorplan sizes the outline before that, so the outline is
unchanged.

The placement repair itself (2.1 points) stays. It is the timing-driven placer's buffering of 1,193 nets over the
fanout limit of eight (4,944 buffers, where the limit needs about 3,650). A placer that did not keep its repairs left
the same buffering to placement repair (4,808 buffers) and 1,619 setup endpoints to repair_timing, and was dropped.

Decap
~~~~~

Decap goes in once, at the detailed route stage ahead of the first detailed route (flow/decap.tcl), where the Metal1
beside it is still free. After the route plain fill takes the rest, as before. Each gap between placed cells keeps a
reserve of free sites on its west side and one free site beside the next cell, and the rest is filled with
``sg13g2_decap_8`` and then ``sg13g2_decap_4``. In a lane the reserve is 10 sites, which takes what later stages
add there: antenna diodes (3 sites), the ECO rounds' ``dlygate4sd1_1`` useful-skew and hold cells (8 sites) and
small buffers, each with the padding of one site each side. At the top the ECO rounds also resize flops and port
buffers in place, and with 10 sites route-20's first round could not legalize a grown buffer at the east edge; the
top keeps 40 sites, the largest cell that a round makes with its padding (``sdfrbpq_2``, 38 sites), so its decap
goes only into the spine's wide gaps. An ECO round that still lands a cell on decap
removes the decap cells under it, by name, before legalization. No decap goes in after the first detailed route.

Each cell's capacitance is its transistors' gate area times the kit's oxide capacitance (``toxo`` of the
low-voltage models at typical, 2.24 nm n-channel and 1.97 nm p-channel): 24.0 fF for ``decap_4`` and 48.0 fF for
``decap_8``. ``make decap-report-gre_lane`` and ``make decap-report-gre_top`` give each level's count, area,
capacitance and leakage at the final database, and the lane's against the charge of one full-load cycle,
33 mW / 1.2 V / 140 MHz = 0.20 nC.

Tile-buffer select
~~~~~~~~~~~~~~~~~~

In release 1.1 the placer left ``u_dealer.select_tag[9]`` with the dealer at x = 925 um and its loads near
x = 1,832 um, and its ``sdfrbpq_1`` drove the whole wire (0.219 pF and 1.13 ns of slew after routing). The second ECO
round answered the resulting 0.44 ns setup miss with 127 useful-skew cells. A register copy in the RTL would be merged
again by synthesis, and its loads sit together, so the fix must be physical.

The first attempt moved the registers that ``PLACE_BY_LOADS`` names (``u_dealer.select_tag*``) to the centre of
their functional loads after global placement, ahead of the scan stitcher, so that the long wire became the data
input's. It failed: a moved register lay 500 to 960 um from its gate's other registers, the branch's leaf clocked it
1.0 ns late, and the top's first route read -1.544 ns from ``select_tag[9]`` (run route-20). The mechanism stays in
flow/global_place.tcl, unused.

The cause is wider than the first hop. On route-20's first route the select's loads lay in the four ports from
x = 1,787 to 3,456 um, and timing-driven global placement had given the net a tree of ``buf_1`` and ``buf_2`` on
wires up to 1,300 um long: the register's ``sdfrbpq_1`` took 1.28 ns to Q at 1.37 ns of slew, and the last buffer of
the tree switched 3.1 ns after Q. The global route's estimates read the path as met, so its repairs left it.

The second attempt keeps the register where the placer puts it, so that it keeps its clock, and drives the wire
strongly. Ahead of the first global route (flow/global_route.tcl), each register that ``BUFFER_FAR_LOADS`` names
(the top: ``u_dealer.select_tag*``) whose output net spans over 300 um gets a ``buf_8`` beside it that drives the
net, and each buffer of its fanout tree that drives a net over 300 um long becomes a ``buf_8``. The global route's
repairs then see them. On route-20's tree database all eight select registers were buffered and three tree buffers
resized; after the first detailed route the worst path through ``select_tag[9]`` read +0.576 ns, where route-20
read -0.500 ns at the same point (trial sel-2 in run route-21's records).
In route-21 itself the first hop was fixed (0.375 ns from the clock pin to Q), but the first route still read
-0.458 ns through ``select_tag[9]``: the global route's repairs put an inverter behind the new buffer, so the
``buf_1`` of the tree below it kept their size, and ``u_dealer.select_valid``, which the pattern does not name, read
-0.466 ns. The top's rounds put in 55 useful-skew cells, against 144 in route-19. A third attempt would size the
whole tree below the buffer, inverters included, and name ``select_valid``.

Useful skew, spare status and port loads in the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five rules were added to the ECO rounds after route-20, the last two during run route-21:

- A useful-skew cell whose registers' clock would then arrive later than the level's insertion limit less a margin
  (2.45 ns in a lane, 4.40 ns at the top, at the slow corner, against the specification's 2.5 ns and 4.5 ns) becomes
  a ``buf_1`` and then a ``buf_2``, which delay less, and is taken out if the clock is still late. Route-20's lane
  stacked a third round's ``dlygate4sd1_1`` behind a second round's, and its clock-tree script read 2.695 ns at
  ``u_forward.record_weight``. On route-20's second-round lane the rule made four of six new cells ``buf_1`` and took
  two out; sizing then read -0.002 ns on estimates. Buffering on the routed database is not an option: repair_timing
  stopped on the global routes there (RSZ-0074).
- Each round gives every spare cell FIRM status again before it saves, since antenna repair left one top spare flop
  PLACED in route-20.
- The top's last round (8_hold) resizes a driver only where its load passes 95% of its own cell's Liberty limit, read
  from the corners' Liberty files. A flat 285 fF rule resized 171 drivers on route-20's fourth round, most of them
  buffers whose limits are 1.2 to 4.8 pF; the new rule took 13 output-port ``buf_1`` (296 to 301 fF against 300 fF)
  on the same database.
- On each failing path after sizing, a driver that has no larger drive in the kit and whose output slews over
  0.3 ns keeps only its loads within 0.2 ns of the path's slack, and the others move behind a ``buf_2``; sizing then
  runs again. Route-21's lane otherwise ended its fourth round at -0.034 ns on estimates; with the rule its second
  round moved loads off an ``o21ai_1``, a ``nand3_1``, an ``xnor2_1`` and an ``a22oi_1``, and the third began at
  +0.062 ns.
- A clock delay cell whose sinks are all spare flops, any of them past the insertion limit less the margin, becomes
  a ``buf_1``, or goes. The spare flops' own ungated groups start with the network's pad delay, and route-21's lane
  clocked them at up to 2.541 ns; with the rule at 2.430 ns.

Metal-only ECO
~~~~~~~~~~~~~~

A late fix that spares can carry is made on the released database by ``make eco-metal-LEVEL``
(flow/eco_metal.tcl), with a change list in eco/ that names new gates by kind and the nets that they cut into. Make
first copies the level's final database, its SPEF and its synthesized netlist into build/eco_metal/LEVEL. For each
gate the stage takes the nearest free spare of that kind (every input still on its group's tie net, the output
open), measured from the centre of the net's pins. It moves the spare's inputs off the tie nets, connects it, and
routes only the touched nets again, by an incremental global route and the detailed router, with every cell, decap
and fill cell in place. It then writes the final views and the GDS as the final stage does. It stops when a net does
not exist, no free spare of a kind is left, the route ends with violations, or a net breaks the antenna rule, since
a diode would be a new cell.

The ECO copy is signed off under its own configuration (signoff/gre_lane_eco.toml, name ``gre_lane-eco``). It
includes the lane's locked limits, repeats the lane's implementation settings, names the ECO copy's files, and its
``[frozen]`` section keeps ``base_layers``, ``pins`` and ``outline`` against the copy that make takes before the
stage. The lane's own configuration has no ``[frozen]`` section, because a clean build has no earlier database to
compare. The trial change (eco/gre_lane_trial.txt) cuts two spare inverters in series into one net with setup to
spare, which keeps the function. It is run on a copy of the released lane and is not part of a release.

Own sign-off scripts
--------------------

The sign-off command does not trace scan chains, judge unknown values after reset, count gated flops or watch SRAM
enables, so short scripts under ``scripts/`` do, beside flat timing across the hierarchy, the power ratios of the
``idle``, ``one_lane`` and ``mbist`` runs to the ``workload`` run, and the floorplan check. Each prints one PASS or
FAIL line with its figure, and fails when a tool, a file or a report line is missing. ``make signoff-scripts-gre_lane``
and ``make signoff-scripts-gre_top`` run the first four, and ``make signoff-scripts-faults`` shows each of them
failing on a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - script
     - passes when
     - planted fault
   * - ``scan_shift.py``
     - In Verilator on the netlist, with ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns, a random
       pattern comes out of every chain after exactly its length from the flow's chain report. A top chain's length
       is its own segment plus the lane chain that the netlist connects behind it.
     - one scan input of the lane tied low
   * - ``reset_state.py``
     - In Icarus on the netlist, with flops and data inputs at X and both resets held for 200 ns, no control output
       is X or Z at any clock edge in the 64 cycles of the slower clock after the release. The lane's are
       ``in_ready``, ``out_valid``, ``sts_busy``, ``sts_clamped``, ``bist_done`` and ``bist_fail``, and the top's are
       ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack``. The kit's flop models get a 50 ps clock-to-output delay
       in a build copy, so that a flop behind a deeper clock tree never samples its neighbour's new value.
     - every flop's reset tied off
   * - ``clock_gating.py``
     - At least 92% of the flops of the hierarchy (four lanes and the top) are behind a clock gate, and in the lane a
       gate fed from ``clk`` carries most of its flops.
     - every lane clock gate made a buffer
   * - ``sram_enables.py``
     - In the top bench's ``workload`` and ``mbist`` runs on the RTL, each of the 13 SRAMs has ``A_MEN`` or
       ``A_BIST_MEN`` high at a clock edge only when that port is selected and reads or writes.
     - a tile buffer enable held high

Flat timing, power ratios and clock trees are judged by three more scripts, under ``make timing-scripts`` and
``make timing-scripts-faults`` (each on a bad input). They read each level's final netlist and the flow's SPEF, whose
capacitance is scaled by 1.12 at the slow and 0.88 at the fast corner, as the sign-off command scales its own
nominal extraction. Each prints one closing line with PASS or FAIL and its figure. ``make timing-scripts-gre_lane``
and ``make timing-scripts-faults-gre_lane`` run them on the lane alone, and ``FAULT_VIEWS=FINAL`` plants the faults
in the final files rather than the placed ones.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - target
     - passes when
   * - ``flat-timing``
     - setup and hold slack is not negative for the top with its four lanes linked flat (each lane's parasitics
       read under its instance path), in ``func`` and ``shift`` mode at the slow and fast corners, and every loaded
       net has parasitics
   * - ``power-ratios``
     - idle standard-cell power is at most 15% of full load, ``one_lane`` at most 40%, the first MBIST run below full
       load, and at least 95% of registers carry activity
   * - ``clock-tree``
     - every register clock pin at both levels has a clock arrival, the late ``clk`` arrival at the slow corner
       (derates included) is at most 2.5 ns at every register and SRAM clock pin of a lane alone and at most 4.5 ns
       from the top's pin across the hierarchy, and the floorplan check passes on both final databases; skew, the
       insertion of ``reg_clk`` and the clock network's cells are reported per level and per lane without a bar
       (buffers and inverters, dummy loads, delay cells and clock gates by cell name with their area, and the
       ``sg13g2_buf_16`` among them)

Power uses the activity of the RTL bench runs, mapped by name onto the final netlist's registers and propagated
through the logic by the timer, at the typical corner. The power figures are therefore estimates. We set no skew
limit of our own, so skew is reported without a bar.

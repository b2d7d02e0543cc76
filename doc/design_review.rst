=============
Design review
=============

The plan was reviewed twice before design work, each time by working concrete cases through it. Every finding
below came with a failing case, and the plan now carries each fix. The last column names the test or run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A single-port bank drains 128 chirps in 128 reads, and one accumulator per CMAC needs five autocorrelation
       passes. The worst repairable bin then takes about 1,678 cycles against 1,536.
     - high
     - Nine lag accumulators with products only for clean pairs, and the drain in the bank's idle cycles. The budget
       is about 1,290 cycles.
     - ``gre_lane_tb +test=worst``, ``FIGURE bin128_cycles`` at most 1,536 (locked goal)
   * - R2
     - With the input registers behind the root gate, the first gated edge after ``in_valid`` captures the second
       chirp, so the first bin after idle loads shifted. A one-cycle ``bist_start`` is lost, and a gate closing
       on the last output beat repeats it.
     - high
     - Input registers behind their own gate enabled by ``in_valid`` at the pin, ``in_ready`` from an ungated flop,
       ``bist_start`` a level held until ``bist_done``, a full output register counts as busy.
     - ``gre_lane_tb +test=idle`` (bins into an idle lane at many alignments, last beat held under back-pressure)
       and ``gre_lane_tb +test=bist``
   * - R3
     - A write is captured, the core sees the request, and ``reg_rst_n`` clears the capture registers before the
       core performs it. The core writes 0 to address 0x000 instead.
     - high
     - Hold registers without reset, loaded only when a request is accepted. ``reg_rst_n`` only withdraws the
       request.
     - ``gre_top_tb +test=reset_sweep`` (``reg_rst_n`` in every core cycle of a write and a read) and
       ``gre_top_tb +test=resets``
   * - R4
     - ``rst_n`` clears the completion flop after a ``reg_clk`` edge has seen it, so ``reg_ack`` rises with 0 read
       data during the core's reset and the read is served again. An acknowledged write is performed twice.
     - high
     - The core half of the handshake is never reset by ``rst_n``, and both halves see ``rst_n`` only as data
       through two flops. ``reg_ack`` rises while the core is in reset only in the first two ``reg_clk`` cycles,
       for an access performed before it. A pending request is served after the reset.
     - ``gre_top_tb +test=reset_sweep`` (``rst_n`` at its minimum length in every core cycle of an access, and
       at eight phases of each ``reg_clk`` cycle of a read's completion), and the ``signoff`` crossings check of
       ``gre_top``
   * - R5
     - Two 256x64 SRAMs in a row from the west margin end past the die's centre line, so the lane ports there face
       the backs of the SRAMs, and no lane bus can cross on Metal1 to Metal5.
     - high
     - The spine centre holds no macro. Buffer 0 stands west of it with the mask SRAM at the west end, buffer 1
       east of it.
     - floorplan check (``scripts/check_floorplan.py gre_top``: keep-out, pin sides, lane places; run on the placed top,
       not in CI), and the ``signoff`` routing check of ``gre_top``, which fails on run route-4 of the top: its bounded
       detailed route left 962 shorts, most in the spine centre (a listed miss)
   * - R6
     - Frame size 512 at 8x128, then 4x256 from tile 64: the first bin of the new frame gets index 256 and no
       frame-start flag. A 96-bin frame shifts every index.
     - medium
     - A running bin counter advanced by each tile's own bins, wrapped at the frame size, restarted after a write to
       SHAPE or FRAME_BINS and carried with every bin.
     - ``gre_top_tb +test=shapes``, ``tuser`` checked on every bin
   * - R7
     - An MBIST start and an ingress beat complete at the same edge. ``A_BIST_EN`` rises as the beat is written,
       and the tile loses a beat, so every later tile is shifted.
     - medium
     - A start drops ``s_axis_tready`` and halts the dealer, and runs only over empty buffers and idle lanes, else
       it is refused. Functional enables stay low a cycle either side of an ``A_BIST_EN`` change.
     - ``gre_top_tb +test=mbist`` (starts in every cycle around the first beat) and the assertions in each SRAM
       wrapper
   * - R8
     - One engine testing all five spine SRAMs at once draws about 34 mW at the die's centre, eight times the
       spine SRAMs' share at full load.
     - medium
     - Each engine tests one SRAM at a time.
     - own power script (``make power-ratios``: the first MBIST run below full load), which passes on the final netlists
       of run route-4 (MBIST 12.5% of full load, estimate)
   * - R9
     - With lanes of 1,520 um the die is 3,150 x 1,530 um (ratio 2.06), and a 3,060 um width cannot hold the lanes.
     - medium
     - Lanes of 1,492.32 x 563.22 um on the track and row grids, die 3,094.64 x 1,546.44 um, derived again after
       synthesis.
     - floorplan check (``scripts/check_floorplan.py``: lane utilization in CI; die ratio and channel width on the
       placed top)
   * - R10
     - The workload run passes at about 369 samples per 1,000 cycles even when the worst bin takes 1,678 cycles, so
       the throughput figure cannot fail.
     - low
     - ``FIGURE tile_cycles``, the mean cycles per tile, at most 3,072, printed by the workload run and by a rate run
       of worst repairable bins.
     - ``gre_top_tb +test=workload`` and ``gre_top_tb +test=rate`` (locked goal)
   * - S1
     - A strong steady target (A, jA, -A, -jA, ...) with chirps 60 to 67 corrupted gives a reflection coefficient of
       magnitude 1 at order 1. Stopping at the order reached leaves order 0, so the bin is flagged.
     - high
     - The clamp rule scales the coefficient just inside the unit circle in every direction, by a divisor within
       2^-11 of the magnitude of acc, keeps order m and stops. The bin is repaired at order 1.
     - ``gre_lane_tb +test=corners``, case ``clamp`` (outcome and ``sts_clamped`` against the model), and case
       ``tones`` (16 phase steps, each gap at least 20 dB under the signal)
   * - S2
     - A tile's 512th beat is taken and MBIST starts before the dealer has read the tile, so the March test
       overwrites a tile that was never dealt.
     - high
     - A start is refused unless both buffers are empty and no chirp is in the dealer or in front of a lane.
     - ``gre_top_tb +test=mbist``, starts in every cycle around the 512th beat
   * - S3
     - An asynchronous ``reg_rst_n`` in the core domain clears the handshake while the core performs a write, so the
       write lands half done.
     - high
     - ``reg_rst_n`` passes two flops as data in ``clk`` and is only a synchronous clear there.
     - ``gre_top_tb +test=reset_sweep`` (``reg_rst_n`` falling 0.2 ns before a ``clk`` edge in every core cycle
       of a write), and the ``signoff`` crossings check of ``gre_top``, which passes on the final top of run route-4
       with the crossing registers named as in the netlist
   * - S4
     - An early drain sends the first beats of a bin before the recursion has decided between REPAIR and FLAG, so
       those beats carry wrong flags.
     - high
     - The drain starts only once the bin's outcome is known.
     - ``gre_top_tb +test=shapes`` and ``+test=stress`` (bins with chirps 0 to 99 clean and zero, 100 to 107
       corrupted, flagged on every beat), and flags checked on every beat of every bin in both benches

Review of the first full pass
=============================

After the first full sign-off (run route-11) the landed design was read again against the requirements, without
running anything. Each finding names its failing case; the closure work covers each with a run or a check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The top's TopMetal2 straps ran west to east with 188 supply pins on the west and east edges, while the chip's
       straps meet the block at five places per rail on the north and south edges. A first grid with those taps had
       dropped 8.3%, since nothing of the top's carried current north to south.
     - high
     - Ten TopMetal2 straps of 80 um continue the chip's straps north to south over the whole die, with a tap at
       each end. Each strap is three fingers of 23 um joined by bars every 100 um, within TopMetal2's slit rule.
       The lanes' supply pins are five TopMetal1 stripes each, laid under the straps' fingers, and the lanes and
       the spine spread current east and west on Metal5 stripes over the rails, with a second VSS stripe across
       the spine's centre.
     - The floorplan check counts five taps per rail on each of the north and south edges (and fails on a copy of
       the grid with one north VDD tap removed, ``make taps-fault``). Run route-13: sign-off DRC clean at the top,
       IR drop 0.82% (VSS) at the top and 0.36% (VSS) in the lane at full-load power, IR maps in runs/
   * - P2
     - One synchroniser in the top drove the reset pins of all four lanes, while the lane's constraints budgeted
       ``rst_n`` as a registered port. Flat timing failed recovery by 0.294 ns on 248 lane registers, which the
       top's sign-off on the lane views did not see.
     - high
     - Each lane retimes the release through its own two-flop synchroniser next to its clock pin, with the
       ``test_mode`` bypass, and its reset pins get the placement stage's reset tree. The lane's constraints hold
       ``test_mode`` as the top does in each mode.
     - ``gre_lane_tb +test=reset_length`` and the reset checks in every lane run; the mutant of the bypass is
       killed. Run route-12: flat timing finds no recovery miss into the lanes
   * - P3
     - The lane's timing views were written from the functional constraints only and served the top's shift mode.
     - medium
     - Views are written for each mode and corner, one session each. The ``scan_in`` setup and hold arcs are
       present in both, since the scan flops' checks carry no scan-enable condition.
     - The view rules of the Makefile. Sign-off cannot give each top mode its own macro view (a mode's variables
       do not reach a macro's path, tried again with signoff 1.6d), so the top's sign-off reads the functional
       views in both modes; the shift views differ from them only by the reset pin's arcs, which shift holds by
       case analysis. The hand-off writes the top's own views for both modes, each on the lanes' views of its mode
   * - P4
     - Flat timing read hold -0.012 ns at the fast corner from the lanes' ``out_data`` into the top's port
       registers, which the top's sign-off on the lane views passed.
     - medium
     - Each view is timed on its own corner's scaled SPEF. The fast view had read the nominal file, and its
       clock-to-output came out 48 ps late. The views now read 2 ps optimistic to 32 ps pessimistic against flat
       timing on all 336 lane outputs, so the top's hold repair covers what flat timing sees.
     - Run route-12: flat timing and the top's sign-off both read hold +0.021 ns at fast, with no miss at the
       lanes' outputs. Flat timing takes the port budgets' mean clock arrival from the top's own registers, as
       sign-off does
   * - P5
     - The sign-off's top power counted each lane at its random run (54.8 mW), the own script read 378 mW at full
       load, and the lane's IR check ran at the random run's power.
     - medium
     - The lane bench's load run is the top's full-load workload bin for bin and is the lane's power workload, so
       the lane's IR check and the top's count of each lane use full-load power.
     - ``gre_lane_tb +test=load``. Run route-12: the lane's sign-off power 51.8 mW, the top's 229.3 mW with each
       lane at that figure, the gate-level hand-off power 214.0 mW; the plan's power section reconciles them
   * - P6
     - The ECO's repairs took Liberty wire load models for the nets that they touched (EST-0027), so each round read
       itself better than its result.
     - medium
     - Placement estimates are loaded under the extracted SPEF in every ECO round, so every net that a repair
       changes is estimated from its placement. The ECO session also removes the chains of rebuffer cells that the
       global route stage's setup repair strings on side paths (177 in the lane), before its own global route.
     - Run route-12: no EST-0027 in any ECO log. Run route-13: the lane's setup went from -0.285 ns before the first
       round to +0.010 ns at sign-off (route-12, with the chains left in: -0.044 ns), the top's from -1.249 ns to
       +0.031 ns, and flat timing of the hierarchy passes (setup +0.010 ns, hold +0.016 ns)
   * - P7
     - The top's global route could give signals TopMetal1, kept off only by a capacity adjustment, and detailed
       routing and the ECO's reroutes were not bound by it.
     - medium
     - Signals and clocks are capped at Metal5 in every router call at both levels. The spine SRAMs are read as
       plain cells during each global route, so their obstructions and straps block the router.
     - The floorplan check holds every ``set_routing_layers`` in the flow to Metal5 (and fails on a copy of the
       settings with TopMetal1). Run route-12: no wire on TopMetal1 or TopMetal2, sign-off routing clean
   * - P8
     - The lane abstract carried no antenna areas, so the top's antenna check could not judge a long top wire into
       a lane input.
     - medium
     - The abstract writes the gate and diffusion areas of every signal pin, from the cells on the pin's net.
     - The top's ``check_antennas`` lists the lanes' inputs as gates; sign-off antenna at the top passes, run
       route-12
   * - P9
     - The worst-bin throughput figure (2,811 cycles) came from a commit before the datapath pipeline.
     - low
     - The rate case is run again on the present RTL and on the synthesised netlists.
     - ``gre_top_tb +test=rate``: 2,919 cycles on the RTL and, in run route-12's sign-off gate-level runs, on the
       synthesised and the final top netlists from four start states each; the lane's worst bin 1,491 cycles on the
       RTL and its synthesised netlist
   * - P10
     - Port skew read 0.639 ns at slow against 0.5: the free-running registers were balanced to their leaf's gated
       registers, not to the port registers' mean arrival, from which the skew is measured.
     - medium
     - Free-running port registers are balanced to the port registers' mean arrival, and clock wires are
       estimated with Metal4's RC after the tree, which put the gated registers 0.57 ns late with the platform's
       clock wire RC.
     - Run route-12: sign-off port skew 0.462 ns at slow

Review of release 1.0
=====================

Release 1.0 was rebuilt from a clean clone of commit 890ae30 with ``make signoff THREADS=8``. The run ended with
status 0 after 306 minutes, with SIGNOFF PASS at both levels and every own script passing, and every figure came out
as the README gives it. Its reports were then read again. C1 and C2 belong to the clock-network power job that
follows release 1.0.1, with the testbench held fixed. C3 to C5 are closed or listed in release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock network draws about half of the block's power. Every clock buffer is ``sg13g2_buf_16``, and the
       free-running registers are balanced to the gated tree by chains of them (34 in series in a lane).
     - medium
     - Open. Buffers sized to their loads, no delay chains of ``buf_16`` and shallower gated branches, in the
       clock-network job.
     - Not covered yet
   * - C2
     - The top's registers are clocked 6.1 to 6.8 ns after the pin in a 7.142 ns period, balanced to the lanes'
       own insertion, so the chip must clock the port interfaces about 6.5 ns late.
     - medium
     - Open. A designed trunk and a shallower lane tree, in the clock-network job, with the integration notes
       renewed.
     - Not covered yet
   * - C3
     - The top's mutant 20 (``u_port3.u_chirps.g_entry[3].load_popped`` stuck at 1) survived the top bench and was
       not worked through.
     - low
     - Worked through: it is equivalent. It differs from the queue only on a pop that leaves three words or fewer,
       and then writes entry 3 while that entry lies beyond the occupancy. The count rises by one a cycle, and the
       only way past three words is a push at three, which writes entry 3 in both designs. So entry 3 is never read
       while the two differ. It stays a survivor of sign-off's draw.
     - ``make ci-mutant-proofs`` (in CI): a proof of the queue against its mutated copy from reset with free
       inputs, which must fail for the same change at the head entry and for entry 3's held load. ``make
       monitor-fifo``: a shadow of entry 3 in a copy of the RTL stays silent over all 12 top bench runs at a
       bound of three words and fires 8 times in the two stress runs at two
   * - C4
     - The lane's mutant 22 (``u_levinson.cmac_issue`` without its reset) was caught by a hand-made copy from a
       random start, but not in sign-off's own mutant run.
     - low
     - Worked through: sign-off's mutant takes the reset off one field of the issue register, its ``first``
       flag, since synthesis keeps a register cell for each field. The hand-made copy left the whole register
       unreset, and its stale operands corrupt the next autocorrelation. A ``first`` left at 1 cannot change an
       output. The CMAC's issue slots are ORed, the Levinson stage's first issue of a bin sets ``first`` itself,
       and the autocorrelation and scaling slots carry it set already. Forward prediction comes first only after
       an order-1 clamp, whose taps restart the sum over coefficients that the stage cleared at its start, so only
       zero products are dropped. It stays a survivor of sign-off's draw.
     - Runs on scratch copies, not kept in the project: sign-off's own mutant build with the ``reset`` run from
       random starts (seeds 3, 5 and 7) and from all ones, and a copy of the bench that places each reset while the
       register holds a valid slot with ``first`` set, followed by a bin that clamps at order 1. The stale flag
       reached 112 issue slots and every beat matched. That bench reaches inside the lane, so it cannot be a
       project test
   * - C5
     - The placement stage's reset trees named each buffer and its output net alike, so Verilator and the timer
       refused the placed netlist and SPEF, and the own scripts' planted faults ran only on the final files.
     - medium
     - Each buffer's output net takes the buffer's name with ``_net``, the name that the extraction's renaming had
       given it before. Placement, the tree and global routing of both levels came out as in run route-13.
     - Run route-14: scan shift, reset state, clock gating and SRAM enables pass on the placed files, their
       default, and every planted fault fails its script there and on the final files. The final netlists and SPEF
       of both levels are the same files as route-13's

Review of the clock network
===========================

The clock network of release 1.1 (doc/plan.rst, section Clock network) was reviewed before any routed run by one
reviewer who had no part in it and was given only the requirements, the plan and the kit's Liberty and technology
files. It worked cases against the budgets by calculation from the tables, and its figures are estimates. It found
the buffer slews of the load rule, a leaf of eight registers over the 250 um span, the root gate's load, the buffer
floor of 1,144, the fanout, the balance of small and large branches at both corners, the spine trunk, the wake
timing, the power arithmetic, the idle and one-lane shares and the gating share sound. K1 to K5 are the cases that
the job set out with. R1 to R9 are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The top's registers that face a lane sit about 0.2 mm from the split, and a lane's port registers are
       clocked about 1.3 to 1.8 ns after its pin. Balanced by topology alone, boundary hold at the fast corner
       misses by about 0.27 ns on every lane input bit and on the shift crossings.
     - serious
     - One shared delay heads the top's own tree at the split, added cell by cell until the top's registers' mean
       arrival matches the lane pins' arrival plus the lane view's clock tree path. No delay buffers on the top's
       leaves.
     - Flat timing of the hierarchy, hold at the fast corner on the boundary paths, and sign-off's hold at the
       top. Route-19: flat timing +0.010 ns of hold over every mode and corner, sign-off's top hold +0.021 ns at
       fast. The top's own registers came at a mean of 3.503 ns at slow, the lanes' at 3.409 to 3.412 ns
   * - K2
     - With every register at 4.5 ns or less, the ``clk`` outputs change 1.5 to 2 ns earlier, and a chip that still
       clocks its interface flops about 6.5 ns after the pin misses hold.
     - serious
     - The release notes list the Liberty as a changed view, and *Integration notes* give the new mean clock
       arrival of the port registers at each corner.
     - The integration notes (section Clocks) give the new mean arrival at each corner, and the release notes
       list the Liberty as a changed view. Route-19: 3.336, 2.072 and 1.351 ns against 6.218, 3.930 and 2.690 ns
   * - K3
     - A tap at the gated registers' depth lies behind the root gate. An idle lane with its gate closed would see no
       edge at its wake flops when ``bist_start`` rises, and MBIST would time out. With ``in_valid``, ``in_ready``
       would stay high and the next chirp overwrite the first.
     - serious
     - The free-running registers and the input gate take the clock at the pin, ahead of the root gate, on
       branches of their own padded to the gated mean with delay cells (three ``dlygate4sd3_1`` and two
       ``dlygate4sd1_1`` at the tree stage, route-19's tree report). Hold is repaired at the fast corner.
     - The locked benches' idle-to-busy and MBIST runs on the final netlists (sign-off's gate simulation) and hold
       at the fast corner. Route-19: gate simulation passes at both levels (22 and 24 items), lane hold +0.008 ns
       and top hold +0.021 ns at fast; the hand-off's MBIST run on the final netlists passes (13 SRAMs, and a
       stuck bit is reported in its own SRAM)
   * - K4
     - ``sg13g2_slgcp_1`` holds 150 ps of slew at typical only up to about 27 fF.
     - minor
     - Every gate drives one buffer beside it: the root gate the trunk's top (about 18 fF), every other gate its
       branch's first level.
     - Sign-off's electrical and clock slew checks. The tree met them at both levels (route-15: 109 and 122 ps).
       The ECO's useful-skew cells broke it twice at the top: route-17 at 160 ps behind a cell with four
       registers, route-18 at 171 ps behind a cell whose two registers lay 150 um apart. From commit 5314515 a
       cell drives at most two registers whose clock pins lie within 60 um, and a cell that legalization puts
       more than 45 um from a register drives it through a ``buf_2`` beside it. Route-19: 109.36 ps in the lane
       and 124.15 ps at the top, sign-off's clocks check passes at both levels
   * - K5
     - Most of release 1.0.1's 205 delay buffers balanced gated branches against each other.
     - minor
     - Every branch is built to one depth of three levels. A level of one buffer that feeds one buffer takes a
       ``dlygate4sd1_1``, so a small branch has a full branch's delay without delay buffers.
     - The tree report per branch (build/gre_lane/reports/6_cts.network.rpt) and the clock-tree script's cell
       report: the lane's 186 branches arrive 1.88 to 2.30 ns at the tree stage with 205 ``dlygate4sd1_1`` in
       place of levels and 5 delay cells on the free side (runs clock-1, route-16 and route-19)
   * - R1
     - Sign-off drives the lane's ``clk`` with a ``buf_4``, and the pin's load in the release 1.0.1 view (0.15 pF)
       gives 0.25 ns of slew at slow. At the top, 0.15 pF breaks the plan's own rule for a ``buf_8``.
     - serious
     - Answered by measurement. The new lane's pin net holds the wire to the root gate and two delay cells, 0.096
       pF, with 0.162 ns of slew at slow (about 0.105 ns at typical) at the tree stage. The top's lane buffers are
       sized by the rule from the view's pin load; the plan's text named a cell and now names the rule.
     - Sign-off's electrical check of the lane alone and of the top. Route-19: electrical passes at
       both levels
   * - R2
     - The trunk's top sits beside the root gate at the lane's east end, and its wire to the west end (about 1,450
       um) carries about 0.12 ns of Elmore delay that the load rule does not see.
     - serious
     - Measured at the tree stage: the west trunk buffer's stage took 0.54 ns, and trunk groups wider than 1,000 um
       are now split (run clock-1, b1). A trunk started at the centre needs a buffer beside the root gate and
       gained nothing in version a2 (0.80 ns against 0.67 ns over the same stages). Kept, with the insertion
       limit as the check.
     - The clock-tree script's insertion limit and sign-off's slew checks on the routed lane. Route-19: 2.376 ns
       in a lane alone, clock slew 109 ps
   * - R3
     - If the root gate closes the cycle after ``bist_start`` falls, the MBIST engine never sees it fall,
       ``bist_done`` stays high and the top's run never ends.
     - serious
     - The RTL already keeps the root gate open while ``bist_done`` is high (``core_active``), and the request is
       sampled by a free-running flop. The plan's section Lane wake now says so.
     - The locked benches' MBIST runs, on the RTL and on the final netlists (sign-off's bench and gate
       simulation). Route-19: pass
   * - R4
     - A scan shift hop from a branch at 0.77 ns to one at 1.02 ns at the fast corner misses hold by about 0.14 ns,
       and the plan did not say that hold repair covers the shift paths.
     - serious
     - The tree stage repairs hold with the scan enable released, so the shift paths are repaired with the
       functional ones, and the ECO rounds repair what the extraction shows.
     - Sign-off's hold in the shift mode at the fast corner. Route-19: lane +0.008 ns, top +0.021 ns
   * - R5
     - With the SRAM clock at 2.30 ns and its capture flop at 1.88 ns, about 0.05 ns of setup is left on the SRAM
       read path at slow; the multipliers lose 0.56 ns at the extremes.
     - minor
     - Left to setup repair; the tree stage ends at -0.089 ns before routing.
     - Sign-off's setup at slow. Route-15's lane missed by 0.101 ns on other paths of the same kind, which the
       ECO's useful skew closed: route-19 lane +0.053 ns, top +0.084 ns
   * - R6
     - Matching the means leaves the worst boundary pairs at the fast corner about 0.15 ns short of hold, so the
       claim that the top needs no hold cells for them was too strong.
     - minor
     - The claim is withdrawn; the top's hold repair covers the spread.
     - Flat timing of the hierarchy, hold at the fast corner. Route-19: +0.010 ns
   * - R7
     - 2.30 ns at the tree stage leaves 0.2 ns to the 2.5 ns limit for extraction's scaling and routing detours.
     - minor
     - Kept and watched.
     - The clock-tree script on the routed lane. Route-19: 2.376 ns, 0.124 ns under the limit
   * - R8
     - If the top's port delays counted from its pin, the egress would miss setup by about 0.8 ns with its
       registers at 3.44 ns.
     - serious
     - They do not: the port budgets of both levels count from the mean arrival at the port registers, and the
       integration notes give that arrival. The plan's clock section now says so.
     - Sign-off's port budget and skew checks at the top. Route-19: slack and clocks' port items pass, port skew
       0.294 ns at slow
   * - R9
     - Figures that disagree: a named cell against the rule, the count of pad cells, the lane's scan chains given
       as about 1,750 flops each, 25.1 against 25.4 mW, and an SRAM output said to go straight into a flop.
     - minor
     - Corrected in the plan. The lane's chains hold 3,996 and 3,995 flops.
     - Reading

Review of the tapeout base
==========================

The tapeout base of release 1.2 (the plan, section Tapeout base) was read against the flow before any routed run,
and each finding was worked on a placed or globally routed trial of the lane or the top. S1 to S5 were found in the
plan; S6 to S11 came up in the trials and in run route-20, S12 to S16 in route-20's results and in run route-21.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with their clock tied low stop the flow at global placement. Scan stitching traces each scan
       flop's clock to a port, and the constraint check stops on unclocked registers. Sign-off's ``constrained``
       check and the clock-tree script fail on them too. A spare hooked up later to the nearest leaf would take
       another group's gate enable.
     - serious
     - The spare flops are ordinary sinks of the clock network (in a lane, behind its root gate), stitched into the
       chains with D tied. An ECO then rewires only D and Q.
     - The lane flow through placement with spares, scan shift on the final netlists, ``constrained``, and the
       clock-tree script. Route-20: both levels placed with their spares; the chains hold 4,044 and 4,043 flops in a
       lane; ``constrained`` passed at both levels; scan shift passed at both levels; the clock-tree script failed on the lane's insertion (2.695 ns), from its useful-skew cells, not from the spares.
   * - S2
     - Decap in every gap of four sites leaves no room for what later stages add: antenna diodes, 8-site
       useful-skew cells (17 and 127 at the top in route-19), ``buf_2`` beside far skew cells, and hold cells. The
       ECO rounds hold every placed cell, and decap put in beside routed wires breaks Metal1 spacing.
     - serious
     - Decap goes in once, before the first detailed route, with a reserve of 10 free sites in each gap. A later
       round removes single decap cells by name where its new cell lands. No decap goes in after the first
       detailed route.
     - Every route and ECO round legalizing; DRC and the router's check clean at both levels. Route-20: the lane's route
       and four ECO rounds legalized and routed clean (17,687 decap cells, 21 removed under new cells), DRC clean. The
       top's first round did not legalize with 10 sites (S11).
   * - S3
     - A ``[frozen]`` section in a level's own configuration cannot run in a clean clone, so ``make signoff`` would
       give no SIGNOFF PASS.
     - serious
     - The metal-only ECO trial has a configuration of its own.
     - The trial's sign-off run, with ``make signoff`` unchanged. Run eco-trial-1: SIGNOFF PASS under
       signoff/gre_lane_eco.toml, frozen base layers, pins and outline, 5 nets rerouted; ``make signoff`` has no frozen
       section.
   * - S4
     - An RTL clone of the tile-buffer select has nothing to split, as its loads sit together, and synthesis would
       merge it again.
     - serious
     - First attempt: the select registers move to the centre of their loads after global placement
       (``PLACE_BY_LOADS``); dropped, as it clocked ``select_tag[9]`` 1.0 ns late. Second attempt: ahead of the
       first global route, each select register whose net spans over 300 um gets a ``buf_8`` beside it, and each
       buffer of its fanout tree that drives over 300 um becomes a ``buf_8`` (``BUFFER_FAR_LOADS``).
     - The top's first ECO round, where route-19's -0.438 ns path must not come back, and the count of useful-skew
       cells. First attempt: -1.544 ns after the first route (route-20). Second attempt, on route-20's tree
       database: the worst path through ``select_tag[9]`` +0.576 ns after the first route (route-20: -0.500 ns).
       Route-21: 55 useful-skew cells in all (53 ahead of 79 registers in the first round, 2 in the second), and the second round began at -0.053 ns. The first hop is fixed (``select_tag[9]`` to Q in 0.375 ns, 1.281 ns in route-20), but the path still read -0.458 ns after the first route: the global route's repairs put an inverter behind the new buffer, so the ``buf_1`` of the tree below it were not resized, and an ``a21oi_1`` in a port drove 0.193 pF. ``u_dealer.select_valid``, not named, read -0.466 ns.
   * - S5
     - Spares count in the utilization figure, as every placed standard cell does. About 80 groups would raise the
       lane from 57.9% to 59.0% at placement, over the 58% that 56% within 2 points allows. The outline cannot grow.
     - serious
     - 48 lane groups (0.63 points), taken after the lane recovers 1.76 points of tie cells, one per tied pin from
       the floorplan stage, shared by up to eight loads once placed.
     - The floorplan check, within 58.0% at placement with the spares in. Route-20: 56.7% at placement with the spares
       in, 56.1% without their 12,802 um2.
   * - S6
     - A select register moved after the scan chains were stitched kept its scan neighbour 790 um away on its
       output, so the moved register drove a long wire again (the top's global route trial).
     - serious
     - Registers move ahead of the scan stitcher, which orders the chains by location.
     - The top's trial at global route: ``select_tag[9]`` drives its loads within 10 um. Top trial at global route:
       ``select_tag[9]`` 10 um from its loads; the attempt was then dropped for S4's late clock.
   * - S7
     - Spare flops mixed into the top's ungated clock groups spread the groups along the spine, and the trunk
       buffer that fed their stand-ins took 0.69 ns where it takes 0.47 ns without them (the top's global route
       trials). The hold miss at global route on an SRAM's write data (-0.40 ns) stayed after the fix (-0.45 ns):
       the SRAM's own group clocks it 0.7 ns after the registers that drive the data, and the global route
       stage's hold repair put in 4 buffers where route-19's put in 158.
     - minor
     - Spare flops form ungated groups of their own in both levels' clock networks, so that the functional groups
       keep their registers. The SRAM hold is left to the ECO rounds' hold repair on extracted parasitics.
     - The top's hold at sign-off. Route-20: the top's hold at global route -0.153 ns at slow, and +0.023 ns at the
       fast corner in the top's sign-off run.
   * - S8
     - A tie cell that keeps the loads of one location group could be picked again as the keeper of a second group
       and then drive more than eight pins, over the cells' fanout limit.
     - minor
     - A tie cell keeps at most one group; a group whose first tie already serves another is left as it is.
     - Sign-off's electrical check (fanout) at both levels. Route-20: sign-off's electrical check passed at the lane,
       and at the top failed on one port buffer's load (300.9 fF against 300), not on a tie net.
   * - S9
     - Keeping the placer from keeping its repairs, to recover the placement repair area, left the same buffering
       to placement repair (4,808 buffers against 4,944) and 1,619 setup endpoints to repair_timing.
     - minor
     - Dropped. The lane recovers tie cells instead, and the placement repair stays.
     - The lane trial at placement (runs/route-20.rst)
   * - S10
     - Two lines of about 20 groups cannot bring every spine row within 100 um: the columns are 143 um apart and
       the lines 170 um, and the short row ends at the die's west edge and in the lanes' channel lie up to 190 um
       from any group.
     - minor
     - Nine columns 110 um apart over the 1,000 um spine centre, where the dealer and the lane ports are, and
       195 um apart elsewhere. The spare check holds 110 um in the centre and 200 um elsewhere.
     - ``make spares-gre_top`` on the final database. Route-20: 95.0 to 102.6 um in the spine centre and 187.2 to 196.0
       um elsewhere, within 110 and 200 um.
   * - S11
     - At the top the ECO rounds resize port buffers and flops in place. A grown cell whose neighbours are held
       needs a gap of its own width with padding, and a reserve of 10 sites holds no ``buf_8`` (13 sites) or
       ``sdfrbpq_2`` (36): route-20's first top round stopped in legalization on a resized input buffer at the east
       edge (DPL-0036).
     - serious
     - The top keeps a reserve of 40 sites in each gap; the lane keeps 10, where its four rounds legalized.
     - The top's ECO rounds legalizing and routing clean in route-20. Route-20: the top's five rounds legalized with 40
       sites and 36,489 decap cells, 44 removed under new cells.
   * - S12
     - The ECO rounds' useful skew counts no insertion limit. Route-20's lane stacked a third round's
       ``dlygate4sd1_1`` behind a second round's at ``u_forward.record_weight``, and the own clock-tree script read
       2.695 ns against the lane's 2.5 ns.
     - serious
     - A skew cell whose registers' clock would arrive past the level's limit less a margin (2.45 ns in a lane,
       4.40 ns at the top, at slow) becomes a ``buf_1``, then a ``buf_2``, and is taken out if still late.
     - The clock-tree script on the final lane. Route-21: the lane's rounds made two skew cells ``buf_1`` and took none out; the clock-tree script read 2.465 ns at slow, within 2.5 ns.
   * - S13
     - With the skew taken out, sizing alone stopped at -0.034 ns on estimates in the lane's fourth round (route-21's
       first start): the worst paths run through cells that have no larger drive in the kit (``o21ai_1`` at 0.70 ns
       of slew, ``xnor2_1``, ``nand3_1``), and repair_timing's buffering stops on the routed database's global routes
       (RSZ-0074).
     - serious
     - On each failing path after sizing, such a driver whose output slews over 0.3 ns keeps only its loads within
       0.2 ns of the path's slack; the others move behind a ``buf_2``, and sizing runs again.
     - The lane's setup in sign-off. Route-21: loads moved off four drivers in the lane's second round; the third round began at +0.062 ns, and sign-off read setup +0.062 ns and hold +0.023 ns.
   * - S14
     - The spare flops' own ungated groups start with the clock network's pad delay cell, and a ``buf_2`` leaf drives
       two flops of neighbouring groups: route-21's second start clocked them at up to 2.541 ns, over the lane's
       2.5 ns, where its functional registers ended by 2.465 ns.
     - serious
     - An ECO round makes a clock delay cell whose sinks are all spare flops, any of them past the limit less the
       margin, a ``buf_1``, or takes it out. The spares launch and capture only their scan paths.
     - The clock-tree script on the final lane; scan shift and shift-mode hold in sign-off. Route-21: the first round made both pads ``buf_1`` (spares' latest clock 2.430 and 2.416 ns); the clock-tree script passes at 2.465 ns, scan shift passes through both lane chains, and sign-off's shift-mode hold passes.
   * - S15
     - Antenna repair left one top spare flop (``spare_g037_sdfrbpq_1_0``) PLACED where the spares are FIRM
       (route-20), and the spare check failed on it.
     - minor
     - Each ECO round gives every spare cell FIRM status again before it saves.
     - ``make spares-gre_top`` on the final database. Route-21: ``make spares-gre_top`` passes on the final database (46 groups, all FIRM); the trial on route-20's fourth-round top made its one PLACED spare FIRM again.
   * - S16
     - The top's last round resized every driver over 285 fF, 171 of them on route-20's fourth round, most of them
       buffers whose own limits are 1.2 to 4.8 pF.
     - minor
     - A driver is resized only where its load passes 95% of its own cell's Liberty limit (13 output-port ``buf_1``
       on that database, 296 to 301 fF against 300 fF).
     - Sign-off's electrical check at the top. Route-21: the last round resized 19 of 232 drivers over 285 fF (15 output-port ``buf_1``, three ``sdfrbpq_1``, one ``buf_2``), and sign-off's electrical check passed at the top (19 of 19 items).

Review of the clamp and the register handshake
==============================================

Two faults were found in release 1.2's design by working cases through the model and the RTL, and the mutant draw
changed with the new RTL. Both faults were repaired in the RTL and laid out again in run route-22, and the top once more in run route-23 after
the scan stitching fault that route-22's layout showed (D4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A tone at w = -2.16 rad per chirp with chirps 54 to 73 corrupted clamps at order 1. The clamp divisor
       max + min/2 is 10.9% over the magnitude of acc there, so the clamped kappa has magnitude 0.9006, both
       predictions decay by about 10% a chirp, and the gap is repaired at -5.9 dB. Only an acc on an axis gave a
       magnitude near 1.
     - high
     - The divisor is the rounded-up root of the squared magnitude of acc, brought to 14 bits and scaled back, so
       it is within 2^-11 of the magnitude of acc in every direction (the specification, section Levinson-Durbin).
       The CMAC forms the square and a serial root takes 15 cycles. The model's floating-point reference clamps by
       the magnitude too.
     - ``gre_lane_tb +test=corners``, case ``tones``: on the previous clamp 9 of 16 bins failed at -5.9 to -7.7 dB,
       and on the repair every bin lies at -40.3 to -73.0 dB. ``bin128_cycles`` stays 1,491.
   * - D2
     - The register front end took ``rst_n`` through a synchroniser that it clears asynchronously, and used the
       output as data in ``complete``. An ``rst_n`` edge just before the ``reg_clk`` edge that loads ``reg_ack`` and
       ``reg_rdata`` could let ``reg_ack`` rise with part of the read word. The register file's ``access`` used a
       flop that ``rst_n`` clears asynchronously, as did the registers that its read-data register samples, and the
       front end's hold registers took their enable from flops that ``reg_rst_n`` clears asynchronously. RTL
       simulation has no setup window, so no run showed it.
     - high
     - Both resets reach both halves of the handshake only as data, through two flops that no reset clears, and act
       there synchronously. The register file clears its registers and a copy of the MBIST flags synchronously, and
       ``reg_rst_n`` gates ``reg_ack`` at the port. The reset crossing entry names only the ``clk`` domain's
       synchroniser.
     - The ``signoff`` crossings check of ``gre_top``, which fails on the previous RTL with the narrowed entry
       (``rst_n`` to ``u_reg_front.u_core_reset_sync.stages[1]`` unlisted) and passes on the repair;
       ``gre_top_tb +test=reset_sweep`` (64 reads of ORDER under ``rst_n``)
   * - D3
     - Sign-off's mutant draw of the new lane RTL leaves mutants 98 (``u_forward.position[9]`` stuck at 0) and 101
       (``u_autocorr.g_lag[4].hit`` stuck at 1) alive beside 22 (C4).
     - low
     - Worked through on the RTL: both are equivalent. The forward walker starts at 0, jumps only forward to a
       lead-in above its position and stops at the bin's end, at most 256, so bit 9 of its position, the sign
       bit, is never set. A lag's accumulator adds the ORed CMAC sums, which are zero in a cycle without a hit, so a
       hit held at 1 adds only zero terms. Both stay survivors of sign-off's draw.
     - Reading of ``lane_predict`` and ``lane_autocorr``; no proof was run
   * - D4
     - On route-22's top, ``rst_n`` reached the first stages of the two new synchronisers of the register handshake
       (``u_reg_front.u_core_reset_sync.meta``, ``u_regfile.u_core_reset_sync.meta``) through a ``buf_8`` that
       repair put on the long port net. Scan stitching knew a first stage only by a port, a tie cell or another
       domain at its D pin, so it stitched each ahead of another flop of its chain, and each also drove that flop's
       scan input.
     - medium
     - Scan stitching also knows a first stage by its name (``meta``, ``stages[0]``) and puts it right before its
       second stage. The top was laid out again from global placement (route-23).
     - The own clock-tree and floorplan script: it fails on route-22's top, already at global placement, and passes
       on route-23's, at global placement and on the final files

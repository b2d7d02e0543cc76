# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Placed top, run place-6](runs/gre_top_placed.png)

The design is **not signed off**. Both levels are placed at full size and meet setup at placement within the target
(lane -0.06 ns, top met); the lane is about three times its planned size. The lane is routed to GDS and has had one
full `signoff run` (SIGNOFF FAIL: size, rtl, slack, electrical and record fail, the rest passes, DRC clean); the
top is not routed yet. See "Open" below.

## Targets and results

Figures from runs place-6 (commit 42d3258) and route-1/route-2 (runs/route-1-2.rst), whose RTL the benches also
ran, unless stated.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`) | `gre_lane_tb +test=worst` |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,811 (at commit e35806d) | `gre_top_tb +test=rate` |
| lane cells | about 18,000 | 60,399 at `CMACS` = 2 (synthesis, without ABC buffers) | place-6 |
| top cells | about 12,000 | 8,744 | place-6 |
| lane utilization | 56% | 56.0% at floorplan, 58.1% after placement repair | place-6 |
| channel between lanes | at most 30 um | 29.76 um | place-6 |
| die | 2:1 | 4,520.9 x 2,260.4 um (planned about 3,094.6 x 1,546.4) | place-6 |
| setup at placement, slow corner | WNS no worse than about -0.36 ns | lane -0.06 ns (TNS -0.09), top 0.00 ns (worst path +0.53 ns) | place-6 |
| flops behind clock gates | at least 92% | whole hierarchy 99.6% of 35,230; lane root gate feeds 7,941 flops; top 96.4% (3,140 of 3,258) | place-6, `make clock-gating-gre_top` |
| lane setup after routing, slow corner | WNS not negative | -2.41 ns (152 endpoints, one family) | route-2 |
| lane hold after routing, fast corner | WNS not negative | -0.014 ns (1 endpoint) | route-2 |
| lane DRC, LVS | clean | DRC 0 markers (route-1, density not checked); LVS passes (route-2) | route-1, route-2 |
| lane static IR drop | within the limit | 0.099% (1.19 mV) | route-1 |
| lane power, bench random run | estimate | 56.4 mW (clock 28.9 mW) | route-1 |
| lane clock | see the limits | latency 3.49 ns, skew 0.81 ns, port skew 0.50 ns | route-1 |
| top after placement, idle and one-lane power, flat timing | see the specification | not run yet | |

## Closed and open

Closed:
- Specification (doc/plan.rst), ports and registers (doc/interface.rst), review table (doc/design_review.rst),
  integration notes (doc/integration.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py).
- Full RTL of both levels. The lane bench passes at `CMACS` = 2; it passed at 1 and 3 before the datapath pipeline
  of run place-6 and has not been run there since.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels (coverage 100% of
  lines and branches at both levels, with the exclusions and reasons in signoff/), `signoff run --early` on both
  levels, the lane flow through global placement, the floorplan check and the lane's clock-gate share.
- Both levels placed at 140 MHz on the designed floorplan within the setup target (run place-6).
- Own scripts for scan shift, reset state, clock-gate share and SRAM enables, each failing on a planted fault
  (`make signoff-scripts-faults`); see doc/plan.rst, "Own sign-off scripts". They have run on the placed databases
  only.

Open:
- Lane size: 60,399 cells against the estimated 18,000, above 1.5 times the locked planned 36,000, so the sign-off
  size check fails (59,403 counted by `signoff`, at most 54,000). `CMACS` = 2 is kept because `CMACS` = 1 gives
  2,262 cycles for the worst bin, over the 1,536-cycle goal. Cell counts by `CMACS` are in runs/place-1-2.rst and
  doc/plan.rst.
- Bench build time: the benches' runs take about 6 to 10 s together, but building the top bench under `signoff`
  takes most of its 20 to 100 s (depending on the machine's load).
- Lane mutants leave survivors that have no better test yet (the bars are met).
- Lane after routing (runs/route-1-2.rst, rows in signoff/pending): setup -2.41 ns where six flops on the
  ungated clock are clocked 2.3 ns before the gated branches; hold -0.014 ns at one SRAM data input; SRAM pin load
  and slew and two clock buffers at fanout 16; the rtl check cannot pair registers that synthesis merged; no
  runs/signoff.csv row yet.
- Top: clock tree built, global route left with overflow after more than 200 extra iterations (the lane abstract's
  obstruction over its own pins is the first suspect, not yet checked); no GDS, no sign-off run.
- The own scripts have run on the placed databases only, and `make signoff` has not yet run from a clean checkout.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `final-` (final.odb, netlist, SPEF, SDC and
  GDS); the top's lane views: `make abstract-gre_lane`.
- Full sign-off from a clean checkout (hours, outside CI): `make signoff`, which runs `signoff run` at both levels
  and the own scripts (`make signoff-scripts-gre_lane`, `signoff-scripts-gre_top`, `timing-scripts`); their
  planted-fault runs: `make signoff-scripts-faults timing-scripts-faults`.
- Cell counts by `CMACS`: `make cells-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, and the layout pictures.

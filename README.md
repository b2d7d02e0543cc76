# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed lane, run route-5](runs/gre_lane_routed.png)

The design is **not signed off**. The lane was built by make from a clean checkout (run route-7) and its full
`signoff run` is OPEN with every check passed but size, which stands in signoff/pending: the lane is more than three
times the size that the requirements estimate. The top was built by make to GDS (run route-9, with route-7's lane)
and its full `signoff run` is OPEN: setup -0.490 ns at the slow corner and hold -0.172 ns, five pins over their load
or slew limits, a single short of one net under an SRAM in routing and LVS, and the lane's own verdict; DRC,
antennas, IR drop (0.31% against the top's 1% share), power, clocks and the logic checks pass. 25 checks pass. See "Open" below.

## Targets and results

Figures from runs route-4 to route-9 (records in runs/route-3-4.rst, runs/route-6-7.rst and runs/route-7-9.rst;
RTL of commit
42d3258, synthesis of commit d2270bd, lane back end of commits ebfb996 and 999be6b, route-7 built at commit 3958902,
route-9's top at commits 83d4ecc and 163f8aa) unless stated. Sign-off figures are from `signoff run`.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`) | `gre_lane_tb +test=worst`, route-4 sign-off |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,811 (at commit e35806d) | `gre_top_tb +test=rate` |
| lane cells | about 18,000 | 60,202 (sign-off count, buffers and ties aside), at most 54,000 allowed | route-4 |
| top cells | about 12,000 | 8,684 (synthesis, without ABC buffers) | route-4 |
| lane utilization | 56% | 56.0% at floorplan, 58.1% after placement repair, 65.5% at the final database | route-4, route-5 |
| channel between lanes | at most 30 um | 29.76 um | place-6 |
| die | 2:1 | 4,520.9 x 2,260.4 um (planned about 3,094.6 x 1,546.4) | place-6 |
| lane setup, slow corner, after routing | WNS not negative | +0.018 ns (sign-off passes) | route-7 |
| lane hold, fast corner, after routing | WNS not negative | +0.018 ns (sign-off passes) | route-7 |
| lane slew, load, fanout | Liberty and SDC limits | sign-off passes (worst slew 0.551 ns against 0.595, load 275 fF against 300) | route-7 |
| lane DRC, LVS, antennas | clean | sign-off passes all three (862 KLayout rules; density not checked) | route-7 |
| lane static IR drop | 0.6% (the lane's share of the 2%) | 0.134% (1.6 mV) on VSS, 0.086% on VDD | route-7 |
| lane power, bench random run | estimate | 54.81 mW, typical corner | route-7 |
| lane clock | port skew at most 0.5 ns | mean latency 3.49 ns, port skew 0.23 ns, clock slew 93 ps | route-7 |
| flops behind clock gates | at least 92% | lane 99.9% of 7,989 with its root gate; hierarchy 99.6% of 35,230 | route-5, place-6 |
| lane idle, one lane, MBIST against full load | 15%, 40% | lane alone: idle 2.5%, MBIST 7.0% of its busiest full-load run (estimate); the bars apply at the top | route-5 |
| top after routing | clean | 1 short on one net under an SRAM (sign-off routing and LVS); route-4 left 2,972 violations | route-9 |
| top setup and hold, every mode and corner | WNS not negative | setup func slow -0.490 ns (142 endpoints, TNS -23.7 ns), other corners and shift pass; hold -0.172 ns slow, -0.016 ns typical, -0.071 ns fast; recovery passes | route-9 sign-off |
| top slew, load | Liberty and SDC limits | 4 pins over 300 fF (351.7 fF at most), 1 SRAM address pin at 0.662 ns against 0.595 | route-9 sign-off |
| top DRC, LVS, antennas | clean | DRC no markers; LVS 1 short (the same net); antennas pass (the lane's inputs not checked, no antenna areas in its abstract) | route-9 sign-off |
| top static IR drop | 1% (the top's share of the 2%) | 0.31% (3.77 mV) | route-9 sign-off |
| top clock | port skew at most 0.5 ns | port skew 0.46 ns, clock slew 64 ps, clock latency 6.41 ns | route-9 sign-off |
| block power, top bench workload | estimate | 241.0 mW, each lane counted with its own run | route-9 sign-off |
| top own scripts | see doc/plan.rst | scan shift through all 9 chains, reset state, clock-gate share and SRAM enables pass; flat timing fails with the top's sign-off figures (-0.490 / -0.172 ns) | route-9 |
| idle, one lane, MBIST against full load (final netlists, extracted parasitics) | 15%, 40%, MBIST below full load | idle 6.3%, one lane 25.6%, MBIST 11.8% of 378.0 mW (typical corner, estimate) | route-9 |
| clock insertion delay, slow corner | allow for the lanes' latency | top registers 6.25 to 7.94 ns, lane registers 6.05 to 6.66 ns, spread 1.89 ns over the hierarchy | route-9 |

## Closed and open

Closed:
- Specification (doc/plan.rst), ports and registers (doc/interface.rst), review table (doc/design_review.rst),
  integration notes (doc/integration.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py).
- RTL of both levels, frozen at commit 42d3258. Later RTL changes need a reason from a report, a review finding or a
  failing test. The lane bench passes at `CMACS` = 2; it passed at 1 and 3 before the datapath pipeline of run
  place-6 and has not been run there since.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels (coverage 100% of
  lines and branches at both levels, with the exclusions and reasons in signoff/), `signoff run --early` on both
  levels, the lane flow through global placement, the floorplan check and the lane's clock-gate share.
- The lane from RTL to GDS under make, with a scripted ECO stage on extracted parasitics, built from a clean clone
  into an empty build folder (route-7, 1 h 23 min on 6 threads; the same final netlist as route-5). Its full
  sign-off run is OPEN: 28 checks pass, DRC, LVS, IR drop and every timing check among them, and size is open.
- The top to GDS under make (route-9: placement and tree of route-8, then global route to final files, with
  route-7's lane held). Its full sign-off run is OPEN with 25 checks passed, DRC, IR drop, antennas, power and
  clocks among them. runs/signoff.csv holds the figures of both levels.
- Own scripts on the final files of both levels (the lane's of route-7, the top's of route-9): scan shift through
  every chain, reset state, clock-gate share, SRAM enables (on the RTL), flat timing (the lane alone passes at +0.018
  ns), power ratios (pass at the top), clock trees and the floorplan check. Each fails on its planted fault (`make signoff-scripts-faults`,
  `make timing-scripts-faults-gre_lane`). The hierarchy's flat timing and the lane's final utilization fail and
  stand in signoff/pending.

Open:
- Lane size: 60,202 cells against the estimated 18,000, above 1.5 times the locked planned 36,000, so the sign-off
  size check fails. `CMACS` = 2 is kept because `CMACS` = 1 gives 2,262 cycles for the worst bin, over the
  1,536-cycle goal. Cell counts by `CMACS` are in runs/place-1-2.rst and doc/plan.rst.
- Lane utilization at the final database is 65.5% against 56% (own floorplan check). The clock tree's 2,517
  buffers and the repairs add 7.5 points after placement.
- Top timing (route-9): setup -0.490 ns in func at the slow corner on 142 endpoints, from a register that drives
  321 fF into the lane ports' chirp registers, and hold -0.172 ns at slow, -0.016 ns typical and -0.071 ns fast on
  up to 4 endpoints. The ECO stage's repair reached +0.023 ns setup on its own extraction but stops hold repair
  where it costs setup, and mends slew and load only by sizing, which left 5 pins over their limits. The free-running
  registers are balanced against the gated ones at the slow corner only (doc/plan.rst).
- Top routing and LVS (route-9): one net (net10407) runs down through the west buffer's south SRAM and shorts VSS;
  the ECO stage's antenna rounds took it there. The SRAMs' pin edges are now obstructed on Metal4 and Metal5 at the
  global route, which took the detailed route from 12 to 19 shorts (route-7, route-8) to none before the ECO.
- `make signoff` has not run in one go from a clean checkout at the current commit. Every final file came from
  make stages, but in two clones and over several commits: the lane at 3958902 (route-7), the top's placement and
  tree at a229ed9 and its route and final files at 83d4ecc and 163f8aa (route-9), with the lane's routed files
  held by `make -o`. One later change acts on the lane too: its ECO stage took one antenna round, which now has a
  global route after the antenna repair. The lane's ECO and final stages at commit c56ce53, run again by make on
  route-7's routed lane, gave the same final netlist and a DEF whose wires differ; `signoff run --only` routing,
  lvs, antenna, slack, electrical, parasitics, clocks, ir and corners passed on it (setup and hold +0.018 ns as in
  route-7), and its DRC has not been run.
- Bench build time: the benches' runs take about 6 to 10 s together, but building the top bench under `signoff`
  takes most of its 20 to 100 s (depending on the machine's load).
- Lane mutants leave survivors that have no better test yet (the bars are met).

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `eco-` (repairs on extracted parasitics and
  a new detailed route of what changed and of the nets that the route left in violation), `final-` (final.odb,
  netlist, SPEF, SDC and GDS); the top's lane views: `make abstract-gre_lane`. The top's settings that differ from
  the lane's (placement density, tree, route passes) are in flow/gre_top.mk.
- Full sign-off from a clean checkout (hours, outside CI): `make signoff` (`RECORD=--record` renews
  runs/signoff.csv), which runs `signoff run` at both levels and the own scripts (`make signoff-scripts-gre_lane`,
  `signoff-scripts-gre_top`, `timing-scripts`); their planted-fault runs: `make signoff-scripts-faults
  timing-scripts-faults`. The stamps hold the paths of their inputs, so a build folder keeps the `BUILD` it was
  made with.
- Cell counts by `CMACS`: `make cells-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, and the layout pictures.

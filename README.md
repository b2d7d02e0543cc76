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
times the size that the requirements estimate. The top's latest full `signoff run` is still that of route-4, which
failed on routing, LVS, DRC, antennas, IR drop, slack, electrical and clock slew. Its grid, placement density, clock
tree and reset tree are changed since (runs route-6 to route-8), and its detailed route now ends with 8 to 19
shorts, all at the pin edges of the south SRAMs, where route-4 left 2,972 violations. Route-7's top stopped in its
ECO stage's antenna round (DRT-0352, now mended); route-8's top was in its ECO stage when this README was written.
See "Open" below.

## Targets and results

Figures from runs route-4, route-6, route-7 and route-8 (records in runs/route-3-4.rst, runs/route-6-7.rst and
runs/route-7-9.rst; RTL of commit
42d3258, synthesis of commit d2270bd, lane back end of commits ebfb996 and 999be6b, route-7 built at commit 3958902,
route-8's top at commits a229ed9 and 90443b1) unless stated. Sign-off figures are from `signoff run`.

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
| top after routing | clean | route-4: bounded at 5 passes, 2,972 violations left; route-6: 4 to 6 after 46 to 60 passes (stopped); route-7: 12 after 48 passes, 8 after the ECO's reroute, then DRT-0352 in the antenna round (no database); route-8: 19 after 48 passes, all shorts at the south SRAMs' pin edges | route-4 (top), route-6, route-7, route-8 |
| top timing after the ECO stage's repairs (flow's own figures, extracted parasitics) | WNS not negative | route-7: setup -0.004 ns on data paths, hold +0.021 ns, recovery -0.74 ns at the global route stage, which the repair does not treat; route-8 (reset tree): setup +0.023 ns, hold -0.070 ns, recovery +1.71 ns at the global route stage | route-7, route-8 |
| top setup and hold, slow and fast corners | WNS not negative | setup -2.85 ns (675 endpoints), hold -0.32 ns slow and -0.17 ns fast, recovery -0.67 ns | route-4 (top) sign-off |
| top DRC, LVS | clean | 456 DRC markers (451 from the unfinished route, 5 TopVia2 at the supply pins); 51 LVS shorts | route-4 (top) sign-off |
| top static IR drop | 1% (the top's share of the 2%) | 8.30% on VDD, 7.10% on VSS with the old grid (sign-off); new grid 0.51% on VDD and 0.44% on VSS (own estimate on route-4's power map, not sign-off) | route-4 (top), route-6 |
| block power, top bench workload | estimate | 244.3 mW, each lane counted with its own run | route-4 (top) sign-off |
| top own scripts | see doc/plan.rst | scan shift through all 9 chains, reset state, clock-gate share and SRAM enables pass; flat timing fails with the top's sign-off figures | route-4 (top) |
| idle, one lane, MBIST against full load (final netlists, extracted parasitics) | 15%, 40%, MBIST below full load | idle 7.0%, one lane 26.2%, MBIST 12.5% of 376.7 mW (standard cells, typical corner, estimate) | route-4 (top) |
| clock insertion delay, slow corner | allow for the lanes' latency | top registers 6.14 to 6.95 ns, lane registers 5.61 to 6.37 ns, spread 1.35 ns over the hierarchy | route-4 (top) |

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
  runs/signoff.csv holds its figures.
- Own scripts on the final files of both levels (the lane's of route-7, the top's of route-4): scan shift through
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
- Top: no top with the new grid, placement density and trees (runs route-6 to route-8) has reached its final files,
  so the top's last sign-off figures are still route-4's (runs/route-3-4.rst), every failing item stands in
  signoff/pending, and the new grid's drop (0.51%) is our own estimate. Route-7's top reached 8 violations after
  its ECO reroute and then stopped in the antenna round, when the detailed router refused the guides that antenna
  repair had marked as congested (DRT-0352); the ECO stage now routes globally again after each antenna repair.
  Its recovery checks failed by 0.74 ns after the global route stage, through eight levels of `buf_1` on the core
  reset; route-8 gives that reset a tree of its own at placement (+1.71 ns). Route-8's detailed route left 19
  shorts, and route-7's 12: all where nets run on Metal5 over a south SRAM along its pin edge, which the edge strap
  seals (runs/route-7-9.rst). An experiment that obstructs Metal4 and Metal5 over the SRAMs' pin edges and frees
  Metal3 a little (global route without overflow) is not yet part of the flow.
- `make signoff` has not run in one go from a clean checkout. The lane's part has (route-7, with its sign-off and
  own scripts); the top's part has not finished.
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

# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-11: four lanes and the spine with its SRAMs](runs/gre_top_routed.png)

The design is **not signed off**. `make signoff` built both levels from a clean clone to GDS and ran the sign-off
command and the own scripts on them (run route-11; every stage's inputs are those of commit ed57d70, see
runs/route-10-11.rst for how the clone came there). The lane's full `signoff run` is OPEN with every check passed but
size, which stands in signoff/pending: the lane is more than three times the size that the requirements estimate.
The top's full `signoff run` is OPEN: setup -0.201 ns at the slow corner on 3 endpoints, hold -0.011 ns at the fast
corner on 1, port skew 0.639 ns against 0.5, and the lane's own verdict; routing, LVS, DRC, antennas, slew and load,
IR drop (0.30% against the top's 1% share), power and the logic checks pass. See "Open" below.

## Targets and results

Figures from runs route-4 to route-11 (records in runs/route-3-4.rst, runs/route-6-7.rst, runs/route-7-9.rst and
runs/route-10-11.rst; RTL of commit 42d3258, synthesis of commit d2270bd, route-11 built by `make signoff` with the
flow of commit ed57d70; the flow's files since differ only in a comment of flow/eco.tcl, which make counts as a
change of the ECO stages) unless stated. Sign-off figures are from `signoff run`.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`) | `gre_lane_tb +test=worst`, route-4 sign-off |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,811 (at commit e35806d) | `gre_top_tb +test=rate` |
| lane cells | about 18,000 | 60,202 (sign-off count, buffers and ties aside), at most 54,000 allowed | route-11 sign-off |
| top cells | about 12,000 | 8,684 (synthesis, without ABC buffers) | route-4 |
| lane utilization | 56% | 56.0% at floorplan, 58.1% after placement repair, 65.5% at the final database | route-4, route-5, route-11 |
| channel between lanes | at most 30 um | 29.76 um | place-6 |
| die | 2:1 | 4,520.9 x 2,260.4 um (planned about 3,094.6 x 1,546.4) | place-6 |
| lane setup, slow corner, after routing | WNS not negative | +0.015 ns (sign-off passes) | route-11 |
| lane hold, fast corner, after routing | WNS not negative | +0.022 ns (sign-off passes) | route-11 |
| lane slew, load, fanout | Liberty and SDC limits | sign-off passes (worst slew 0.551 ns against 0.595, load 274.8 fF against 300) | route-11 |
| lane DRC, LVS, antennas | clean | sign-off passes all three (862 KLayout rules; density not checked) | route-11 |
| lane static IR drop | 0.6% (the lane's share of the 2%) | 0.133% (1.6 mV) on VSS, 0.085% on VDD | route-11 |
| lane power, bench random run | estimate | 54.81 mW, typical corner | route-11 |
| lane clock | port skew at most 0.5 ns | mean latency 3.49 ns, port skew 0.23 ns, clock slew 93 ps | route-11 |
| flops behind clock gates | at least 92% | lane 99.9% of 7,989 with its root gate; hierarchy 99.6% of 35,214, a root gate in each lane | route-11 |
| lane idle, one lane, MBIST against full load | 15%, 40% | lane alone: idle 2.5%, MBIST 7.0% of its busiest full-load run (estimate); the bars apply at the top | route-5 |
| top after routing | clean | sign-off routing and LVS: no violation, no short; route-9 left one short, route-4 2,972 violations | route-11 |
| top setup and hold, every mode and corner | WNS not negative | setup func slow -0.201 ns (3 endpoints, TNS -0.40 ns), other corners and shift pass; hold -0.011 ns fast in func and shift (1 endpoint); recovery passes | route-11 sign-off |
| top slew, load | Liberty and SDC limits | sign-off passes (worst slew 0.553 ns against 0.595 at an SRAM's A_WEN, load 298.9 fF against 300) | route-11 sign-off |
| top DRC, LVS, antennas | clean | sign-off passes all three (the lane's inputs not checked for antennas, no antenna areas in its abstract) | route-11 sign-off |
| top static IR drop | 1% (the top's share of the 2%) | 0.30% (3.65 mV) on VDD, 0.28% on VSS | route-11 sign-off |
| top clock | port skew at most 0.5 ns | port skew 0.639 ns at slow (4 of 380 port registers over), 0.34 typical, 0.21 fast; clock slew 65 ps | route-11 sign-off |
| block power, top bench workload | estimate | 241.3 mW, each lane counted with its own run | route-11 sign-off |
| top own scripts | see doc/plan.rst | scan shift through all 9 chains, reset state, clock-gate share and SRAM enables pass; flat timing fails: setup -0.294 ns (the core reset into the lanes' registers, recovery), hold -0.012 ns (lane outputs into the ports) | route-11 |
| idle, one lane, MBIST against full load (final netlists, extracted parasitics) | 15%, 40%, MBIST below full load | idle 6.3%, one lane 25.7%, MBIST 11.9% of 378.0 mW (typical corner, estimate) | route-11 |
| clock insertion delay, slow corner | allow for the lanes' latency | top registers 6.08 to 7.69 ns, lane registers 5.94 to 6.70 ns, spread 1.75 ns over the hierarchy | route-11 |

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
- `make signoff` from a clean clone (route-11): both levels from RTL to GDS, the hand-off views, both full sign-off
  runs and every own script. The lane's run is OPEN with 29 checks passed, DRC, LVS, IR drop and every timing check
  among them; the top's is OPEN with 27 passed, routing, LVS, DRC, antennas, slew and load, IR drop, power and the
  logic checks among them. runs/signoff.csv holds the top's figures from route-11 (a run with `--record` after the
  pending rows were brought up to date) and the lane's from route-7, within whose tolerances route-11's lane run lay (its record check passed).
- Own scripts on route-11's final files: scan shift through every chain, reset state, clock-gate share, SRAM enables
  (on the RTL) and power ratios pass. Each script fails on its planted fault (`make signoff-scripts-faults`,
  `make timing-scripts-faults-gre_lane`). Flat timing of the hierarchy and the lane's final utilization (in the clock
  tree and floorplan script) fail and stand in signoff/pending.

Open:
- Lane size: 60,202 cells against the estimated 18,000, above 1.5 times the locked planned 36,000, so the sign-off
  size check fails. `CMACS` = 2 is kept because `CMACS` = 1 gives 2,262 cycles for the worst bin, over the
  1,536-cycle goal. Cell counts by `CMACS` are in runs/place-1-2.rst and doc/plan.rst.
- Lane utilization at the final database is 65.5% against 56% (own floorplan check). The clock tree's 2,517
  buffers and the repairs add 7.5 points after placement.
- Top timing (route-11): setup -0.201 ns in func at the slow corner on 3 endpoints (``u_egress.lane[1]`` to the
  egress collect registers) and hold -0.011 ns at fast on 1 (a write-data register into an SRAM's data input). The
  ECO's repairs take the Liberty wire load models for the nets that they touch (EST-0027), so each round reads
  itself better than its result; a third round with placement estimates, run by hand on route-11's top (eco-2),
  reached setup -0.043 ns and hold +0.022 ns, and is not in the flow.
- Top port skew 0.639 ns against 0.5 at slow (4 of 380 port registers): the free-running registers of a leaf are
  balanced to its gated registers by delay cells, not to the port registers' mean.
- Flat timing of the hierarchy fails where the top's sign-off with the lane views passes: recovery -0.294 ns at
  slow from the top's core reset synchroniser into the lanes' registers (248 endpoints), hold -0.012 ns at fast from
  the lanes' outputs into the ports (9 endpoints).
- Bench build time: the benches' runs take about 6 to 10 s together, but building the top bench under `signoff`
  takes most of its 20 to 100 s (depending on the machine's load).
- Lane mutants leave survivors that have no better test yet (the bars are met).

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `eco-` (the first ECO round: repairs on
  extracted parasitics and a new detailed route of what changed and of the nets that the route left in violation;
  a level's FINAL_FROM names its last round, 8_eco2 at both), `final-` (final.odb,
  netlist, SPEF, SDC and GDS); the top's lane views: `make abstract-gre_lane`. The top's settings that differ from
  the lane's (placement density, tree, route passes) are in flow/gre_top.mk.
- Full sign-off from a clean checkout (hours, outside CI): `make signoff` (`RECORD=--record` renews
  runs/signoff.csv), which runs `signoff run` at both levels and the own scripts (`make signoff-scripts-gre_lane`,
  `signoff-scripts-gre_top`, `timing-scripts`); their planted-fault runs: `make signoff-scripts-faults
  timing-scripts-faults`. The stamps hold the paths of their inputs, so a build folder keeps the `BUILD` it was
  made with.
- Layout pictures: `make build/gre_top/routed.png` (and `placed.png`, and the same for gre_lane).
- Cell counts by `CMACS`: `make cells-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, and the layout pictures.

# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-17: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Release 1.1 rebuilds the clock network for power and is **not yet tagged**; release 1.0.1 (commit c2f3889, tag
`release-1.0.1`, doc/release.rst) stays the last signed-off release. At commit 899ab5d the lane is signed off: run
route-16 built it from a clean clone with `make signoff THREADS=8 RECORD=--record`, with SIGNOFF PASS, and SIGNOFF
PASS with the release bars. The top was built in the same clone and then, for a hold miss and a clock-slew miss
that the ECO's useful skew left, again from that clone's build with a fourth ECO round (route-17) and two registers
to a skew cell (route-18). Route-17's top closed timing (setup +0.056 ns, hold +0.020 ns) and passed every check but one: the clock slew at typical behind one useful-skew cell with four registers (160 ps against 150 ps). Route-18, with two registers to a skew cell, was still running when these records were written, so the top is **not signed off** at release 1.1. A clean-clone `make signoff` at the final commit, the hand-off and its
checks on its databases, and the tag are still to come. What is open is listed under "Open" below.

## Targets and results

Figures from runs route-16 (commit e8f7ec9, the lane) and route-17 (commit a99d33f, the top; the same clone's
build with the top's fourth ECO round) unless stated; records in runs/route-16.rst, earlier runs in runs/. Sign-off
figures are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-16 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | route-17 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 on the RTL | `gre_top_tb +test=rate`, route-17 sign-off bench |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 60,221 (buffers and ties aside) | route-16 sign-off |
| top cells | estimate 12,000 | 8,682 | route-17 sign-off |
| lane utilization, placed cells and SRAMs | 56% within 2 points | 57.9% at placement | route-16, own floorplan check |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | sign-off goals |
| top outline and pins | as release 1.0.1 | 254 pins and 272 pin shapes equal route-14's, outline 4,520.88 x 2,260.44 um; antenna figures differ on 23 pins | route-17, `make lef-pins` against route-14's top LEF |
| power, sign-off | lane at most 40 mW, top at most 175 mW (goals of release 1.1) | lane 32.96 mW (51.8 in release 1.0.1), top 141.1 mW (229.3) | route-16 and route-17 sign-off |
| clock network | no `buf_16` delay chains; buffers sized to their loads | lane: 1,436 buffers (44 `buf_16`, none in series for delay), 222 delay cells (210 of the tree, 12 of useful skew), 166 gates, against 2,672 `buf_16` and 570 dummy loads; top: 674 buffers (22 `buf_16`), 245 delay cells (142 of the tree, 103 of useful skew), 115 gates, against 1,535 buffers (1,267 `buf_16`) and 330 dummy loads | route-16 and route-17, own clock-tree script |
| clock insertion at slow | a lane alone at most 2.5 ns, the hierarchy at most 4.5 ns from the pin (release 1.1) | a lane alone 1.930 to 2.376 ns, the hierarchy 3.169 to 4.082 ns from the top's pin (release 1.0.1: 4.048 and 6.814 ns) | route-17, own clock-tree script |
| lane setup / hold, every mode and corner | not negative | setup +0.053 ns func slow, hold +0.008 ns fast | route-16 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.056 ns func slow, +2.360 ns shift slow; hold +0.020 ns fast (route-17) | route-17 sign-off |
| port skew | at most 0.5 ns | top 0.322 ns, lane 0.139 ns at slow | sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.041 ns, hold +0.010 ns, over func and shift at slow and fast | route-17, own |
| DRC, LVS, antennas, routing, both levels | clean | all pass at both levels (route-16 lane, route-17 top) | sign-off |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | top 0.37% VSS (4.38 mV) at 141.1 mW, lane 0.27% (3.30 mV) at 33.0 mW; the hand-off map of top and lane together was not repeated | sign-off; hand-off map |
| power, full load, gate level | estimate | not run at release 1.1; release 1.0.1 (route-14): 214.0 mW | route-17, `make handoff-checks` |
| idle, one lane, MBIST against full load | 15% (standard cells), 40%, below full load | RTL activity on the final netlists (route-17, own power script): idle 2.0%, one lane 21.2%, MBIST 6.7%; the gate-level runs of the hand-off were not repeated | route-17, `make handoff-checks` |
| flops behind clock gates | at least 92% | 99.6% of 35,222 (99.9% of 7,991 in a lane), a root gate in each lane | route-17, own |
| scan, reset state, SRAM enables | every chain shifts, no unknown control output | 9 chains shift; no unknown output after a 200 ns reset; no idle SRAM enable (route-17) | route-17, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | sign-off gate simulation passes at both levels (route-16, route-17); the hand-off MBIST run was not repeated | route-17, `make handoff-checks` |

## Closed and open

Closed:
- Specification (doc/plan.rst), ports and registers (doc/interface.rst), design reviews (doc/design_review.rst, the
  last of them "Review of the clock network"), integration notes (doc/integration.rst), release notes
  (doc/release.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py). The
  benches and vectors equal the locked copies (sign-off's `lock` check, in CI).
- RTL of both levels, unchanged since release 1.0.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane bench at
  `CMACS` = 1 and 3, `signoff run --early` on both levels, the lane flow through global placement, the floorplan
  check, the lane's clock-gate share and the proof that the top's surviving mutant changes no output.
- Clock network of release 1.1 at both levels (flow/clock_network.tcl): fixed-depth gated branches, the free side
  taken at the pin ahead of the root gate, a trunk by medians, cells sized to their loads, and at the top a repeated
  trunk to the split between the lanes with a shared delay heading the top's own tree. Clock-network power is
  estimated at the clock-tree stage (`make cts-power-gre_lane`, runs/clock-1.rst).
- The top's shift mode is signed off on the lanes' shift views, through corners of its own.
- Sign-off of the lane at release 1.1: SIGNOFF PASS from `make signoff` in a clean clone and with the release bars
  (route-16). Power 32.96 mW against 51.8 mW in release 1.0.1.
- Own scripts on route-17's final files: flat timing of the hierarchy, clock tree with the new insertion limits, scan
  shift (9 chains), reset state, clock-gate share, SRAM enables, power ratios. The clock-tree script fails on its
  planted delay chain (`make insertion-fault`), the tree-stage power estimate on a wrong activity scope (`make
  cts-power-fault`), and the pin check on a moved pin (`make lef-pins-fault`).

Open:
- Release 1.1 is not tagged. Still to run at the final commit: `make signoff` from a clean clone, `signoff run
  --release` at both levels on its databases, `make handoff` and `make handoff-checks` (gate-level power of the
  three workloads and MBIST, IR maps, MBIST and scan shift on the final netlists). The figures above that come from
  route-17 or route-18 rest on builds made incrementally from route-16's clone.
- The top is not signed off at release 1.1. Route-17 failed the clock slew at typical (160.46 ps against 150 ps) on six register clock pins behind one useful-skew cell with four registers. Commit 899ab5d allows two; run route-18 rebuilds the top with it from route-17's build and had not ended when these records were written.
- The top's second ECO round read 569 setup misses (-0.551 ns) after the first round's route in route-16 and
  route-17, which its useful skew and sizing took back; the cause was not found (runs/route-16.rst).
- Surviving mutants, all worked through and equivalent at the ports, so no test can kill them (doc/design_review.rst,
  C3 and C4): lane 22, 97 and 99 and top 20, within sign-off's bars. Top 20 is proved equivalent in CI (`make
  ci-mutant-proofs`), with a monitor on a copy of the RTL (`make monitor-fifo`).
- Margins are thin: lane setup +0.053 ns and hold +0.008 ns, top setup +0.056 ns (route-17); lane insertion 2.376 ns against
  2.5 ns.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `eco-` (the first ECO round: useful skew and
  repairs on extracted parasitics and a new detailed route of what changed; a level's FINAL_FROM names its last
  round, 8_eco2 for the lane and 8_eco4 for the top), `final-` (final.odb, netlist, SPEF, SDC and GDS); the top's
  lane views, per mode and corner: `make abstract-gre_lane`. The top's settings that differ from the lane's are in
  flow/gre_top.mk.
- Clock network at the tree stage: `make cts-power-gre_lane` and `cts-power-gre_top` (power estimate of a tree-stage
  database, `CTS_POWER_ODB=path` for another one), `make build/gre_lane/clock.png` (picture of the tree),
  `build/gre_lane/reports/6_cts.network.rpt` (cells by level, arrivals, each branch's spread).
- Full sign-off from a clean checkout (about 2 h 30 min on 15 cores, outside CI): `make signoff THREADS=8`
  (`RECORD=--record` renews runs/signoff.csv), which runs `signoff run` at both levels and the own scripts (`make
  signoff-scripts-gre_lane`, `signoff-scripts-gre_top`, `timing-scripts`). Their planted-fault runs: `make
  signoff-scripts-faults timing-scripts-faults taps-fault cts-power-fault lef-pins-fault`, on the placed files, or
  on the final ones with `CHECK_STAGE=final FAULT_VIEWS=FINAL`. The top's surviving mutant: `make ci-mutant-proofs
  monitor-fifo`. The stamps hold the paths of their inputs, so a build folder keeps the `BUILD` it was made with.
  Release runs: `signoff run signoff/NAME.toml --release` at each level, the lane first.
- Hand-off on the final databases: `make handoff HANDOFF_RUN=NAME` (views of both levels and a manifest),
  `make handoff-checks` (gate-level power of the three workloads and MBIST, IR maps, MBIST and scan shift on the
  final netlists), `make handoff-checks-faults`, and `make lef-pins LEF_REFERENCE=path` (the top's outline and pins
  against an earlier abstract).
- Layout pictures: `make build/gre_top/routed.png` (and `placed.png`, and the same for gre_lane).
- Cell counts by `CMACS`: `make cells-gre_lane`; the lane bench at `CMACS` = 1 and 3: `make ci-cmacs-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, the layout and clock-tree pictures and the IR maps.

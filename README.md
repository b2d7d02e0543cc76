# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-19: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Release 1.1 (tag `release-1.1`, doc/release.rst) rebuilds the clock network of both levels for power, with the RTL,
the benches, the constraints, the workloads and the top's outline and pins of release 1.0.1. It is signed off:
run route-19 built both levels from a clean clone of commit 51f97d9 with `make signoff THREADS=8 RECORD=--record`,
unattended, which ended with status 0 and SIGNOFF PASS at both levels, and `signoff run --release` then gave
SIGNOFF PASS at both levels on the same databases. The hand-off and its checks passed on them too. The tag stands on
a later commit that adds only these records; the flow and every input of the build are those of 51f97d9. What is
open is listed under "Open" below.

## Targets and results

Figures from run route-19 (commit 51f97d9, runs/route-19.rst) unless stated; earlier runs in runs/. Sign-off figures
are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-19 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | route-19 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 on the RTL | `gre_top_tb +test=rate`, route-19 sign-off bench |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 60,221 (buffers and ties aside) | route-19 sign-off |
| top cells | estimate 12,000 | 8,682 | route-19 sign-off |
| lane utilization, placed cells and SRAMs | 56% within 2 points | 57.9% at placement | route-19, own floorplan check |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | route-19 sign-off goals |
| top outline and pins | as release 1.0.1 | 254 pins and 272 pin shapes equal those of the top LEF that release 1.0.1's flow writes (built from a clean clone of c2f3889 beside route-19), outline 4,520.88 x 2,260.44 um; antenna figures differ on 24 pins (not compared) | route-19, `make lef-pins` |
| power, sign-off | lane at most 40 mW, top at most 175 mW (goals of release 1.1) | lane 32.96 mW (51.8 in release 1.0.1), top 141.08 mW (229.3) | route-19 sign-off |
| clock network power, sign-off | as low as the plan allows | lane 7.30 mW (25.40 in release 1.0.1), the top's own cells 2.70 mW | route-19 sign-off |
| clock network | no `buf_16` delay chains; buffers sized to their loads | lane: 1,436 buffers (`buf_1` 124, `buf_2` 611, `buf_4` 524, `buf_8` 133, `buf_16` 44, none in series for delay), 222 delay cells (12 of useful skew), 166 gates, against 2,672 `buf_16` and 570 dummy loads; top: 679 buffers (22 `buf_16`), 285 delay cells (144 of useful skew), 115 gates, against 1,535 buffers (1,267 `buf_16`) and 330 dummy loads | route-19, own clock-tree script (release 1.0.1: route-14) |
| clock insertion at slow | a lane alone at most 2.5 ns, the hierarchy at most 4.5 ns from the pin (release 1.1) | a lane alone 1.930 to 2.376 ns, the hierarchy 3.152 to 3.959 ns from the top's pin (release 1.0.1: 4.048 and 6.814 ns) | route-19, own clock-tree script |
| lane setup / hold, every mode and corner | not negative | setup +0.053 ns func slow, hold +0.008 ns fast | route-19 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.084 ns func slow, +2.362 ns shift slow; hold +0.021 ns fast | route-19 sign-off |
| clock slew at typical | at most 150 ps | lane 109.36 ps, top 124.15 ps | route-19 sign-off |
| port skew | at most 0.5 ns | top 0.294 ns, lane 0.139 ns at slow | route-19 sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.053 ns, hold +0.010 ns, over func and shift at slow and fast | route-19, own |
| DRC, LVS, antennas, routing, both levels | clean | all pass at both levels | route-19 sign-off |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | top 0.37% VSS (4.42 mV) at 141.08 mW, lane 0.27% (3.30 mV) at 32.96 mW; top and lane together 0.778% VSS at 1.25 times full load on the hand-off's gate-level power (limit 2.0%; release 1.0.1 1.451%) | route-19 sign-off; `make handoff-checks` |
| power, full load, gate level | estimate | 131.0 mW, of it 29.8 mW clock network (release 1.0.1, route-14: 214.0 and 112.0 mW) | route-19, `make handoff-checks` |
| idle, one lane, MBIST against full load | 15% (standard cells), 40%, below full load | gate level: idle 2.8% (3.64 mW), one lane 29.2% (38.2 mW), MBIST 11.5% (15.1 mW) of full load (release 1.0.1: 10.5%, 35.2%, 19.0%); on RTL activity, own power script: 2.0%, 21.2%, 6.7% | route-19, `make handoff-checks`; own power script |
| flops behind clock gates | at least 92% | 99.6% of 35,222 (99.9% of 7,991 in a lane), a root gate in each lane | route-19, own |
| scan, reset state, SRAM enables | every chain shifts, no unknown control output | 9 chains shift; no unknown output after a 200 ns reset; no idle SRAM enable | route-19, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM; sign-off gate simulation passes at both levels | route-19, `make handoff-checks` |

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
  trunk to the split between the lanes with a shared delay heading the top's own tree. Useful skew in the ECO
  rounds: at most two registers within 60 um to a delay cell, and a `buf_2` beside a cell that legalization put more
  than 45 um from a register. Clock-network power is estimated at the clock-tree stage (`make cts-power-gre_lane`,
  runs/clock-1.rst).
- Sign-off of release 1.1: SIGNOFF PASS at both levels from `make signoff` in a clean clone and with the release
  bars (route-19). The top's shift mode is signed off on the lanes' shift views, through corners of its own.
- Own scripts on route-19's final files: flat timing of the hierarchy, clock tree with the new insertion limits, scan
  shift (9 chains), reset state, clock-gate share, SRAM enables, power ratios. Hand-off of route-19 (28 files) and
  its checks. Every own script failed on its planted fault, on the final and on the placed files (route-19): among
  them the clock-tree script on a lane with five delay cells ahead of its tree (`make insertion-fault`), the
  tree-stage power estimate on a wrong activity scope (`make cts-power-fault`), the pin check on a moved pin (`make
  lef-pins-fault`), and the hand-off's IR and power scripts on their bad inputs (`make handoff-checks-faults`).

Open:
- The top's second ECO round reads about 0.4 ns of setup misses after the first round's route (-0.438 ns,
  TNS -53 ns in route-19), launched by one register, `u_dealer.select_tag[9]`, whose net runs about 900 um to its
  loads and gains four antenna diodes in that route. The round takes it back with 127 useful-skew cells; one buffer
  on the net might have served and was not tried, so those cells' clock power and the long net stay in the layout.
- Surviving mutants, all worked through and equivalent at the ports, so no test can kill them (doc/design_review.rst,
  C3 and C4): lane 22, 97 and 99 and top 20, within sign-off's bars. Top 20 is proved equivalent in CI (`make
  ci-mutant-proofs`), with a monitor on a copy of the RTL (`make monitor-fifo`).
- Margins are thin: lane setup +0.053 ns and hold +0.008 ns, top setup +0.084 ns and hold +0.021 ns; lane insertion
  2.376 ns against 2.5 ns.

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
- Full sign-off from a clean checkout (2 h 13 min on 15 cores in route-19, outside CI): `make signoff THREADS=8`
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

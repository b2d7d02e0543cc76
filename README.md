# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-21: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Release 1.2 puts spare cells and decap into the base layers of both levels and adds a metal-only ECO stage, with
the RTL, the benches, the constraints, the workloads, the targets and the top's outline and pins of release 1.1. Run
route-21 built it from a clean clone brought to five fixes. The lane gives SIGNOFF PASS, and PASS with the release
bars. The top passed every sign-off check in two release runs but one, record, which compared with release 1.1's
recorded figures because the top's `--record` run had not ended: its first try hung in one DRC deck for 95 minutes
and was stopped, and the second was still running at the close, so the top is not yet signed off and release 1.2 has
no tag. Every own script passes, the clock-tree script's insertion limits included, and so do the hand-off and its
checks. Release 1.1 (tag `release-1.1`, route-19) stays the signed-off release. What is open is listed under "Open"
below.

![Lane of run route-21 with its 48 spare groups (red) and 17,673 decap cells (green) over the cell outlines](runs/gre_lane_base.png)

## Targets and results

Figures from run route-21 (databases of commit 7f97fcc; runs/route-21.rst) unless stated; earlier runs in runs/.
Sign-off figures are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-21 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | route-21 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 | route-21 sign-off bench, `gre_top_tb +test=rate` |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 60,221 (buffers and ties aside) | route-21 sign-off |
| top cells | estimate 12,000 | 8,682 | route-21 sign-off |
| spare groups | about 50 in a lane, every row point within about 150 um; about 40 at the top in two lines, every spine row within about 100 um | lane: 48 groups, reach 145.4 to 155.2 um by kind; top: 46 groups, reach 95.0 to 102.6 um in the spine centre and 187.4 to 196.0 um elsewhere (row ends at the die's west edge and in the lanes' channel) | route-21, own spare check (`make spares-gre_lane`, `spares-gre_top`) |
| lane utilization, placed cells and SRAMs | 56% within 2 points, 58.0% at most with the spares in | 56.7% at placement (56.1% without the spares' 12,802 um2; 57.9% in route-19 without spares) | route-21, own floorplan check |
| decap | count, area and capacitance at the final database | lane: 17,673 cells, 202,825 um2, 752.8 pF, 12.4 uW leakage; 0.045 nC at a 5% droop, 23% of one full-load cycle (0.196 nC); top: 32,788 cells, 412,885 um2, 1,558.1 pF, 25.7 uW (reserve of 40 sites) | route-21, own decap report |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | route-21 sign-off goals |
| top outline and pins | as release 1.1 | `LEF PINS PASS`: 254 pins and 272 shapes equal to release 1.1's top LEF (route-19), outline 4,520.88 x 2,260.44 um; antenna figures differ on 35 pins (not compared) | route-21, `make lef-pins` |
| power, sign-off | lane at most 40 mW, top at most 175 mW | lane 34.70 mW (32.96 in route-19), top 149.56 mW (141.08 in route-19) | route-21 sign-off |
| clock network power, sign-off | as low as the plan allows | lane 8.40 mW (7.30 in route-19, before 96 spare flops), the top's own cells 3.61 mW (2.70 in route-19) | route-21 sign-off |
| useful-skew cells | the top in the dozens (144 in route-19) | top 55 (53 in the first ECO round, 2 in the second); lane 37 (12 in route-19) | route-21 ECO logs |
| clock insertion at slow | a lane alone at most 2.5 ns, the hierarchy at most 4.5 ns from the pin | a lane alone 1.953 to 2.465 ns, the hierarchy up to 3.942 ns from the top's pin | route-21, own clock-tree script |
| lane setup / hold, every mode and corner | not negative | setup +0.062 ns func slow, hold +0.023 ns fast | route-21 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.055 ns func slow, hold +0.021 ns fast | route-21 sign-off (`--release` runs; record not yet renewed) |
| clock slew at typical | at most 150 ps | lane 114.17 ps, top 126.95 ps | route-21 sign-off |
| port skew | at most 0.5 ns | lane 0.209 ns, top 0.212 ns at slow | route-21 sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.055 ns, hold +0.021 ns, over func and shift at slow and fast | route-21, own |
| DRC, LVS, antennas, routing, electrical, both levels | clean | all pass at both levels | route-21 sign-off (the top's in its `--release` runs) |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | lane 0.28% (3.39 mV) at 34.70 mW; top 0.40% (4.75 mV) at 149.56 mW; gate-level power at 1.25 times full load: VDD 0.52%, VSS 0.82% | route-21 sign-off; `make handoff-checks` |
| power, full load, gate level; idle, one lane, MBIST | estimate; 15% (standard cells), 40%, below full load | 139.0 mW full load (sign-off: 149.56 mW); idle 3.8%, one lane 30.1%, MBIST 12.7% (route-19: 131.0 mW, 2.8%, 29.2%, 11.5%) | route-21, `make handoff-checks` |
| scan, reset state, clock gating, SRAM enables | every chain shifts, no unknown control output, at least 92% gated | scan shift through 9 chains (lane 4,044 and 4,043 flops), no unknown control output after reset, 99.3% of 35,698 flops gated, no idle SRAM enable | route-21, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | all 13 SRAMs pass through the register port on the final netlists, and a stuck bit is reported in its own SRAM | route-21, `make handoff-checks` |
| metal-only ECO trial | SIGNOFF PASS under its own configuration | SIGNOFF PASS (30 passed) under signoff/gre_lane_eco.toml: two spare inverters (82.7 and 87.6 um from the net) cut into `u_divider.held[34]`, 5 nets rerouted, frozen base layers, pins and outline pass | eco-trial-2 on route-21's lane, `make eco-metal-gre_lane` |

## Closed and open

Closed:
- Specification (doc/plan.rst, with the section Tapeout base), ports and registers (doc/interface.rst), design
  reviews (doc/design_review.rst, the last of them "Review of the tapeout base", S1 to S16), integration notes
  (doc/integration.rst, with the section Spare cells and metal-only changes), release notes (doc/release.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py). The
  benches and vectors equal the locked copies (sign-off's `lock` check, in CI).
- RTL of both levels, unchanged since release 1.0.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane bench at
  `CMACS` = 1 and 3, `signoff run --early` on both levels, the lane flow through global placement with its spare
  groups, the floorplan check, the spare check and its planted fault (a group removed), the lane's clock-gate share
  and the proof that the top's surviving mutant changes no output.
- Release 1.2's lane: SIGNOFF PASS with `--record` (29 passed) and with `--release` (30 passed) on route-21's
  databases. Hand-off of both levels (`HANDOFF PASS: 28 files of run route-21`), its checks (gate-level power, IR
  maps, MBIST and scan shift on the final netlists all pass), and the top's outline and pins equal to release
  1.1's.
- Tapeout base (flow/spares.tcl, flow/decap.tcl): 48 spare groups in a lane and 46 at the top, fixed before global
  placement, clocked behind the lane's root gate or from the top's `clk` in ungated groups of their own, and stitched
  into the scan chains; tie cells shared by up to eight loads once placed; decap ahead of the first detailed route
  with a reserve in each gap (10 sites in a lane, 40 at the top), removed by name under a later round's new cells.
- Tile-buffer select: a `buf_8` beside each select register whose net spans over 300 um, and `buf_8` for the tree
  buffers that drive over 300 um, ahead of the first global route; the top's useful-skew cells fell from 144 to 55.
- ECO rounds: useful skew within the insertion limit, loads moved off weak drivers on failing paths, the spare flops'
  clock pads made `buf_1`, spares FIRM after antenna repair, and the top's last round for hold at the pin and for
  drivers within 5% of their own load limit.
- Metal-only ECO stage (`make eco-metal-LEVEL`, flow/eco_metal.tcl) and its own sign-off configuration
  (signoff/gre_lane_eco.toml), tried on route-20's lane (runs/eco-trial-1.rst) and on route-21's lane (eco-trial-2, runs/route-21.rst): SIGNOFF PASS
  both times.
- Own scripts on route-21's final files: flat timing of the hierarchy, the clock-tree script with both insertion
  limits, scan shift, reset state, clock-gate share, SRAM enables, power ratios, the spare checks and the decap
  reports pass. Sign-off's structure, equiv, rtl, gatesim and LVS take the spares without an `[[allow]]` entry.

Open:
- Release 1.2 is not signed off at the top and not tagged. Two `signoff run --release` runs on route-21's top passed
  every check (DRC, LVS, antennas, routing, electrical, timing, IR, gatesim, rtl, mutants) but record, which failed
  as it compared with route-19's recorded figures (149.56 mW against 141.08 mW, wire length, excepted endpoints):
  the top's `--record` run had not renewed them. Its first try hung in one DRC deck (95 minutes in a deck that took
  under 15 in the release runs) and was stopped; the second, and a third release run, were running at the close.
  Next: the top's `--record` run, then `--release`, then the tag.
- The select path is not fixed in full. The new buffer takes the register's first hop (0.375 ns to Q, 1.281 ns in
  route-20), but route-21's first route still read -0.458 ns through `select_tag[9]`: the global route's repairs put
  an inverter behind the buffer, so the `buf_1` of the tree below it kept their size, and `u_dealer.select_valid`,
  which the pattern does not name, read -0.466 ns. The first ECO round took both with useful skew (53 cells). Two
  attempts of three are spent; the next would size the whole tree below the buffer, inverters included, and name
  `select_valid`.
- Route-21 was a clean clone brought to five fixes over six starts, not one unattended `make signoff`: its sign-off
  runs were started by hand on the final databases, and `make signoff` was not run to its end on them
  (runs/route-21.rst).
- The lane's `--release` run was made beside its `--record` run, so it compared with route-20's recorded figures,
  which the lane matches within the bars (34.70 mW both).
- Decap at the top goes only into gaps over 45 sites, as a reserve of 40 sites is what the top's ECO rounds need; a
  removal window sized to the cell that lands would let the top keep the lane's reserve.
- The lane's decap stores 0.045 nC at a 5% droop, 23% of the charge of one full-load cycle; the rows' free area
  cannot hold the 3.3 nF that a full cycle would take.
- Not run on route-21's final files: the planted-fault runs of the own scripts (`signoff-scripts-faults`,
  `timing-scripts-faults`, `handoff-checks-faults`; the spare and decap faults ran in CI and on trials).
- Surviving mutants, all worked through and equivalent at the ports, so no test can kill them (doc/design_review.rst,
  C3 and C4): lane 22, 97 and 99 and top 20, within sign-off's bars. Top 20 is proved equivalent in CI (`make
  ci-mutant-proofs`), with a monitor on a copy of the RTL (`make monitor-fifo`).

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
- Full sign-off from a clean checkout (route-21 was brought to fixes over six starts; release 1.1's single run took 2 h 13 min, outside CI): `make signoff THREADS=8`
  (`RECORD=--record` renews runs/signoff.csv), which runs `signoff run` at both levels and the own scripts (`make
  signoff-scripts-gre_lane`, `signoff-scripts-gre_top`, `timing-scripts`). Their planted-fault runs: `make
  signoff-scripts-faults timing-scripts-faults taps-fault cts-power-fault lef-pins-fault`, on the placed files, or
  on the final ones with `CHECK_STAGE=final FAULT_VIEWS=FINAL`. The top's surviving mutant: `make ci-mutant-proofs
  monitor-fifo`. The stamps hold the paths of their inputs, so a build folder keeps the `BUILD` it was made with.
  Release runs: `signoff run signoff/NAME.toml --release` at each level, the lane first, after the `--record` run,
  since the release bars compare with the record.
- Hand-off on the final databases: `make handoff HANDOFF_RUN=NAME` (views of both levels and a manifest),
  `make handoff-checks` (gate-level power of the three workloads and MBIST, IR maps, MBIST and scan shift on the
  final netlists), `make handoff-checks-faults`, and `make lef-pins LEF_REFERENCE=path` (the top's outline and pins
  against an earlier abstract).
- Layout pictures: `make build/gre_top/routed.png` (and `placed.png`, and the same for gre_lane); the spare groups
  and decap: `make build/gre_lane/base.png`.
- Spares and decap: `make spares-gre_lane` and `spares-gre_top` (the placed database, or `SPARES_ODB=path`), `make
  decap-report-gre_lane` and `decap-report-gre_top` (the final database), and their planted faults `make
  spares-fault decap-report-fault`.
- Metal-only change on a copy of a level's final database: `make eco-metal-gre_lane ECO_CHANGES=eco/NAME.txt` (the
  trial list by default), then `signoff run signoff/gre_lane_eco.toml` (*Integration notes*, section Spare cells and
  metal-only changes).
- Cell counts by `CMACS`: `make cells-gre_lane`; the lane bench at `CMACS` = 1 and 3: `make ci-cmacs-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, the layout and clock-tree pictures and the IR maps.

# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-19: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Release 1.1 (tag `release-1.1`, route-19) is the signed-off release. Release 1.2, which puts spare cells and decap
into the base layers of both levels and adds a metal-only ECO stage, with the RTL, the benches, the constraints, the
workloads, the targets and the top's outline and pins of release 1.1, is built but not signed off and not tagged.
Run route-20 built it from a clean clone brought to five fixes: the lane gives SIGNOFF PASS, with the release bars
too, but misses the own clock-tree script's insertion limit (2.695 ns against 2.5 ns); the top's sign-off run failed
on one port buffer 0.9 fF over its load limit, whose fix (4c9498b) was built but not yet judged in full; and one top
spare flop lost its fixed status. What is open is listed under "Open" below.

![Lane of run route-20 with its 48 spare groups (red) and 17,666 decap cells (green) over the cell outlines](runs/gre_lane_base.png)

## Targets and results

Figures from run route-20 (the lane built at commit 875d850, the top at b49cc81; runs/route-20.rst) unless stated;
earlier runs in runs/. Sign-off figures
are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-20 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | route-20 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 on the RTL | `gre_top_tb +test=rate`, route-20 sign-off bench |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 60,221 (buffers and ties aside) | route-20 sign-off |
| top cells | estimate 12,000 | 8,682 | route-20 sign-off |
| spare groups (release 1.2) | about 50 in a lane, every row point within about 150 um; about 40 at the top in two lines, every spine row within about 100 um | lane: 48 groups, reach 145.4 to 155.2 um by kind; top: 46 groups, reach 95.0 to 102.6 um in the spine centre and 187.2 to 196.0 um elsewhere (row ends at the die's west edge and in the lanes' channel) | route-20, own spare check (`make spares-gre_lane`) |
| lane utilization, placed cells and SRAMs | 56% within 2 points, 58.0% at most with the spares in | 56.7% at placement (56.1% without the spares' 12,802 um2; 57.9% in route-19 without spares) | route-20, own floorplan check |
| decap | count, area and capacitance at the final database | lane: 17,666 cells, 202,741 um2, 752.5 pF, 12.4 uW leakage; 0.045 nC at a 5% droop, 23% of one full-load cycle (0.196 nC); top: 36,442 cells, 459,016 um2, 1,732.2 pF, 28.6 uW (reserve of 40 sites) | route-20, own decap report |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | route-20 sign-off goals |
| top outline and pins | as release 1.1 | not checked in route-20 (`make lef-pins` was not run); the top floorplan script and its pins are those of release 1.1 | route-20, `make lef-pins` |
| power, sign-off | lane at most 40 mW, top at most 175 mW | lane 34.70 mW (32.96 in route-19), top 149.52 mW (141.08 in route-19; from the failed top run) | route-20 sign-off |
| clock network power, sign-off | as low as the plan allows | lane 8.40 mW (7.30 in route-19, before 96 spare flops), the top's own cells 3.59 mW (2.70 in route-19) | route-20 sign-off |
| useful-skew cells | the top in the dozens (144 in route-19) | top: 121 in the first ECO round (route-19: 144); not met, the select fix failed (doc/design_review.rst, S4); lane: 53 (12 in route-19) | route-20 ECO logs |
| clock insertion at slow | a lane alone at most 2.5 ns, the hierarchy at most 4.5 ns from the pin | a lane alone 1.953 to 2.695 ns, over the limit; the hierarchy up to 4.380 ns from the top's pin (route-19: 2.376 and 3.959 ns) | route-20, own clock-tree script |
| lane setup / hold, every mode and corner | not negative | setup +0.052 ns func slow, hold +0.021 ns fast | route-20 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.169 ns func slow, hold +0.023 ns fast (from the failed top run) | route-20 sign-off |
| clock slew at typical | at most 150 ps | lane 114.21 ps, top 145.20 ps | route-20 sign-off |
| port skew | at most 0.5 ns | lane 0.209 ns, top 0.213 ns at slow | route-20 sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.052 ns, hold +0.021 ns, over func and shift at slow and fast | route-20, own |
| DRC, LVS, antennas, routing, both levels | clean | lane: all pass; top: DRC, LVS, antennas and routing pass; electrical fails (`output7549/X` 300.9 fF, at most 300) | route-20 sign-off |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | lane 0.28% (3.39 mV) at 34.70 mW; top 0.38% (4.62 mV) at 149.52 mW | route-20 sign-off; `make handoff-checks` |
| power, full load, gate level; idle, one lane, MBIST | estimate; 15% (standard cells), 40%, below full load | not run on route-20; own power script on RTL activity: idle 2.7%, one lane 22.1%, MBIST 7.7% of full load (route-19 gate level: 131.0 mW, 2.8%, 29.2%, 11.5%) | route-20, `make handoff-checks` |
| scan, reset state, clock gating, SRAM enables | every chain shifts, no unknown control output, at least 92% gated | scan shift through 9 chains (lane 4,044 and 4,043 flops), no unknown control output after reset, 99.3% of 35,698 flops gated, no idle SRAM enable | route-20, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | not run on route-20 (route-19: pass); sign-off gate simulation passes at both levels | route-20, `make handoff-checks` |
| metal-only ECO trial | SIGNOFF PASS under its own configuration | SIGNOFF PASS (30 passed) under signoff/gre_lane_eco.toml: two spare inverters (82.7 and 87.6 um from the net) cut into `u_divider.held[34]`, 5 nets rerouted, no cell added, removed or moved, frozen base layers, pins and outline pass | eco-trial-1 on route-20's lane, `make eco-metal-gre_lane` |

## Closed and open

Closed:
- Specification (doc/plan.rst, with the section Tapeout base), ports and registers (doc/interface.rst), design
  reviews (doc/design_review.rst, the last of them "Review of the tapeout base"), integration notes
  (doc/integration.rst, with the section Spare cells and metal-only changes), release notes (doc/release.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py). The
  benches and vectors equal the locked copies (sign-off's `lock` check, in CI).
- RTL of both levels, unchanged since release 1.0.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane bench at
  `CMACS` = 1 and 3, `signoff run --early` on both levels, the lane flow through global placement with its spare
  groups, the floorplan check, the spare check and its planted fault (a group removed), the lane's clock-gate share
  and the proof that the top's surviving mutant changes no output.
- Tapeout base of release 1.2 (flow/spares.tcl, flow/decap.tcl): 48 spare groups in a lane and 46 at the top, fixed
  before global placement, clocked behind the lane's root gate or from the top's `clk` in ungated groups of their
  own, and stitched into the scan chains; tie cells shared by up to eight loads once placed; decap ahead of the
  first detailed route with a reserve in each gap (10 sites in a lane, 40 at the top), removed by name under a later
  round's new cells.
- Metal-only ECO stage (`make eco-metal-LEVEL`, flow/eco_metal.tcl) and its own sign-off configuration
  (signoff/gre_lane_eco.toml), tried once on route-20's lane: SIGNOFF PASS (runs/eco-trial-1.rst).
- Clock network of release 1.1 at both levels (flow/clock_network.tcl), unchanged but for the spare flops' groups.
  Useful skew in the ECO rounds: at most two registers within 60 um to a delay cell, and a `buf_2` beside a cell that
  legalization put more than 45 um from a register.
- Own scripts on route-20's final files: flat timing of the hierarchy, scan shift, reset state, clock-gate share, SRAM
  enables, power ratios, the spare check on the lane and the decap reports pass. Sign-off's structure, equiv, rtl,
  gatesim and LVS take the spares without an `[[allow]]` entry (placed and routed trials, runs/route-20.rst).

Open:
- Release 1.2 is not signed off and not tagged. In route-20:
  - The top's sign-off run failed on one check, electrical: the output port buffer `output7549` drives 300.9 fF
    against 300 fF at the slow corner, where the flow's own extraction read it within. The top's last ECO round now
    gives drivers loaded over 285 fF the next drive strength (4c9498b). Started on the same clone, that round
    resized 171 drivers, far more than the one pin needed, and was still in its antenna rounds (1,396 violations
    in a new route pass) when this was written, so its result is unknown. The rule should take only pins within
    5% of their own Liberty limit.
  - The own clock-tree script fails on the lane: 2.695 ns of insertion at slow against 2.5 ns. The lane's four ECO
    rounds put 53 useful-skew cells ahead of registers (12 in route-19), and a skewed register on a late branch
    comes out over the limit. Useful skew must stop at the insertion limit; that changes the clock network script,
    so the lane is rebuilt from its clock tree stage.
  - The own spare check fails at the top: `spare_g037_sdfrbpq_1_0` left the first ECO round PLACED instead of FIRM,
    at its place, after an antenna diode went onto its scan input. The rounds must set the spares FIRM again.
  - The tile-buffer select is not fixed (target 4 of the release): moving the select registers to their loads
    clocked them 1.0 ns late, so the top keeps 121 useful-skew cells. One attempt of the three that a pending item
    needs; the next is a strong buffer beside the register.
  - Not run on route-20: `signoff run --release` at the top, `make handoff`, `make handoff-checks`, `make lef-pins`
    against release 1.1's LEF, the planted-fault runs of the own scripts on the final files (the spare and decap
    faults ran in CI and on trials), and the routed pictures of route-20's top.
- Decap at the top goes only into gaps over 45 sites, as a reserve of 40 sites is what the top's ECO rounds need; a
  removal window sized to the cell that lands would let the top keep the lane's reserve.
- The lane's decap stores 0.045 nC at a 5% droop, 23% of the charge of one full-load cycle; the rows' free area
  cannot hold the 3.3 nF that a full cycle would take.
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
- Full sign-off from a clean checkout (route-20 was brought to fixes and took about 4 h over five starts; release 1.1's single run took 2 h 13 min, outside CI): `make signoff THREADS=8`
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

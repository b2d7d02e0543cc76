# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-23: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Release 1.2 puts spare cells and decap into the base layers of both levels and adds a metal-only ECO stage. It also
repairs two faults of the design: the lane's reflection clamp now divides by the magnitude of acc in every
direction (a steady tone at most phase steps was repaired at about -6 dB, and now at about -42 dB), and both resets
reach the register handshake only as data through two flops and act there synchronously. The lane keeps the outline
of release 1.1, so the top keeps its die, and its pins come from the same floorplan scripts. Run route-23 built the
flow and every input of commit 7497c5f: both levels give SIGNOFF PASS, also with the release bars, every own script
passes on the final files, and the hand-off and its checks pass. Release 1.2 is commit 2a5b729, which adds
route-23's records; release 1.1 (commit 8fb5226, run route-19) is the previous release. What is open is listed
under "Open" below.

![Lane of runs route-22 and route-23 (the same database) with its 48 spare groups (red) and 15,887 decap cells (green) over the cell outlines](runs/gre_lane_base.png)

## Targets and results

Figures from run route-23 (databases of commit 7497c5f; runs/route-23.rst) unless stated; earlier runs in runs/. Route-23's
lane is route-22's database, byte for byte (its global placement ran again and wrote the same database, so no later
stage ran), so its figures are those of route-22's lane as well.
Sign-off figures are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-23 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` |
| mean cycles per tile, full load | at most 3,072 | 2,534 (`FIGURE tile_cycles`) | route-23 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 | route-23 sign-off bench, `gre_top_tb +test=rate` |
| repair of a steady tone that clamps | (the specification's clamp keeps the coefficient just inside the unit circle) | 16 phase steps with a gap of 20 chirps: -40.3 to -73.0 dB of error against the signal, at least 20 dB under it required (the previous clamp: -5.9 to -7.7 dB in 9 bins) | `gre_lane_tb +test=corners`, case `tones` |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 61,351 (buffers and ties aside), 8,066 flops | route-22 synthesis (route-23 the same); sign-off `size` |
| top cells | estimate 12,000 | 8,983 (buffers aside), 3,275 flops | route-22 synthesis (route-23 the same) |
| spare groups | about 50 in a lane, every row point within about 150 um; about 40 at the top in two lines, every spine row within about 100 um | lane: 48 groups, reach 145.4 to 155.2 um by kind; top: 46 groups, reach 95.0 to 102.6 um in the spine centre and 187.2 to 196.0 um elsewhere (row ends at the die's west edge and in the lanes' channel) | route-23, own spare check (`make spares-gre_lane`, `spares-gre_top`) |
| lane utilization, placed cells and SRAMs | 56% within 2 points, 58.0% at most with the spares in | 57.5% at placement (56.8% without the spares' 12,802 um2); 56.45% at the floorplan, in release 1.1's outline | route-22 and route-23, own floorplan check |
| decap | count, area and capacitance at the final database | lane: 15,887 cells, 180,451 um2, 668.5 pF, 11.0 uW leakage; 0.040 nC at a 5% droop, 20% of one full-load cycle (0.196 nC); top: 36,047 cells, 454,456 um2, 1,715.3 pF, 28.3 uW (reserve of 40 sites) | route-23, own decap report |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | route-23 sign-off goals |
| top outline and pins | as release 1.1 | outline 4,520.88 x 2,260.44 um, that of release 1.1; the pins come from the floorplan scripts of release 1.1, unchanged; `make lef-pins` against route-22's top LEF: LEF PINS PASS, 254 pins and 272 shapes equal (antenna figures differ on 21 pins, not compared) | route-23, own |
| power, sign-off | lane at most 40 mW, top at most 175 mW | lane 34.74 mW (34.70 in route-21), top 151.14 mW (151.14 in route-22, 149.56 in route-21) | route-23 sign-off |
| clock network power, sign-off | as low as the plan allows | lane 8.52 mW (8.40 in route-21), the top's own cells 3.91 mW (3.91 in route-22, 3.61 in route-21) | route-23 sign-off |
| useful-skew cells | the top in the dozens (144 in route-19) | top 3, all in the first ECO round (5 in route-22, 55 in route-21); lane 26 (37 in route-21) | route-23 ECO logs, final netlists |
| clock insertion at slow | a lane alone at most 2.5 ns, the hierarchy at most 4.5 ns from the pin | a lane alone up to 2.492 ns, the hierarchy up to 4.343 ns from the top's pin; the floorplan part (synchroniser first stages feed only their second stages, taps, channels) passes | route-23, own clock-tree script |
| lane setup / hold, every mode and corner | not negative | setup +0.033 ns func slow, hold +0.020 ns fast | route-23 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.042 ns func slow, hold +0.020 ns fast | route-23 sign-off |
| clock slew at typical | at most 150 ps | lane 121.7 ps, top 130.40 ps | route-23 sign-off |
| port skew | at most 0.5 ns | lane 0.238 ns, top 0.196 ns at slow | route-23 sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.034 ns, hold +0.020 ns, over func and shift at slow and fast | route-23, own |
| DRC, LVS, antennas, routing, electrical, crossings, both levels | clean | all pass at both levels; the top's crossings check passes with the reset entry narrowed to the `clk` domain's synchroniser | route-23 sign-off |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | lane 0.28% (3.31 mV) at 34.74 mW; top 0.45% (5.43 mV) at 151.14 mW; gate-level power at 1.25 times full load: VDD 0.63%, VSS 0.89% | route-23 sign-off; `make handoff-checks` |
| power, full load, gate level; idle, one lane, MBIST | estimate; 15% (standard cells), 40%, below full load | 141.0 mW full load (sign-off: 151.14 mW); idle 4.8%, one lane 30.6%, MBIST 13.6% (route-21: 139.0 mW, 3.8%, 30.1%, 12.7%) | route-23, `make handoff-checks` |
| scan, reset state, clock gating, SRAM enables | every chain shifts, no unknown control output, at least 92% gated | scan shift through 9 chains (lane 4,081 and 4,081 flops), no unknown control output after reset, 98.8% of 36,015 flops gated, no idle SRAM enable | route-23, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | all 13 SRAMs pass through the register port on the final netlists, and a stuck bit (bit 5 of lane 2's second bank) is reported in its own SRAM | route-23, `make handoff-checks` |
| metal-only ECO trial | SIGNOFF PASS under its own configuration | SIGNOFF PASS (30 passed) under signoff/gre_lane_eco.toml on route-23's lane (eco-trial-3: two spare inverters, five nets routed again) | eco-trial-3, `make eco-metal-gre_lane` |

## Closed and open

Closed:
- Specification (doc/plan.rst, with the sections Levinson-Durbin, Resets and Tapeout base), ports and registers
  (doc/interface.rst), design reviews (doc/design_review.rst, the last of them "Review of the clamp and the register
  handshake", D1 to D3), integration notes (doc/integration.rst), release notes (doc/release.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py),
  with the clamp divisor within 2^-11 of the magnitude of acc in every direction.
- RTL of both levels: the lane's clamp (a square on the CMAC and a serial root of 15 steps) and the register
  handshake's resets (both taken as data through two flops in each half, the register file's registers cleared
  synchronously, `reg_ack` gated by `reg_rst_n`) changed in run route-22; the rest is that of release 1.0.
- Benches: every lane run judges each edge of `in_ready` against Zittau-GRE ports and registers, section Lane
  protocol (outside MBIST, and from the first edge after a reset with `in_ready` high); the top bench's beat source
  and register master change all their inputs at once, 0.5 ns after the edge; the lane case `tones` (fails on the
  previous clamp in 9 of 16 bins) and 64 reads of ORDER under `rst_n` in the top's `reset_sweep` run; the crossing
  entry for the core reset names only the `clk` domain's synchroniser, and sign-off's crossings check fails on the
  previous RTL with it.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane bench at
  `CMACS` = 1 and 3, the lane bench's `in_ready` check failing on two planted faults (`in_ready` rising or falling
  one edge late), `signoff run --early` on both levels, the lane flow through global placement with its spare
  groups, the floorplan check, the spare check and its planted fault (a group removed), the lane's clock-gate share
  and the proof that the queue mutant changes no output.
- Run route-23: SIGNOFF PASS at both levels with `--record` (lane 29 passed, top 30) and with `--release` (lane 30, top
  31); every own script passes on the final files (flat timing, power ratios, the clock-tree and floorplan script,
  scan shift, reset state, clock gating, SRAM enables, the spare checks and the decap reports), and each fails on its
  planted fault there; `make handoff HANDOFF_RUN=route-23`: HANDOFF PASS, its checks (gate-level power, IR maps,
  MBIST and scan shift on the final netlists) pass, and `make lef-pins` passes against route-22's top LEF.
- `make signoff THREADS=7` ran to its end on route-23's built clone at commit 8f4e584 (67 min, exit 0): no stage
  ran again, SIGNOFF PASS at both levels with the lane bench's `in_ready` check in its bench, mutant and gate-level
  runs, and every own script in it passed (runs/route-23.rst). With the top bench of commit 07ad25b, the top's
  function checks (`--only lock,design,bench,mutants,coverage`) and its gate-level runs on route-23's netlists
  (`--only gatesim`) pass again.
- Scan stitching knows a synchroniser's first stage by a port, a tie cell or another domain at its D pin, and by its
  name (`meta`, `stages[0]`), so no chain ends on one (route-22's top had two ahead of another flop).
- Tapeout base (flow/spares.tcl, flow/decap.tcl): 48 spare groups in a lane and 46 at the top, fixed before global
  placement, clocked behind the lane's root gate or from the top's `clk` in ungated groups of their own, and stitched
  into the scan chains; tie cells shared by up to eight loads once placed; decap ahead of the first detailed route
  with a reserve in each gap (10 sites in a lane, 40 at the top), removed by name under a later round's new cells.
- Tile-buffer select: a `buf_8` beside each select register whose net spans over 300 um, and `buf_8` for the tree
  buffers that drive over 300 um, ahead of the first global route.
- ECO rounds: useful skew within the insertion limit, loads moved off weak drivers on failing paths, the spare flops'
  clock pads made `buf_1`, spares FIRM after antenna repair, and the top's last round for hold at the pin and for
  drivers within 5% of their own load limit.
- Lane floorplan: the outline stays at release 1.1's and the floorplan stops when the cells fill it more than a point
  off 56% (seen to stop at 59.88% in a copy with 230 rows).

Open:
- The metal-only ECO stage (`make eco-metal-LEVEL`, flow/eco_metal.tcl, the change list eco/gre_lane_trial.txt and
  signoff/gre_lane_eco.toml) is outside the build and CI. It gave SIGNOFF PASS on route-23's lane (eco-trial-3, the
  databases and flow of commit 7497c5f) and earlier on route-21's (eco-trial-2, commit 7f97fcc).
- Decap at the top goes only into gaps over 45 sites, as a reserve of 40 sites is what the top's ECO rounds need.
  The lane's decap stores 0.040 nC at a 5% droop, 20% of the charge of one full-load cycle.
- The select path's third attempt (size the whole tree below the new buffer, inverters included, and name
  `u_dealer.select_valid`) was not made; two of three attempts are spent.
- Surviving mutants of sign-off's draw, within its bars, all worked through on the RTL and equivalent at the ports,
  so no test can kill them (doc/design_review.rst, C4 and D3): lane 22, 98 and 101. The top's draw leaves none.
  The queue mutant that survived release 1.1's draw is proved equivalent in CI (`make ci-mutant-proofs`), with a
  monitor on a copy of the RTL (`make monitor-fifo`).
- Weaknesses of the benches: the reads under `rst_n` use ORDER, a 4-bit field, so a torn 32-bit word is not
  covered; in `tones` only the 9 bins that clamp at order 1 tell the two clamps apart. A
  status or MBIST flag that the register file samples in the cycle in which `rst_n` falls can be read one cycle
  later, after one cycle to resolve, as at a synchroniser's second stage.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `eco-` (the first ECO round: useful skew and
  repairs on extracted parasitics and a new detailed route of what changed; a level's FINAL_FROM names its last
  round, 8_eco4 for the lane and 8_hold for the top), `final-` (final.odb, netlist, SPEF, SDC and GDS); the top's
  lane views, per mode and corner: `make abstract-gre_lane`. The top's settings that differ from the lane's are in
  flow/gre_top.mk.
- Clock network at the tree stage: `make cts-power-gre_lane` and `cts-power-gre_top` (power estimate of a tree-stage
  database, `CTS_POWER_ODB=path` for another one), `make build/gre_lane/clock.png` (picture of the tree),
  `build/gre_lane/reports/6_cts.network.rpt` (cells by level, arrivals, each branch's spread).
- Full sign-off (outside CI; on route-23's built clone, with no stage to redo, 67 min at `THREADS=7`; from a clean
  clone, release 1.1's run took 2 h 13 min; `make -n signoff` starts the sign-off runs too, since the recipe calls
  make): `make signoff THREADS=8`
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

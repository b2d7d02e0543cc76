# Zittau-GRE

Zittau-GRE is the slow-time gap reconstruction engine of a corner-radar SoC. It sits between the range FFT and the
Doppler FFT, takes tiles of 1,024 complex samples with a corruption mask, deals them one range bin at a time to four
identical lanes, and fills every corrupted chirp from an order-8 linear predictor run forward and backward. The block
is implemented on IHP SG13G2 at 140 MHz: four hardened lanes (`gre_lane`, two 256x32 SRAMs each) and a top
(`gre_top`, four 256x64 and one 256x16 SRAM), from hand-written SystemVerilog through our own OpenROAD Tcl stages
under make.

![Routed top, run route-14: four lanes, the spine with its SRAMs, and the ten slotted TopMetal2 straps from the north and south taps](runs/gre_top_routed.png)

Both levels are **signed off** at commit c2f3889 (release 1.0.1, tag `release-1.0.1`, doc/release.rst). There,
`make signoff THREADS=8 RECORD=--record` ran unattended from a clean clone in 2 h 16 min and ended with status 0,
with SIGNOFF PASS at `gre_lane` and at `gre_top` and every own script passing (run route-14). `signoff run
--release` then gave SIGNOFF PASS at both levels. The hand-off checks and every planted fault behave as they must on
the same databases. What is still open is listed under "Open" below.

## Targets and results

Figures from run route-14 at commit c2f3889 (record in runs/route-14.rst; earlier runs in runs/) unless stated.
Route-14 reproduced every figure of route-13 (bab256d), and both levels' final netlists and SPEF are the same files.
Sign-off figures are from `signoff run`; "own" marks the project's scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane cycles, worst repairable 128-chirp bin | at most 1,536 | 1,491 (`FIGURE bin128_cycles`); 2,316 at `CMACS` = 1, 1,414 at 3 | route-14 sign-off bench (RTL and netlists); `make ci-cmacs-gre_lane` at 935e1fc, whose RTL and bench are c2f3889's |
| mean cycles per tile, full load | at most 3,072 | 2,531 (`FIGURE tile_cycles`) | route-14 sign-off bench, `gre_top_tb +test=workload` |
| mean cycles per tile, worst repairable bins | at most 3,072 | 2,919 on the RTL and on the synthesised and final top netlists | `gre_top_tb +test=rate`: route-14 sign-off bench (RTL); route-12 gate-level runs (000bd43) |
| lane cells | estimate 18,000; planned size corrected to about 60,000; at most 120,000 | 60,221 (buffers and ties aside) | route-14 sign-off |
| top cells | estimate 12,000 | 8,682 | route-14 sign-off |
| lane utilization, placed cells and SRAMs | 56% within 2 points | 57.9% at placement (65.2% after the tree and repairs) | route-14, own floorplan check |
| die area | lane at most 2,045,000 um2, die at most 10,270,000 um2 | lane 2,216.16 x 922.32 um (2,044,009 um2), die 4,520.88 x 2,260.44 um (10,219,178 um2) | route-14 sign-off goals |
| channel between lanes | at most 30 um | 29.76 um | route-14 |
| supply taps | five per rail on the north and five on the south edge, TopMetal2 | five per rail and edge, 80 um straps north to south over the die, in three 23 um fingers | route-14, own floorplan check |
| lane setup / hold, every mode and corner | not negative | setup +0.010 ns func slow, hold +0.021 ns fast | route-14 sign-off |
| top setup / hold, every mode and corner | not negative | setup +0.031 ns func slow, +1.254 ns shift slow; hold +0.024 ns fast | route-14 sign-off |
| port skew | at most 0.5 ns | top 0.330 ns, lane 0.327 ns at slow | route-14 sign-off |
| flat timing of the hierarchy, every mode and corner | not negative | setup +0.010 ns (the lane's own path), hold +0.016 ns (inside a lane, fast), over func and shift at slow and fast; no boundary path under +0.016 ns | route-14, own |
| DRC, LVS, antennas, routing, both levels | clean | all pass | route-14 sign-off |
| static IR drop at full load | top 1.0%, lane 0.6% (2% per rail at 1.25 times full load) | top 0.82% VSS (9.89 mV), 0.37% VDD (4.47 mV) at 229.3 mW; lane 0.36% VSS, 0.28% VDD at 51.8 mW; together 1.45% on VSS at 1.25 times (own map) | route-14 sign-off; maps runs/route-13_ir_*.png (route-14 drew the same files) |
| power, full load | estimate | sign-off 229.3 mW (lanes at their load run, 51.8 mW each); gate-level 214.0 mW | route-14 |
| idle, one lane, MBIST against full load | 15% (standard cells), 40%, below full load | 10.5%, 35.2%, 19.0% (gate-level, 99.6% of pins annotated) | route-14, `make handoff-checks` |
| flops behind clock gates | at least 92% | 99.6% of 35,222 (99.9% of 7,991 in a lane), a root gate in each lane | route-14, own |
| scan, reset state, SRAM enables | every chain shifts, no unknown control output | 9 chains shift; no unknown output after a 200 ns reset; no idle SRAM enable | route-14, own |
| MBIST on the final netlists | all 13 SRAMs pass, a fault is found | pass; a stuck bit is reported in its own SRAM | route-14, `make handoff-checks` |

## Closed and open

Closed:
- Specification (doc/plan.rst), ports and registers (doc/interface.rst), review table with the findings of the first
  full pass (doc/design_review.rst), integration notes (doc/integration.rst).
- Bit-exact model (model/gre_model.py) and its generated vectors (tests/cases/, written by model/gen_cases.py).
- RTL of both levels. The lane releases its reset through its own synchroniser with the `test_mode` bypass.
- In CI (`make -j3 ci`): `signoff run --only lock,design,bench,mutants,coverage` at both levels (with the listed
  exclusions, 100% of lines at both levels and of branches in the lane, 99.9% of branches at the top, in route-14's
  sign-off runs), the lane bench at `CMACS` = 1 and 3, `signoff run --early` on both levels, the lane flow through
  global placement, the floorplan check, the lane's clock-gate share and the proof that the top's surviving mutant
  changes no output.
- Sign-off: `make signoff` from a clean clone, unattended, with SIGNOFF PASS at both levels, and SIGNOFF PASS with
  the release bars (run route-14).
- Supply: five TopMetal2 taps per rail on the north and south edges; the straps slotted into fingers within the slit
  rule; IR drop within both levels' shares.
- Own scripts on route-14's final files: flat timing of the hierarchy, scan shift (9 chains), reset state,
  clock-gate share, SRAM enables, power ratios (RTL activity mapped onto the netlists: idle 6.5%, one lane 25.8%,
  MBIST 12.0%; gate-level in the hand-off: 10.5%, 35.2%, 19.0%), clock tree and floorplan (taps, utilization at
  placement, channels, routing layers). Each own check fails on its planted fault (`make signoff-scripts-faults
  timing-scripts-faults handoff-checks-faults` and `make taps-fault`). Scan shift, reset state, clock gating and
  SRAM enables also pass on the placed files, and the planted faults fail there and on the final files as they
  must (route-14).
- Hand-off (`make handoff`, 28 files with a manifest): GDS, LEF, Liberty for each mode and corner, netlist, SPEF for
  each corner and SDC for each mode, at both levels. Gate-level power of the three workloads and MBIST, IR maps of
  both levels, MBIST and scan shift on the final netlists.
- Benches: an ORDER write with bins in the lanes and in the dealer, and each reset with a beat waiting on both
  streams, are tested as the interface specifies.

Open:
- Lane views per mode (tool): the lane's views are written for both modes, but `signoff` reads one Liberty per corner
  for a macro in every mode, so the top's shift mode is signed off on the functional views. A mode's variables do not
  reach a macro's path, tried again with signoff 1.6d for release 1.0.1. The shift views differ from them only by the
  reset pin's arcs, and the hand-off writes the top's own views for both modes.
- Surviving mutants, all worked through and equivalent at the ports, so no test can kill them (doc/design_review.rst,
  C3 and C4). Sign-off's draw still lists them (lane 29 of 30 by the bar and 18 of 20 in control, top 29 of 30 and
  20 of 20). Lane 22 takes the reset off the `first` flag of the CMAC issue register, which the stage sets itself
  before it matters. Lane 97 and 99 are a position bit that stays 0 and a term enable whose extra terms are zero
  (runs/route-13.rst). Top 20 loads a chirp queue's inner entry on pops that leave it beyond the occupancy, and is
  proved equivalent in CI (`make ci-mutant-proofs`), with a monitor on a copy of the RTL (`make monitor-fifo`).
- Setup margin is thin at the slow corner: +0.010 ns in the lane and +0.031 ns at the top.
- Clock network (doc/design_review.rst, C1 and C2), for the job after release 1.0.1: the clock tree draws about half
  of the block's power, all of it `sg13g2_buf_16` with delay chains to balance free-running registers, and the top's
  registers are clocked 6.1 to 6.8 ns after the pin.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, KLayout and Python 3 with the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make -j3 ci`
- Place both levels: `make place-gre_top` (lane first, then its views, then the top); per stage `make synth-gre_lane`,
  `floorplan-`, `pdn-`, `global_place-`, `place-`.
- Back end per level: `make cts-gre_lane`, `global_route-`, `route-`, `eco-` (the first ECO round: repairs on
  extracted parasitics and a new detailed route of what changed and of the nets that the route left in violation;
  a level's FINAL_FROM names its last round, 8_eco2 for the lane and 8_eco3 for the top), `final-` (final.odb,
  netlist, SPEF, SDC and GDS); the top's lane views, per mode and corner: `make abstract-gre_lane`. The top's
  settings that differ from the lane's (placement density, tree, route passes, ECO rounds) are in flow/gre_top.mk.
- Full sign-off from a clean checkout (about 2 h 20 min on 15 cores, outside CI): `make signoff THREADS=8`
  (`RECORD=--record` renews runs/signoff.csv), which runs `signoff run` at both levels and the own scripts (`make
  signoff-scripts-gre_lane`, `signoff-scripts-gre_top`, `timing-scripts`). Their planted-fault runs: `make
  signoff-scripts-faults timing-scripts-faults taps-fault`, on the placed files, or on the final ones with
  `CHECK_STAGE=final FAULT_VIEWS=FINAL`. The top's surviving mutant: `make ci-mutant-proofs monitor-fifo`. The stamps
  hold the paths of their inputs, so a build folder keeps the `BUILD` it was made with. Release runs: `signoff run
  signoff/NAME.toml --release` at each level, the lane first.
- Hand-off on the final databases: `make handoff HANDOFF_RUN=NAME` (views of both levels and a manifest),
  `make handoff-checks` (gate-level power of the three workloads and MBIST, IR maps, MBIST and scan shift on the
  final netlists), `make handoff-checks-faults`.
- Layout pictures: `make build/gre_top/routed.png` (and `placed.png`, and the same for gre_lane).
- Cell counts by `CMACS`: `make cells-gre_lane`; the lane bench at `CMACS` = 1 and 3: `make ci-cmacs-gre_lane`.
- Regenerate the vectors: `python3 model/gen_cases.py`.

Results go to build/, which is not committed. runs/ holds the runs table (runs/runs.csv), a record of each run that
decided something, the layout pictures and the IR maps.

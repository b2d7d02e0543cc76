import math
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan as fp

fp.load_netlist()
fp.prepare_netlist()
fp.report_gating()

# OUTLINE
# The outline stays at the one that run route-12 sized from the area at the
# target utilization (4,617 sites by 244 rows), since the top's die, its pins
# and the die-area goal follow it. A netlist that no longer fits within a
# point of the target stops here, as placement's repairs and the spares add
# about another point.
SITES = 4617
ROWS = 244
sram = fp.macros()
cells = fp.cell_area(fp.std_cells())
macro_area = fp.cell_area(sram)
height = ROWS * fp.ROW_HEIGHT
width = SITES * fp.SITE_WIDTH
utilization = (cells + macro_area) / (width * height)
fp.report(f"cell area {cells:.1f} um2 with scan flops, macro area {macro_area:.1f} um2")
fp.report(f"lane outline {width:.2f} x {height:.2f} um ({SITES} sites, {ROWS} rows), "
          f"utilization {100 * utilization:.2f}%")
if abs(utilization - fp.UTILIZATION) > 0.01:
    fp.fail(f"lane utilization {100 * utilization:.2f}% at the floorplan, over a point from "
            f"{100 * fp.UTILIZATION:.0f}%")
fp.initialize(width, height)

# SRAMS
# Both banks sit side by side against the outer (north) edge, centred, with
# their pins on the south edge facing into the lane.
sram.sort(key=lambda inst: inst.getName())
sram_width = fp.microns(sram[0].getMaster().getWidth())
sram_height = fp.microns(sram[0].getMaster().getHeight())
gap = 2 * fp.HALO_X
left = fp.snap((width - len(sram) * sram_width - (len(sram) - 1) * gap) / 2, fp.SITE_WIDTH, math.floor)
if left < 0:
    fp.fail("the banks do not fit across the lane")
for index, inst in enumerate(sram):
    fp.place_macro(inst, left + index * (sram_width + gap), height - sram_height, "R0")
fp.check_macros()
fp.cut_rows()

# PORTS
# The spine (south) edge takes every port, grouped at the east end, which
# faces the die's centre line in lane 0. The top mirrors the other lanes.
groups = ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "bist_*", "cfg_*", "sts_*", "in_*", "out_*"]
names = fp.pin_order([bterm.getName() for bterm in fp.block().getBTerms()
                      if bterm.getSigType() not in ("POWER", "GROUND")], groups)
pitch = 3 * fp.SITE_WIDTH
east = fp.snap(width - 20.0, fp.SITE_WIDTH, math.floor)
for index, name in enumerate(names):
    fp.place_pin(name, "Metal4", east - index * pitch, 0.5, (0.2, 1.0))
fp.check_pins()
fp.report(f"ports {len(names)} from x = {east - (len(names) - 1) * pitch:.2f} to {east:.2f} um on Metal4")

fp.save("2_floorplan")

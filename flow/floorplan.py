import math
import os
import sys

import odb
from openroad import Design, Tech

# FLOORPLAN FIGURES
UTILIZATION = 0.56
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CHANNEL = 29.76          # between the two lanes of a row, on the site grid
SPINE_ROWS = 90          # 340.2 um
MARGIN_ROWS = 10         # 37.8 um north and south of the lanes
MARGIN_X = 40.0
SPINE_CENTRE = 1000.0     # kept free of SRAMs
HALO_X = 4.8
HALO_Y = 1.0

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def dbu(microns):
    return int(round(microns * block().getDbUnitsPerMicron()))


def microns(value):
    return value / block().getDbUnitsPerMicron()


def block():
    return design.getBlock()


def snap(value, grid, mode=round):
    return mode(round(value / grid, 6)) * grid


def report(message):
    print(message, flush=True)
    path = os.path.join(os.environ["OUT_DIR"], "reports", "2_floorplan.rpt")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as handle:
        handle.write(message + "\n")


def fail(message):
    report(f"[ERROR FLW-0010] {message}")
    sys.exit(1)


def load_netlist():
    path = os.path.join(os.environ["OUT_DIR"], "reports", "2_floorplan.rpt")
    if os.path.exists(path):
        os.remove(path)
    tcl("source flow/open.tcl")
    tcl(f"read_views $::env(CORNER)")
    tcl(f"read_verilog $::env(OUT_DIR)/1_synth.v")
    tcl(f"link_design $::env(DESIGN)")
    if block() is None:
        fail("the netlist did not load")


def cell_area(instances):
    return sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in instances)


def macros():
    return [inst for inst in block().getInsts() if inst.getMaster().isBlock()]


def std_cells():
    return [inst for inst in block().getInsts() if not inst.getMaster().isBlock()]


def prepare_netlist():
    # ABC's buffers go before sizing the outline, and every flop becomes its
    # scan twin now, since scan_replace fails once the grid exists.
    tcl("remove_buffers")
    tcl("scan_replace")

    # One tie cell a load, as every flop without a reset ties its reset pin high
    tcl("repair_tie_fanout -separation 5 sg13g2_tielo/L_LO")
    tcl("repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI")
    flops = [inst for inst in block().getInsts() if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_sdf"))]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    report(f"flops {len(flops)}, scan flops {len(scan)}")


def report_gating():
    flops = [inst for inst in block().getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))]
    gated = 0
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if any(iterm.getInst().getMaster().getName() == "sg13g2_slgcp_1" for iterm in drivers):
            gated += 1
    share = 100.0 * gated / max(1, len(flops))
    report(f"flops behind a clock gate {gated} of {len(flops)} ({share:.1f}%)")


def initialize(width, height, core=None):
    core = core or (0, 0, width, height)
    tcl(f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site CoreSite")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
    tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
    tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    report(f"{inst.getName():<40} {inst.getMaster().getName():<34} {orient:<5} "
          f"({microns(box.xMin()):9.2f} {microns(box.yMin()):9.2f}) ({microns(box.xMax()):9.2f} {microns(box.yMax()):9.2f})")


def check_macros():
    die = block().getDieArea()
    grid = tech.getDB().getTech().getManufacturingGrid()
    placed = macros()
    for inst in placed:
        box = inst.getBBox()
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            fail(f"{inst.getName()} lies outside the die")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"{inst.getName()} is off the manufacturing grid")
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            one, two = first.getBBox(), second.getBBox()
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
                fail(f"{first.getName()} overlaps {second.getName()}")


def cut_rows():
    tcl(f"cut_rows -halo_width_x {HALO_X} -halo_width_y {HALO_Y}")


def pin_order(names, groups):
    # Ports in the order of the groups, each bus by bit
    def key(name):
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
        for rank, group in enumerate(groups):
            if base == group or (group.endswith("*") and base.startswith(group[:-1])):
                return (rank, base, bit)
        return (len(groups), base, bit)
    return sorted(names, key=key)


def place_pin(name, layer, x, y, size):
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary -placed_status")


def check_pins():
    for bterm in block().getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            fail(f"port {bterm.getName()} has no pin")


def save(stage):
    tcl(f"write_db $::env(OUT_DIR)/{stage}.odb")

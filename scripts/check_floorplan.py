import re
import sys
from pathlib import Path

import odb

LANE_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 30.0
SPINE_KEEP_OUT_UM = 1000.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.02
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_LAYER = {"gre_lane": "TopMetal1", "gre_top": "TopMetal2"}
CHAINS = {"gre_lane": 2, "gre_top": 9}
TAPS_PER_EDGE = 5
LANE_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SPARE_PREFIX = "spare_g"
LANE_PLACES = {"u_lane0": ("west", "north", "R0"), "u_lane1": ("east", "north", "MY"),
               "u_lane2": ("west", "south", "MX"), "u_lane3": ("east", "south", "R180")}
FIRST_STAGE = re.compile(r"\.(meta|stages\[0\])(\$|$)")
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def expect(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def microns(value):
    return value / units


def box_um(box):
    return [microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def port_pins(block):
    """{port name: (edge, x, y, layer)} of each signal port."""
    die = box_um(block.getDieArea())
    found = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box_um(shape)
                edges = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
                edge = min(edges, key=edges.get)
                found[term.getName()] = (edge, (x0 + x1) / 2, (y0 + y1) / 2, shape.getTechLayer().getName())
    return found


def supply_layers(block):
    layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers |= {shape.getTechLayer().getName() for pin in term.getBPins() for shape in pin.getBoxes()}
    return layers


def layer_rank(name):
    return METAL_ORDER.index(name) if name in METAL_ORDER else len(METAL_ORDER)


# SETTINGS
def flow_settings():
    """The flow's scripts and make fragments as one text."""
    text = ""
    for path in sorted(Path("flow").rglob("*")):
        if path.is_file() and path.suffix in (".mk", ".tcl", ".py"):
            text += path.read_text(errors="replace") + "\n"
    return text


def setting(text, name):
    found = re.findall(rf"^{name}\s*:?=\s*([\d.]+)", text, re.M)
    return float(found[0]) if found else None


def check_settings(level, text):
    utilization = setting(text, "UTILIZATION")
    expect(utilization is not None and abs(100 * utilization - LANE_UTILIZATION) < 0.01,
           f"flow sizes the lane for {LANE_UTILIZATION}% utilization ({utilization})")
    channel = setting(text, "CHANNEL")
    expect(channel is not None and 0 < channel <= CHANNEL_MAX_UM, f"flow leaves a channel of at most {CHANNEL_MAX_UM} um ({channel})")
    layers = re.findall(r"set_routing_layers[^\n]*-signal\s+\$?\{?(\w+)\}?-\$?\{?(\w+)", text)
    clocks = re.findall(r"set_routing_layers[^\n]*-clock\s+\$?\{?(\w+)\}?-\$?\{?(\w+)", text)
    expect(bool(layers) and all(high == SIGNAL_TOP_LAYER for _, high in layers + clocks),
           f"flow routes signals and clocks up to {SIGNAL_TOP_LAYER} in every set_routing_layers "
           f"({sorted(set(layers + clocks)) or 'no set_routing_layers found'})")


# SCAN CHAINS
def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_chain(block, scan_out):
    """The scan flops from scan_out back to its scan input port, through buffers and lock-up latches."""
    flops, net, seen = [], scan_out.getNet(), set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            return flops, [term.getName() for term in net.getBTerms()]
        iterm = driver_of(net)
        if iterm is None:
            return flops, []
        inst = iterm.getInst()
        scan_pin = inst.findITerm("SCD")
        if inst.getMaster().isBlock():
            through = inst.findITerm(iterm.getMTerm().getName().replace("scan_out", "scan_in"))
            flops.append(inst.getName())
            net = through.getNet() if through is not None and through.getMTerm().getName().startswith("scan_in") else None
        elif scan_pin is not None:
            flops.append(inst.getName())
            net = scan_pin.getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
            net = inputs[0].getNet() if len(inputs) == 1 else (inst.findITerm("D").getNet() if inst.findITerm("D") else None)
    return flops, []


def check_chains(level, block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    blocks = {inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.findITerm("scan_in[0]") is not None}
    outputs = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", term.getName())),
                     key=lambda term: int(re.search(r"\d+", term.getName())[0]))
    expect(len(outputs) == CHAINS[level], f"{CHAINS[level]} scan outputs, found {len(outputs)}")
    on_chains = set()
    for term in outputs:
        index = re.search(r"\d+", term.getName())[0]
        flops, start = trace_chain(block, term)
        expect(start == [f"scan_in[{index}]"] and flops,
               f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(flops)} flops")
        on_chains |= set(flops)
    on_chains -= blocks
    expect(scan_flops and scan_flops <= on_chains, f"every scan flop is on a chain ({len(on_chains)} of {len(scan_flops)})")

    # A synchroniser's first stage must feed its second stage and nothing else, scan included.
    for inst in block.getInsts():
        if not FIRST_STAGE.search(inst.getName().replace("\\", "")) or inst.findITerm("Q") is None:
            continue
        net = inst.findITerm("Q").getNet()
        loads = {iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()} if net else set()
        expect(len(loads) == 1 and not net.getBTerms(), f"synchroniser stage {inst.getName()} feeds only its next stage ({sorted(loads)[:3]})")


# LANE
def utilization(block, spares=True):
    """Standard cells and SRAMs over the core, in percent, fill and taps left out."""
    core = box_um(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        if not spares and inst.getName().startswith(SPARE_PREFIX):
            continue
        used += microns(master.getWidth()) * microns(master.getHeight())
    return 100.0 * used / core_area


def spare_area(block):
    return sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
               for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX))


def check_lane(block, placed):
    # The plan states the figure at placement; the one after the tree and repairs is reported beside it.
    if placed is None:
        placed = block
    else:
        print(f"info  lane utilization {utilization(block):.1f}% on this database, after the clock tree and repairs")
    figure = utilization(placed)
    expect(abs(figure - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"lane utilization {figure:.1f}% at placement within {UTILIZATION_TOLERANCE} points of {LANE_UTILIZATION}%")
    without = utilization(placed, spares=False)
    print(f"info  spare cells {spare_area(placed):.0f} um2 at placement, lane utilization {without:.1f}% without them")
    core = box_um(block.getCoreArea())

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_SRAM]
    expect(len(srams) == 2, f"two {LANE_SRAM}, found {len(srams)}")
    for inst in srams:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        expect(inst.getOrient() == "R0", f"{inst.getName()} is R0 with its pins facing into the lane ({inst.getOrient()})")
        expect(core[3] - y1 <= 5.0, f"{inst.getName()} stands against the outer (north) edge, {core[3] - y1:.1f} um from it")
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
    if len(srams) == 2:
        first, second = sorted((box_um(inst.getBBox()) for inst in srams), key=lambda box: box[0])
        expect(first[1] == second[1] and first[2] <= second[0], "the two SRAMs stand side by side in one row")

    die = box_um(block.getDieArea())
    pins = port_pins(block)
    expect(bool(pins), f"{len(pins)} signal ports are placed")
    off_edge = sorted(name for name, (edge, *_rest) in pins.items() if edge != "south")
    expect(not off_edge, f"every signal port is on the spine (south) edge; elsewhere: {off_edge[:5]}")
    far = sorted(name for name, (_edge, x, _y, _layer) in pins.items() if x < (die[0] + die[2]) / 2)
    expect(not far, f"signal ports are grouped at the east end, nearest the die's centre line; west of centre: {far[:5]}")
    high = sorted(name for name, (*_rest, layer) in pins.items() if layer_rank(layer) > layer_rank(SIGNAL_TOP_LAYER))
    expect(not high, f"signal ports on {SIGNAL_TOP_LAYER} or below; above: {high[:5]}")


# SUPPLY TAPS
def check_taps(block):
    """Five TopMetal2 taps a rail on the north edge and five on the south, each a pin on the end of straps that
    cross the die, and no supply pin on another edge."""
    die = block.getDieArea()
    for name in ("VDD", "VSS"):
        term = block.findBTerm(name)
        net = block.findNet(name)
        straps = []
        for wire in (net.getSWires() if net else []):
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    straps.append(shape)
        counts = {"north": 0, "south": 0, "other": 0}
        loose = 0
        for pin in (term.getBPins() if term else []):
            edges = set()
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() != "TopMetal2":
                    edges.add("other")
                    continue
                edges.add("north" if shape.yMax() == die.yMax() else "south" if shape.yMin() == die.yMin() else "other")
                if not any(strap.xMin() < shape.xMax() and strap.xMax() > shape.xMin() and
                           strap.yMin() <= die.yMin() and strap.yMax() >= die.yMax() for strap in straps):
                    loose += 1
            counts[edges.pop() if len(edges) == 1 else "other"] += 1
        for edge in ("north", "south"):
            expect(counts[edge] == TAPS_PER_EDGE, f"{name}: {counts[edge]} taps on the {edge} edge, {TAPS_PER_EDGE} required")
        expect(counts["other"] == 0, f"{name}: no supply pin off the north and south edges or off TopMetal2 ({counts['other']})")
        expect(loose == 0, f"{name}: every tap ends a TopMetal2 strap that runs the die's height ({loose} do not)")


# TOP
def check_top(block):
    die = box_um(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    expect(abs(width / height - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE, f"die {width:.1f} x {height:.1f} um is 2:1")
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2

    lanes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "gre_lane"}
    expect(sorted(lanes) == sorted(LANE_PLACES), f"lanes {sorted(LANE_PLACES)}, found {sorted(lanes)}")
    boxes = {}
    for name, (side, row, orient) in LANE_PLACES.items():
        if name not in lanes:
            continue
        box = boxes[name] = box_um(lanes[name].getBBox())
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        at = ("west" if middle_x < centre_x else "east", "north" if middle_y > centre_y else "south")
        expect(at == (side, row), f"{name} sits {row}-{side} ({at[1]}-{at[0]})")
        expect(lanes[name].getOrient() == orient, f"{name} is {orient} ({lanes[name].getOrient()})")
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        if west in boxes and east in boxes:
            channel = boxes[east][0] - boxes[west][2]
            expect(0 < channel <= CHANNEL_MAX_UM, f"channel between {west} and {east} is {channel:.2f} um")
    if len(boxes) < 4:
        return
    spine = (max(boxes["u_lane2"][3], boxes["u_lane3"][3]), min(boxes["u_lane0"][1], boxes["u_lane1"][1]))
    channel = (boxes["u_lane2"][2], boxes["u_lane3"][0])

    keep_out = (centre_x - SPINE_KEEP_OUT_UM / 2, centre_x + SPINE_KEEP_OUT_UM / 2)
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in lanes]
    expect(len(srams) == 5, f"five spine SRAMs, found {len(srams)}")
    for inst in srams:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        expect(x1 <= keep_out[0] or x0 >= keep_out[1],
               f"{inst.getName()} stays out of the spine centre ({x0:.0f} to {x1:.0f} um against {keep_out[0]:.0f} to {keep_out[1]:.0f})")
        expect(y0 >= spine[0] and y1 <= spine[1], f"{inst.getName()} lies in the spine")
        facing = ("R0", "MY") if (y0 + y1) / 2 > (spine[0] + spine[1]) / 2 else ("MX", "R180")
        expect(inst.getOrient() in facing, f"{inst.getName()} faces its pins toward the spine's centre line ({inst.getOrient()})")

    pins = port_pins(block)
    groups = [("ingress", r"s_axis_|clk$|rst_n$", "west"), ("egress", r"m_axis_", "east"),
              ("register port", r"reg_", "south"), ("test", r"scan_|test_mode", "south")]
    for label, pattern, edge in groups:
        names = [name for name in pins if re.match(pattern, name)]
        expect(bool(names), f"{label} ports found")
        wrong = [name for name in names if pins[name][0] != edge]
        expect(not wrong, f"{label} ports on the {edge} edge; elsewhere: {wrong[:5]}")
        if edge in ("west", "east"):
            outside = [name for name in names if not spine[0] <= pins[name][2] <= spine[1]]
            expect(not outside, f"{label} ports face the spine; outside it: {outside[:5]}")
        elif label == "register port":
            outside = [name for name in names if not channel[0] <= pins[name][1] <= channel[1]]
            expect(not outside, f"register port at the mouth of the south channel; outside it: {outside[:5]}")
        else:
            outside = [name for name in names if pins[name][1] > die[0] + width / 4]
            expect(not outside, f"test ports at the west end of the south edge; further east: {outside[:5]}")
    high = sorted(name for name, (*_rest, layer) in pins.items() if layer_rank(layer) > layer_rank(SIGNAL_TOP_LAYER))
    expect(not high, f"signal ports on {SIGNAL_TOP_LAYER} or below; above: {high[:5]}")


# MAIN
if len(sys.argv) not in (3, 4) or sys.argv[1] not in CHAINS:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py gre_lane|gre_top DATABASE [PLACED_DATABASE]")
level, path = sys.argv[1], sys.argv[2]


def load(database):
    handle = odb.dbDatabase.create()
    odb.read_db(handle, database)
    return handle.getChip().getBlock()


block = load(path)
placed = load(sys.argv[3]) if len(sys.argv) == 4 else None
units = block.getDbUnitsPerMicron()
print(f"{level}: {path}" + (f", placement {sys.argv[3]}" if placed else ""))

check_settings(level, flow_settings())
layers = supply_layers(block)
expect(SUPPLY_LAYER[level] in layers and max(map(layer_rank, layers)) == layer_rank(SUPPLY_LAYER[level]),
       f"supply ports on {SUPPLY_LAYER[level]}, none above it ({sorted(layers)})")
if level == "gre_lane":
    check_lane(block, placed)
else:
    check_top(block)
    check_taps(block)
check_chains(level, block)

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy
import odb

# LIMITS
LANE_REACH_UM = 160.0
TOP_CENTRE_REACH_UM = 110.0
TOP_SPINE_REACH_UM = 200.0
TOP_CENTRE_X_UM = (1760.32, 2760.48)  # the dealer and the lane ports
TIE_LOADS_MAX = 8
SAMPLE_UM = 2.0

# GROUP CONTENT
GROUP = {"inv_2": 2, "nand2_2": 2, "nor2_2": 2, "mux2_2": 1, "a21oi_1": 1, "o21ai_1": 1, "buf_4": 1,
         "sdfrbpq_1": 2, "tielo": 3, "tiehi": 1}
FLOP = "sdfrbpq_1"
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
REACH_KINDS = [kind for kind in GROUP if kind not in (TIE_LOW, TIE_HIGH)]
MASTER_PREFIX = "sg13g2_"
SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)_(\d+)")
CLOCK_ROOT = {"gre_lane": ("u_root_gate.u_cell", "GCLK"), "gre_top": ("clk", None)}
REGION_TEXT = {"core": "in the core", "centre": "in the spine centre", "elsewhere": "in the rest of the spine"}
CHUNK = 20000


class CheckError(Exception):
    pass


def microns(value):
    return value / units


def centre(inst):
    box = inst.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# GROUPS
def read_groups(block):
    groups = defaultdict(dict)
    problems = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match[2] not in GROUP:
            problems.append(f"{name} is not named spare_gNNN_<cell>_<k> after a cell of the group")
            continue
        if inst.getMaster().getName() != MASTER_PREFIX + match[2]:
            problems.append(f"{name} is a {inst.getMaster().getName()}, not {MASTER_PREFIX}{match[2]}")
        groups[int(match[1])][name] = (match[2], int(match[3]), inst)
    return dict(sorted(groups.items())), problems


def tie_net(iterm, group, tie_kind, name_pattern):
    """Why a tied pin is not on one of its group's tie nets, or None."""
    net = iterm.getNet()
    if net is None:
        return f"{pin_name(iterm)} is unconnected"
    sources = drivers(net)
    ties = [source for source in sources if source.getInst().getName().startswith(f"{group}_{tie_kind}_")]
    if len(sources) != 1 or len(ties) != 1 or net.getBTerms():
        found = [pin_name(source) for source in sources] + [term.getName() for term in net.getBTerms()]
        return f"{pin_name(iterm)} is on {net.getName()}, driven by {found or 'nothing'}, not by a {tie_kind} of {group}"
    if not re.fullmatch(name_pattern, net.getName()):
        return f"{pin_name(iterm)} is on {net.getName()}, not on a net named {name_pattern}"
    return None


def clock_source(iterm, level):
    """Why a flop's clock pin does not reach the level's clock root through buffers, or None."""
    root, root_pin = CLOCK_ROOT[level]
    net, seen = iterm.getNet(), set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if root_pin is None and any(term.getName() == root and term.getIoType() == "INPUT" for term in net.getBTerms()):
            return None
        sources = drivers(net)
        if len(sources) != 1:
            return f"{pin_name(iterm)} is on {net.getName()} with {len(sources)} drivers"
        inst = sources[0].getInst()
        if inst.getName() == root and sources[0].getMTerm().getName() == root_pin:
            return None
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return f"{pin_name(iterm)} is clocked through {inst.getName()} ({inst.getMaster().getName()}), not from {root}"
        net = inputs[0].getNet()
    return f"{pin_name(iterm)} does not reach {root}"


def check_group(index, members, level):
    group = f"spare_g{index:03d}"
    problems = []
    counts = Counter(kind for kind, _number, _inst in members.values())
    for kind, count in GROUP.items():
        if counts[kind] != count:
            problems.append(f"{group} holds {counts[kind]} {kind}, {count} expected")

    for name, (kind, _number, inst) in sorted(members.items()):
        if not inst.isPlaced() or inst.getPlacementStatus() != "FIRM":
            problems.append(f"{name} is {inst.getPlacementStatus()}, not placed FIRM")
        if kind != FLOP and not inst.isDoNotTouch():
            problems.append(f"{name} is not dont_touch")

        # TIES
        if kind in (TIE_LOW, TIE_HIGH):
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            if net is None:
                continue
            if len(loads(net)) > TIE_LOADS_MAX:
                problems.append(f"{name} drives {len(loads(net))} pins on {net.getName()}, at most {TIE_LOADS_MAX}")
            if not net.isDoNotTouch():
                problems.append(f"tie net {net.getName()} is not dont_touch")
            continue

        # FLOPS
        if kind == FLOP:
            for problem in (tie_net(inst.findITerm("D"), group, TIE_LOW, rf"{group}_lo_\d+"),
                            tie_net(inst.findITerm("RESET_B"), group, TIE_HIGH, rf"{group}_hi"),
                            clock_source(inst.findITerm("CLK"), level)):
                if problem:
                    problems.append(problem)
            for pin in ("SCD", "SCE"):
                net = inst.findITerm(pin).getNet()
                if net is None or not (drivers(net) or [term for term in net.getBTerms() if term.getIoType() == "INPUT"]):
                    problems.append(f"{name}/{pin} is not stitched ({net.getName() if net else 'unconnected'})")
            net = inst.findITerm("Q").getNet()
            if net is None or not (loads(net) or net.getBTerms()):
                problems.append(f"{name}/Q feeds no scan input")
            continue

        # LOGIC
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                problem = tie_net(iterm, group, TIE_LOW, rf"{group}_lo_\d+")
                if problem:
                    problems.append(problem)
            elif iterm.isOutputSignal() and iterm.getNet() is not None:
                problems.append(f"{pin_name(iterm)} drives {iterm.getNet().getName()}, spare outputs stay open")
    return problems


# REACH
def row_points(block):
    """Sample points over every row's site span, at most SAMPLE_UM apart along both axes."""
    chunks = []
    for row in block.getRows():
        box = row.getBBox()
        x0, y0, x1, y1 = (microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        xs = numpy.linspace(x0, x1, int(numpy.ceil((x1 - x0) / SAMPLE_UM)) + 1)
        ys = numpy.linspace(y0, y1, int(numpy.ceil((y1 - y0) / SAMPLE_UM)) + 1)
        grid_x, grid_y = numpy.meshgrid(xs, ys)
        chunks.append(numpy.column_stack((grid_x.ravel(), grid_y.ravel())))
    if not chunks:
        raise CheckError("no standard-cell rows")
    return numpy.unique(numpy.round(numpy.concatenate(chunks), 3), axis=0)


def nearest(points, spares):
    """Distance from each point to its nearest spare, and that spare's index."""
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), CHUNK):
        chunk = points[start:start + CHUNK]
        squared = ((chunk[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)
        which[start:start + len(chunk)] = squared.argmin(axis=1)
        distance[start:start + len(chunk)] = numpy.sqrt(squared.min(axis=1))
    return distance, which


def regions(level, points):
    """(name, limit, mask) of each part of the rows with its own limit."""
    if level == "gre_lane":
        return [("core", LANE_REACH_UM, numpy.ones(len(points), dtype=bool))]
    inside = (points[:, 0] >= TOP_CENTRE_X_UM[0]) & (points[:, 0] <= TOP_CENTRE_X_UM[1])
    return [("centre", TOP_CENTRE_REACH_UM, inside), ("elsewhere", TOP_SPINE_REACH_UM, ~inside)]


def reach(level, points, spares_by_kind):
    """{kind: [(region, limit, reach, worst point, nearest spare)]}"""
    results = {}
    for kind in REACH_KINDS:
        spares = spares_by_kind.get(kind, [])
        if not spares:
            results[kind] = [(region, limit, float("inf"), None, None) for region, limit, _mask in regions(level, points)]
            continue
        at = numpy.array([place for _name, place in spares])
        distance, which = nearest(points, at)
        results[kind] = []
        for region, limit, mask in regions(level, points):
            if not mask.any():
                raise CheckError(f"no row point in the {region} region")
            worst = numpy.flatnonzero(mask)[distance[mask].argmax()]
            results[kind].append((region, limit, float(distance[worst]), tuple(points[worst]),
                                  spares[which[worst]][0]))
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser(description="spare-cell groups of a placed level: content, ties, clock, scan "
                                                 "and reach over the rows")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True, choices=sorted(CLOCK_ROOT))
    parser.add_argument("--out")
    args = parser.parse_args()

    global units
    lines, failures = [], []

    def expect(condition, message):
        lines.append(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    try:
        if not Path(args.odb).is_file():
            raise CheckError(f"no database {args.odb}")
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None:
            raise CheckError(f"no block in {args.odb}")
        units = block.getDbUnitsPerMicron()
        groups, naming = read_groups(block)
        points = row_points(block)
    except CheckError as error:
        finish([f"SPARES FAIL {args.level}: {error}"], args.out)
        return 1

    lines.append(f"spare cells of {args.level} in {args.odb}")
    lines.append("")

    # GROUP TABLE
    header = f"{'group':>5} {'x um':>9} {'y um':>9} " + " ".join(f"{kind:>{max(len(kind), 2)}}" for kind in GROUP)
    lines.append(header + "  status")
    spares_by_kind = defaultdict(list)
    for index, members in groups.items():
        counts = Counter(kind for kind, _number, _inst in members.values())
        boxes = [inst.getBBox() for _kind, _number, inst in members.values()]
        x = microns(min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = microns(min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        states = Counter(inst.getPlacementStatus() for _kind, _number, inst in members.values())
        status = " ".join(state if len(states) == 1 else f"{state} {count}" for state, count in sorted(states.items()))
        lines.append(f"{index:5d} {x:9.2f} {y:9.2f} " +
                     " ".join(f"{counts[kind]:>{max(len(kind), 2)}}" for kind in GROUP) + f"  {status}")
        for name, (kind, _number, inst) in members.items():
            if inst.isPlaced():
                spares_by_kind[kind].append((name, centre(inst)))
    lines.append("")

    # GROUP CHECKS
    expect(bool(groups), f"spare groups found ({len(groups)})")
    for problem in naming:
        expect(False, problem)
    if groups:
        missing = sorted(set(range(max(groups) + 1)) - set(groups))
        expect(not missing, f"groups numbered 000 to {max(groups):03d} without a gap, {len(groups)} groups"
               + (f" (group spare_g{missing[0]:03d} missing, {len(missing)} in all)" if missing else ""))
    incomplete = 0
    for index, members in groups.items():
        problems = check_group(index, members, args.level)
        incomplete += bool(problems)
        for problem in problems:
            expect(False, problem)
    expect(bool(groups) and incomplete == 0,
           f"{len(groups) - incomplete} of {len(groups)} groups complete, tied, clocked, stitched and dont_touch")
    lines.append("")

    # REACH TABLE
    lines.append(f"reach: largest distance from a row point to the nearest spare of each kind, "
                 f"{len(points)} points at most {SAMPLE_UM:g} um apart")
    lines.append(f"{'kind':10} {'spares':>6} {'region':10} {'limit um':>8} {'reach um':>9} {'worst point um':>20}  nearest")
    try:
        results = reach(args.level, points, spares_by_kind)
    except CheckError as error:
        finish(lines + [f"SPARES FAIL {args.level}: {error}"], args.out)
        return 1
    for kind, rows in results.items():
        for region, limit, distance, point, spare in rows:
            where = f"({point[0]:.1f}, {point[1]:.1f})" if point else "-"
            lines.append(f"{kind:10} {len(spares_by_kind.get(kind, [])):6d} {region:10} {limit:8.0f} {distance:9.1f} "
                         f"{where:>20}  {spare or '-'}")
    lines.append("")
    for kind, rows in results.items():
        for region, limit, distance, point, spare in rows:
            where = f" at ({point[0]:.1f}, {point[1]:.1f}) um, nearest {spare}" if point else ", no spare of the kind"
            expect(distance <= limit, f"reach of {kind} {distance:.1f} um {'within' if distance <= limit else 'over'} "
                                      f"the limit {limit:g} um {REGION_TEXT[region]}{where}")
    lines.append("")

    # SUMMARY
    if args.level == "gre_lane":
        figures = ", ".join(f"{kind} {rows[0][2]:.1f} um" for kind, rows in results.items())
    else:
        figures = "centre/elsewhere " + ", ".join(f"{kind} {rows[0][2]:.1f}/{rows[1][2]:.1f} um"
                                                   for kind, rows in results.items())
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"SPARES {verdict} {args.level}: {len(groups)} groups, reach {figures}"
                 + (f", {len(failures)} failed" if failures else ""))
    finish(lines, args.out)
    return 1 if failures else 0


def finish(lines, out):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())

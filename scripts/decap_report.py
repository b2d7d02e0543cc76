import argparse
import ast
import operator
import re
import sys
from collections import Counter
from pathlib import Path

import odb

EPSILON_OX = 3.9 * 8.854e-12
OXIDE_PARAMETER = "toxo"
TYPICAL_SECTION = "mos_tt"
SUPPLY_V = 1.2
DROOP = 0.05
FULL_LOAD_LANE_W = 33e-3  # the lane's sign-off power at full load
CLOCK_HZ = 140e6
CHARGE_LEVEL = "gre_lane"

SPICE_NUMBER = re.compile(r"^([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpfa])?", re.I)
SPICE_SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12,
               "f": 1e-15, "a": 1e-18}
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_FIELD = re.compile(r"^\s*(area|cell_leakage_power|is_decap_cell)\s*:\s*\"?([^;\"]+?)\"?\s*;")
LEAKAGE_UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*\"?([\d.]+)\s*([munpf]?W)\"?\s*;")
WATT_SCALE = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv,
             ast.USub: operator.neg, ast.UAdd: operator.pos}


class ReportError(Exception):
    pass


def spice_value(text):
    match = SPICE_NUMBER.match(text.strip("'\""))
    if not match:
        raise ReportError(f"cannot read the value {text}")
    return float(match[1]) * SPICE_SCALE.get((match[2] or "").lower(), 1.0)


def logical_lines(path):
    """Lines of a SPICE file with continuations joined and comments dropped."""
    joined = []
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.split("$")[0].rstrip()
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        if line.lstrip().startswith("+") and joined:
            joined[-1] += " " + line.lstrip()[1:]
        else:
            joined.append(line.strip())
    return joined


# LIBERTY
def read_liberty(path):
    """Leakage unit (its name and its value in W) and {decap cell: cell_leakage_power}."""
    unit, cells, cell = None, {}, None
    for line in Path(path).read_text(errors="replace").splitlines():
        if match := LEAKAGE_UNIT.match(line):
            name = match[2] if float(match[1]) == 1.0 else match[1] + match[2]
            unit = (name, float(match[1]) * WATT_SCALE[match[2]])
        elif match := LIBERTY_CELL.match(line):
            cell = cells.setdefault(match[1], {})
        elif cell is not None and (match := LIBERTY_FIELD.match(line)):
            cell.setdefault(match[1], match[2].strip())
    if unit is None:
        raise ReportError(f"no leakage_power_unit in {path}")
    decaps = {name: fields for name, fields in cells.items() if fields.get("is_decap_cell") == "true"}
    if not decaps:
        raise ReportError(f"no cell with is_decap_cell in {path}")
    for name, fields in decaps.items():
        if "cell_leakage_power" not in fields:
            raise ReportError(f"{name} has no cell_leakage_power in {path}")
    return unit, {name: float(fields["cell_leakage_power"]) for name, fields in decaps.items()}


# CELL NETLIST
def read_transistors(path, cells):
    """{cell: [(instance, device, w, l, m)]}, every element with a channel width and length."""
    found = {cell: [] for cell in cells}
    current = None
    for line in logical_lines(path):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1] if words[1] in found else None
        elif keyword == ".ends":
            current = None
        elif current and keyword[0] in "mx":
            values = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
            device = [word for word in words[1:] if "=" not in word][-1]
            if "w" in values and "l" in values:
                found[current].append((words[0], device, spice_value(values["w"]), spice_value(values["l"]),
                                       spice_value(values.get("m", "1"))))
    for cell, transistors in found.items():
        if not transistors:
            raise ReportError(f"decap master {cell} has no transistor in {path}")
    return found


# DEVICE MODELS
def evaluate(text, parameters):
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name) and node.id in parameters:
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.operand))
        raise ReportError(f"cannot evaluate {ast.unparse(node)} in {text}")
    try:
        return walk(ast.parse(text.strip("'\" "), mode="eval").body)
    except SyntaxError:
        raise ReportError(f"cannot parse the expression {text}")


def section_files(path, section):
    """Parameters set in a .lib section and the lines of every file that it includes, as ngspice reads
    `.lib path section`. Returns None if the file holds no such section."""
    parameters, lines, inside, seen = {}, [], False, set()
    for line in logical_lines(path):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".lib" and len(words) == 2:
            inside = words[1] == section
        elif keyword == ".endl":
            inside = False
        elif inside:
            lines.append((path.name, line))
    if not lines:
        return None

    def include(name):
        target = (path.parent / name.strip("'\"")).resolve()
        if target in seen or not target.is_file():
            return []
        seen.add(target)
        expanded = []
        for line in logical_lines(target):
            words = line.split()
            if words[0].lower() in (".include", ".inc") and len(words) > 1:
                expanded += include(words[1])
            else:
                expanded.append((target.name, line))
        return expanded

    expanded = []
    for name, line in lines:
        words = line.split()
        if words[0].lower() in (".include", ".inc") and len(words) > 1:
            expanded += include(words[1])
        else:
            expanded.append((name, line))
    for _name, line in expanded:
        if line.lower().startswith(".param"):
            for key, value in re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", line[len(".param"):]):
                try:
                    parameters[key] = evaluate(value, parameters)
                except ReportError:
                    pass
    return parameters, expanded


def oxide(models, device):
    """Oxide thickness of the model card that a device's subcircuit instantiates, in the typical section."""
    for corner_file in sorted(Path(models).glob("*.lib")):
        found = section_files(corner_file, TYPICAL_SECTION)
        if found is None:
            continue
        parameters, lines = found
        cards = {}
        for name, line in lines:
            words = line.split()
            if words[0].lower() == ".model" and len(words) > 2:
                cards.setdefault(words[1], (name, line))
        card = None
        inside = False
        for _name, line in lines:
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".subckt":
                inside = words[1] == device
            elif keyword == ".ends":
                inside = False
            elif inside and card is None and keyword[0].isalpha():
                card = next((word for word in words[1:] if word in cards), None)
        if card is None:
            continue
        card_file, text = cards[card]
        match = re.search(rf"\b{OXIDE_PARAMETER}\s*=\s*('[^']*'|\S+)", text)
        if not match:
            raise ReportError(f"no {OXIDE_PARAMETER} in the model card {card} ({card_file}) of {device}")
        expression = match[1].strip("'")
        thickness = evaluate(expression, parameters)
        tree = ast.parse(expression, mode="eval")
        names = sorted({node.id for node in ast.walk(tree) if isinstance(node, ast.Name)})
        if not 0.5e-9 < thickness < 20e-9:
            raise ReportError(f"{OXIDE_PARAMETER} of {card} reads {thickness:g} m, not an oxide thickness")
        source = f"{OXIDE_PARAMETER} of {card} ({card_file}) = {expression}"
        if names:
            source += ", " + ", ".join(f"{name} = {parameters[name]:g}" for name in names)
            source += f" in {TYPICAL_SECTION} of {corner_file.name}"
        return thickness, source
    raise ReportError(f"no {TYPICAL_SECTION} section under {models} defines the device {device}, "
                      f"so its {OXIDE_PARAMETER} cannot be found")


# DATABASE
def read_database(path, masters):
    if not Path(path).is_file():
        raise ReportError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    counts = Counter(instance.getMaster().getName() for instance in block.getInsts())
    areas = {}
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getName() in masters:
                areas[master.getName()] = master.getWidth() * master.getHeight() / units**2
    core = block.getCoreArea()
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    if not core.dx() * core.dy() or not rows:
        raise ReportError(f"no core area or no rows in {path}")
    return {name: counts[name] for name in masters}, areas, core.dx() * core.dy() / units**2, rows / units**2


def main():
    parser = argparse.ArgumentParser(description="decap count, area, capacitance and leakage of a level")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--cdl", required=True, help="the standard cells' CDL or SPICE netlist")
    parser.add_argument("--models", required=True, help="the kit's ngspice model folder")
    parser.add_argument("--liberty", required=True, help="typical Liberty, for leakage")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        (unit, unit_w), leakage = read_liberty(args.liberty)
        masters = sorted(leakage)
        transistors = read_transistors(args.cdl, masters)
        devices = sorted({transistor[1] for cell in masters for transistor in transistors[cell]})
        thickness = {}
        for device in devices:
            thickness[device] = oxide(args.models, device)
        counts, areas, core_um2, rows_um2 = read_database(args.odb, masters)
        if not sum(counts.values()):
            raise ReportError(f"no decap cell ({', '.join(masters)}) in {args.odb}")
        missing = [name for name in masters if counts[name] and name not in areas]
        if missing:
            raise ReportError(f"no master of {', '.join(missing)} in {args.odb}")
    except (ReportError, OSError) as error:
        lines.append(f"DECAP FAIL {args.level}: {error}")
        finish(lines, args.out)
        return 1

    # OXIDE
    lines.append(f"decap of {args.level} in {args.odb}")
    lines.append("gate capacitance from W x L of each transistor and eps_ox / toxo, eps_ox = 3.9 x 8.854e-12 F/m")
    lines.append("(oxide only: overlap and junction capacitance left out)")
    cox = {}
    for device in devices:
        tox, source = thickness[device]
        cox[device] = EPSILON_OX / tox * 1e3
        lines.append(f"  {device}: {source}")
        lines.append(f"  {device}: toxo {tox * 1e9:.4f} nm, Cox {cox[device]:.3f} fF/um2")
    lines.append(f"netlist {args.cdl}")
    lines.append(f"leakage {args.liberty}")
    lines.append("")

    # PER CELL
    # The kit's w is the width over all fingers (its models divide it by ng), so ng does not scale the area.
    gate_um2, cell_ff = {}, {}
    lines.append(f"{'master':16} {'transistors':>11} {'gate um2':>9} {'cap fF':>8} {'leakage ' + unit:>12}")
    for name in masters:
        gate_um2[name] = sum(w * l * m * 1e12 for _instance, _device, w, l, m in transistors[name])
        cell_ff[name] = sum(w * l * m * 1e12 * cox[device] for _instance, device, w, l, m in transistors[name])
        lines.append(f"{name:16} {len(transistors[name]):11d} {gate_um2[name]:9.3f} {cell_ff[name]:8.3f} "
                     f"{leakage[name]:12.3f}")
    lines.append("")

    # LEVEL
    lines.append(f"{'master':16} {'count':>8} {'area um2':>12} {'gate um2':>11} {'cap pF':>10} "
                 f"{'leakage ' + unit:>14}")
    total_count = sum(counts.values())
    total_area = sum(counts[name] * areas.get(name, 0.0) for name in masters)
    total_gate = sum(counts[name] * gate_um2[name] for name in masters)
    total_pf = sum(counts[name] * cell_ff[name] for name in masters) / 1e3
    total_leakage = sum(counts[name] * leakage[name] for name in masters)
    for name in masters:
        lines.append(f"{name:16} {counts[name]:8d} {counts[name] * areas.get(name, 0.0):12.1f} "
                     f"{counts[name] * gate_um2[name]:11.1f} {counts[name] * cell_ff[name] / 1e3:10.2f} "
                     f"{counts[name] * leakage[name]:14.1f}")
    lines.append(f"{'total':16} {total_count:8d} {total_area:12.1f} {total_gate:11.1f} {total_pf:10.2f} "
                 f"{total_leakage:14.1f}")
    lines.append(f"core area {core_um2:.1f} um2, decap {100 * total_area / core_um2:.2f}% of it")
    lines.append(f"standard-cell rows {rows_um2:.1f} um2, decap {100 * total_area / rows_um2:.2f}% of them")
    lines.append(f"decap leakage {total_leakage * unit_w * 1e6:.3f} uW at the Liberty's corner")

    # CHARGE
    if args.level == CHARGE_LEVEL:
        cycle_nc = FULL_LOAD_LANE_W / SUPPLY_V / CLOCK_HZ * 1e9
        stored_nc = total_pf * 1e-3 * SUPPLY_V
        droop_nc = total_pf * 1e-3 * SUPPLY_V * DROOP
        lines.append("")
        lines.append("charge against one full-load cycle of the lane")
        lines.append(f"  one cycle       P / V / f = {FULL_LOAD_LANE_W * 1e3:g} mW / {SUPPLY_V:g} V / "
                     f"{CLOCK_HZ / 1e6:g} MHz = {cycle_nc:.4f} nC")
        lines.append(f"  stored          C x V = {total_pf:.2f} pF x {SUPPLY_V:g} V = {stored_nc:.4f} nC, "
                     f"{stored_nc / cycle_nc:.2f} times one cycle")
        lines.append(f"  {100 * DROOP:g}% droop        C x dV = {total_pf:.2f} pF x {SUPPLY_V * DROOP * 1e3:g} mV"
                     f" = {droop_nc:.4f} nC, {100 * droop_nc / cycle_nc:.1f}% of one cycle")
    lines.append("")
    lines.append(f"DECAP {args.level}: {total_count} cells, {total_area:.0f} um2, {total_pf:.2f} pF, "
                 f"leakage {total_leakage * unit_w * 1e6:.3f} uW")
    finish(lines, args.out)
    return 0


def finish(lines, out):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from power import LANES, REGISTER_SHARE_MIN, SCOPE, simulate
from power_activity import Drivers, drivers, netlist_saif, output_pins

WORKLOAD = "workload"
SCOPES = {"gre_lane": ".".join(SCOPE + ["u_lane0"]), "gre_top": ".".join(SCOPE)}
GROUPS = [("clock_network", "clock network"), ("clock_gate", "clock gates"), ("sequential", "sequential"),
          ("combinational", "combinational"), ("sram", "SRAMs"), ("lane", "lanes")]
TIME_OUT_S = 3600
TOTAL_TOLERANCE = 0.005

# A register with an asynchronous set is a flop that resets to 0, with its data and output inverted
SET_REGISTER = re.compile(r"^(.+)\$_DFFE?_[PN]N1[PN]?_$")
REGISTER_BIT = re.compile(r"^(.+)\[(\d+)\]\$_\w+_$")
VECTOR_BIT = re.compile(r"^(.+)\[(\d+)\]$")
ELEMENT_BIT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")
RESULT = re.compile(r"^CTS POWER (registers|logic outputs|gates) (.*)$")


def recoded(nets, scope, table):
    """Register vectors that synthesis re-encoded (a state machine held one-hot), which have more bits in the netlist
    than in the RTL, so that the RTL's bit names point at other states. Returns {dotted name: netlist bits}."""
    netlist_bits, rtl_bits = defaultdict(int), defaultdict(int)
    for instance, _pin in table.values():
        if match := REGISTER_BIT.match(instance):
            netlist_bits[match[1]] = max(netlist_bits[match[1]], int(match[2]) + 1)
    for path, name in nets:
        if path[:len(scope)] == tuple(scope) and (match := VECTOR_BIT.match(name)):
            vector = ".".join(path[len(scope):] + (match[1],))
            rtl_bits[vector] = max(rtl_bits[vector], int(match[2]) + 1)
    return {vector: bits for vector, bits in netlist_bits.items() if vector in rtl_bits and bits > rtl_bits[vector]}


def set_register_saif(duration, nets, scope, table, out_path):
    """Activity of the flops that hold an asynchronously set register inverted, from the register's RTL net with its
    high and low times swapped. Returns the number of flops written."""
    # An unpacked array of registers is one vector in the netlist, with element 0 in the low bits
    widths = defaultdict(int)
    for path, name in nets:
        if match := ELEMENT_BIT.match(name):
            widths[(path, match[1])] = max(widths[(path, match[1])], int(match[3]) + 1)
    rows = []
    for instance, pin in set(table.values()):
        match = SET_REGISTER.match(instance)
        if pin != "Q" or not match:
            continue
        parts = match[1].split(".")
        path = tuple(scope) + tuple(parts[:-1])
        values = nets.get((path, parts[-1]))
        if values is None and (bit := VECTOR_BIT.match(parts[-1])) and widths[(path, bit[1])]:
            width = widths[(path, bit[1])]
            values = nets.get((path, f"{bit[1]}[{int(bit[2]) // width}][{int(bit[2]) % width}]"))
        if values is None:
            continue
        high, toggles = values
        rows.append(f" (INSTANCE {instance}\n  (NET\n   (Q (T0 {high}) (T1 {duration - high}) (TX 0) (TC {toggles}))\n  )\n )")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in scope] + sorted(rows) + [")" * (len(scope) + 1)]
    Path(out_path).write_text("\n".join(lines) + "\n")
    return len(rows)


def run_openroad(script, env, log, threads, openroad):
    """Output lines of one OpenROAD session, or an error text."""
    command = [openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), capture_output=True, text=True,
                                timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        return None, f"{script} timed out after {TIME_OUT_S} s"
    Path(log).write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        return None, f"{script}: exit {result.returncode} {errors[:1]}, see {log}"
    return lines, None


def estimate(args, out):
    """Power by group and clock-network cell, or an error text."""
    try:
        duration, nets = simulate(args.sim, out, WORKLOAD, "end")
    except (RuntimeError, ValueError, OSError) as error:
        return None, str(error)

    # NETLIST AND ACTIVITY
    netlist = out / f"{Path(args.odb).stem}.v"
    _lines, error = run_openroad("scripts/write_netlist.tcl", {"DATABASE": args.odb, "NETLIST": str(netlist)},
                                 out / "netlist.log", 1, args.openroad)
    if error:
        return None, error
    table = drivers(netlist, output_pins(args.liberty))
    scope = args.scope.split(".")
    lanes = set(LANES) if args.level == "gre_top" else set()
    # The re-encoded registers are left to the timer rather than given the activity of other states
    machines = recoded(nets, scope, table)
    nets = {(path, name): values for (path, name), values in nets.items()
            if not (path[:len(scope)] == tuple(scope) and (match := VECTOR_BIT.match(name))
                    and ".".join(path[len(scope):] + (match[1],)) in machines)}
    mapped = netlist_saif(duration, nets, scope, table, Drivers(), lanes, out / "activity.saif")
    inverted = set_register_saif(duration, nets, scope, table, out / "set_registers.saif")

    # POWER
    env = {"CTS_POWER_LIBS": " ".join(args.liberty), "CTS_POWER_ODB": args.odb, "CTS_POWER_SDC": args.sdc,
           "CTS_POWER_SCOPE": "/".join(scope), "CTS_POWER_OUT": str(out),
           "CTS_POWER_SAIF": f"{out / 'activity.saif'} {out / 'set_registers.saif'}"}
    lines, error = run_openroad("scripts/cts_power.tcl", env, out / "cts_power.log", args.threads, args.openroad)
    if error:
        return None, error
    found = {"mapped": mapped, "inverted": inverted, "machines": machines, "ns": duration / 1e3}
    for line in lines:
        if match := RESULT.match(line):
            found[match[1]] = [float(value) if "." in value else int(value) for value in match[2].split()[0::2]]
    if "CTS POWER done" not in lines or any(key not in found for key in ("registers", "logic outputs", "gates")):
        return None, f"incomplete output, see {out / 'cts_power.log'}"

    groups = dict.fromkeys([key for key, _text in GROUPS], 0.0)
    counts = dict.fromkeys(groups, 0)
    cells = defaultdict(lambda: [0, 0.0])
    with open(out / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"]) * 1e3
            groups[row["group"]] += watts
            counts[row["group"]] += 1
            if row["group"] == "clock_network":
                cells[row["cell"]][0] += 1
                cells[row["cell"]][1] += watts
    reported = json.loads((out / "power.json").read_text())["Total"]["total"] * 1e3
    found.update(groups=groups, counts=counts, cells=dict(cells), total=sum(groups.values()), reported=reported)
    return found, None


def main():
    parser = argparse.ArgumentParser(description="Power of a clock-tree database at the typical corner, with the "
                                     "activity of the top bench's full-load workload and placement parasitics.")
    parser.add_argument("--level", required=True, choices=sorted(SCOPES))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner views: cells, SRAMs and, for "
                        "the top, the lane")
    parser.add_argument("--sim", required=True, help="the top bench with scripts/power/activity_hook.sv, built")
    parser.add_argument("--scope", help="the level's instance in the bench, dotted (default: u_lane0 for the lane, "
                        "the design for the top)")
    parser.add_argument("--lane-estimate", help="a lane's cts_power.json, counted once for each lane of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.scope = args.scope or SCOPES[args.level]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stage = Path(args.odb).stem

    missing = [path for path in [args.odb, args.sdc, args.sim, *args.liberty, args.lane_estimate]
               if path is not None and not Path(path).is_file()]
    if missing:
        print(f"CTS POWER FAIL {args.level} {stage}: missing input {', '.join(missing)}")
        return 1
    found, error = estimate(args, out)
    if error:
        print(f"CTS POWER FAIL {args.level} {stage}: {error}")
        return 1

    # TABLES
    problems = []
    groups, counts = found["groups"], found["counts"]
    total = found["total"]
    print(f"{args.level} {args.odb}, typical corner, placement parasitics with Metal4 clock wires")
    print(f"activity: {WORKLOAD} run of {args.scope}, {found['ns']:.0f} ns")
    print()
    print(f"{'group':16} {'cells':>7} {'mW':>9} {'share':>6}")
    for key, text in GROUPS:
        if counts[key]:
            print(f"{text:16} {counts[key]:7d} {groups[key]:9.3f} {100 * groups[key] / total:5.1f}%")
    print(f"{'total':16} {sum(counts.values()):7d} {total:9.3f}")
    print()
    print(f"{'clock network cell':20} {'count':>6} {'mW':>9}")
    for cell, (count, watts) in sorted(found["cells"].items(), key=lambda item: -item[1][1]):
        print(f"{cell:20} {count:6d} {watts:9.3f}")
    print()

    # ACTIVITY
    registers, unannotated = found["registers"]
    share = (registers - unannotated) / max(registers, 1)
    gates, running, passes = found["gates"]
    logic, capped, period = found["logic outputs"]
    print(f"registers: {registers - unannotated} of {registers} annotated ({100 * share:.1f}%), {unannotated} "
          f"without activity (unannotated.txt); {found['mapped']} RTL nets mapped, {found['inverted']} set registers "
          "inverted")
    for vector, bits in sorted(found["machines"].items()):
        print(f"re-encoded state register {vector}: {bits} bits without activity")
    print(f"clock gates: {gates}, {running} with a running clock, settled in {passes} passes")
    print(f"logic outputs: {capped} of {logic} held to one transition per {period:g} ns")
    if share < REGISTER_SHARE_MIN:
        problems.append(f"activity for {registers - unannotated} of {registers} registers, under "
                        f"{100 * REGISTER_SHARE_MIN:.0f}%")
    if counts["clock_network"] == 0:
        problems.append("no clock network cells, so the database has no clock tree")
    if abs(found["reported"] - total) > TOTAL_TOLERANCE * total:
        problems.append(f"{total:.3f} mW over the instances, {found['reported']:.3f} mW reported")

    # LANES
    # The lane's view carries no power, so the top's estimate holds its own cells and SRAMs alone unless a lane's
    # estimate is given.
    record = {"level": args.level, "odb": args.odb, "scope": args.scope, "total_mw": total,
              "groups_mw": groups, "counts": counts, "clock_cells": found["cells"], "registers": registers,
              "unannotated": unannotated, "problems": problems}
    summary = (f"total {total:.1f} mW clock network {groups['clock_network']:.1f} mW clock gates "
               f"{groups['clock_gate']:.2f} mW sequential {groups['sequential']:.1f} mW combinational "
               f"{groups['combinational']:.1f} mW macros {groups['sram'] + groups['lane']:.2f} mW")
    if counts["lane"]:
        print(f"lanes by their views: {groups['lane']:.3f} mW for {counts['lane']}")
        summary += f" (lanes {groups['lane']:.2f} mW by their views)"
        if args.lane_estimate:
            lane = json.loads(Path(args.lane_estimate).read_text())
            if lane["problems"]:
                problems.append(f"the lane's estimate in {args.lane_estimate} failed")
            with_lanes = total - groups["lane"] + counts["lane"] * lane["total_mw"]
            print(f"with each lane at the estimate of {lane['odb']} ({lane['total_mw']:.1f} mW): {with_lanes:.1f} mW")
            summary += f", {with_lanes:.1f} mW with {counts['lane']} lanes at {lane['total_mw']:.1f} mW"
            record["with_lanes_mw"] = with_lanes
    (out / "cts_power.json").write_text(json.dumps(record, indent=1) + "\n")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"CTS POWER FAIL {args.level} {stage}: {summary}, {len(problems)} problems")
        return 1
    print(f"CTS POWER {args.level} {stage} {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

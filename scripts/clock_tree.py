import argparse
import re
import subprocess
import sys
from pathlib import Path

from sta_session import design_inputs, run_sta

CORNERS = ["slow", "fast"]
LEVELS = ["gre_lane", "gre_top"]

GROUP = re.compile(r"^CLOCK (\S+) (\S+) sinks (\d+) min_ns (\S+) mean_ns (\S+) max_ns (\S+)$")
SKEW = re.compile(r"^CLOCK (\S+) skew_(setup|hold) (\S+)$")
UNCLOCKED = re.compile(r"^CLOCK unclocked (\d+)$")
UNANNOTATED = re.compile(r"^LOAD unannotated (\d+)(.*)$")
CELLS = re.compile(r"^CELLS (\S+) (buffer|load|delay|gate|partial) (\S+) (\d+) (\S+)$")
KNOWN = re.compile(r"^(Found \d+ (partially )?unannotated drivers\.|CLOCK done)$")


def measure(args, level, corner):
    env, missing = design_inputs(level, corner, "func", {"gre_top": args.top_netlist, "gre_lane": args.lane_netlist},
                                 {"gre_top": args.top_spef, "gre_lane": args.lane_spef}, True)
    if missing:
        return {"error": f"missing input {', '.join(missing)}"}
    log = Path(args.out) / f"{level}_{corner}.log"
    lines, error, _seconds = run_sta("scripts/clock_tree.tcl", env, log, args.threads, args.sta)
    if error:
        return {"error": error}
    found = {"groups": [], "skew": {}, "cells": []}
    unparsed = []
    for line in map(str.strip, lines):
        if not line or KNOWN.match(line):
            continue
        if match := GROUP.match(line):
            clock, owner, sinks, low, mean, high = match.groups()
            found["groups"].append((clock, owner, int(sinks), float(low), float(mean), float(high)))
        elif match := SKEW.match(line):
            found["skew"][(match[1], match[2])] = float(match[3])
        elif match := UNCLOCKED.match(line):
            found["unclocked"] = int(match[1])
        elif match := UNANNOTATED.match(line):
            found["unannotated"] = (int(match[1]), match[2].strip())
        elif match := CELLS.match(line):
            owner, kind, cell, count, area = match.groups()
            found["cells"].append((owner, kind, cell, int(count), float(area)))
        else:
            unparsed.append(line)
    if "CLOCK done" not in lines or unparsed or not found["groups"] or "unclocked" not in found:
        return {"error": f"unexpected sta output ({unparsed[:1] or 'no result'}), see {log}"}
    return found


def floorplan(args, level, database, placed=None):
    log = Path(args.out) / f"{level}_floorplan.log"
    for path in (database, placed):
        if path and not Path(path).is_file():
            return f"missing database {path}"
    result = subprocess.run([args.openroad, "-python", "-exit", "-no_splash", "scripts/check_floorplan.py", level, database]
                            + ([placed] if placed else []), capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("ok ", "FAIL ", "info ")) and ("utilization" in line or "channel" in line or "taps" in line):
            print(f"  {level}: {line}")
    if result.returncode != 0 or "floorplan and scan targets met" not in result.stdout:
        return f"{level} floorplan check failed, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at both levels, and the floorplan "
                                     "check on the final databases; the lane alone without the top's files.")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", help="path with {corner} or {view}, or slow=PATH,fast=PATH")
    parser.add_argument("--lane-spef", required=True, help="path with {corner} or {view}, or slow=PATH,fast=PATH")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--lane-placed-odb", help="the lane at placement, where its utilization is judged")
    parser.add_argument("--max-skew-ns", type=float, help="largest spread of latency among a clock's sinks")
    parser.add_argument("--max-lane-insertion-ns", type=float, default=2.5,
                        help="latest clk arrival at a register or SRAM of the lane alone, slow corner")
    parser.add_argument("--max-insertion-ns", type=float, default=4.5,
                        help="latest arrival from the top's clk pin at a register or SRAM, slow corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    top_files = [args.top_netlist, args.top_spef, args.top_odb]
    if any(top_files) and not all(top_files):
        parser.error("the top needs --top-netlist, --top-spef and --top-odb")
    levels = LEVELS if all(top_files) else ["gre_lane"]
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # CLOCK TREES
    problems = []
    worst_spread = 0.0
    slow = {}
    print(f"{'level':9} {'corner':6} {'clock':8} {'sinks of':9} {'count':>6} {'min ns':>8} {'mean ns':>8} "
          f"{'max ns':>8} {'spread ns':>9}")
    for level in levels:
        for corner in CORNERS:
            found = measure(args, level, corner)
            if "error" in found:
                print(f"{level:9} {corner:6} {found['error']}")
                problems.append(f"{level}/{corner}: {found['error']}")
                continue
            if corner == "slow":
                slow[level] = found
            clocks = {}
            for clock, owner, sinks, low, mean, high in found["groups"]:
                print(f"{level:9} {corner:6} {clock:8} {owner:9} {sinks:6d} {low:8.3f} {mean:8.3f} {high:8.3f} "
                      f"{high - low:9.3f}")
                span = clocks.setdefault(clock, [low, high])
                span[0], span[1] = min(span[0], low), max(span[1], high)
            for clock, (low, high) in clocks.items():
                setup, hold = found["skew"].get((clock, "setup")), found["skew"].get((clock, "hold"))
                print(f"{level:9} {corner:6} {clock:8} {'all':9} {'':6} {low:8.3f} {'':8} {high:8.3f} {high - low:9.3f}"
                      f"  (local skew setup {setup} ns, hold {hold} ns)")
                worst_spread = max(worst_spread, high - low)
                if args.max_skew_ns is not None and high - low > args.max_skew_ns:
                    problems.append(f"{level}/{corner} {clock}: latency spread {high - low:.3f} ns over "
                                    f"{args.max_skew_ns} ns")
            if found["unclocked"]:
                problems.append(f"{level}/{corner}: {found['unclocked']} register clock pins without a clock arrival")
            count, names = found["unannotated"]
            if count:
                problems.append(f"{level}/{corner}: {count} loaded nets without parasitics ({names})")

    # INSERTION
    # The top's reg_clk drives only the register front end and has no target, so it is printed without a verdict.
    print()
    limits = {"gre_lane": (args.max_lane_insertion_ns, "clk insertion of gre_lane alone"),
              "gre_top": (args.max_insertion_ns,
                          "clk insertion from the top's pin to every register and SRAM of the hierarchy")}
    insertion = {}
    for level in levels:
        limit, text = limits[level]
        found = slow.get(level, {"groups": []})
        latest = {}
        for clock, _owner, _sinks, _low, _mean, high in found["groups"]:
            latest[clock] = max(latest.get(clock, high), high)
        if "clk" not in latest:
            print(f"FAIL  {text} at most {limit:.2f} ns at slow (not measured)")
            problems.append(f"{level}/slow: clk insertion not measured")
            continue
        insertion[level] = latest["clk"]
        met = latest["clk"] <= limit
        print(f"{'ok   ' if met else 'FAIL '} {text} at most {limit:.2f} ns at slow ({latest['clk']:.3f} ns)")
        if not met:
            problems.append(f"{level}/slow: clk insertion {latest['clk']:.3f} ns over {limit:.2f} ns")
        for clock in sorted(set(latest) - {"clk"}):
            print(f"info  {clock} insertion of {level} at slow {latest[clock]:.3f} ns, not judged")

    # CLOCK NETWORK CELLS
    # Taken from the slow session. Membership does not depend on the corner.
    if slow:
        print()
        print(f"{'level':9} {'cells of':9} {'kind':8} {'cell':24} {'count':>6} {'area um2':>10}")
    kinds = [("buffer", "buffers and inverters"), ("load", "dummy loads"), ("delay", "delay cells"),
             ("gate", "clock gates"), ("partial", "partly clocked")]
    order = [kind for kind, _ in kinds]
    for level, found in slow.items():
        owners = sorted({entry[1] for entry in found["groups"]} | {entry[0] for entry in found["cells"]})
        for owner in owners:
            rows = [entry for entry in found["cells"] if entry[0] == owner]
            for _owner, kind, cell, count, area in sorted(rows, key=lambda row: (order.index(row[1]), row[2])):
                print(f"{level:9} {owner:9} {kind:8} {cell:24} {count:6d} {area:10.1f}")
            counts = {kind: sum(row[3] for row in rows if row[1] == kind) for kind, _ in kinds}
            wide = sum(row[3] for row in rows if row[2] == "sg13g2_buf_16")
            area = sum(row[4] for row in rows)
            listed = ", ".join(f"{counts[kind]} {name}" for kind, name in kinds if kind != "partial" or counts[kind])
            print(f"{level:9} {owner:9} {'all':8} {listed}, {wide} sg13g2_buf_16, {area:.1f} um2")

    # FLOORPLAN
    for level, database, placed in (("gre_lane", args.lane_odb, args.lane_placed_odb), ("gre_top", args.top_odb, None)):
        if level in levels and (problem := floorplan(args, level, database, placed)):
            problems.append(problem)

    summary = f"{' and '.join(levels)}{' alone' if len(levels) == 1 else ''}, largest latency spread {worst_spread:.3f} ns"
    reach = {"gre_lane": "in the lane alone", "gre_top": "from the top's pin"}
    if insertion:
        summary += ", slow clk insertion " + " and ".join(f"{figure:.3f} ns {reach[level]}"
                                                          for level, figure in insertion.items())
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"CLOCK TREE AND FLOORPLAN FAIL: {summary}, {len(problems)} problems")
        return 1
    print(f"CLOCK TREE AND FLOORPLAN PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

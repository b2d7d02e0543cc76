import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RAILS = ["VDD", "VSS"]
SUPPLY_V = 1.2
LOAD_SCALE = 1.25
LIMIT_PCT = 2.0
# The specification's split of the limit at full load: taps to lane pins and top cells, and inside a lane
BUDGET_PCT = {"gre_top": 1.0, "gre_lane": 0.6}
TIME_OUT_S = 3600
HERE = Path(__file__).resolve().parent
WORST = re.compile(r"^Worstcase IR drop:\s+(\S+) V$")
MATCHED = re.compile(r"^IR instances (\d+) matched (\d+) watts (\S+)$")


class MapError(Exception):
    pass


# FULL-LOAD POWER
def instance_power(table):
    """{owner: {instance: watts}} of the full-load run, the top's own cells under 'gre_top'."""
    found = {"gre_top": {}}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, watts = row["instance"], float(row["total_w"])
            first, _slash, rest = name.partition("/")
            if first in LANES and rest:
                found.setdefault(first, {})[rest] = watts
            else:
                found["gre_top"][name] = watts
    missing = [lane for lane in LANES if lane not in found]
    if missing:
        raise MapError(f"{table}: no instances of {', '.join(missing)}")
    return found


def write_power(path, watts):
    with open(path, "w") as handle:
        for name, value in watts.items():
            handle.write(f"{{{name}}} {value!r}\n")


# GRID SOLVE
def solve(level, odb, watts, out, args):
    out.mkdir(parents=True, exist_ok=True)
    power_file = out / "instances.power"
    write_power(power_file, watts)
    env = {"IR_DB": str(odb), "IR_POWER": str(power_file), "IR_OUT": str(out), "IR_NETS": " ".join(RAILS),
           "IR_THREADS": "1", "IR_VOLTS": str(SUPPLY_V), "IR_TECH_LEF": args.tech_lef}
    log = out / "ir.log"
    started = time.time()
    try:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", str(HERE / "ir_grid.tcl")],
                                env=dict(os.environ, **env), capture_output=True, text=True,
                                timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        raise MapError(f"{level}: analyze_power_grid timed out after {TIME_OUT_S} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines()]
    if result.returncode != 0 or "IR done" not in lines:
        raise MapError(f"{level}: openroad failed, see {log}")
    matched = [MATCHED.match(line) for line in lines if MATCHED.match(line)]
    if not matched or matched[0][1] != matched[0][2]:
        raise MapError(f"{level}: {matched[0][2] if matched else 'no'} of {len(watts)} instances found in {odb}")
    printed = [match[1] for match in map(WORST.match, lines) if match]
    if len(printed) != len(RAILS):
        raise MapError(f"{level}: {len(printed)} drop figures in {log}, expected {len(RAILS)}")
    return {"watts": float(matched[0][3]), "drop_v": dict(zip(RAILS, map(float, printed))),
            "resolution_v": dict(zip(RAILS, map(print_resolution, printed))), "seconds": time.time() - started}


def print_resolution(text):
    """Half a unit in the last digit that the solver printed: 1.17e-02 is 0.0117 to within 5e-05."""
    match = re.fullmatch(r"[-+]?\d+(?:\.(\d*))?(?:[eE]([-+]?\d+))?", text)
    if not match:
        raise MapError(f"unreadable drop figure {text!r}")
    return 0.5 * 10.0 ** (int(match[2] or 0) - len(match[1] or ""))


def picture(level, rail, out, title, args):
    command = [args.klayout, "-zz", "-r", str(HERE / "ir_picture.py"), "-rd", f"voltage={out / f'{rail}.voltage.csv'}",
               "-rd", f"outline={out / 'layout.txt'}", "-rd", f"rail={rail}", "-rd", f"supply={SUPPLY_V}",
               "-rd", f"out={out / f'{level}_{rail}.png'}", "-rd", f"title={title}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    match = re.search(r"^IR PICTURE \S+: \S+ worst (\S+) mV at \((\S+), (\S+)\) um", text, re.M)
    if result.returncode != 0 or not match:
        raise MapError(f"{level} {rail}: picture failed: {text.strip().splitlines()[-1:] or 'no output'}")
    return float(match[1]), (float(match[2]), float(match[3]))


def signoff_figures(folder, level):
    """Power and worst drop of a sign-off run of the level, when its report is there."""
    if folder is None:
        return None
    report = Path(folder) / level / "report.json"
    if not report.is_file():
        return None
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        return None
    return figures["power_mw"], figures["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels at full-load power, maps and budget")
    parser.add_argument("--power", required=True, help="the full-load run's instance table (scripts/power.py)")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' resistances")
    parser.add_argument("--signoff", help="folder of the sign-off runs, to set their figures beside")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        for path in (args.power, args.top_odb, args.lane_odb, args.tech_lef):
            if not Path(path).is_file():
                raise MapError(f"missing input {path}")

        # LOADS
        # The top sees each lane as one load at its pins. The lane's own map takes the busiest lane of the run.
        owners = instance_power(args.power)
        top_watts = dict(owners["gre_top"])
        for lane in LANES:
            top_watts[lane] = sum(owners[lane].values())
        busiest = max(LANES, key=lambda lane: top_watts[lane])
        levels = {"gre_top": (Path(args.top_odb), top_watts), "gre_lane": (Path(args.lane_odb), owners[busiest])}

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {level: pool.submit(solve, level, odb, watts, out / level, args)
                       for level, (odb, watts) in levels.items()}
            solved = {level: future.result() for level, future in futures.items()}

        # MAPS
        worst = {}
        for level, result in solved.items():
            load = f"{1e3 * result['watts']:.1f} mW" + ("" if level == "gre_top" else f" ({busiest})")
            for rail in RAILS:
                title = f"{level} {rail} static drop at full load, {load}"
                worst[(level, rail)] = picture(level, rail, out / level, title, args)
                # The solver prints three digits, so the map's worst must lie within that rounding of it.
                solver_mv = 1e3 * result["drop_v"][rail]
                if abs(worst[(level, rail)][0] - solver_mv) > 0.001 + 1e3 * result["resolution_v"][rail]:
                    raise MapError(f"{level} {rail}: map worst {worst[(level, rail)][0]:.3f} mV, solver {solver_mv:.3f} mV")
    except (MapError, OSError, ValueError, KeyError) as error:
        print(f"IR FAIL: {error}")
        return 1

    # BUDGET
    # Static drop is linear in current, so 1.25 times full load scales each drop alike. The levels' drops add.
    problems = []
    print(f"{'level':9} {'rail':5} {'load mW':>9} {'drop mV':>8} {'full %':>7} {'budget %':>8} "
          f"{'x1.25 %':>8} {'worst point um':>22}")
    for (level, rail), (drop_mv, point) in worst.items():
        percent = drop_mv / (10 * SUPPLY_V)
        met = percent <= BUDGET_PCT[level]
        print(f"{level:9} {rail:5} {1e3 * solved[level]['watts']:9.2f} {drop_mv:8.3f} {percent:7.3f} "
              f"{BUDGET_PCT[level]:8.1f} {LOAD_SCALE * percent:8.3f} {f'({point[0]:.1f}, {point[1]:.1f})':>22}"
              + ("" if met else "  <- over its level's budget"))
        if not met:
            problems.append(f"{level} {rail} {percent:.3f}% at full load, budget {BUDGET_PCT[level]}%")
    summary = []
    for rail in RAILS:
        total = LOAD_SCALE * sum(worst[(level, rail)][0] for level in BUDGET_PCT) / (10 * SUPPLY_V)
        print(f"{rail}: top and lane together {total:.3f}% at {LOAD_SCALE} times full load (limit {LIMIT_PCT}%)")
        summary.append(f"{rail} {total:.3f}%")
        if total > LIMIT_PCT:
            problems.append(f"{rail} {total:.3f}% at {LOAD_SCALE} times full load")
    for level in BUDGET_PCT:
        figures = signoff_figures(args.signoff, level)
        if figures:
            print(f"{level}: sign-off run {figures[1]:.3f}% at {figures[0]:.1f} mW; this run "
                  f"{max(worst[(level, rail)][0] for rail in RAILS) / (10 * SUPPLY_V):.3f}% at "
                  f"{1e3 * solved[level]['watts']:.1f} mW")
    record = {"busiest_lane": busiest, "load_mw": {level: 1e3 * result["watts"] for level, result in solved.items()},
              "drop_mv": {f"{level}/{rail}": value[0] for (level, rail), value in worst.items()},
              "worst_point_um": {f"{level}/{rail}": value[1] for (level, rail), value in worst.items()},
              "scaled_pct": summary, "problems": problems}
    (out / "ir.json").write_text(json.dumps(record, indent=1) + "\n")
    verdict = "FAIL" if problems else "PASS"
    for problem in problems:
        print(f"  {problem}")
    print(f"IR {verdict}: {', '.join(summary)} at {LOAD_SCALE} times full load against {LIMIT_PCT}%; maps in {out}; "
          f"{time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

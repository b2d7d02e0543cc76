import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13_1P_"
WATCHED = "u_port3.u_chirps"


class MonitorError(Exception):
    pass


def expand(root, patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(root / pattern)))
        if not found:
            raise MonitorError(f"no file matches {pattern}")
        files += found
    return files


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="the top bench with a watch on the chirp queues' entry 3")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--bound", type=int, required=True, help="the watch fires on a difference above this count")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    root = Path.cwd()
    work = Path(args.work).resolve()
    try:
        # COPY WITH THE WATCH
        shutil.rmtree(work, ignore_errors=True)
        (work / "tree").mkdir(parents=True)
        shutil.copytree(root / "rtl", work / "tree" / "rtl")
        if run(["patch", "-p1", "-i", str(Path(args.patch).resolve())], work / "patch.log", work / "tree") != 0:
            raise MonitorError(f"the patch does not apply ({work / 'patch.log'})")

        # BUILD
        design = json.loads((root / "designs" / "gre_top.json").read_text())
        bench = design["bench"]
        models = [Path(args.sram_models) / f"{name}.v" for name in design["macros"] if name.startswith(SRAM_PREFIX)]
        models.append(Path(args.sram_models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        sources = expand(work / "tree", design["files"]) + expand(root, bench["files"])
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DWATCH_BOUND={args.bound}", "--x-initial", "unique",
                 "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
                 "--build-jobs", str(args.jobs), "--output-split-cfuncs", "1000", "-MAKEFLAGS",
                 "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", f"-I{work / 'tree' / 'rtl'}", f"-I{root / 'tb'}",
                 str(root / "scripts" / "clock_gate_cells.v")]
        build += [str(path) for path in models] + sources
        if run(build, work / "build.log", root) != 0:
            raise MonitorError(f"the build failed ({work / 'build.log'})")

        # RUNS
        period = design["clocks"][0]["period_ns"]
        fires = 0
        reads = 0
        for plusargs in bench["plusargs"]:
            label = re.sub(r"[^A-Za-z0-9_=]+", "_", plusargs.replace("+", " ").strip())
            log = work / f"{label}.log"
            run([str(work / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                log, root)
            text = log.read_text(errors="replace")
            watches = re.findall(r"^WATCH \S+ entry 3 bound (\d+): .* reads (\d+) fires (\d+)$", text, re.M)
            watched = re.findall(rf"^WATCH \S*{re.escape(WATCHED)}\S* entry 3 bound \d+: .* reads (\d+) fires \d+$",
                                 text, re.M)
            if not watched or any(int(bound) != args.bound for bound, _, _ in watches):
                raise MonitorError(f"{plusargs}: no watch report for {WATCHED} at bound {args.bound} ({log})")
            if "BENCH FAIL" in text or ("BENCH PASS" not in text.splitlines() and "WATCH fired" not in text):
                raise MonitorError(f"{plusargs}: the bench did not pass ({log})")
            run_fires = sum(int(count) for _, _, count in watches)
            fires += run_fires
            reads += int(watched[0])
            print(f"{plusargs:70} watches {len(watches):2} fires {run_fires}")
    except (MonitorError, OSError, KeyError, ValueError) as error:
        print(f"FAIL FIFO monitor: {error}")
        return 1

    # RESULT
    verdict = "PASS" if fires == 0 else "FAIL"
    print(f"{verdict} FIFO monitor at bound {args.bound}: {fires} firings over {len(bench['plusargs'])} runs, "
          f"{WATCHED} entry 3 read {reads} times")
    return 0 if fires == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

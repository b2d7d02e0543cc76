import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

SRAM_COUNT = 13
SRAM_PREFIX = "RM_IHPSG13_"
RUNS = ["+test=workload", "+test=mbist"]


class EnableError(Exception):
    pass


def expand(root, patterns):
    files = []
    for pattern in patterns:
        found = sorted(root.glob(pattern))
        if not found:
            raise EnableError(f"{pattern} matches no file under {root}")
        files += [path for path in found if path not in files]
    return files


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise EnableError(f"{Path(command[0]).name} failed ({log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="SRAM enables against accesses over the top bench's RTL runs")
    parser.add_argument("--design", required=True, help="the top's design file")
    parser.add_argument("--root", default=".", help="the checkout that holds the RTL, the bench and its data")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    monitor = Path(__file__).resolve().parent / "sram_enable_monitor.sv"
    gates = Path(__file__).resolve().parent / "clock_gate_cells.v"
    started = time.time()

    try:
        # SOURCES
        design = json.loads((root / args.design).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        macros = [name for name in design["macros"] if name.startswith(SRAM_PREFIX)]
        models = [Path(args.sram_models) / f"{name}.v" for name in macros]
        models.append(Path(args.sram_models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for path in models:
            if not path.is_file():
                raise EnableError(f"no model {path}")
        sources = expand(root, design["files"]) + expand(root, bench["files"])
        for run_name in RUNS:
            if run_name not in bench["plusargs"]:
                raise EnableError(f"the bench has no run {run_name}")

        # BUILD
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
                 "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
                 "--build-jobs", str(args.jobs), "--output-split-cfuncs", "1000", "-MAKEFLAGS",
                 "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 f"-I{root / 'rtl'}", f"-I{root / 'tb'}"]
        build += [str(gates)] + [str(path) for path in models] + [str(path) for path in sources] + [str(monitor)]
        compile_start = time.time()
        run(build, work / "build.log", root)
        compiled = time.time() - compile_start

        # RUNS
        memories = {}
        simulate_start = time.time()
        for run_name in RUNS:
            label = run_name.lstrip("+").replace("=", "_")
            log = work / f"{label}.log"
            run([str(work / "obj" / "bench"), "+verilator+seed+1", run_name, f"+period_ns={period}"], log, root)
            text = log.read_text(errors="replace")
            lines = text.splitlines()
            if "BENCH PASS" not in lines or "BENCH FAIL" in text:
                raise EnableError(f"the bench's {run_name} run did not pass ({log})")
            found = re.findall(r"^SRAM (\S+) functional (\d+) bist (\d+) idle_enables (\d+) first_idle_ns (\d+)$",
                               text, re.M)
            if len(found) != SRAM_COUNT:
                raise EnableError(f"{run_name}: {len(found)} SRAMs reported, expected {SRAM_COUNT} ({log})")
            memories[run_name] = {re.sub(r"\.u_enable_monitor$", "", path): tuple(map(int, counts))
                                  for path, *counts in found}
        simulated = time.time() - simulate_start
    except (EnableError, OSError, KeyError, ValueError) as error:
        print(f"FAIL SRAM enables: {error}")
        return 1

    # RESULT
    failures = []
    for run_name, found in memories.items():
        print(f"{run_name}")
        print(f"  {'SRAM':58s} {'functional':>10s} {'BIST':>8s} {'idle':>6s}")
        for path, (functional, bist, idle, first) in sorted(found.items()):
            note = f"  first at {first} ns" if idle else ""
            print(f"  {path:58s} {functional:10d} {bist:8d} {idle:6d}{note}")
            if idle:
                failures.append(f"{path} in {run_name}")
        unused = [path for path, counts in found.items() if counts[0] + counts[1] == 0]
        if run_name == "+test=workload" and unused:
            failures.append(f"no access in the workload to {', '.join(unused)}")
    accesses = sum(counts[0] + counts[1] for found in memories.values() for counts in found.values())
    idle = sum(counts[2] for found in memories.values() for counts in found.values())
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} SRAM enables (RTL, {' and '.join(run.lstrip('+') for run in RUNS)}): {idle} enabled cycles "
          f"without an access, {accesses} accesses over {SRAM_COUNT} SRAMs; build {compiled:.0f} s, "
          f"runs {simulated:.0f} s, total {time.time() - started:.0f} s"
          + (f"; {'; '.join(failures[:4])}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

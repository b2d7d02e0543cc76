import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist

LANE = "gre_lane"
WINDOW = 512
SHIFT_PERIOD_NS = 40
CONSTANT_INPUTS = {"rst_n": 1, "reg_rst_n": 1, "test_mode": 1, "scan_en": 1}
CLOCKS = ("clk", "reg_clk")
REPORT_LINE = re.compile(r"^scan_out\[(\d+)\]\s+(\S+)\s+(\d+) flops")


class ShiftError(Exception):
    pass


def chain_report(path):
    """{chain index: flops} from the flow's scan chain report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise ShiftError(f"{path}: unreadable line: {line}")
        chains[int(match.group(1))] = int(match.group(3))
    if not chains:
        raise ShiftError(f"{path}: no chains")
    return chains


def lane_passes(connectivity, directions, chains):
    """{top chain: lane chain that it passes through}, traced back from each scan output through buffers."""
    passes = {}
    for chain in chains:
        net = connectivity.root(f"scan_out[{chain}]")
        for _step in range(64):
            driver = connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            instance, pin = driver
            cell = connectivity.cells[instance][0]
            if cell == LANE:
                lane_chain = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if lane_chain:
                    passes[chain] = (instance, int(lane_chain.group(1)))
                break
            inputs = [name for name, direction in directions[cell].items() if direction == "input"]
            if len(inputs) != 1:
                break
            net = connectivity.pin_net(instance, inputs[0])
    return passes


def port_declarations(module):
    lines, connections = [], []
    for name, direction, msb, lsb in module.ports:
        span = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            value = CONSTANT_INPUTS.get(name, 0)
            lines.append(f"  logic {span}{name} = '{value};" if name not in CLOCKS and name != "scan_in"
                         else f"  logic {span}{name} = '0;")
        else:
            lines.append(f"  wire {span}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(lines), ",\n".join(connections)


def bench_text(module, chains, cycles, seed):
    declarations, connections = port_declarations(module)
    clocks = [name for name in CLOCKS if any(port[0] == name for port in module.ports)]
    edge = " ".join(f"{name} = 1'b1;" for name in clocks)
    fall = " ".join(f"{name} = 1'b0;" for name in clocks)
    half = SHIFT_PERIOD_NS // 2
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
{declarations}

  {module.name} dut (
{connections}
  );

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};
  string shifted_in [CHAINS];
  string shifted_out [CHAINS];

  initial begin
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        shifted_in[chain] = {{shifted_in[chain], scan_in[chain] ? "1" : "0"}};
      end
      #{half} {edge}
      #{half // 2};
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {{shifted_out[chain], scan_out[chain] ? "1" : "0"}};
      end
      #{half - half // 2} {fall}
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d IN %s", chain, shifted_in[chain]);
      $display("CHAIN %0d OUT %s", chain, shifted_out[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def measured_length(shifted_in, shifted_out):
    """Every delay d at which the bit shifted in on edge t comes out on edge t + d - 1, over the window at the end."""
    cycles = len(shifted_out)
    found = []
    for length in range(1, cycles - WINDOW + 2):
        start = cycles - WINDOW
        if shifted_out[start:] == shifted_in[start - length + 1: cycles - length + 1]:
            found.append(length)
    return found


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ShiftError(f"{command[0]} failed ({log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain on a netlist")
    parser.add_argument("level", choices=["gre_lane", "gre_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan chain report")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains", help="the lane's scan chain report, for the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first, then the SRAMs")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # CHAINS AND THEIR LENGTHS
        chains = chain_report(args.chains)
        paths = [args.netlist] + ([args.lane_netlist] if args.level != LANE else [])
        modules = netlist.read_modules(paths)
        if args.level not in modules:
            raise ShiftError(f"{args.netlist} holds no module {args.level}")
        top = modules[args.level]
        lengths = dict(chains)
        if args.level != LANE:
            if not args.lane_netlist or not args.lane_chains or LANE not in modules:
                raise ShiftError("the top needs the lane's netlist and chain report")
            lane_chains = chain_report(args.lane_chains)
            directions = netlist.liberty_directions(args.liberty)
            directions.update(netlist.module_directions(modules))
            passes = lane_passes(netlist.Connectivity(top, directions), directions, chains)
            through = sorted(passes.values())
            lanes = sorted({cell_name for cell, cell_name, _pins in top.instances if cell == LANE})
            if len(through) != len(set(through)) or len(through) != 2 * len(lanes) or not lanes:
                raise ShiftError(f"each lane chain must be in one top chain; {len(lanes)} lanes, passes {through}")
            for chain, (instance, lane_chain) in sorted(passes.items()):
                lengths[chain] += lane_chains[lane_chain]
                print(f"chain {chain}: {chains[chain]} top flops, then {instance} chain {lane_chain} "
                      f"({lane_chains[lane_chain]} flops)")
        widths = [msb - lsb + 1 for name, direction, msb, lsb in top.ports if name == "scan_out" and msb is not None]
        if not widths or widths[0] != len(lengths) or sorted(lengths) != list(range(len(lengths))):
            raise ShiftError(f"report names chains {sorted(lengths)}, netlist has scan_out of {widths or 'no'} bits")

        # CELL MODELS
        cells = work / "cells.v"
        script = f"read_liberty -ignore_miss_func {args.liberty[0]}; write_verilog -noattr {cells}"
        run(["yosys", "-q", "-p", script], work / "cells.log")
        srams = sorted({cell for module in modules.values() for cell, _name, _pins in module.instances
                        if cell.startswith("RM_IHPSG13")})
        sram_files = [Path(args.sram_models) / f"{name}.v" for name in srams]
        sram_files.append(Path(args.sram_models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for path in sram_files:
            if not path.is_file():
                raise ShiftError(f"no model {path}")

        # BENCH
        cycles = max(lengths.values()) + WINDOW
        bench = work / "scan_shift_bench.sv"
        bench.write_text(bench_text(top, len(lengths), cycles, args.seed))
        gates = Path(__file__).resolve().parent / "clock_gate_cells.v"
        sources = [str(cells), str(gates)] + [str(path) for path in sram_files] + \
                  [str(Path(path).resolve()) for path in paths] + [str(bench)]
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique",
                 "--top-module", "scan_shift_bench", "--Mdir", str(work / "obj"), "-o", "scan_shift",
                 "--build-jobs", str(args.jobs)] + sources
        compile_start = time.time()
        run(build, work / "build.log")
        compiled = time.time() - compile_start

        # SHIFT
        simulate_start = time.time()
        log = work / "shift.log"
        run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
        simulated = time.time() - simulate_start
        text = log.read_text()
        if "SHIFT DONE" not in text:
            raise ShiftError(f"the simulation did not finish ({log})")
        streams = {(int(chain), kind): bits for chain, kind, bits in re.findall(r"^CHAIN (\d+) (IN|OUT) ([01]+)$", text, re.M)}
    except (ShiftError, netlist.NetlistError, OSError) as error:
        print(f"FAIL scan shift {args.level}: {error}")
        return 1

    # COMPARE
    failures = []
    for chain, length in sorted(lengths.items()):
        if (chain, "IN") not in streams or (chain, "OUT") not in streams:
            failures.append(f"chain {chain} not printed")
            continue
        found = measured_length(streams[(chain, "IN")], streams[(chain, "OUT")])
        good = found == [length]
        print(f"chain {chain}: expected {length}, pattern came out after {found or 'no length'}"
              + ("" if good else "  <- mismatch"))
        if not good:
            failures.append(f"chain {chain}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan shift {args.level}: {len(lengths) - len(failures)} of {len(lengths)} chains return the "
          f"pattern after exactly their length ({min(lengths.values())} to {max(lengths.values())} flops, "
          f"{cycles} shift cycles); build {compiled:.0f} s, "
          f"shift {simulated:.1f} s, total {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

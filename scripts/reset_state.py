import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist

LANE = "gre_lane"
RESET_NS = 200
CHECK_CYCLES = 64
Q_DELAY_NS = 0.05

# Each level's control outputs, and the input values that hold the level idle. Inputs not named are data and stay X.
LEVELS = {
    "gre_lane": {
        "controls": ["in_ready", "out_valid", "sts_busy", "sts_clamped", "bist_done", "bist_fail"],
        "clocks": {"clk": 7.142},
        "resets": ["rst_n"],
        "idle": {"test_mode": "1'b0", "scan_en": "1'b0", "scan_in": "'0", "in_valid": "1'b0", "out_ready": "1'b1",
                 "bist_start": "1'b0", "cfg_order_max": "4'd8"},
    },
    "gre_top": {
        "controls": ["s_axis_tready", "m_axis_tvalid", "reg_ack"],
        "clocks": {"clk": 7.142, "reg_clk": 20.0},
        "resets": ["rst_n", "reg_rst_n"],
        "idle": {"test_mode": "1'b0", "scan_en": "1'b0", "scan_in": "'0", "s_axis_tvalid": "1'b0",
                 "m_axis_tready": "1'b1", "reg_req": "1'b0"},
    },
}


class ResetError(Exception):
    pass


def cell_models(source, target):
    """The kit's cell models with a small clock-to-output delay, so that a flop behind a deeper clock tree does not
    see its neighbour's new value in the same time step."""
    text = Path(source).read_text(errors="replace")
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #({Q_DELAY_NS}) (\1, \2);", text)
    if count == 0:
        raise ResetError(f"no flop outputs found in {source}")
    Path(target).write_text(text)
    return count


def bench_text(module, level):
    setting = LEVELS[level]
    lines, connections = [], []
    for name, direction, msb, lsb in module.ports:
        span = "" if msb is None else f"[{msb}:{lsb}] "
        if direction != "input":
            lines.append(f"  wire {span}{name};")
        elif name in setting["clocks"] or name in setting["resets"]:
            lines.append(f"  reg {span}{name} = 1'b0;")
        elif name in setting["idle"]:
            lines.append(f"  reg {span}{name} = {setting['idle'][name]};")
        else:
            lines.append(f"  reg {span}{name} = 'x;")
        connections.append(f"    .{name}({name})")
    missing = [name for name in setting["controls"] if not any(port[0] == name for port in module.ports)]
    if missing:
        raise ResetError(f"{module.name} has no outputs {missing}")

    clocks = "\n".join(f"  always #({period / 2}) {name} = ~{name};" for name, period in setting["clocks"].items())
    releases = " ".join(f"{name} = 1'b1;" for name in setting["resets"])
    checks = []
    for clock in setting["clocks"]:
        for name in setting["controls"]:
            checks.append(f"""  always @(negedge {clock})
    if (checking && $isunknown({name})) begin
      unknown = unknown + 1;
      if (unknown <= 20)
        $display("UNKNOWN %0.3f ns %s = %b at a falling edge of {clock}", $realtime, "{name}", {name});
    end""")
    seen = " ".join(f"$display(\"FINAL %s = %b\", \"{name}\", {name});" for name in setting["controls"])
    slow = max(setting["clocks"].values())
    return f"""`timescale 1ns/1ps
module reset_state_bench;
{chr(10).join(lines)}

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

{clocks}

  reg checking = 1'b0;
  integer unknown = 0;
{chr(10).join(checks)}

  initial begin
    #({RESET_NS});
    {releases}
    checking = 1'b1;
    #({CHECK_CYCLES * slow});
    {seen}
    $display("CHECKED %0d", unknown);
    $finish;
  end
endmodule
"""


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ResetError(f"{command[0]} failed ({log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of a netlist's control outputs after reset")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's standard cell Verilog models")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    controls = LEVELS[args.level]["controls"]

    try:
        paths = [args.netlist] + ([args.lane_netlist] if args.level != LANE else [])
        if args.level != LANE and not args.lane_netlist:
            raise ResetError("the top needs the lane's netlist")
        modules = netlist.read_modules(paths)
        if args.level not in modules:
            raise ResetError(f"{args.netlist} holds no module {args.level}")

        # MODELS
        cells = work / "sg13g2_stdcell_delayed.v"
        flops = cell_models(Path(args.cell_models) / "sg13g2_stdcell.v", cells)
        srams = sorted({cell for module in modules.values() for cell, _name, _pins in module.instances
                        if cell.startswith("RM_IHPSG13")})
        models = [Path(args.cell_models) / "sg13g2_udp.v", cells]
        models += [Path(args.sram_models) / f"{name}.v" for name in srams]
        models.append(Path(args.sram_models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for path in models:
            if not path.is_file():
                raise ResetError(f"no model {path}")

        # SIMULATION
        bench = work / "reset_state_bench.v"
        bench.write_text(bench_text(modules[args.level], args.level))
        image = work / "reset_state.vvp"
        compile_start = time.time()
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_state_bench"]
            + [str(path) for path in models] + [str(Path(path).resolve()) for path in paths] + [str(bench)],
            work / "compile.log")
        compiled = time.time() - compile_start
        simulate_start = time.time()
        log = work / "simulate.log"
        run(["vvp", "-n", str(image)], log)
        simulated = time.time() - simulate_start
        text = log.read_text(errors="replace")
        checked = re.search(r"^CHECKED (\d+)$", text, re.M)
        finals = dict(re.findall(r"^FINAL (\S+) = (\S+)$", text, re.M))
        if not checked or sorted(finals) != sorted(controls):
            raise ResetError(f"the simulation did not finish ({log})")
    except (ResetError, netlist.NetlistError, OSError) as error:
        print(f"FAIL reset state {args.level}: {error}")
        return 1

    # RESULT
    for line in re.findall(r"^UNKNOWN .*$", text, re.M):
        print(line)
    unknown = int(checked.group(1))
    for name in controls:
        print(f"{name:16s} {finals[name]} at the end")
    verdict = "FAIL" if unknown else "PASS"
    print(f"{verdict} reset state {args.level}: {unknown} unknown values of {len(controls)} control outputs "
          f"({', '.join(controls)}) over {CHECK_CYCLES} cycles after a {RESET_NS} ns reset; {flops} cell outputs "
          f"delayed {Q_DELAY_NS} ns; compile {compiled:.0f} s, simulation {simulated:.0f} s")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())

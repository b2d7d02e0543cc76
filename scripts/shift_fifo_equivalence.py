import argparse
import re
import subprocess
import sys
from pathlib import Path

ENABLE = "end else if (popped ? load_popped : load_held) begin"
CHANGES = {
    "pop_load": "end else if (popped ? ((i == {entry}) ? 1'b1 : load_popped) : load_held) begin",
    "held_load": "end else if (popped ? load_popped : ((i == {entry}) ? 1'b1 : load_held)) begin",
}
EXPECTED = {"pop_load": "PASS", "held_load": "FAIL"}

PAIR = """\
module pair #(
  parameter int WIDTH = {width}
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             out_ready
);

  logic             valid_real, valid_changed, popped_real, popped_changed;
  logic [WIDTH-1:0] data_real, data_changed;
  logic             started = 1'b0;

  top_shift_fifo #(.WIDTH(WIDTH), .DEPTH({depth})) u_real (
    .clk, .rst_n, .push, .push_data, .out_ready,
    .out_valid(valid_real), .out_data(data_real), .popped(popped_real));
  top_shift_fifo_changed #(.WIDTH(WIDTH), .DEPTH({depth})) u_changed (
    .clk, .rst_n, .push, .push_data, .out_ready,
    .out_valid(valid_changed), .out_data(data_changed), .popped(popped_changed));

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (valid_real == valid_changed && data_real == data_changed && popped_real == popped_changed);
  end

endmodule
"""

SBY = """\
[options]
mode prove
multiclock off

[engines]
abc pdr

[script]
read -formal real.sv changed.sv pair.sv
prep -top pair

[files]
real.sv
changed.sv
pair.sv
"""


def main():
    parser = argparse.ArgumentParser(description="one shift FIFO entry's load forced to 1, against the real FIFO")
    parser.add_argument("--root", default=".", help="the checkout that holds rtl/top_shift_fifo.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--entry", type=int, default=3)
    parser.add_argument("--depth", type=int, help="default: the lane port's chirp FIFO depth in rtl/top_lane_port.sv")
    parser.add_argument("--width", type=int, default=34)
    args = parser.parse_args()
    source = (Path(args.root) / "rtl" / "top_shift_fifo.sv").read_text()
    if args.depth is None:
        port = (Path(args.root) / "rtl" / "top_lane_port.sv").read_text()
        found = re.search(r"parameter\s+int\s+DEPTH\s*=\s*(\d+)", port)
        if not found:
            print("FAIL shift FIFO equivalence: no DEPTH parameter in rtl/top_lane_port.sv")
            return 1
        args.depth = int(found.group(1))
    if ENABLE not in source:
        print("FAIL shift FIFO equivalence: the entry enable is not where expected")
        return 1

    # ONE PROOF FOR EACH CHANGE
    # The assertion on overflow is left out, so the proof also holds when a
    # producer pushes into a full FIFO.
    plain = re.sub(r"^\s*fifo_no_overflow.*$", "", source, flags=re.M)
    results = {}
    for name, change in CHANGES.items():
        work = Path(args.work).resolve() / name
        work.mkdir(parents=True, exist_ok=True)
        changed = plain.replace("module top_shift_fifo ", "module top_shift_fifo_changed ", 1)
        changed = changed.replace(ENABLE, change.format(entry=args.entry))
        (work / "real.sv").write_text(plain)
        (work / "changed.sv").write_text(changed)
        (work / "pair.sv").write_text(PAIR.format(width=args.width, depth=args.depth))
        (work / "pair.sby").write_text(SBY)
        with open(work / "sby.log", "w") as log:
            subprocess.run(["sby", "-f", "pair.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
        done = re.findall(r"DONE \((\w+)", (work / "sby.log").read_text(errors="replace"))
        results[name] = done[-1] if done else "ERROR"
        print(f"entry {args.entry} {name} forced to 1: {results[name]} (expected {EXPECTED[name]}, {work / 'sby.log'})")

    # RESULT
    good = all(results[name] == EXPECTED[name] for name in CHANGES)
    print(f"{'PASS' if good else 'FAIL'} shift FIFO equivalence: entry {args.entry}'s pop load forced to 1 "
          f"{'changes no output' if results['pop_load'] == 'PASS' else 'is not proved equivalent'}, "
          f"its held load forced to 1 {'is seen' if results['held_load'] == 'FAIL' else 'is not seen'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())

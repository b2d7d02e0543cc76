import argparse
import sys

import netlist

SHARE_MIN_PCT = 92.0
LANE = "gre_lane"
LANE_COPIES = 4


def classify(connectivity, directions):
    """{flop: first clock gate above it, or None}, and {gate: flops behind it, through further gates}."""
    first_gate = {}
    behind = {}
    parent = {}

    def trace(net, seen):
        while True:
            if net in seen:
                raise netlist.NetlistError(f"clock loop at net {net}")
            seen.add(net)
            driver = connectivity.driver.get(net)
            if driver is None:
                raise netlist.NetlistError(f"clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                return None
            cell, _pins = connectivity.cells[instance]
            if netlist.CLOCK_GATE.match(cell):
                return instance
            inputs = [name for name, direction in directions[cell].items() if direction == "input"]
            if len(inputs) != 1:
                raise netlist.NetlistError(f"clock passes through {cell} {instance}, which is not a buffer or inverter")
            net = connectivity.pin_net(instance, inputs[0])
            if net is None:
                raise netlist.NetlistError(f"clock buffer {instance} has no input net")

    for instance, (cell, _pins) in connectivity.cells.items():
        if netlist.CLOCK_GATE.match(cell):
            parent[instance] = trace(connectivity.pin_net(instance, "CLK"), set())
    for instance, (cell, _pins) in connectivity.cells.items():
        if not netlist.SEQUENTIAL.match(cell):
            continue
        net = connectivity.pin_net(instance, "CLK")
        if net is None:
            raise netlist.NetlistError(f"flop {instance} has no clock")
        gate = first_gate[instance] = trace(net, set())
        while gate is not None:
            behind[gate] = behind.get(gate, 0) + 1
            gate = parent[gate]
    return first_gate, behind, parent


def main():
    parser = argparse.ArgumentParser(description="flops behind clock gates over the lane and the top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist; without it the lane is judged alone")
    args = parser.parse_args()

    try:
        directions = netlist.liberty_directions(args.liberty)
        lane_modules = netlist.read_modules([args.lane])
        if LANE not in lane_modules:
            raise netlist.NetlistError(f"{args.lane} holds no module {LANE}")
        directions.update(netlist.module_directions(lane_modules))

        # LANE
        lane = netlist.Connectivity(lane_modules[LANE], directions)
        first_gate, behind, parent = classify(lane, directions)
        lane_flops = len(first_gate)
        lane_gated = sum(gate is not None for gate in first_gate.values())
        if lane_flops == 0:
            raise netlist.NetlistError(f"no flops in {args.lane}")
        roots = {gate: count for gate, count in behind.items() if parent[gate] is None}
        root = max(roots, key=roots.get) if roots else None
        root_flops = roots.get(root, 0)
        print(f"{LANE}: {lane_gated} of {lane_flops} flops behind {len(parent)} clock gates "
              f"({100.0 * lane_gated / lane_flops:.1f}%)")
        print(f"{LANE}: root gate {root} feeds {root_flops} flops ({100.0 * root_flops / lane_flops:.1f}%); "
              f"ungated {lane_flops - lane_gated}")

        # TOP
        copies, top_flops, top_gated = 1, 0, 0
        if args.top:
            top_modules = netlist.read_modules([args.top])
            tops = [name for name in top_modules if name != LANE]
            if len(tops) != 1:
                raise netlist.NetlistError(f"{args.top} must hold one top module, found {tops}")
            top = netlist.Connectivity(top_modules[tops[0]], directions)
            copies = sum(cell == LANE for cell, _pins in top.cells.values())
            first_gate, _behind, top_parent = classify(top, directions)
            top_flops = len(first_gate)
            top_gated = sum(gate is not None for gate in first_gate.values())
            print(f"{tops[0]}: {top_gated} of {top_flops} flops behind {len(top_parent)} clock gates "
                  f"({100.0 * top_gated / max(top_flops, 1):.1f}%), {copies} lanes")
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL clock gating: {error}")
        return 1

    failures = []
    if args.top and copies != LANE_COPIES:
        failures.append(f"{copies} lanes in the top, expected {LANE_COPIES}")
    if root is None or 2 * root_flops <= lane_flops:
        failures.append("no clock gate at the lane's clock root")
    flops = copies * lane_flops + top_flops
    gated = copies * lane_gated + top_gated
    share = 100.0 * gated / flops
    if share < SHARE_MIN_PCT:
        failures.append(f"share under {SHARE_MIN_PCT}%")
    scope = "hierarchy" if args.top else LANE
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} clock gating {scope}: {share:.1f}% of {flops} flops behind gates (at least {SHARE_MIN_PCT}%), "
          f"root gate in each lane {'yes' if root and 2 * root_flops > lane_flops else 'no'}"
          + (f"; {'; '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

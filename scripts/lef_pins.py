import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END_PIN = re.compile(r"^\s*END\s+(\S+)")
FIELD = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
ANTENNA = re.compile(r"^\s*ANTENNA\w+\s")


def read_lef(path):
    """Size and pins of the first macro: each pin's direction, use and port shapes."""
    macro, size, pins, antennas = None, None, {}, {}
    pin = layer = None
    in_port = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := MACRO.match(line):
            if macro is not None:
                break
            macro = match[1]
        elif macro is None:
            continue
        elif match := SIZE.match(line):
            size = (float(match[1]), float(match[2]))
        elif pin is None and (match := PIN.match(line)):
            pin = match[1]
            pins[pin] = {"fields": {}, "shapes": []}
        elif pin is not None:
            if (match := END_PIN.match(line)) and match[1] == pin:
                pin = None
            elif line.strip() == "PORT":
                in_port = True
            elif line.strip() == "END" and in_port:
                in_port = False
            elif match := FIELD.match(line):
                pins[pin]["fields"][match[1]] = match[2]
            elif in_port and (match := LAYER.match(line)):
                layer = match[1]
            elif in_port and (match := RECT.match(line)):
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in match.groups())))
            elif ANTENNA.match(line):
                antennas.setdefault(pin, []).append(line.strip())
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro, size, pins, antennas


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pin shapes of two LEF abstracts of a block.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 1

    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]} against {reference[0]}")
    if reference[1] != candidate[1]:
        problems.append(f"size {candidate[1][0]} x {candidate[1][1]} against {reference[1][0]} x {reference[1][1]}")
    old, new = reference[2], candidate[2]
    for name in sorted(set(old) - set(new)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(new) - set(old)):
        problems.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(old) & set(new)):
        if old[name]["fields"] != new[name]["fields"]:
            problems.append(f"pin {name}: {new[name]['fields']} against {old[name]['fields']}")
        if sorted(old[name]["shapes"]) != sorted(new[name]["shapes"]):
            problems.append(f"pin {name}: shapes {sorted(new[name]['shapes'])} against {sorted(old[name]['shapes'])}")
        shapes += len(new[name]["shapes"])
    changed = sum(1 for name in set(old) & set(new) if reference[3].get(name) != candidate[3].get(name))

    for problem in problems:
        print(f"  {problem}")
    summary = (f"{candidate[0]}, {len(new)} pins and {shapes} pin shapes against {len(old)} pins; outline "
               f"{candidate[1][0]} x {candidate[1][1]} um; antenna figures differ on {changed} pins (not compared)")
    if problems:
        print(f"LEF PINS FAIL: {summary}, {len(problems)} differences")
        return 1
    print(f"LEF PINS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

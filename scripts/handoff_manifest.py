import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["gre_lane", "gre_top"]
MADE_BY = {
    ("gre_lane", "gds"): "flow/gds.py from final.def",
    ("gre_lane", "lef"): "flow/abstract.tcl (make abstract-gre_lane)",
    ("gre_lane", "lib"): "flow/timing_model.tcl (make abstract-gre_lane)",
    ("gre_top", "gds"): "flow/gds.py from final.def",
    ("gre_top", "lef"): "flow/abstract.tcl, write_abstract_lef",
    ("gre_top", "lib"): "scripts/handoff_views.tcl, write_timing_model",
}
MADE_BY_BOTH = {"v": "flow/finish.tcl, write_verilog", "spef": "flow/finish.tcl extraction, scaled per corner",
                "sdc": "scripts/handoff_views.tcl, write_sdc on the extracted clock tree"}
KINDS = {".gds": "gds", ".lef": "lef", ".lib": "lib", ".v": "v", ".spef": "spef", ".sdc": "sdc"}


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def classify(level, path, corners, modes):
    """(kind, corner, mode) of a hand-off file, from its name; None where the name does not fit."""
    kind = KINDS.get(path.suffix)
    if kind is None or not path.stem.startswith(level):
        return None
    rest = path.stem[len(level):].lstrip("_")
    if kind in ("gds", "lef", "v"):
        return (kind, "", "") if rest == "" else None
    if kind == "spef":
        return (kind, rest, "") if rest in corners else None
    if kind == "sdc":
        return (kind, "", rest) if rest in modes else None
    # A timing view without a mode in its name was written with the functional constraints.
    for corner in corners:
        if rest == corner:
            return kind, corner, "func"
        if rest.endswith("_" + corner) and rest[: -len(corner) - 1] in modes:
            return kind, corner, rest[: -len(corner) - 1]
    return None


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True, help="the run that built the final databases")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    problems, rows = [], []

    for level in LEVELS:
        found = set()
        for path in sorted((folder / level).glob("*")) if (folder / level).is_dir() else []:
            entry = classify(level, path, args.corners, args.modes)
            if entry is None:
                problems.append(f"{path}: not a hand-off view by its name")
                continue
            kind, corner, mode = entry
            found.add(entry)
            text = path.read_text(errors="replace") if kind in ("lef", "lib") else ""

            # The timing model must be of its corner, and the abstract must carry what integration reads.
            library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)", text, re.M)
            if kind == "lib" and (library is None or corner not in library[1]):
                problems.append(f"{path}: library name does not hold the corner {corner}")
            if kind == "lef":
                if not re.search(r"USE POWER", text) or not re.search(r"USE GROUND", text):
                    problems.append(f"{path}: no supply pins")
                if not re.search(r"^\s*OBS\b", text, re.M):
                    problems.append(f"{path}: no obstructions")
                if level == "gre_lane" and "ANTENNAGATEAREA" not in text:
                    problems.append(f"{path}: no antenna gate areas on the lane's inputs")
            made_by = MADE_BY.get((level, kind), MADE_BY_BOTH.get(kind))
            rows.append((f"{level}/{path.name}", kind, corner or "-", mode or "-", made_by, digest(path)))

        # Every view in every corner and mode that the hand-off names
        needed = {("gds", "", ""), ("lef", "", ""), ("v", "", "")}
        needed |= {("spef", corner, "") for corner in args.corners}
        needed |= {("sdc", "", mode) for mode in args.modes}
        needed |= {("lib", corner, mode) for corner in args.corners for mode in args.modes}
        for kind, corner, mode in sorted(needed - found):
            problems.append(f"{level}: no {kind} view" + "".join(f" for {name}" for name in (corner, mode) if name))

    # MANIFEST
    lines = [f"# Hand-off views of run {args.run} from the final databases at commit {commit}, listed by "
             "scripts/handoff_manifest.py (make handoff)",
             "\t".join(["file", "view", "corner", "mode", "made by", "sha1"])]
    lines += ["\t".join(row) for row in rows]
    (folder / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    widths = [max(len(row[column]) for row in rows + [("file", "view", "corner", "mode", "made by", "sha1")])
              for column in range(6)]
    for row in [("file", "view", "corner", "mode", "made by", "sha1")] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"HANDOFF FAIL: {len(rows)} files, {len(problems)} problems; manifest {folder / 'MANIFEST.tsv'}")
        return 1
    print(f"HANDOFF PASS: {len(rows)} files of run {args.run}; manifest {folder / 'MANIFEST.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

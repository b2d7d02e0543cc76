import argparse
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--values", nargs="*", default=[])
args = parser.parse_args()

lines = []
for name in args.files:
    if not pathlib.Path(name).is_file():
        sys.exit(f"stamp: missing input {name}")
    lines.append(f"{digest(name)}  {name}")
lines += [f"value  {value}" for value in args.values]
text = "\n".join(lines) + "\n"

# Rewrite only on a change, so that make sees a new date only then
stamp = pathlib.Path(args.stamp)
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)

import glob
import json
import pathlib
import sys

level, root = sys.argv[1], sys.argv[2].rstrip("/")
fallback = sys.argv[3:]

design = pathlib.Path("designs") / f"{level}.json"
patterns = json.loads(design.read_text())["files"] if design.exists() else fallback

# A scratch copy of rtl/ stands in for the original when root is not rtl
files = []
for pattern in patterns:
    if pattern.startswith("rtl/"):
        pattern = root + pattern[3:]
    matches = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
    files += [name for name in matches if name not in files]
print(" ".join(files))

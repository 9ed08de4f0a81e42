#!/usr/bin/env python3

import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1]).resolve()
root = design.parent.parent
files = []
for pattern in json.loads(design.read_text())["files"]:
    if pattern.startswith("sim/"):
        continue
    files += sorted(str(path) for path in root.glob(pattern))
print(" ".join(files))

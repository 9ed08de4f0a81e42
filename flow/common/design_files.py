#!/usr/bin/env python3

import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1]).resolve()
root = design.parent.parent
files = json.loads(design.read_text())["files"]
print(" ".join(str(root / name) for name in files if not name.startswith("sim/")))

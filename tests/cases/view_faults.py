#!/usr/bin/env python3
# tests/cases/view_faults.py LEVEL VIEWS OUT_DIR [PIN]
# Writes a copy of a level's hand-off folder whose abstract has lost one
# pin, for scripts/check_views.py. The other views are linked, not copied.

import pathlib
import re
import sys


def main():
    level, views, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    pin = sys.argv[4] if len(sys.argv) > 4 else "clk"
    out.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        target = out / path.name
        if path.is_file() and path.name != f"{level}.lef" and not target.exists():
            target.symlink_to(path.resolve())

    text = (views / f"{level}.lef").read_text()
    block = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.MULTILINE | re.DOTALL)
    dropped, count = block.subn("", text)
    if count != 1:
        sys.exit(f"view_faults: {count} pins named {pin} in {level}.lef")
    (out / f"{level}.lef").write_text(dropped)
    print(f"{out / (level + '.lef')}: pin {pin} dropped")


main()

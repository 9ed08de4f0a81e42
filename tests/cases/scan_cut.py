#!/usr/bin/env python3
# usage: scan_cut.py NETLIST OUT INSTANCE.PIN...
# Copies a netlist with each named pin tied low, to cut a scan chain there.

import re
import sys


def cut(text, instance, pin):
    escaped = re.escape(instance)
    header = re.search(rf"^\s*\S+\s+\\?{escaped}\s*\(", text, re.M)
    if header is None:
        sys.exit(f"scan_cut: no instance {instance}")
    end = text.index(");", header.end())
    body = text[header.end():end]
    connection = re.search(rf"\.{pin}\s*\(((?:\\\S+\s)|[^()]*)\)", body)
    if connection is None:
        sys.exit(f"scan_cut: {instance} has no pin {pin}")
    print(f"{instance}/{pin}: {connection.group(1).strip()} replaced by 1'b0")
    body = body[:connection.start()] + f".{pin}(1'b0)" + body[connection.end():]
    return text[:header.end()] + body + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: scan_cut.py NETLIST OUT INSTANCE.PIN...")
    text = open(sys.argv[1]).read()
    for target in sys.argv[3:]:
        instance, pin = target.rsplit(".", 1)
        text = cut(text, instance, pin)
    open(sys.argv[2], "w").write(text)


main()

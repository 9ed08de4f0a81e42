#!/usr/bin/env python3
# usage: scan_cut.py NETLIST OUT INSTANCE.PIN... | INSTANCE.PIN:PIN...
# Copies a netlist with each named pin tied low, which cuts a scan chain
# there, or with the connections of two pins swapped.

import re
import sys


def statement(text, instance):
    header = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if header is None:
        sys.exit(f"scan_cut: no instance {instance}")
    return header.end(), text.index(");", header.end())


def connection(body, instance, pin):
    found = re.search(rf"\.{pin}\s*\(((?:\\\S+\s)|[^()]*)\)", body)
    if found is None:
        sys.exit(f"scan_cut: {instance} has no pin {pin}")
    return found


def change(text, target):
    instance, pins = target.rsplit(".", 1)
    start, end = statement(text, instance)
    body = text[start:end]
    if ":" in pins:
        first, second = pins.split(":")
        one = connection(body, instance, first).group(1)
        two = connection(body, instance, second).group(1)
        body = re.sub(rf"\.{first}\s*\(((?:\\\S+\s)|[^()]*)\)", lambda _: f".{first}({two})", body)
        body = re.sub(rf"\.{second}\s*\(((?:\\\S+\s)|[^()]*)\)", lambda _: f".{second}({one})", body)
        print(f"{instance}: {first} and {second} swapped")
    else:
        found = connection(body, instance, pins)
        print(f"{instance}/{pins}: {found.group(1).strip()} replaced by 1'b0")
        body = body[:found.start()] + f".{pins}(1'b0)" + body[found.end():]
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: scan_cut.py NETLIST OUT INSTANCE.PIN... | INSTANCE.PIN:PIN...")
    text = open(sys.argv[1]).read()
    for target in sys.argv[3:]:
        text = change(text, target)
    open(sys.argv[2], "w").write(text)


main()

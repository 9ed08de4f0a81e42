#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

LANES = 32
LINE_BYTES = 128
SETS = 128
WAYS = 4
ADDRESS_BITS = 40
WORD_MASK = 0xFFFF_FFFF
COUNTER_NAMES = ("REQUESTS", "LINES", "HITS", "MISSES", "MERGES", "FILL_BEATS", "REPLAYS")


# memory content, shared with the testbench

def memory_byte(address):
    fields = [(address >> shift) & 0xFF for shift in (0, 8, 16, 24, 32)]
    weights = (1, 7, 13, 29, 31)
    return (sum(w * f for w, f in zip(weights, fields)) + 0x5A) % 256


# address fields

def line_address(address):
    return address >> 7


def set_of_line(line):
    return line % SETS


def tag_of_line(line):
    return line // SETS


# lane load value

def access_bytes(size):
    log2 = size & 3
    if log2 == 3:
        log2 = 2
    return 1 << log2


def load_value(address, size):
    count = access_bytes(size)
    base = address & ~(count - 1)
    value = 0
    for index in range(count):
        value |= memory_byte(base + index) << (8 * index)
    sign_bit = 1 << (8 * count - 1)
    if size & 4 and count < 4 and value & sign_bit:
        value |= WORD_MASK & ~((sign_bit << 1) - 1)
    return value


# coalescer

def coalesce(addresses, mask):
    groups = []
    remaining = mask & WORD_MASK
    while remaining:
        leader = (remaining & -remaining).bit_length() - 1
        line = line_address(addresses[leader])
        group_mask = 0
        for lane in range(LANES):
            if remaining >> lane & 1 and line_address(addresses[lane]) == line:
                group_mask |= 1 << lane
        groups.append((line, group_mask))
        remaining &= ~group_mask
    return groups


# tree pseudo-LRU, bit 0 picks the half, bit 1 the way of ways 0 and 1, bit 2 the way of ways 2 and 3

def plru_victim(bits, held=()):
    free = [way not in held for way in range(WAYS)]
    if not any(free):
        return None
    half = bits & 1
    if not (free[2 * half] or free[2 * half + 1]):
        half ^= 1
    way = 2 * half + (bits >> (1 + half) & 1)
    if not free[way]:
        way ^= 1
    return way


def plru_update(bits, way):
    half = way >> 1
    away = (way & 1) ^ 1
    bits = (bits & ~1) | (half ^ 1)
    bits = (bits & ~(1 << (1 + half))) | (away << (1 + half))
    return bits


@dataclass
class Writeback:
    mask: int
    data: list
    warp: int
    reg: int


@dataclass
class Group:
    line: int
    mask: int
    outcome: str
    way: int | None
    writeback: Writeback


@dataclass
class Completion:
    mask: int
    data: list
    groups: list = field(default_factory=list)


class KoldaModel:
    def __init__(self, plru_reset=0):
        self.plru_reset = plru_reset
        self.reset()

    def reset(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.plru = [self.plru_reset] * SETS
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def invalidate(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    def request(self, warp, reg, size, mask, addresses):
        self.count("REQUESTS")
        completion = Completion(mask=mask, data=[0] * LANES)
        held = {}
        waiting = []

        # groups in leader order
        for line, group_mask in coalesce(addresses, mask):
            self.count("LINES")
            set_index = set_of_line(line)
            tag = tag_of_line(line)
            ways = self.tags[set_index]
            data = [load_value(addresses[lane], size) if group_mask >> lane & 1 else 0 for lane in range(LANES)]
            writeback = Writeback(group_mask, data, warp, reg)

            if tag in ways:
                way = ways.index(tag)
                pending = way in held.get(set_index, [])
                if pending:
                    outcome = "merge"
                    self.count("MERGES")
                else:
                    outcome = "hit"
                    self.count("HITS")
                    self.plru[set_index] = plru_update(self.plru[set_index], way)
            elif any(entry == (set_index, tag) for entry in waiting):
                way = None
                outcome = "merge"
                self.count("MERGES")
            else:
                outcome = "miss"
                self.count("MISSES")
                self.count("FILL_BEATS", 4)
                set_held = held.setdefault(set_index, [])
                way = plru_victim(self.plru[set_index], set_held)
                if way is None:
                    waiting.append((set_index, tag))
                else:
                    ways[way] = tag
                    set_held.append(way)
                    self.plru[set_index] = plru_update(self.plru[set_index], way)

            if outcome != "hit":
                self.count("REPLAYS")
            completion.groups.append(Group(line, group_mask, outcome, way, writeback))
            for lane in range(LANES):
                completion.data[lane] |= data[lane]

        # entries free in allocation order, and each waiting entry takes the oldest freed way of its set
        for set_index, tag in waiting:
            way = held[set_index].pop(0)
            self.tags[set_index][way] = tag
            held[set_index].append(way)
            self.plru[set_index] = plru_update(self.plru[set_index], way)
        return completion


# case files

def format_request(warp, reg, size, mask, addresses):
    fields = ["R", f"{warp:02x}", f"{reg:02x}", f"{size:01x}", f"{mask:08x}"]
    fields += [f"{address:010x}" for address in addresses]
    return " ".join(fields)


def format_expect(warp, reg, mask, data):
    fields = ["E", f"{warp:02x}", f"{reg:02x}", f"{mask:08x}"]
    fields += [f"{value:08x}" for value in data]
    return " ".join(fields)


def format_counter(name, value):
    return f"C {name} {value:08x}"


def check_case(path):
    model = KoldaModel()
    errors = []
    pending = None
    requests = 0
    counters_seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines, 1):
        if not text or text.startswith("#"):
            continue
        fields = text.split(" ")
        where = f"{path}:{number}"
        if fields[0] == "R":
            if pending is not None and pending.mask:
                errors.append(f"{where}: no E line for the previous request")
            if len(fields) != 5 + LANES:
                errors.append(f"{where}: R line has {len(fields)} fields")
                pending = None
                continue
            warp, reg, size, mask = (int(value, 16) for value in fields[1:5])
            addresses = [int(value, 16) for value in fields[5:]]
            pending = model.request(warp, reg, size, mask, addresses)
            requests += 1
            pending_ids = (warp, reg)
        elif fields[0] == "E":
            if pending is None or not pending.mask:
                errors.append(f"{where}: E line without a request that has active lanes")
                continue
            expected = format_expect(*pending_ids, pending.mask, pending.data)
            if text != expected:
                errors.append(f"{where}: E line differs from the model")
            pending = None
        elif fields[0] == "C":
            name = fields[1]
            counters_seen.add(name)
            if name not in COUNTER_NAMES:
                errors.append(f"{where}: unknown counter {name}")
            elif int(fields[2], 16) != model.counters[name]:
                errors.append(f"{where}: {name} is {model.counters[name]:08x} in the model")
        else:
            errors.append(f"{where}: unknown record {fields[0]}")
    if pending is not None and pending.mask:
        errors.append(f"{path}: no E line for the last request")
    if not requests:
        errors.append(f"{path}: no request")
    for name in COUNTER_NAMES:
        if name not in counters_seen:
            errors.append(f"{path}: no C line for {name}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check case files against the Kolda-LSU reference model.")
    parser.add_argument("cases", nargs="+", help="case files (tests/cases/*.txt)")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.cases:
        errors = check_case(path)
        for error in errors:
            print(error)
        print(f"{path}: {'FAIL' if errors else 'PASS'}")
        failed += bool(errors)
    print(f"{len(arguments.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kolda_ref import (COUNTER_NAMES, LANES, LINE_BYTES, SETS, KoldaModel, coalesce, format_counter,
                       format_expect, format_request, set_of_line)

LINE_LIMIT = 1 << 33
DEFAULT_SEEDS = (1, 2, 3, 4)
DEFAULT_REQUESTS = 60
KINDS = ("coalesced", "coalesced", "scattered", "repeat", "crowded", "crowded", "crowded")


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.recent = []
        self.used = set()

        # two sets with five and six lines, to evict past four ways
        self.crowded = []
        for set_index, count in zip(self.random.sample(range(SETS), 2), (5, 6)):
            tags = self.random.sample(range(1 << 26), count)
            self.crowded.append([tag * SETS + set_index for tag in tags])

    def fresh_line(self):
        while True:
            line = self.random.randrange(LINE_LIMIT)
            if line not in self.used:
                return line

    def pick_lines(self, kind):
        count = 1 if kind == "coalesced" else self.random.randint(2, 5)
        lines = []
        for _ in range(count):
            if kind == "repeat" and self.recent:
                line = self.random.choice(self.recent)
            elif kind == "crowded" and len(lines) < len(self.crowded):
                line = self.random.choice(self.crowded[len(lines)])
            elif kind == "coalesced" and self.recent and self.random.random() < 0.5:
                line = self.random.choice(self.recent)
            else:
                line = self.fresh_line()

            # lines of one request in distinct sets, so that the order of fills and replays cannot change the outcome
            if all(set_of_line(line) != set_of_line(other) for other in lines):
                lines.append(line)
        return lines

    def draw(self, kind, size, empty):
        warp = self.random.randrange(64)
        reg = self.random.randrange(256)
        addresses = [self.random.randrange(1 << 40) for _ in range(LANES)]
        if empty:
            return warp, reg, size, 0, addresses

        lines = self.pick_lines(kind)
        if kind == "coalesced" and self.random.random() < 0.5:
            mask = 0xFFFF_FFFF
            stride = 1 << min(size & 3, 2)
            start = self.random.randrange(LINE_BYTES - LANES * stride + 1)
            offsets = [start + lane * stride for lane in range(LANES)]
        else:
            mask = self.random.getrandbits(LANES) | 1 << self.random.randrange(LANES)
            offsets = [self.random.randrange(LINE_BYTES) for _ in range(LANES)]
        for lane in range(LANES):
            if mask >> lane & 1:
                addresses[lane] = self.random.choice(lines) * LINE_BYTES + offsets[lane]
        return warp, reg, size, mask, addresses

    def remember(self, request):
        for line, _ in coalesce(request[4], request[3]):
            self.used.add(line)
            if line not in self.recent:
                self.recent.append(line)
        del self.recent[:-24]


def generate(seed, count):
    generator = Generator(seed)
    model = KoldaModel()

    # the pseudo-LRU reset value must not matter, because every way of a set starts invalid
    variants = [KoldaModel(plru_reset=bits) for bits in range(1, 8)]

    sizes = [index % 8 for index in range(count)]
    generator.random.shuffle(sizes)
    empty_index = generator.random.randrange(1, count)

    lines = []
    for index in range(count):
        kind = "empty" if index == empty_index else generator.random.choice(KINDS)
        request = generator.draw(kind, sizes[index], kind == "empty")
        generator.remember(request)
        completion = model.request(*request)
        outcomes = [group.outcome for group in completion.groups]
        for variant in variants:
            if [group.outcome for group in variant.request(*request).groups] != outcomes:
                raise RuntimeError(f"seed {seed}: request {index} depends on the pseudo-LRU reset value")

        warp, reg, size, mask, addresses = request
        lines.append(f"# request {index}: {kind}, " + (" ".join(outcomes) or "no group"))
        lines.append(format_request(*request))
        if mask:
            lines.append(format_expect(warp, reg, mask, completion.data))

    for name in COUNTER_NAMES:
        lines.append(format_counter(name, model.counters[name]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write Kolda-LSU case files of sequential traffic.")
    parser.add_argument("--seed", type=int, action="append", help="seed, once a file (default 1 to 4)")
    parser.add_argument("--requests", type=int, default=DEFAULT_REQUESTS)
    parser.add_argument("--output", default="tests/cases")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for seed in arguments.seed or DEFAULT_SEEDS:
        header = f"# generated by model/gen_cases.py --seed {seed} --requests {arguments.requests}"
        path = os.path.join(arguments.output, f"sequential_seed{seed}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join([header] + generate(seed, arguments.requests)) + "\n")
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import glob
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kolda_ref import (COUNTER_NAMES, LANES, KoldaModel, check_case, coalesce, load_value, memory_byte, plru_update,
                       plru_victim)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.txt")))


def lanes(*pairs, fill=0):
    addresses = [fill] * LANES
    for lane, address in pairs:
        addresses[lane] = address
    return addresses


def address_in_set(set_index, tag, offset=0):
    return (tag * 128 + set_index) * 128 + offset


# memory content

@pytest.mark.parametrize("address, value", [
    (0x00_0000_0000, 0x5A),
    (0x00_0000_00FF, 0x59),
    (0x00_0000_0100, 0x61),
    (0x01_0203_0405, 0xFB),
])
def test_memory_byte(address, value):
    assert memory_byte(address) == value


# size and sign codes, bytes at 0x10 to 0x33 are the address plus 0x5A

@pytest.mark.parametrize("size, address, value", [
    (0, 0x13, 0x0000006D),
    (1, 0x13, 0x00006D6C),
    (2, 0x13, 0x6D6C6B6A),
    (3, 0x13, 0x6D6C6B6A),
    (4, 0x13, 0x0000006D),
    (5, 0x13, 0x00006D6C),
    (6, 0x13, 0x6D6C6B6A),
    (7, 0x13, 0x6D6C6B6A),
    (0, 0x31, 0x0000008B),
    (1, 0x31, 0x00008B8A),
    (2, 0x31, 0x8D8C8B8A),
    (3, 0x31, 0x8D8C8B8A),
    (4, 0x31, 0xFFFFFF8B),
    (5, 0x31, 0xFFFF8B8A),
    (6, 0x31, 0x8D8C8B8A),
    (7, 0x31, 0x8D8C8B8A),
])
def test_every_size_code(size, address, value):
    assert load_value(address, size) == value


@pytest.mark.parametrize("size, address, value", [
    (4, 0x25, 0x0000007F),
    (4, 0x26, 0xFFFFFF80),
    (5, 0x25, 0x00007F7E),
    (5, 0x27, 0xFFFF8180),
])
def test_sign_extension_from_top_bit(size, address, value):
    assert load_value(address, size) == value


def test_load_value_beyond_low_byte():
    assert load_value(0x01_0203_0405, 0) == 0xFB
    assert load_value(0x00_0000_0100, 6) == 0x6463_6261


# coalescer

def test_groups_in_leader_order():
    line_x, line_y, line_z = 0x1000, 0x2080, 0x5000
    addresses = lanes((0, line_z), (1, line_x + 4), (2, line_y), (3, line_y + 0x7F), (4, line_x + 0x7F),
                      (5, line_x), (6, line_z + 1), (7, line_x + 0x80), fill=line_y + 8)
    groups = coalesce(addresses, 0xFE)
    assert groups == [(0x20, 0x32), (0x41, 0x0C), (0xA0, 0x40), (0x21, 0x80)]


def test_inactive_lanes_are_not_served():
    addresses = lanes((3, 0x4000), fill=0x9000)
    assert coalesce(addresses, 0x8) == [(0x80, 0x8)]
    assert coalesce(addresses, 0) == []


def test_full_warp_on_one_line():
    addresses = [0x7700 + 4 * lane for lane in range(LANES)]
    assert coalesce(addresses, 0xFFFF_FFFF) == [(0xEE, 0xFFFF_FFFF)]


def test_writeback_of_each_group():
    model = KoldaModel()
    addresses = lanes((0, 0x13), (1, 0x31), (2, 0x1000 + 0x13), fill=0x31)
    completion = model.request(0x2A, 0x91, 4, 0x7, addresses)
    first, second = (group.writeback for group in completion.groups)
    assert (first.mask, first.warp, first.reg) == (0x3, 0x2A, 0x91)
    assert first.data[:3] == [0x6D, 0xFFFFFF8B, 0]
    assert (second.mask, second.warp, second.reg) == (0x4, 0x2A, 0x91)
    assert second.data[:3] == [0, 0, 0xFFFFFFDD]
    assert first.data[3:] == [0] * (LANES - 3)
    assert completion.data[:4] == [0x6D, 0xFFFFFF8B, 0xFFFFFFDD, 0]


def test_empty_mask_gives_no_writeback():
    model = KoldaModel()
    completion = model.request(1, 2, 2, 0, [0x4000] * LANES)
    assert completion.groups == []
    assert completion.data == [0] * LANES
    assert model.counters["REQUESTS"] == 1
    assert model.counters["LINES"] == 0


# pseudo-LRU

def test_plru_victim_order_from_reset():
    bits = 0
    order = []
    for _ in range(5):
        way = plru_victim(bits)
        order.append(way)
        bits = plru_update(bits, way)
    assert order == [0, 2, 1, 3, 0]


@pytest.mark.parametrize("bits, way, updated", [
    (0b000, 0, 0b011),
    (0b011, 2, 0b110),
    (0b110, 1, 0b101),
    (0b101, 3, 0b000),
    (0b111, 3, 0b010),
    (0b000, 1, 0b001),
])
def test_plru_update_points_away(bits, way, updated):
    assert plru_update(bits, way) == updated


@pytest.mark.parametrize("bits, held, victim", [
    (0b000, {0}, 1),
    (0b000, {0, 1}, 2),
    (0b000, {0, 1, 2}, 3),
    (0b000, {0, 1, 2, 3}, None),
    (0b001, {2}, 3),
    (0b001, {2, 3}, 0),
    (0b111, {3}, 2),
])
def test_plru_victim_skips_held_ways(bits, held, victim):
    assert plru_victim(bits, held) == victim


def test_eviction_follows_plru():
    model = KoldaModel()
    names = {"A": 1, "B": 2, "C": 3, "D": 4, "E": 5}
    outcomes = []
    ways = []
    for name in "ABCDAEBC":
        completion = model.request(0, 0, 2, 1, lanes((0, address_in_set(5, names[name]))))
        outcomes.append(completion.groups[0].outcome)
        ways.append(completion.groups[0].way)
    assert outcomes == ["miss"] * 4 + ["hit"] + ["miss"] * 3
    assert ways == [0, 2, 1, 3, 0, 2, 1, 3]


def test_reset_value_of_plru_does_not_change_outcomes():
    sequence = [1, 2, 1, 3, 4, 2, 5, 1, 3, 6, 2]
    results = []
    for bits in range(8):
        model = KoldaModel(plru_reset=bits)
        outcomes = []
        for tag in sequence:
            outcomes.append(model.request(0, 0, 2, 1, lanes((0, address_in_set(9, tag)))).groups[0].outcome)
        results.append(outcomes)
    assert all(outcomes == results[0] for outcomes in results)


def test_fifth_line_of_one_set_in_one_request_waits():
    model = KoldaModel()
    addresses = lanes(*[(lane, address_in_set(9, lane + 1)) for lane in range(5)])
    completion = model.request(0, 0, 2, 0x1F, addresses)
    assert [group.outcome for group in completion.groups] == ["miss"] * 5
    assert [group.way for group in completion.groups] == [0, 2, 1, 3, None]
    assert model.tags[9] == [5, 3, 2, 4]
    assert model.counters["MISSES"] == 5


# counters

def test_counters_under_sequential_traffic():
    model = KoldaModel()
    line_p = address_in_set(1, 7)
    line_q = address_in_set(2, 7)
    line_r = address_in_set(3, 7)
    split = [line_p + 4 * lane if lane < 16 else line_q + 4 * lane for lane in range(LANES)]
    model.request(1, 10, 2, 0xFFFF_FFFF, split)
    model.request(2, 11, 2, 0xFFFF_FFFF, split)
    model.request(3, 12, 2, 0, split)
    mixed = [line_p + 4 * lane for lane in range(LANES)]
    mixed[5] = line_r
    model.request(4, 13, 2, 0xFFFF_FFFF, mixed)
    assert model.counters == {"REQUESTS": 4, "LINES": 6, "HITS": 3, "MISSES": 3, "MERGES": 0,
                              "FILL_BEATS": 12, "REPLAYS": 3}

    model.invalidate()
    completion = model.request(5, 14, 2, 0xFFFF_FFFF, split)
    assert [group.outcome for group in completion.groups] == ["miss", "miss"]
    assert model.counters == {"REQUESTS": 5, "LINES": 8, "HITS": 3, "MISSES": 5, "MERGES": 0,
                              "FILL_BEATS": 20, "REPLAYS": 5}

    model.clear_counters()
    assert model.counters == dict.fromkeys(COUNTER_NAMES, 0)


def test_counters_wrap():
    model = KoldaModel()
    model.counters["REQUESTS"] = 0xFFFF_FFFF
    model.request(0, 0, 2, 0, [0] * LANES)
    assert model.counters["REQUESTS"] == 0


def test_repeated_line_hits_and_never_merges():
    model = KoldaModel()
    addresses = lanes((0, 0x8000))
    first = model.request(0, 1, 2, 1, addresses)
    second = model.request(1, 2, 2, 1, addresses)
    assert first.groups[0].outcome == "miss"
    assert second.groups[0].outcome == "hit"
    assert model.counters["MERGES"] == 0


# case files

def test_case_files_exist():
    assert CASES, "no tests/cases/*.txt"


@pytest.mark.parametrize("path", CASES, ids=os.path.basename)
def test_case_file_matches_model(path):
    assert check_case(path) == []


@pytest.mark.parametrize("path", CASES, ids=os.path.basename)
def test_case_file_is_generated(path, tmp_path):
    with open(path) as handle:
        header = handle.readline().split()
    assert header[:4] == ["#", "generated", "by", "model/gen_cases.py"]
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), *header[4:],
                    "--output", str(tmp_path)], check=True, capture_output=True)
    with open(path) as committed, open(tmp_path / os.path.basename(path)) as fresh:
        assert committed.read() == fresh.read()


@pytest.mark.parametrize("path", CASES, ids=os.path.basename)
def test_case_file_content(path):
    model = KoldaModel()
    sizes = set()
    masks = []
    seen = set()
    evictions = 0
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields[0] != "R":
                continue
            warp, reg, size, mask = (int(value, 16) for value in fields[1:5])
            completion = model.request(warp, reg, size, mask, [int(value, 16) for value in fields[5:]])
            sizes.add(size)
            masks.append(mask)
            for group in completion.groups:
                evictions += group.outcome == "miss" and group.line in seen
                seen.add(group.line)
    assert len(masks) <= 60
    assert sizes == set(range(8))
    assert 0 in masks and 0xFFFF_FFFF in masks
    assert model.counters["HITS"] > 0
    assert evictions > 0


def test_check_case_rejects_bad_files(tmp_path):
    with open(CASES[0]) as handle:
        lines = handle.read().splitlines()
    expect = next(index for index, text in enumerate(lines) if text.startswith("E "))
    counter = next(index for index, text in enumerate(lines) if text.startswith("C HITS"))

    def broken(name, index, text):
        copy = list(lines)
        if text is None:
            del copy[index]
        else:
            copy[index] = text
        path = tmp_path / name
        path.write_text("\n".join(copy) + "\n")
        return check_case(str(path))

    fields = lines[expect].split(" ")
    fields[-1] = f"{int(fields[-1], 16) ^ 1:08x}"
    assert broken("data.txt", expect, " ".join(fields))
    value = int(lines[counter].split()[2], 16)
    assert broken("counter.txt", counter, f"C HITS {value + 1:08x}")
    assert broken("missing.txt", counter, None)
    assert broken("unpaired.txt", expect, None)

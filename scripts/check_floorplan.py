#!/usr/bin/env python3
# openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [options]

import argparse
import os
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import pin_order  # noqa: E402

SLICE_MACRO = "fakeram_256x128"
SPINE_MACROS = ("fakeregfile_128x64", "fakeram7_64x256")
SLICE_ORIENTATIONS = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}
TOP_EDGES = {
    "bottom": ("req_", "wb_", "clk", "rst_n"),
    "top": ("miss_", "fill_", "scan_", "test_mode"),
    "left": ("ahb_", "hclk", "hresetn"),
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("kolda_slice", "kolda_lsu"))
    parser.add_argument("database")
    parser.add_argument("--utilization", type=float, help="largest standard-cell utilization")
    parser.add_argument("--pin-edge", default="east", help="edge of the slice's signal pins")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around macros, um")
    parser.add_argument("--free-m6-tracks", type=int, default=128)
    parser.add_argument("--channel", type=float, default=10.0, help="widest plain channel, um")
    parser.add_argument("--setback", type=float, default=5.0, help="spine macros above the bottom edge, um")
    parser.add_argument("--routed", action="store_true", help="a routed database: wires, SLVT share, utilization")
    parser.add_argument("--tolerance", type=float, default=0.01, help="routed slice utilization, either way")
    parser.add_argument("--slvt", type=float, default=0.25, help="largest SLVT share of the logic cells")
    parser.add_argument("--pin-order", help="committed pin order of a routed level, default pins/LEVEL.pins")
    return parser.parse_args()


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # a section that stops on an error fails under its own name
    def run(self, name, function, *arguments):
        try:
            return function(self, *arguments)
        except Exception as error:
            self.report(name, False, f"could not be evaluated ({type(error).__name__}: {error})")
            return None


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def overlaps(a_low, a_high, b_low, b_high):
    return a_low < b_high and b_low < a_high


def load(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"FAIL database: {path} is missing or empty")
    try:
        database = odb.read_db(odb.dbDatabase.create(), str(path))
    except Exception as error:
        sys.exit(f"FAIL database: can't read {path} ({error})")
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        sys.exit(f"FAIL database: {path} holds no block")
    print(f"read {path}", flush=True)
    return database, block


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# fillers and decaps are CORE_SPACER in the kit's LEF
def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]


def logic_cells(block):
    return [inst for inst in standard_cells(block) if inst.getMaster().getType() != "CORE_WELLTAP"]


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(block, box):
    die = block.getDieArea()
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def flow_setting(level, name):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(rf"^export {name}\s*=\s*(\S+)", text, re.MULTILINE)
    return found.group(1) if found else None


def routing_limits(level):
    with open(ROOT / "signoff" / f"{level}.limits.toml", "rb") as limits:
        return tomllib.load(limits)["routing"]


def layer_number(database, name):
    return database.getTech().findLayer(name).getRoutingLevel()


# utilization as the plan defines it: standard cells with taps, buffers and
# clock tree over the core less the macros' footprints, fillers left out
def utilization(block):
    cells = sum(box_area(block, inst.getBBox()) for inst in standard_cells(block))
    blocked = sum(box_area(block, inst.getBBox()) for inst in macros(block))
    core = box_area(block, block.getCoreArea())
    return cells / (core - blocked), core - blocked


def check_utilization(checks, block, limit):
    value, area = utilization(block)
    checks.report("utilization", value <= limit + 0.005,
                  f"{100 * value:.1f}% of {area:.0f} um2, target at most {100 * limit:.0f}%")


# Only the routed slice is held to the figure itself, since the clock tree
# and the router's repair buffers are still missing before.
def check_routed_utilization(checks, block, target, tolerance):
    value, area = utilization(block)
    checks.report("utilization as planned", abs(value - target) <= tolerance,
                  f"{100 * value:.2f}% of {area:.0f} um2, target {100 * target:.0f}% "
                  f"within {100 * tolerance:.0f} point")


def slvt(inst):
    return inst.getMaster().getName().endswith("_SL")


def check_slvt_share(checks, block, limit):
    cells = logic_cells(block)
    chosen = [inst for inst in cells if slvt(inst)]
    area = sum(box_area(block, inst.getBBox()) for inst in cells)
    chosen_area = sum(box_area(block, inst.getBBox()) for inst in chosen)
    by_count = len(chosen) / len(cells)
    by_area = chosen_area / area
    checks.report("SLVT share", by_count <= limit and by_area <= limit,
                  f"{len(chosen)} of {len(cells)} logic cells ({100 * by_count:.2f}%), "
                  f"{chosen_area:.1f} of {area:.1f} um2 ({100 * by_area:.2f}%), at most {100 * limit:.0f}% each")


def check_keepouts(checks, block, halo):
    margin = round(halo * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                      box.xMax() + margin, box.yMax() + margin))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        zones.append(("placement blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    intruders = []
    for inst in standard_cells(block):
        if not inst.isPlaced():
            intruders.append(f"{inst.getName()} unplaced")
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if overlaps(box.xMin(), box.xMax(), x0, x1) and overlaps(box.yMin(), box.yMax(), y0, y1):
                intruders.append(f"{inst.getName()} in {name}")
                break
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells within {halo} um of a macro or in a blockage"
                  + (f", first {intruders[0]}" if intruders else ""))


def m6_tracks(database, block):
    layer = database.getTech().findLayer("M6")
    origin, count, step = block.findTrackGrid(layer).getGridPatternY(0)
    half = layer.getWidth() // 2
    return [(origin + index * step - half, origin + index * step + half) for index in range(count)]


def m6_obstructions(block):
    return [obstruction.getBBox() for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer().getName() == "M6"]


class Strap:
    def __init__(self, net, wire):
        self.net = net
        self.box = (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())

    def getNet(self):
        return self.net

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def m6_straps(block):
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M6":
                    straps.append(Strap(net, wire))
    return straps


def signal_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and len(net.getITerms()) + len(net.getBTerms()) > 1]


def check_routed(checks, block):
    nets = signal_nets(block)
    open_nets = [net.getName() for net in nets if net.getWire() is None]
    checks.report("routing present", nets and not open_nets,
                  f"{len(nets) - len(open_nets)} of {len(nets)} signal nets carry wires"
                  + (f", first without {open_nets[0]}" if open_nets else ""))


def wire_boxes(net, layer):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia():
                if item.getTechLayer().getName() == layer:
                    boxes.append((item.xMin(), item.yMin(), item.xMax(), item.yMax()))
                continue
            via = item.getTechVia() or item.getVia()
            if layer not in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                continue
            x, y = shape.point.x(), shape.point.y()
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def full_width_stripes(block):
    die = block.getDieArea()
    return [box for box in m6_obstructions(block) if box.xMin() <= die.xMin() and box.xMax() >= die.xMax()]


# signal wires and via landings of this level on M6 inside the stripes
def check_routed_stripes(checks, block, areas):
    stripes = full_width_stripes(block)
    if not stripes:
        raise ValueError("no reserved M6 stripes in the database")
    found = []
    for net in signal_nets(block):
        for x0, y0, x1, y1 in wire_boxes(net, "M6"):
            if any(overlaps(y0, y1, stripe.yMin(), stripe.yMax()) and overlaps(x0, x1, stripe.xMin(), stripe.xMax())
                   for stripe in stripes):
                where = next((f" over {name}" for name, box in areas
                              if overlaps(x0, x1, box.xMin(), box.xMax())
                              and overlaps(y0, y1, box.yMin(), box.yMax())), " outside the slices" if areas else "")
                found.append((net.getName(), where, x0, y0))
    detail = f"{len(found)} M6 wire shapes in {len(stripes)} reserved stripes"
    if found:
        name, where, x, y = found[0]
        detail += f", first of {name}{where} at ({um(block, x):.3f}, {um(block, y):.3f}) um"
    checks.report("M6 stripes free of wires", not found, detail)


def check_m6_reservation(checks, database, block, spans, free_needed):
    die = block.getDieArea()
    tracks = m6_tracks(database, block)
    obstructions = m6_obstructions(block)
    full_width = [box for box in obstructions if box.xMin() <= die.xMin() and box.xMax() >= die.xMax()]
    reserved = [track for track in tracks
                if any(box.yMin() <= track[0] and track[1] <= box.yMax() for box in full_width)]
    share = len(reserved) / len(tracks)
    checks.report("M6 reservation", len(reserved) >= len(tracks) // 3,
                  f"{len(reserved)} of {len(tracks)} M6 tracks ({100 * share:.1f}%) under stripes across the die, "
                  f"at least {len(tracks) // 3}")

    straps = m6_straps(block)
    crossing = [strap for strap in straps for box in full_width
                if overlaps(strap.yMin(), strap.yMax(), box.yMin(), box.yMax())]
    checks.report("M6 stripes clear", not crossing, f"{len(crossing)} M6 straps inside reserved stripes")

    for name, low, high in spans:
        free = [track for track in tracks
                if low <= track[0] and track[1] <= high
                and not any(overlaps(track[0], track[1], box.yMin(), box.yMax()) for box in obstructions)
                and not any(overlaps(track[0] - 32, track[1] + 32, strap.yMin(), strap.yMax()) for strap in straps)]
        checks.report(f"M6 over {name}", len(free) >= free_needed,
                      f"{len(free)} free tracks, at least {free_needed}")


def macro_pin_span(block, inst, bus):
    low, high = None, None
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith(bus + "["):
            continue
        box = iterm.getBBox()
        low = box.yMin() if low is None else min(low, box.yMin())
        high = box.yMax() if high is None else max(high, box.yMax())
    return low, high


def check_slice_macros(checks, block):
    core = block.getCoreArea()
    found = [inst for inst in macros(block) if inst.getMaster().getName() == SLICE_MACRO]
    checks.report("macro count", len(found) == 4, f"{len(found)} {SLICE_MACRO}")
    faults = []
    for inst in found:
        box = inst.getBBox()
        lower = box.yMin() == core.yMin()
        upper = box.yMax() == core.yMax()
        wanted = "MY" if lower else "R180" if upper else None
        if wanted is None:
            faults.append(f"{inst.getName()} flush with neither core edge")
        elif inst.getOrient() != wanted:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        if any(pin.xMax() != box.xMax() for pin in pins):
            faults.append(f"{inst.getName()} has pins off its east side")
    outer = [inst for inst in found if inst.getBBox().xMin() == core.xMin()]
    if len(outer) != 2:
        faults.append(f"{len(outer)} macros flush with the outer core edge, not 2")
    checks.report("macro placement", not faults, "; ".join(faults) or
                  "two rows of two against the outer edge, lower MY, upper R180, pins east")
    return found


def check_slice_pins(checks, database, block, edge, top_layer):
    allowed = {"M4", "M6"}
    off_edge, wrong_layer = [], []
    positions = {}
    for bterm in signal_bterms(block):
        boxes = pin_boxes(bterm)
        if not boxes:
            off_edge.append(f"{bterm.getName()} unplaced")
            continue
        for box in boxes:
            if edge_of(block, box) != edge:
                off_edge.append(bterm.getName())
            if box.getTechLayer().getName() not in allowed:
                wrong_layer.append(bterm.getName())
        positions[bterm.getName()] = boxes[0].yMin()
    checks.report("pin edge", not off_edge,
                  f"{len(positions)} signal pins, {len(off_edge)} off the {edge} edge"
                  + (f", first {off_edge[0]}" if off_edge else ""))
    checks.report("pin layers", not wrong_layer, f"{len(wrong_layer)} pins off M4 and M6")

    lanes = []
    for lane in range(32):
        names = [f"rsp_data[{32 * lane + bit}]" for bit in range(32)] + [f"cmd_mask[{lane}]"]
        names += [f"cmd_offset[{5 * lane + bit}]" for bit in range(5)]
        lanes.append([positions.get(name) for name in names])
    ordered = all(None not in lane for lane in lanes) and all(
        max(lanes[index]) < min(lanes[index + 1]) for index in range(31) if index != 15)
    checks.report("lane order", ordered, "each lane's pins in one block, lanes in order along the edge")

    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for box in pin_boxes(bterm)}
    checks.report("supply pins", supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers) or 'nothing'}")


def slice_m6_supply(inst):
    master = inst.getMaster()
    height = master.getHeight()
    base = inst.getBBox().yMin()
    mirrored = inst.getOrient() in ("MX", "R180")
    found = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer().getName() != "M6":
                    continue
                low, high = shape.yMin(), shape.yMax()
                if mirrored:
                    low, high = height - high, height - low
                found.add((mterm.getName(), base + low, base + high))
    return found


def check_top_m6(checks, database, block):
    die = block.getDieArea()
    tracks = m6_tracks(database, block)
    full_width = [box for box in m6_obstructions(block) if box.xMin() <= die.xMin() and box.xMax() >= die.xMax()]
    straps = m6_straps(block)
    faults = []
    for inst in macros(block):
        if inst.getMaster().getName() != "kolda_slice":
            continue
        box = inst.getBBox()
        over = [track for track in tracks if box.yMin() <= track[0] and track[1] <= box.yMax()]
        reserved = [track for track in over
                    if any(stripe.yMin() <= track[0] and track[1] <= stripe.yMax() for stripe in full_width)]
        if len(reserved) < len(over) // 3:
            faults.append(f"{inst.getName()} has {len(reserved)} of {len(over)} M6 tracks reserved, "
                          f"not {len(over) // 3}")
        # the spine's straps may run on over the slice's own supply pins
        pins = slice_m6_supply(inst)
        crossing = [strap for strap in straps
                    if overlaps(strap.xMin(), strap.xMax(), box.xMin(), box.xMax())
                    and overlaps(strap.yMin(), strap.yMax(), box.yMin(), box.yMax())
                    and (strap.getNet().getName(), strap.yMin(), strap.yMax()) not in pins]
        if crossing:
            faults.append(f"{len(crossing)} of the top's M6 straps over {inst.getName()} off its supply pins")
    in_stripes = [strap for strap in straps for stripe in full_width
                  if overlaps(strap.yMin(), strap.yMax(), stripe.yMin(), stripe.yMax())]
    if in_stripes:
        faults.append(f"{len(in_stripes)} M6 straps inside reserved stripes")
    checks.report("M6 stripes", not faults,
                  "; ".join(faults) or "a third of the M6 tracks reserved over each slice, stripes clear across the unit")


def check_top_pins(checks, block, spine_low, spine_high):
    die = block.getDieArea()
    faults = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = next((edge for edge, prefixes in TOP_EDGES.items()
                     if any(name.startswith(prefix) for prefix in prefixes)), None)
        for box in pin_boxes(bterm) or [None]:
            if box is None:
                faults.append(f"{name} unplaced")
                continue
            where = {"east": "right", "west": "left", "south": "bottom", "north": "top"}.get(edge_of(block, box))
            if where != side:
                faults.append(f"{name} on the {where} edge, not the {side}")
            elif side == "bottom" and not (spine_low <= box.xMin() and box.xMax() <= spine_high):
                faults.append(f"{name} outside the spine's width")
            elif side == "bottom" and box.getTechLayer().getName() not in ("M3", "M5", "M7"):
                faults.append(f"{name} on {box.getTechLayer().getName()}")
    checks.report("pin edges", not faults,
                  f"{len(faults)} pins misplaced" + (f", first {faults[0]}" if faults else ""))


def check_top_macros(checks, block, channel, setback):
    core = block.getCoreArea()
    slices = {inst.getName(): inst for inst in macros(block) if inst.getMaster().getName() == "kolda_slice"}
    faults = []
    for name, orientation in SLICE_ORIENTATIONS.items():
        inst = slices.get(name)
        if inst is None:
            faults.append(f"no {name}")
        elif inst.getOrient() != orientation:
            faults.append(f"{name} is {inst.getOrient()}, not {orientation}")
    if len(slices) == 4:
        boxes = {name: inst.getBBox() for name, inst in slices.items()}
        gap = um(block, min(boxes["u_slice2"].yMin(), boxes["u_slice3"].yMin())
                 - max(boxes["u_slice0"].yMax(), boxes["u_slice1"].yMax()))
        if not 0 <= gap <= channel:
            faults.append(f"channel between slice rows {gap:.2f} um")
        if boxes["u_slice0"].xMin() != core.xMin() or boxes["u_slice1"].xMax() != core.xMax():
            faults.append("slices not flush with the side edges of the core")
    checks.report("slice placement", not faults, "; ".join(faults) or "R0, MY, MX, R180 about the spine")

    spine_low = max(box.xMax() for box in [slices[name].getBBox() for name in ("u_slice0", "u_slice2")]) \
        if len(slices) == 4 else core.xMin()
    spine_high = min(box.xMin() for box in [slices[name].getBBox() for name in ("u_slice1", "u_slice3")]) \
        if len(slices) == 4 else core.xMax()
    faults = []
    for inst in macros(block):
        if inst.getMaster().getName() not in SPINE_MACROS:
            continue
        box = inst.getBBox()
        if box.xMin() < spine_low or box.xMax() > spine_high:
            faults.append(f"{inst.getName()} outside the spine")
        if um(block, box.yMin() - core.yMin()) < setback:
            faults.append(f"{inst.getName()} within {setback} um of the bottom edge")
    checks.report("spine macros", not faults, "; ".join(faults) or f"inside the spine, at least {setback} um up")
    return spine_low, spine_high


# non-inverting cells that repair puts on a net: buffers, and the hold delay
# cells that the top's tree step may use
BUFFERS = ("BUF", "HB")
# lock-up latches in the top's scan hops, passed from D to Q
LOCKUPS = ("DLL",)


def output_net_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def scan_enable_nets(block):
    # scan_en's net and the nets that buffers carry it on
    _, nets = buffer_tree(block.findBTerm("scan_en").getNet(), {})
    return nets


def scan_elements(block):
    scan_enable = scan_enable_nets(block)
    elements = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            elements[inst.findITerm("SI").getId()] = inst
        elif master.startswith("DFFASRHQN"):
            # the scan mux drives D, perhaps through repair's buffers
            data = inst.findITerm("D").getNet()
            for net in driving_buffers(data) if data else []:
                for iterm in net.getITerms():
                    mux = iterm.getInst()
                    pin = mux_chain_pin(mux, scan_enable) if iterm.isOutputSignal() else None
                    if pin:
                        elements[mux.findITerm(pin).getId()] = inst
    return elements


# The stitcher puts the select on B2 and the chain on B1, but repair may swap
# the pins of either pair, so the chain input is the partner of the select.
def mux_chain_pin(mux, scan_enable):
    if not mux.getMaster().getName().startswith("AO22"):
        return None
    for pin, partner in (("B2", "B1"), ("B1", "B2"), ("A2", "A1"), ("A1", "A2")):
        net = mux.findITerm(pin).getNet()
        if net is not None and net.getId() in scan_enable:
            return partner
    return None


def clock_port(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def follow_buffers(net):
    # through buffers that the flow put on a port or a long wire
    while True:
        loads = output_net_loads(net)
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(BUFFERS):
            net = loads[0].getInst().findITerm("Y").getNet()
        else:
            return net, loads


def driving_buffers(net):
    # nets that reach this one through buffers, this one included
    nets = [net]
    while True:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith(BUFFERS):
            return nets
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return nets
        nets.append(net)


def buffer_tree(net, elements):
    # scan inputs and nets that a net reaches through buffers, which repair
    # may have put on a chain's links
    inputs, nets, stack = [], set(), [net]
    while stack:
        net = stack.pop()
        if net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getId() in elements:
                inputs.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith(BUFFERS):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    stack.append(output)
            elif iterm.getInst().getMaster().getName().startswith(LOCKUPS) and iterm.getMTerm().getName() == "D":
                output = iterm.getInst().findITerm("Q").getNet()
                if output is not None:
                    stack.append(output)
    return inputs, nets


def trace_chain(block, elements, chain, start=None):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        return None, "no ports"
    ends = {net.getId() for net in driving_buffers(scan_out.getNet())}
    net = start if start is not None else scan_in.getNet()
    if net is None:
        return None, "no start"
    members = []
    while True:
        inputs, nets = buffer_tree(net, elements)
        if members and nets & ends:
            return members, None
        if len(inputs) != 1:
            return members, f"breaks after {len(members)} flops"
        inst = elements[inputs[0].getId()]
        if inst in members:
            return members, "loops"
        members.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return members, "ends on an open output"


def feeds_one_flop(inst, scan_enable):
    net = inst.findITerm("QN").getNet()
    for _ in range(8):
        loads = output_net_loads(net) if net else []
        if len(loads) != 1 or net.getBTerms():
            return False
        load = loads[0]
        master = load.getInst().getMaster().getName()
        if load.getMTerm().getName() == "D" and re.match(r"(SDFH|DFF)", master):
            return True
        chain_pin = mux_chain_pin(load.getInst(), scan_enable)
        if chain_pin and load.getMTerm().getName() in ("A1", "A2", "B1", "B2") \
                and load.getMTerm().getName() != chain_pin and load.getNet().getId() not in scan_enable:
            net = load.getInst().findITerm("Y").getNet()
        elif re.match(r"(BUF|HB|INV)", master):
            net = load.getInst().findITerm("Y").getNet()
        else:
            return False
    return False


def reset_synchronizer(inst):
    # its asynchronous reset or set comes straight from a port
    for pin in ("RESETN", "SETN"):
        net = inst.findITerm(pin).getNet()
        if net is None:
            continue
        for source in driving_buffers(net):
            if any(bterm.getIoType() == "INPUT" for bterm in source.getBTerms()):
                return True
    return False


# A top chain below 16 runs through its slice first (the slice's own chain,
# of slice_flops flops) and then through a spine segment from the slice's
# scan_out pin to the top's scan_out port.
def check_chains(checks, block, chains, slice_flops=0):
    elements = scan_elements(block)
    scan_enable = scan_enable_nets(block)
    seen = {}
    lengths = {}
    faults = []
    for chain in chains:
        start, inside = None, 0
        if slice_flops and chain < 16:
            inst = block.findInst(f"u_slice{chain // 4}")
            iterm = inst.findITerm(f"scan_out[{chain % 4}]") if inst else None
            if iterm is None or iterm.getNet() is None:
                faults.append(f"chain {chain} has no slice scan_out")
                continue
            start, inside = iterm.getNet(), slice_flops
        members, fault = trace_chain(block, elements, chain, start)
        if fault:
            faults.append(f"chain {chain} {fault}")
            continue
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in members}
        if len(clocks) != 1:
            faults.append(f"chain {chain} has clocks {sorted(map(str, clocks))}")
        if members and feeds_one_flop(members[-1], scan_enable):
            faults.append(f"chain {chain} ends on {members[-1].getName()}, which only feeds another flop")
        for inst in members:
            seen[inst.getName()] = seen.get(inst.getName(), 0) + 1
        lengths[chain] = (len(members) + inside, clocks.pop() if len(clocks) == 1 else None)
    scan_flops = {inst.getName() for inst in elements.values()}
    missing = scan_flops - set(seen)
    twice = [name for name, count in seen.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    if twice:
        faults.append(f"{len(twice)} flops in two chains")
    for clock in {clock for _, clock in lengths.values()}:
        sizes = [length for length, owner in lengths.values() if owner == clock]
        if max(sizes) - min(sizes) > 1:
            faults.append(f"chains on {clock} range from {min(sizes)} to {max(sizes)} flops")
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF(HQN|HQ|LQN)", inst.getMaster().getName())
             or (inst.getMaster().getName().startswith("DFFASRHQN") and inst.getName() not in scan_flops
                 and not reset_synchronizer(inst))]
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0]}")
    unshifted = [inst.getName() for inst in elements.values()
                 if inst.getMaster().getName().startswith("SDFH")
                 and (inst.findITerm("SE").getNet() is None
                      or inst.findITerm("SE").getNet().getId() not in scan_enable)]
    if unshifted:
        faults.append(f"{len(unshifted)} scan flops whose SE is not scan_en, first {unshifted[0]}")
    summary = ", ".join(f"{chain}: {length}" for chain, (length, _) in sorted(lengths.items()))
    checks.report("scan chains", not faults, "; ".join(faults) or f"lengths {summary}")


def check_pass_through(checks, block):
    faults = []
    for chain in range(16):
        slice_name, bit = f"u_slice{chain // 4}", chain % 4
        inst = block.findInst(slice_name)
        for port, pin in ((f"scan_in[{chain}]", f"scan_in[{bit}]"),):
            bterm = block.findBTerm(port)
            iterm = inst.findITerm(pin) if inst else None
            if bterm is None or iterm is None or bterm.getNet() is None or iterm.getNet() is None:
                faults.append(f"{port} unconnected")
                continue
            if port.startswith("scan_in"):
                net, _ = follow_buffers(bterm.getNet())
                ok = iterm.getNet() == net
            else:
                ok = iterm.getNet().getId() in {net.getId() for net in driving_buffers(bterm.getNet())}
            if not ok:
                faults.append(f"{port} does not reach {slice_name}/{pin}")
    checks.report("slice chains", not faults, "; ".join(faults[:3]) or "chains 0 to 15 enter the slices from their ports")


def check_routing_layers(checks, database, block, level):
    limits = routing_limits(level)
    flow_top = flow_setting(level, "MAX_ROUTING_LAYER")
    checks.report("routing layers", flow_top == limits["top_layer"],
                  f"flow routes up to {flow_top}, the specification's top layer is {limits['top_layer']}")
    top = layer_number(database, limits["top_layer"])
    high = [bterm.getName() for bterm in signal_bterms(block) for box in pin_boxes(bterm)
            if box.getTechLayer().getRoutingLevel() > top]
    checks.report("pin layers below the top", not high, f"{len(high)} signal pins above {limits['top_layer']}")


def macro_pin_spans(block, found):
    spans = []
    for inst in found:
        for bus in ("rd_out", "wd_in"):
            low, high = macro_pin_span(block, inst, bus)
            spans.append((f"{inst.getName()}/{bus}", low, high))
    return spans


# every signal pin on the edge, layer and offset of the committed pin order
def check_pin_order(checks, block, path):
    expected = {row[1]: row for row in pin_order.read(path)}
    found = {row[1]: row for row in pin_order.pin_order(block)}
    faults = [f"{name} not in the database" for name in expected if name not in found]
    faults += [f"{name} not in {path.name}" for name in found if name not in expected]
    for name, row in found.items():
        wanted = expected.get(name)
        if wanted and (row[0], row[4], row[5]) != (wanted[0], wanted[4], wanted[5]):
            faults.append(f"{name} at {row[0]} {row[4]} {row[5]} um, not {wanted[0]} {wanted[4]} {wanted[5]} um")
    checks.report("pin order", not faults,
                  f"{len(found)} signal pins against {len(expected)} in {path.name}, {len(faults)} differ"
                  + (f", first {faults[0]}" if faults else ""))


def slice_areas(block):
    return [(inst.getName(), inst.getBBox()) for inst in macros(block) if inst.getMaster().getName() == "kolda_slice"]


def main():
    arguments = parse_arguments()
    database, block = load(arguments.database)
    checks = Checks()
    if arguments.level == "kolda_slice":
        if arguments.routed:
            checks.run("utilization as planned", check_routed_utilization, block,
                       arguments.utilization or 0.46, arguments.tolerance)
        else:
            checks.run("utilization", check_utilization, block, arguments.utilization or 0.46)
        checks.run("keep-outs", check_keepouts, block, arguments.halo)
        found = checks.run("macro placement", check_slice_macros, block) or []
        spans = macro_pin_spans(block, found)
        checks.run("M6 reservation", check_m6_reservation, database, block, spans, arguments.free_m6_tracks)
        checks.run("pin edge", check_slice_pins, database, block, arguments.pin_edge, "M6")
        checks.run("scan chains", check_chains, block, range(4))
    else:
        checks.run("utilization", check_utilization, block, arguments.utilization or 0.70)
        checks.run("keep-outs", check_keepouts, block, arguments.halo)
        spine = checks.run("slice placement", check_top_macros, block, arguments.channel, arguments.setback)
        if spine:
            checks.run("pin edges", check_top_pins, block, *spine)
        else:
            checks.report("pin edges", False, "not evaluated without the spine's extent")
        checks.run("M6 stripes", check_top_m6, database, block)
        checks.run("scan chains", check_chains, block, range(21), int(flow_setting("kolda_lsu", "KOLDA_SCAN_SLICE_FLOPS")))
        checks.run("slice chains", check_pass_through, block)
    checks.run("routing layers", check_routing_layers, database, block, arguments.level)
    if arguments.routed:
        checks.run("routing present", check_routed, block)
        checks.run("M6 stripes free of wires", check_routed_stripes, block, slice_areas(block))
        checks.run("SLVT share", check_slvt_share, block, arguments.slvt)
        checks.run("pin order", check_pin_order, block,
                   pathlib.Path(arguments.pin_order or ROOT / "pins" / f"{arguments.level}.pins"))
    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


# An odb error aborts the whole process rather than raising, so the checks
# run in a child and an abort is reported as a failure.
def guarded(function):
    child = os.fork()
    if child == 0:
        code = 0
        try:
            function()
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code)
            code = stop.code if isinstance(stop.code, int) else 0 if stop.code is None else 1
        except BaseException as error:
            print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
            code = 1
        sys.stdout.flush()
        os._exit(code)
    _, status = os.waitpid(child, 0)
    if os.WIFSIGNALED(status):
        print(f"FAIL check_floorplan: openroad stopped by signal {os.WTERMSIG(status)} on an odb error, "
              "after the lines above")
        sys.exit(1)
    sys.exit(os.WEXITSTATUS(status))


if __name__ == "__main__":
    guarded(main)

# klayout -zz -r layout_image.py -rd shapes=SHAPES.json -rd png=OUT.png -rd height=H
import json
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture, wrap  # noqa: E402

with open(shapes) as source:
    found = json.load(source)

die = found["die"]
picture = Picture(die, int(height), legend_chars=34)

# colours: units by size, then the cells the flow adds
unit_colors = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
               "#bcbd22", "#aec7e8", "#98df8a", "#ff9896", "#c5b0d5", "#393b79", "#637939", "#843c39"]
flow_colors = {"clock tree": "#000000", "hold delay cells": "#8a8a8a", "repair and port buffers": "#c8b4a0"}
total = sum(len(boxes) for boxes in found["cells"].values())
units = sorted((name for name in found["cells"] if name not in flow_colors),
               key=lambda name: -len(found["cells"][name]))
small = [name for name in units if len(found["cells"][name]) < 0.004 * total]
if len(small) < 2:
    small = []
units = [name for name in units if name not in small]
if len(units) > len(unit_colors):
    small += units[len(unit_colors):]
    units = units[:len(unit_colors)]

# layers from the bottom up
macro_fill = picture.layer("#e4e9f0")
stripe_layer = picture.layer("#f6c070")
channel_layer = picture.layer("#3cb371", pattern=5)
cell_layers = {}
for number, name in enumerate(units):
    cell_layers[name] = picture.layer(unit_colors[number])
if small:
    cell_layers["other"] = picture.layer("#7b4173")
for name, color in flow_colors.items():
    if name in found["cells"]:
        cell_layers[name] = picture.layer(color)
macro_frame = picture.layer("#202020", pattern=1, width=2)
pin_layer = picture.layer("#e00000")

for macro in found["macros"]:
    picture.box(macro_fill, macro["box"])
    picture.box(macro_frame, macro["box"])
for stripe in found["stripes"]:
    picture.box(stripe_layer, stripe)
for name, boxes in found["cells"].items():
    layer = cell_layers[name if name in cell_layers else "other"]
    for box in boxes:
        picture.box(layer, box)

# plain channel between macro rows: the gap above a macro to the macro over it
middle = (die[1] + die[3]) / 2
bands = []
for lower in found["macros"]:
    for upper in found["macros"]:
        left, right = max(lower["box"][0], upper["box"][0]), min(lower["box"][2], upper["box"][2])
        gap = upper["box"][1] - lower["box"][3]
        if lower["box"][3] < middle < upper["box"][1] and right > left and 0 < gap < 20:
            bands.append([left, lower["box"][3], right, upper["box"][1]])
bands.sort()
merged = []
for band in bands:
    if merged and band[1:4:2] == merged[-1][1:4:2] and band[0] <= merged[-1][2] + 3:
        merged[-1][2] = max(merged[-1][2], band[2])
    elif band not in merged:
        merged.append(band)
for band in merged:
    picture.box(channel_layer, band)

# pins as ticks out of the die edge, so that single pins show
tick = 7 * picture.pixel
sides = {}
for layer_name, x0, y0, x1, y1 in found["pins"]:
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    sides.setdefault(side, {}).setdefault(layer_name, 0)
    sides[side][layer_name] += 1
    thin = picture.pixel / 2
    if side in ("west", "east"):
        edge = die[0] if side == "west" else die[2]
        outward = -tick if side == "west" else tick
        centre = (y0 + y1) / 2
        picture.box(pin_layer, [min(edge, edge + outward), centre - thin, max(edge, edge + outward), centre + thin])
    else:
        edge = die[1] if side == "south" else die[3]
        outward = -tick if side == "south" else tick
        centre = (x0 + x1) / 2
        picture.box(pin_layer, [centre - thin, min(edge, edge + outward), centre + thin, max(edge, edge + outward)])

# pin edges of the macros, as a bar inside the edge
bar = 3 * picture.pixel
for macro in found["macros"]:
    x0, y0, x1, y1 = macro["box"]
    for side, (low, high, count) in macro["pin_edges"].items():
        if side == "west":
            picture.box(pin_layer, [x0, low, x0 + bar, high])
        elif side == "east":
            picture.box(pin_layer, [x1 - bar, low, x1, high])
        elif side == "south":
            picture.box(pin_layer, [low, y0, high, y0 + bar])
        else:
            picture.box(pin_layer, [low, y1 - bar, high, y1])

# names
for macro in found["macros"]:
    picture.macro_label(f"{macro['name']} ({macro['orient']})", macro["box"])
for band in merged:
    picture.label_inside(f"channel {band[3] - band[1]:.2f} um", band)

# legend
picture.title(f"{found['design']}: cells by unit ({found['database']})")
picture.legend_heading("standard cells")
for name in units:
    picture.legend_entry(cell_layers[name], f"{name} {len(found['cells'][name]):,}")
if small:
    count = sum(len(found["cells"][name]) for name in small)
    picture.legend_entry(cell_layers["other"], f"other {count:,}")
    for line in wrap("(" + ", ".join(small) + ")", 32):
        picture.legend_text(line, indent=True)
for name in flow_colors:
    if name in found["cells"]:
        picture.legend_entry(cell_layers[name], f"{name} {len(found['cells'][name]):,}")
for line in wrap("Logic cells are unnamed after synthesis and take the unit most of their "
                 "neighbours have, starting from the named registers, so a unit without "
                 "registers has no colour of its own.", 34):
    picture.legend_text(line)
picture.legend_gap()
picture.legend_heading("floorplan")
picture.legend_entry(macro_frame, "macro (instance name)")
picture.legend_entry(pin_layer, "macro pin edge")
if found["stripes"]:
    picture.legend_entry(stripe_layer, f"M6 reserved, {len(found['stripes'])} stripes")
if merged:
    heights = sorted({f"{band[3] - band[1]:.2f}" for band in merged})
    picture.legend_entry(channel_layer, f"plain channel {', '.join(heights)} um")
for side in ("west", "east", "south", "north"):
    if side in sides:
        count = sum(sides[side].values())
        layers = ", ".join(sorted(sides[side]))
        picture.legend_entry(pin_layer, f"{side} pins {count:,} ({layers})")
picture.save(png)

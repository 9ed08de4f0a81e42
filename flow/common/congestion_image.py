# klayout -zz -r congestion_image.py -rd congestion=CONGESTION.npz -rd png=OUT.png
# Global-route demand over the tracks left free of blockage, per gcell, for
# the horizontal and the vertical layers side by side.
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture, wrap  # noqa: E402

data = numpy.load(congestion)
names = [str(name) for name in data["layers"]]
directions = [str(direction) for direction in data["directions"]]
free = (data["capacity"] - data["blocked"]).clip(min=0)
demand = (data["used"] - data["blocked"]).clip(min=0)
die = [float(value) for value in data["die"]]
pitch = float(data["grid_x"][1] - data["grid_x"][0])
width = die[2] - die[0]
gap = 0.14 * width

edges = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0]
colors = ["#ffffe0", "#fff3b0", "#ffe08a", "#fec965", "#feb04c", "#fd8d3c", "#f86a2e", "#e8452a", "#cc2226",
          "#a50f26", "#4b0055"]
no_track = "#c8c8c8"


def rgb(color):
    return [int(color[offset:offset + 2], 16) / 255.0 for offset in (1, 3, 5)]


# a gcell with less than one free track of a direction has no colour
panels = []
for direction in ("HORIZONTAL", "VERTICAL"):
    chosen = [number for number, name in enumerate(names) if directions[number] == direction]
    if not chosen:
        sys.exit(f"congestion_image: no {direction.lower()} layer in {congestion}")
    total_free = free[chosen].sum(axis=0)
    total_demand = demand[chosen].sum(axis=0)
    ratio = numpy.where(total_free >= 1, total_demand / numpy.maximum(total_free, 1), numpy.nan)
    image = numpy.empty(ratio.shape + (3,))
    image[:] = rgb(no_track)
    bins = numpy.digitize(numpy.nan_to_num(ratio, nan=-1), edges, right=True)
    for number, color in enumerate(colors):
        image[(bins == number) & ~numpy.isnan(ratio)] = rgb(color)
    panels.append((direction.lower(), [names[number] for number in chosen], ratio, image))

picture = Picture([die[0], die[1], die[2] + gap + width, die[3]], 0, legend_chars=30, scale=1.0 / pitch)
frame = picture.layer("#000000", pattern=1, width=1)
for number, (direction, layers, ratio, image) in enumerate(panels):
    shift = number * (width + gap)
    picture.image(image, die[0] + shift, die[1], pitch)
    picture.box(frame, [die[0] + shift, die[1], die[2] + shift, die[3]])
    for name, box in zip(data["macro_names"], data["macro_boxes"]):
        box = [box[0] + shift, box[1], box[2] + shift, box[3]]
        picture.box(frame, box)
        picture.macro_label(str(name), box, overflow=False)
    picture.text(f"{direction} layers {', '.join(layers)}", die[0] + shift, die[1] - 14 * picture.pixel)

picture.title(f"{data['design']}: global route congestion ({data['database']})")
picture.legend_heading("demand over free tracks")
lower = 0
for number, color in enumerate(colors):
    layer = picture.layer(color)
    if number < len(edges):
        picture.legend_entry(layer, f"{round(100 * lower)} to {round(100 * edges[number])}%")
        lower = edges[number]
    else:
        picture.legend_entry(layer, "over 100%")
picture.legend_entry(picture.layer(no_track), "no free track")
picture.legend_gap()
picture.legend_heading("layer  free  demand  usage")
for number, name in enumerate(names):
    share = demand[number].sum() / max(free[number].sum(), 1)
    picture.legend_text(f"{name:5s} {free[number].sum():8,.0f} {demand[number].sum():8,.0f} {100 * share:5.1f}%")
picture.legend_gap()
for direction, layers, ratio, image in panels:
    worst = numpy.nanmax(ratio)
    picture.legend_text(f"worst {direction} gcell {100 * worst:.0f}%")
picture.legend_gap()
for line in wrap(f"Each gcell is {pitch:.2f} um square. Tracks that macros, power and the layer "
                 "adjustment block are taken out of both the demand and the free tracks. Macro pins "
                 "count as blocked, so gcells along a macro's pin edge read low.", 30):
    picture.legend_text(line)
picture.save(png)

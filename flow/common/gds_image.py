# klayout -zz -r gds_image.py -rd gds=LAYOUT.gds -rd shapes=SHAPES.json -rd png=OUT.png -rd height=H
# The routed layout as wire density: each pixel of a layer is tinted by the
# share of its tracks that the layer's signal wires use, so buses and channels
# show where a plain drawing would be solid.
import json
import os
import sys

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture, wrap  # noqa: E402

# signal wires at half their pitch, so a fully used layer covers half its area
metals = [
    (40, "M4", "#2a62c8", 0.6),
    (50, "M5", "#c83232", 0.6),
    (60, "M6", "#1a8c4a", 0.8),
    (70, "M7", "#e08a00", 0.8),
]
widest_signal = 0.06

with open(shapes) as source:
    found = json.load(source)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = found["die"]
picture = Picture(die, int(height), legend_chars=30)

columns = int((die[2] - die[0]) * picture.scale)
rows = int((die[3] - die[1]) * picture.scale)
step = round(picture.pixel / layout.dbu)
origin = pya.Point(round(die[0] / layout.dbu), round(die[1] / layout.dbu))
image = numpy.ones((rows, columns, 3))
used = []
for number, name, color, strength in metals:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes_of_layer = top.begin_shapes_rec(index)
    shapes_of_layer.unselect_cells("VIA*")
    shapes_of_layer.unselect_cells("via*")
    region = pya.Region(shapes_of_layer)
    region.merged_semantics = False
    region = region.with_bbox_min(0, round(widest_signal / layout.dbu), False)
    if region.is_empty():
        continue
    area = numpy.array(region.rasterize(origin, pya.Vector(step, step), pya.Vector(step, step), columns, rows))
    coverage = numpy.clip(2.0 * area / float(step * step), 0.0, 1.0) * strength
    tint = numpy.array([int(color[offset:offset + 2], 16) / 255.0 for offset in (1, 3, 5)])
    image = image * (1 - coverage[..., None]) + tint * coverage[..., None]
    used.append((name, color))
    region = None
if not used:
    sys.exit(f"gds_image: no signal wire on M4 to M7 in {gds}")

# a few levels a channel keep the file small
picture.image(numpy.round(image * 12) / 12, die[0], die[1])
macro_frame = picture.layer("#000000", pattern=1, width=2)
for macro in found["macros"]:
    picture.box(macro_frame, macro["box"])
    picture.macro_label(f"{macro['name']} ({macro['orient']})", macro["box"], overflow=False)

picture.title(f"{found['design']}: routed wiring ({os.path.basename(gds)})")
picture.legend_heading("signal wire density")
for name, color in used:
    picture.legend_entry(picture.layer(color), name)
picture.legend_gap()
picture.legend_entry(macro_frame, "macro")
for line in wrap(f"A layer's colour is at full strength where its wires fill every track. "
                 f"Power straps (wider than {widest_signal} um) and via pads are left out.", 30):
    picture.legend_text(line)
picture.save(png)

# klayout -zz -r layout_image.py -rd shapes=SHAPES.json -rd png=OUT.png -rd width=W -rd height=H
import json

import pya

styles = [
    ("cells", "#7f7f7f", 0),
    ("macros", "#3060c0", 0),
    ("stripes", "#e08000", 5),
    ("pins", "#d00000", 0),
    ("die", "#000000", 1),
]

with open(shapes) as source:
    found = json.load(source)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
indexes = {}
for number, (name, color, pattern) in enumerate(styles):
    indexes[name] = layout.layer(number + 1, 0)
    for x0, y0, x1, y1 in found[name]:
        top.shapes(indexes[name]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, color, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{styles.index((name, color, pattern)) + 1}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))

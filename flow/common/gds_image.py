# klayout -zz -r gds_image.py -rd gds=LAYOUT.gds -rd png=OUT.png -rd width=W -rd height=H
import pya

metals = [
    (20, "M2", "#4a7bd0"),
    (30, "M3", "#d04a4a"),
    (40, "M4", "#3a9a3a"),
    (50, "M5", "#d09020"),
    (60, "M6", "#8040b0"),
    (70, "M7", "#20a0a0"),
    (80, "M8", "#707070"),
    (90, "M9", "#404040"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, name, color in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))

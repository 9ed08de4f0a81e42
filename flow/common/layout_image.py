# klayout -zz -r layout_image.py -rd def=DESIGN.def -rd lefs=A.lef,B.lef,... -rd png=OUT.png
# Shows the cell and macro outlines, the M6 stripes, and the M7 to M9 straps.
import pya

shown = {"OUTLINE": "#404040", "M6.BLK": "#e08000", "M7": "#40a0ff", "M8": "#40c040", "M9": "#c040c0",
         "M4.PIN": "#d00000", "M6.PIN": "#d00000", "M3.PIN": "#d00000", "M5.PIN": "#d00000", "M7.PIN": "#d00000"}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].strip()
    layout = view.cellview(node.cellview()).layout()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = info.name if info else name
    node.visible = key in shown
    if key in shown:
        node.fill_color = int(shown[key][1:], 16)
        node.frame_color = int(shown[key][1:], 16)
        node.dither_pattern = 1 if key == "OUTLINE" else 2
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(png, int(width), int(height))

# klayout -zz -r layout_image.py -rd def=DESIGN.def -rd lefs=TECH.lef,CELLS.lef,... -rd png=OUT.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = False

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", "600")), int(globals().get("height", "1200")))

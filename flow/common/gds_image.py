# klayout -zz -r gds_image.py -rd gds=LAYOUT.gds -rd lyp=LAYERS.lyp -rd png=OUT.png -rd width=W -rd height=H
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))

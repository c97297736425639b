# Layout picture of a DEF with its LEFs: cells, macros and pins, no routing above M6
import os

import pya

lefs = os.environ["TOP_LEFS"].split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["TOP_DEF"], options, 0)
view.load_layer_props(os.environ["TOP_LAYER_PROPERTIES"])
view.max_hier()

hidden = ("M7", "M8", "M9", "V6", "V7", "V8", "V9", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.name and properties.name.split()[0] in hidden:
        properties.visible = False
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["TOP_PICTURE"], 1600, 1350)

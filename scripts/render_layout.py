# Draws a placed or routed DEF as a PNG: cells in blue, macros in red.
# Run as: klayout -zz -r scripts/render_layout.py -rd def_file=X.def -rd png_file=Y.png
import glob
import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([lef_dir + "/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [lef_dir + "/fakeram_256x128.lef", lef_dir + "/fakeram7_256x32.lef"])
config.produce_cell_outlines = True
# The cell LEFs name a FOREIGN layout, so without this the cells stay empty.
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.min_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

colors = {"OUTLINE": 0x3060c0, "M4.OBS": 0xc03030}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source_name
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name == "M4.OBS" else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 900)

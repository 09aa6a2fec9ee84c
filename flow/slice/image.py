import os

import pya

build = os.environ["SLICE_BUILD"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.environ["SLICE_TECH_LEF"]] + os.environ["SLICE_LEFS"].split()
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(f"{build}/5_place.def", options, True)
view.max_hier()
view.zoom_fit()

# cell and macro outlines and the M5 straps only
for layer in view.each_layer():
    source = layer.source
    layer.visible = source.startswith("OUTLINE") or source.startswith("M5 ")
    if "OUTLINE" in source:
        layer.frame_color = 0x205080
        layer.fill_color = 0x80A0D0
        layer.dither_pattern = 1

view.set_config("background-color", "#ffffff")
view.save_image(f"{build}/reports/slice_placed.png", 2400, 960)

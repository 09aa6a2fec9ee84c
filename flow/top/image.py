import os

import pya

build = os.environ.get("TOP_BUILD", "build/ddf_top")

view = pya.LayoutView()
view.load_layout(f"{build}/6_final.gds", True)
view.max_hier()
view.zoom_fit()

# slice straps on M5, the spine and H-tree on M6 and M7
colours = {"50/0": 0xB0B0B0, "60/0": 0x2060C0, "70/0": 0xD04020}
for layer in view.each_layer():
    key = layer.source.split("@")[0]
    layer.visible = key in colours
    if key in colours:
        layer.frame_color = colours[key]
        layer.fill_color = colours[key]
        layer.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.save_image(f"{build}/reports/final_layout.png", 2400, 640)

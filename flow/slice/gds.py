import os
import sys

import pya

build = os.environ["SLICE_BUILD"]
top_name = "ddf_slice"
black_boxes = set(os.environ["SLICE_MACROS"].split())

# the platform's layer map and reader options, with the LEF paths made absolute
# The technology file names its LEF relative to the DEF's folder, which would
# drop every via from a DEF read elsewhere.
technology = pya.Technology()
technology.load(os.environ["SLICE_LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["SLICE_TECH_LEF"]] + os.environ["SLICE_LEFS"].split()
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"error: no cell {top_name} in 6_final.def")

# cell views from the kit's GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["SLICE_GDS"].split():
    layout.read(gds)

# the design's tree alone, cells kept as instances
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
# the routed vias came through, which a DEF read with relative LEF paths loses
top_cell = merged.cell(top_name)
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45)):
    layer = merged.find_layer(number, 0)
    count = 0
    if layer is not None:
        shapes = top_cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name} shapes {count}")
    if count == 0:
        errors.append(f"no {name} shapes, the routed vias are missing")

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"cells {merged.cells()}, black boxes without layout: {', '.join(empty) or 'none'}")
if errors:
    print("\n".join(f"error: {error}" for error in errors))
    sys.exit(1)

merged.write(f"{build}/6_final.gds")

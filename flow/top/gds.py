import os
import re
import sys

import pya

build = os.environ["TOP_BUILD"]
top_name = "ddf_top"
black_boxes = {"fakeram_256x64", "fakeram7_64x256"}

# the platform's layer map and reader options, with the LEF paths made absolute
# The technology file names its LEF relative to the DEF's folder, which would
# drop every via from a DEF read elsewhere.
technology = pya.Technology()
technology.load(os.environ["TOP_LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TOP_TECH_LEF"], *os.environ["TOP_CELL_LEFS"].split(), os.environ["SLICE_LEF"]]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"error: no cell {top_name} in 6_final.def")

# kit cells and the slice from their GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["TOP_CELL_GDS"].split():
    layout.read(gds)

# the slice's kit cells and vias carry the same names and content as the top's, so its
# cells replace those of the same name
slice_options = pya.LoadLayoutOptions()
slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(os.environ["TOP_SLICE_GDS"], slice_options)

# the design's tree alone, cells kept as instances
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))
merged_top = merged.cell(top_name)

errors = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
slices = [inst for inst in merged_top.each_inst() if inst.cell.name == "ddf_slice"]
if len(slices) != 8 or slices[0].cell.is_empty():
    errors.append(f"{len(slices)} slice placements with layout, expected 8")

# every signal via of the DEF is in the GDS
with open(f"{build}/6_final.def") as file:
    text = file.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
signal_vias = len(re.findall(r"\)\s+([A-Za-z]\w*)\s*;?\s*$", nets, re.MULTILINE))
placed_vias = sum(inst.na * inst.nb if inst.is_regular_array() else 1
                  for inst in merged_top.each_inst() if inst.cell.name.startswith("VIA_"))
print(f"vias: {signal_vias} in the DEF's signal nets, {placed_vias} in the GDS top cell with the supply vias")
if signal_vias == 0 or placed_vias < signal_vias:
    errors.append("signal vias are missing from the GDS")

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"cells {merged.cells()}, black boxes without layout: {', '.join(empty) or 'none'}")
if errors:
    print("\n".join(f"error: {error}" for error in errors))
    sys.exit(1)

merged.write(f"{build}/6_final.gds")

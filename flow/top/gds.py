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
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TOP_TECH_LEF"], *os.environ["TOP_CELL_LEFS"].split(), os.environ["SLICE_LEF"]]]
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

# every slice takes its transformation from the DEF's placement. Without the slice's LEF
# the DEF reader put each flipped slice one row height below its row (seen in the first
# merged picture), so the placement is set here and checked against its row
with open(f"{build}/6_final.def") as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
with open(os.environ["SLICE_LEF"]) as file:
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", file.read()).groups())
placements = {}
for x, y, orient in re.findall(r"^\s*- \S+ ddf_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.MULTILINE):
    placements[(int(x), int(y))] = orient
orientations = {
    "N": (pya.DTrans.R0, 0, 0), "FS": (pya.DTrans.M0, 0, height),
    "FN": (pya.DTrans.M90, width, 0), "S": (pya.DTrans.R180, width, height),
}

errors = []
if len(placements) != 8:
    errors.append(f"{len(placements)} slice placements in the DEF, expected 8")
for inst in list(merged_top.each_inst()):
    if inst.cell.name != "ddf_slice":
        continue
    position = (inst.dcplx_trans * pya.DBox(0, 0, width, height)).p1
    key = (round(position.x * units), round(position.y * units))
    orient = placements.pop(key, None)
    if orient not in orientations:
        errors.append(f"slice at {position} has no placement in the DEF, or orientation {orient}")
        continue
    rotation, dx, dy = orientations[orient]
    x, y = key[0] / units, key[1] / units
    inst.dcplx_trans = pya.DCplxTrans(pya.DTrans(rotation, pya.DVector(x + dx, y + dy)))
    box = inst.dbbox()
    if box.bottom < y - 0.01 or box.top > y + height + 0.01:
        errors.append(f"slice at {x} {y} lies at {box}, outside its row")

for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
slices = [inst for inst in merged_top.each_inst() if inst.cell.name == "ddf_slice"]
if len(slices) != 8 or slices[0].cell.is_empty():
    errors.append(f"{len(slices)} slice placements with layout, expected 8")

# every signal via of the DEF is in the GDS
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

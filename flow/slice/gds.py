import os
import sys

import pya


def routing_layers(lef_path):
    layers = []
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name is not None:
                layers.append(name)
    return layers


def via_layers(lef_path, def_lines, layers):
    # lower and upper routing layer of each via, from the LEF and the DEF's VIAS section
    found = {}
    with open(lef_path) as lef:
        via = None
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                found[via] = []
            elif words[:1] == ["END"] and via is not None and words[1:2] == [via]:
                via = None
            elif via is not None and words[:1] == ["LAYER"] and words[1] in layers:
                found[via].append(words[1])
    in_vias = False
    for line in def_lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            in_vias = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif in_vias and words[:1] == ["-"]:
            found[words[1]] = [word for word in words if word in layers]
    pairs = {}
    for via, names in found.items():
        indices = sorted({layers.index(name) for name in names})
        if len(indices) == 2:
            pairs[via] = (layers[indices[0]], layers[indices[1]])
    return pairs


def split_path(tokens, vias):
    pieces = []
    layer = None
    last = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or layer is None:
            if token == "NEW":
                position += 1
            layer = tokens[position]
            last = None
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if last is None and "*" in values[:2]:
                raise ValueError(f"path on {layer} starts with *")
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            point = (x, y, values[2]) if len(values) > 2 else (x, y)
            if last is not None:
                pieces.append(f"{layer} ( {' '.join(last)} ) ( {' '.join(point)} )")
            last = point
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            pieces.append(f"{layer} ( {' '.join(last)} ) RECT {' '.join(tokens[position + 1:end + 1])}")
            position = end + 1
        elif token in vias:
            pieces.append(f"{layer} ( {' '.join(last)} ) {token}")
            lower, upper = vias[token]
            if layer not in (lower, upper):
                raise ValueError(f"via {token} on layer {layer}")
            layer = upper if layer == lower else lower
            last = last[:2]
            position += 1
        else:
            raise ValueError(f"unexpected {token} in a routed path")
    return pieces


def split_nets(def_lines, vias):
    lines = []
    in_nets = False
    statement = []
    for line in def_lines:
        words = line.split()
        if not in_nets:
            lines.append(line)
            in_nets = words[:1] == ["NETS"]
            continue
        if words[:2] == ["END", "NETS"]:
            lines.append(line)
            in_nets = False
            continue
        statement.extend(words)
        if statement[-1:] != [";"]:
            continue
        tokens = statement[:-1]
        statement = []
        start = next((index for index, token in enumerate(tokens[:-1])
                      if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")), None)
        if start is None:
            lines.append(" ".join(tokens) + " ;\n")
            continue
        end = next((index for index in range(start + 2, len(tokens)) if tokens[index] == "+"), len(tokens))
        pieces = split_path(tokens[start + 2:end], vias)
        routed = f"+ {tokens[start + 1]} " + "\n  NEW ".join(pieces) if pieces else ""
        lines.append(" ".join(tokens[:start]) + "\n  " + routed + " " + " ".join(tokens[end:]) + " ;\n")
    return lines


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

# every routed path cut into single segments
# KLayout joins the points of a DEF path into one path whose end extension is
# the last point's. OpenROAD gives each segment the extensions of its own two
# points, so a short end jog written with extension 0 would cut back the
# half-width end of the segment before it.
with open(f"{build}/6_final.def") as source:
    def_lines = source.readlines()
layers = routing_layers(os.environ["SLICE_TECH_LEF"])
vias = via_layers(os.environ["SLICE_TECH_LEF"], def_lines, layers)
segment_def = f"{build}/6_final_segments.def"
with open(segment_def, "w") as target:
    target.writelines(split_nets(def_lines, vias))
del def_lines

layout = pya.Layout()
layout.read(segment_def, options)
os.remove(segment_def)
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

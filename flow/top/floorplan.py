import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_swap

platform = os.environ["PLATFORM_DIR"]
build = os.environ["TOP_BUILD"]

CHANNEL = 8.064
END_MARGIN = 8.0
EDGE_MARGIN = 5.0
ASPECT = 4
ROW_GAP = 1.0
COLUMNS = 4

# slice index to (row, column): slices 0 to 3 fill the west columns and 4 to 7 the east
# columns, even slices in the north row (pins facing south), odd ones in the mirrored south row
SLICE_SITES = {index: ("north" if index % 2 == 0 else "south", index // 2) for index in range(2 * COLUMNS)}

# read
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(os.environ["SLICE_LEF"])
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
for lib in os.environ["SLOW_LIBS"].split():
    tech.readLiberty(lib)
design.readVerilog(f"{build}/1_synth.v")
design.link("ddf_top")
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = db.getTech().getManufacturingGrid()


def to_dbu(value):
    return int(round(value * dbu))


# scan swap
swapped = scan_swap.swap(db, block, "scan_en")
print(f"scan swap: {swapped} flops")

# slices
slices = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "ddf_slice":
        index = int(re.findall(r"\d+", inst.getName())[-1])
        if index in slices or index not in SLICE_SITES:
            raise RuntimeError(f"unexpected slice instance {inst.getName()}")
        slices[index] = inst
if sorted(slices) != sorted(SLICE_SITES):
    raise RuntimeError(f"found slices {sorted(slices)}")

master = slices[0].getMaster()
slice_width = master.getWidth()
slice_height = master.getHeight()
channel = to_dbu(CHANNEL)

# slice origins on a common multiple of the M3 and M5 pitches keep the slice pins on the top's tracks
pin_grid = math.lcm(db.getTech().findLayer("M3").getPitchX(), db.getTech().findLayer("M5").getPitchX())
if channel % (2 * pin_grid):
    raise RuntimeError(f"channel {CHANNEL} um is not an even number of slice pin grids")

# die: four slices and three channels with a margin at each end, and a quarter as high as wide.
# the middle sits on an M7 track, so that core_clk is exactly at the middle, and on the pin
# grid, so that every channel keeps its exact width
m7 = db.getTech().findLayer("M7")
m7_pitch = m7.getPitchX()
m7_offset = to_dbu(0.016)
half_span = (COLUMNS * slice_width + (COLUMNS - 1) * channel) // 2 + to_dbu(END_MARGIN)
middle = m7_offset + -(-(half_span - m7_offset) // m7_pitch) * m7_pitch
while middle % pin_grid:
    middle += m7_pitch
die_width = 2 * middle
site_height = db.findMaster("TAPCELL_ASAP7_75t_L").getSite().getHeight()
die_height = die_width // ASPECT // grid * grid
block.setDieArea(odb.Rect(0, 0, die_width, die_height))
block.setCoreArea(odb.Rect(0, 0, die_width, die_height))
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

margin_y = to_dbu(EDGE_MARGIN)
if die_height - 2 * (slice_height + margin_y) < 20 * site_height:
    raise RuntimeError("slices and spine do not fit the die height")
east_half = [-(-(middle + channel // 2) // pin_grid) * pin_grid]
west_half = [(middle - channel // 2 - slice_width) // pin_grid * pin_grid]
for column in range(1, COLUMNS // 2):
    east_half.append(-(-(east_half[-1] + slice_width + channel) // pin_grid) * pin_grid)
    west_half.append((west_half[-1] - channel - slice_width) // pin_grid * pin_grid)
column_left = west_half[::-1] + east_half

for index, inst in sorted(slices.items()):
    row, column = SLICE_SITES[index]
    x = column_left[column]
    if row == "north":
        y, orientation = die_height - margin_y - slice_height, "R0"
    else:
        y, orientation = margin_y, "MX"
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x / dbu} {y / dbu}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")

# macro legality
boxes = []
die = block.getDieArea()
for index, inst in sorted(slices.items()):
    edges = inst.getBBox()
    box = odb.Rect(edges.xMin(), edges.yMin(), edges.xMax(), edges.yMax())
    row, _ = SLICE_SITES[index]
    expected = "R0" if row == "north" else "MX"
    origin = inst.getOrigin()
    problems = []
    if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
        problems.append("outside the die")
    if origin[0] % grid or origin[1] % grid:
        problems.append("off the manufacturing grid")
    if inst.getOrient() != expected:
        problems.append(f"orientation {inst.getOrient()}, expected {expected}")
    if not inst.isFixed():
        problems.append("not fixed")
    for other in boxes:
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            problems.append("overlaps another slice")
    if origin[0] % pin_grid:
        problems.append("pins off the routing tracks")
    for other in boxes:
        gap = max(box.xMin() - other.xMax(), other.xMin() - box.xMax())
        if box.yMin() == other.yMin() and 0 < gap < channel + slice_width and gap != channel:
            problems.append(f"channel of {gap / dbu:.3f} um to a neighbour, expected {CHANNEL}")
    if problems:
        raise RuntimeError(f"illegal macro {inst.getName()}: {', '.join(problems)}")
    boxes.append(box)

south_top = max(inst.getBBox().yMax() for index, inst in slices.items() if SLICE_SITES[index][0] == "south")
north_bottom = min(inst.getBBox().yMin() for index, inst in slices.items() if SLICE_SITES[index][0] == "north")

# rows in the spine only
site = db.findMaster("TAPCELL_ASAP7_75t_L").getSite()
site_width = site.getWidth()
site_height = site.getHeight()
first_row = -(-(south_top + to_dbu(ROW_GAP)) // site_height)
last_row = (north_bottom - to_dbu(ROW_GAP)) // site_height
sites = die_width // site_width
for number, row_index in enumerate(range(first_row, last_row)):
    orientation = "R0" if row_index % 2 == 0 else "MX"
    odb.dbRow_create(block, f"ROW_{number}", site, 0, row_index * site_height, orientation, "HORIZONTAL",
                     sites, site_width)
spine = odb.Rect(0, first_row * site_height, sites * site_width, last_row * site_height)
print(f"spine rows: {last_row - first_row}, y {spine.yMin() / dbu:.3f} to {spine.yMax() / dbu:.3f} um")

# plain channels between slices hold no cells
for row in ("north", "south"):
    placed = sorted((inst.getBBox() for index, inst in slices.items() if SLICE_SITES[index][0] == row),
                    key=lambda box: box.xMin())
    for left, right in zip(placed, placed[1:]):
        blockage = odb.dbBlockage_create(block, left.xMax(), left.yMin(), right.xMin(), left.yMax())
        blockage.setMaxDensity(0.0)

# taps, of the slice's master: the sign-off's wells check knows a tap by the masters of the
# top's own database, so with TAPCELL_ASAP7_75t_R here and TAPCELL_ASAP7_75t_L in the slice it
# counted the slice's n-wells as tied to nothing (2,624 on top-route-4-phys)
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
design.evalTclString(f"tapcell -distance 25 -tapcell_master {TAP_MASTER} -endcap_master {TAP_MASTER}")


# pins
def bit_key(bterm):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    return match.group(1), int(match.group(2) or 0)


def spread(names, low, high):
    if len(names) == 1:
        return [(names[0], (low + high) // 2)]
    step = (high - low) / (len(names) - 1)
    return [(name, int(low + step * number)) for number, name in enumerate(names)]


def ordered(prefixes):
    found = [bterm for bterm in block.getBTerms() if bit_key(bterm)[0] in prefixes]
    found.sort(key=lambda bterm: (prefixes.index(bit_key(bterm)[0]), bit_key(bterm)[1]))
    return [bterm.getName() for bterm in found]


north_ports = ["wr_valid", "wr_ready", "wr_line", "wr_lpa", "wr_old_ppa", "wr_old_sig", "wr_old_valid"]
south_west_ports = ["vrsp_valid", "vrsp_tag", "vrsp_status", "vrsp_line"]
south_east_ports = ["vrsp_credit", "vreq_valid", "vreq_ready", "vreq_ppa", "vreq_tag"]
east_ports = ["dec_valid", "dec_ready", "dec_kind", "dec_flags", "dec_lpa", "dec_ppa", "dec_free_valid",
              "dec_free_ppa", "fp_valid", "fp_ready", "fp_ppa"]
west_ports = ["core_rst_n", "fabric_rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "fabric_clk",
              "ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hready",
              "ahb_haddr", "ahb_hwdata", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]

north = spread(ordered(north_ports), column_left[1] + to_dbu(4), column_left[2] + slice_width - to_dbu(4))

# vrsp_line bits 0 to 255 west of core_clk, 256 to 511 east of it, clear of the middle channel
vrsp_line = ordered(["vrsp_line"])
south_west = ordered(south_west_ports[:-1]) + vrsp_line[:256]
south_east = vrsp_line[256:] + ordered(south_east_ports)
south = (spread(south_west, middle - to_dbu(230), middle - to_dbu(6)) + [("core_clk", middle)]
         + spread(south_east, middle + to_dbu(6), middle + to_dbu(230)))

pin_band = (spine.yMin() + to_dbu(2), spine.yMax() - to_dbu(2))
east = spread(ordered(east_ports), *pin_band)
west = spread(ordered(west_ports), *pin_band)

placements = ([(name, "M7", x, die_height) for name, x in north] + [(name, "M7", x, 0) for name, x in south]
              + [(name, "M6", die_width, y) for name, y in east] + [(name, "M6", 0, y) for name, y in west])
names = [placement[0] for placement in placements]
unplaced = sorted({bterm.getName() for bterm in block.getBTerms()} - set(names))
if unplaced or len(names) != len(set(names)):
    raise RuntimeError(f"ports without an edge: {unplaced[:10]}")
design.evalTclString("suppress_message PPL 70")
for name, layer, x, y in placements:
    size = "0.032 0.5" if layer == "M7" else "0.5 0.032"
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}} "
                         f"-pin_size {{{size}}} -force_to_die_boundary -placed_status")

print(f"die {die_width / dbu:.3f} x {die_height / dbu:.3f} um, slices {slice_width / dbu:.3f} x {slice_height / dbu:.3f} um, "
      f"{len(placements)} pins")
design.writeDb(f"{build}/2_floorplan.odb")

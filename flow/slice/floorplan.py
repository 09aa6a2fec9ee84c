import math
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["SLICE_BUILD"]
platform = os.path.dirname(os.path.dirname(os.environ["SLICE_TECH_LEF"]))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_scan.odb")
block = design.getBlock()
um = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * um))


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / um**2
cell_area = sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in cells) / um**2

# outline
# The height is a whole number of 2.16 um, where the 0.27 um rows meet the
# 0.048 um M4 tracks, and the width a whole number of 0.432 um (site, M3 and
# M5 pitches), so that mirrored copies at the top stay on track.
utilization = 0.53
channel_min = 14.0
margin_x = 0.54
margin_bottom = 1.08
margin_top = 0.54
die_height = 79.92
core_height = die_height - margin_bottom - margin_top

buffers = [m for m in macros if m.getMaster().getName() == "fakeram7_64x256"]
tables = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x64"), key=lambda m: m.getName())
if len(buffers) != 2 or len(tables) != 4 or len(macros) != 6:
    sys.exit(f"error: expected 2 buffer and 4 table macros, found {len(buffers)} and {len(tables)} of {len(macros)}")


# the macro whose write data a port reaches first, through a few cells
def macro_fed_by(port, depth=8):
    nets = [block.findBTerm(port).getNet()]
    seen = set()
    for _ in range(depth):
        reached = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isOutputSignal():
                    continue
                if inst.getMaster().isBlock():
                    if iterm.getMTerm().getName().startswith("wd_in"):
                        return inst
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                reached += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        nets = reached
    return None


# the buffer that takes line bit 0 goes west
low = macro_fed_by("op_line[0]")
if low is None or low.getMaster().getName() != "fakeram7_64x256":
    sys.exit("error: op_line[0] reaches no line-buffer macro")
buffers.sort(key=lambda m: m.getName() != low.getName())

buffer_width = buffers[0].getMaster().getWidth() / um
table_width = tables[0].getMaster().getWidth() / um
macro_row = 2 * buffer_width + 4 * table_width + 4 * channel_min
core_width = max((cell_area + macro_area) / utilization / core_height, macro_row)
die_width = snap_up(core_width + 2 * margin_x, 0.432)

# a frozen outline overrides the derived width
if os.environ.get("SLICE_DIE_WIDTH"):
    die_width = float(os.environ["SLICE_DIE_WIDTH"])
    if abs(die_width / 0.432 - round(die_width / 0.432)) > 1e-6:
        sys.exit(f"error: die width {die_width} um is not a multiple of 0.432 um")
core_width = die_width - 2 * margin_x

site = "asap7sc7p5t"
design.evalTclString(
    f"initialize_floorplan -site {site}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_bottom:.3f} {die_width - margin_x:.3f} {die_height - margin_top:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# macro row along the north edge
# West to east: line buffer 0 (bits 255:0), table ways 0 and 1 facing each
# other across a channel, ways 2 and 3 likewise, line buffer 1 (bits 511:256).
# The pins are on the macro's left edge, so MY turns them to the east. Every
# pin edge faces a channel of the same width, and ways 1 and 2 stand back to back.
channel = snap_down((core_width - 2 * buffer_width - 4 * table_width - 6 * 0.054) / 4, 0.054)
if channel < channel_min:
    sys.exit(f"error: logic channels of {channel:.3f} um are narrower than {channel_min} um")
core_left = margin_x
core_top = die_height - margin_top

row = [
    (buffers[0], "MY", 0.0),
    (tables[0], "MY", channel),
    (tables[1], "R0", channel),
    (tables[2], "MY", 0.0),
    (tables[3], "R0", channel),
    (buffers[1], "R0", channel),
]
x = core_left
placed = []
for inst, orient, gap in row:
    master = inst.getMaster()
    width = master.getWidth() / um
    height = master.getHeight() / um
    x += gap
    # x on the placement site, y on the M4 pitch so that the left-edge pins are on track
    left = snap_up(x, 0.054)
    bottom = snap_down(core_top - height, 0.048)
    inst.setOrient(orient)
    inst.setLocation(dbu(left), dbu(bottom))
    inst.setPlacementStatus("FIRM")
    placed.append(inst)
    x = left + width
if x > core_left + core_width + 1e-6:
    sys.exit(f"error: macro row is {x - core_left:.3f} um wide, core is {core_width:.3f} um")

# ways are numbered by their wrapper instance, so say which went where
for inst in placed:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at {box.xMin() / um:.3f} {box.yMin() / um:.3f}")

# rows cut around the macros, taps and end caps
# The halo in x leaves each pin edge about 2 um of escape room, and no row
# is left in the 0.02 um gap between ways 1 and 2.
halo_x = 2.16
halo_y = 1.08
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {halo_x} -halo_width_y {halo_y}")

# legal macro placement
core = block.getCoreArea()
errors = []
for inst in placed:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        errors.append(f"{inst.getName()} lies outside the core")
    if box.xMin() % dbu(0.054) or box.yMin() % dbu(0.048):
        errors.append(f"{inst.getName()} is off the site or M4 grid")
for i, first in enumerate(placed):
    for second in placed[i + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            errors.append(f"{first.getName()} overlaps {second.getName()}")
if errors:
    sys.exit("error: " + "; ".join(errors))

os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/floorplan.txt", "w") as report:
    report.write(f"die {die_width:.3f} x {die_height:.3f} um\n")
    report.write(f"core {core_width:.3f} x {core_height:.3f} um\n")
    report.write(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2\n")
    report.write(f"utilization {(cell_area + macro_area) / (core_width * core_height) * 100:.1f} %\n")
    report.write(f"logic channel {channel:.3f} um\n")
    for inst in placed:
        box = inst.getBBox()
        report.write(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                     f"{box.xMin() / um:.3f} {box.yMin() / um:.3f}\n")

design.writeDb(f"{build}/3_floorplan.odb")

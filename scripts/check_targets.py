"""Floorplan and scan targets of a placed slice database and the slice flow's settings.

usage: openroad -no_init -python -exit scripts/check_targets.py (TARGETS_DB and TARGETS_FLOW may name another database and flow folder)
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

database = os.environ.get("TARGETS_DB", "build/ddf_slice/5_1_gpl.odb")
flow = os.environ.get("TARGETS_FLOW", "flow/slice")

# targets of the specification
utilization_target = 53.0
utilization_tolerance = 1.5
channel_min = 14.0
halo_min = 1.0
top_layer = "M5"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


if not os.path.exists(database):
    sys.exit(f"FAIL no database {database}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / um**2

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
logic = [inst for inst in insts if inst.getMaster().isCore() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
if len(macros) != 6:
    fail(f"6 macros expected, {len(macros)} found")

# utilization of cells and macros over the core
area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in logic + macros) / um**2
utilization = 100.0 * area / core_area
message = f"utilization {utilization:.1f}% (target {utilization_target}% +-{utilization_tolerance})"
if abs(utilization - utilization_target) > utilization_tolerance:
    fail(message)
else:
    ok(message)

# macros inside the core, pin edge facing a logic channel
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"{inst.getName()} lies outside the core")
    orient = inst.getOrient()
    if orient not in ("R0", "MY"):
        fail(f"{inst.getName()} orientation {orient}: pins must stay on a vertical edge")
        continue
    pins_east = orient == "MY"
    edge = box.xMax() if pins_east else box.xMin()
    gaps = []
    for other in macros:
        if other is inst:
            continue
        obox = other.getBBox()
        if obox.yMax() <= box.yMin() or obox.yMin() >= box.yMax():
            continue
        if pins_east and obox.xMin() >= edge:
            gaps.append(obox.xMin() - edge)
        if not pins_east and obox.xMax() <= edge:
            gaps.append(edge - obox.xMax())
    gaps.append((core.xMax() - edge) if pins_east else (edge - core.xMin()))
    gap = min(gaps) / um
    message = f"{inst.getName()} {orient}: pin edge faces {gap:.2f} um of channel"
    if gap < channel_min:
        fail(message + f" (at least {channel_min})")
    else:
        ok(message)

# keep-out: no row within the halo of a macro
crowded = len(failures)
for inst in macros:
    box = inst.getBBox()
    for row in block.getRows():
        rbox = row.getBBox()
        dx = max(rbox.xMin() - box.xMax(), box.xMin() - rbox.xMax(), 0) / um
        dy = max(rbox.yMin() - box.yMax(), box.yMin() - rbox.yMax(), 0) / um
        if dx < halo_min and dy < halo_min and not (dx > 0 and dy > 0):
            fail(f"row {row.getName()} stands within {halo_min} um of {inst.getName()}")
            break
if len(failures) == crowded:
    ok(f"no row within {halo_min} um of a macro")

# pins: every signal pin on the south edge, the clock near its middle
wrong_side = []
clock_x = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        wrong_side.append(bterm.getName() + " (unplaced)")
        continue
    box = pins[0].getBBox()
    if box.yMin() != die.yMin():
        wrong_side.append(bterm.getName())
    if bterm.getName() == "core_clk":
        clock_x = (box.xMin() + box.xMax()) / 2
if wrong_side:
    fail(f"{len(wrong_side)} signal pins are not on the south edge, e.g. {wrong_side[:3]}")
else:
    ok("every signal pin on the south edge")
if clock_x is None:
    fail("core_clk has no pin")
else:
    offset = abs(clock_x - (die.xMin() + die.xMax()) / 2) / um
    if offset > 5.0:
        fail(f"core_clk is {offset:.1f} um from the middle of the south edge")
    else:
        ok(f"core_clk {offset:.1f} um from the middle of the south edge")

# scan: every flop a scan flop
flops = [i for i in logic if i.getMaster().isSequential() and not i.getMaster().getName().startswith("ICG")]
plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
if not flops:
    fail("no flops found")
elif plain:
    fail(f"{len(plain)} of {len(flops)} flops are not scan flops, e.g. {plain[:3]}")
else:
    ok(f"all {len(flops)} flops are scan flops")
for port in ("scan_en", "test_mode", "scan_in[0]", "scan_out[0]"):
    if block.findBTerm(port) is None:
        fail(f"scan port {port} missing")

# routing layers named in the flow's settings
layer_settings = []
for name in sorted(os.listdir(flow)):
    if name.endswith(".tcl"):
        text = open(os.path.join(flow, name)).read()
        layer_settings += re.findall(r"set_routing_layers\s+(.*)", text)
if not layer_settings:
    fail(f"no set_routing_layers in {flow}")
for setting in layer_settings:
    for span in re.findall(r"M\d+-M(\d+)", setting):
        if int(span) > int(top_layer[1:]):
            fail(f"routing layers '{setting.strip()}' go above {top_layer}")
ok(f"{len(layer_settings)} routing layer settings read")

print(f"targets: {len(failures)} failed")
sys.exit(1 if failures else 0)

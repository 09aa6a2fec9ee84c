import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["SLICE_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_floorplan.odb")
block = design.getBlock()
db_tech = tech.getDB().getTech()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()


# ports by name, bits in order
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    base, index = (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)
    ports.setdefault(base, []).append((index, bterm))
for bits in ports.values():
    bits.sort(key=lambda bit: bit[0])


def bits(name, low=None, high=None):
    if name not in ports:
        sys.exit(f"error: port {name} not found")
    if low is None:
        return [bterm for index, bterm in ports.pop(name)]
    return [bterm for index, bterm in ports[name] if low <= index <= high]


# west to east along the south edge, in the order of the data flow
# The line buses split at bit 256 under the two line-buffer macros. The
# operation word and the tracker ports sit under the table macros, and the
# queues' ports east of the clock.
west = (bits("op_line", 0, 255) + bits("vs_line", 0, 255)
        + bits("core_rst_n") + bits("scan_en") + bits("test_mode") + bits("scan_in") + bits("scan_out")
        + bits("op_lookup") + bits("op_release") + bits("op_sig") + bits("op_lpa")
        + bits("op_old_sig") + bits("op_old_ppa") + bits("op_credit") + bits("inj_parity") + bits("init_done"))
east = (bits("vs_valid") + bits("vs_entry") + bits("vs_gen") + bits("vs_status")
        + bits("vq_valid") + bits("vq_ppa") + bits("vq_entry") + bits("vq_gen") + bits("vq_credit")
        + bits("fp_valid") + bits("fp_ppa") + bits("fp_credit")
        + bits("dq_valid") + bits("dq_kind") + bits("dq_flags") + bits("dq_lpa") + bits("dq_ppa")
        + bits("dq_free_valid") + bits("dq_free_ppa") + bits("dq_credit") + bits("dq_accept")
        + bits("ev_overflow") + bits("ev_verify_fail") + bits("ev_parity") + bits("ev_stale")
        + bits("vs_line", 256, 511) + bits("op_line", 256, 511))
ports.pop("op_line")
ports.pop("vs_line")
clock = bits("core_clk")
if ports:
    sys.exit(f"error: no place for ports {sorted(ports)}")

# pin layers and tracks
# M3 and M5 are both vertical, so pins alternate between them along the
# south edge and their wires leave the edge straight north.
layers = {name: db_tech.findLayer(name) for name in ("M3", "M5")}
pitch = {"M3": 0.036, "M5": 0.048}
offset = {"M3": 0.009, "M5": 0.012}
width = {"M3": 0.018, "M5": 0.024}
length = 0.192


def track(layer, x):
    step = pitch[layer]
    return offset[layer] + round((x - offset[layer]) / step) * step


def make_pin(bterm, layer, x):
    half = width[layer] / 2
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layers[layer], int(round((x - half) * um)), die.yMin(),
                     int(round((x + half) * um)), die.yMin() + int(round(length * um)))
    pin.setPlacementStatus("FIRM")
    return x


# the clock pin exactly in the middle, on M5
middle = track("M5", (die.xMin() + die.xMax()) / 2 / um)
make_pin(clock[0], "M5", middle)

# the rest evenly on both sides, M3 and M5 in turn, never two on one track
edge_keepout = 1.0
clock_keepout = 0.5
used = {"M3": set(), "M5": {round(middle / pitch["M5"])}}
placements = []


def spread(pins, start, stop):
    step = (stop - start) / len(pins)
    for i, bterm in enumerate(pins):
        layer = "M3" if i % 2 == 0 else "M5"
        x = track(layer, start + (i + 0.5) * step)
        key = round(x / pitch[layer])
        while key in used[layer]:
            x += pitch[layer]
            key = round(x / pitch[layer])
        used[layer].add(key)
        make_pin(bterm, layer, x)
        placements.append((bterm.getName(), layer, x))


spread(west, die.xMin() / um + edge_keepout, middle - clock_keepout)
spread(east, middle + clock_keepout, die.xMax() / um - edge_keepout)

# no two pins on one layer closer than its pitch
for layer in ("M3", "M5"):
    positions = sorted(x for name, pin_layer, x in placements if pin_layer == layer)
    for a, b in zip(positions, positions[1:]):
        if b - a < pitch[layer] - 1e-6:
            sys.exit(f"error: {layer} pins at {a:.3f} and {b:.3f} um are closer than the pitch")

with open(f"{build}/reports/pins.txt", "w") as report:
    report.write(f"core_clk M5 {middle:.3f}\n")
    for name, layer, x in placements:
        report.write(f"{name} {layer} {x:.3f}\n")

design.writeDb(f"{build}/3_pins.odb")

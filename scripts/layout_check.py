"""Hold buffer area, SLVT share, plain channels and slice utilization from the layout databases.

usage: openroad -no_init -threads 1 -python -exit scripts/layout_check.py [hold] [vt] [channels] [utilization]
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(prog="layout_check.py")
parser.add_argument("checks", nargs="*", default=["hold", "vt", "channels", "utilization"])
parser.add_argument("--slice-db", default="build/ddf_slice/6_final.odb")
parser.add_argument("--top-db", default="build/ddf_top/6_final.odb")
parser.add_argument("--placed-slice-db", default="build/ddf_slice/5_1_gpl.odb",
                    help="database whose utilization is judged, at placement as the specification measures it")
options = parser.parse_args(sys.argv[1:])

# limits of the specification
hold_share_max = 10.0
slvt_share_max = 28.0
channel_max = 12.0
slices_expected = 8

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


def judge(passed, message):
    if passed:
        ok(message)
    else:
        fail(message)


databases = {}


def load(path):
    if path not in databases:
        if not (root / path).is_file():
            raise FileNotFoundError(path)
        database = odb.dbDatabase.create()
        odb.read_db(database, str(root / path))
        databases[path] = database
    return databases[path].getChip().getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


# Standard cells are the core cells less taps, fill and end caps. Macros and hardened
# blocks are left out.
def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
            continue
        cells.append(inst)
    return cells


def area(insts, um):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / um**2


def slice_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == "ddf_slice"]


# A hold buffer is a cell that hold repair inserted, recognized by the instance name that
# repair_timing gives it (hold*), or any of the kit's delay cells (HB*), which the flows
# leave to hold repair.
def is_hold_buffer(inst):
    return plain_name(inst).startswith("hold") or inst.getMaster().getName().startswith("HB")


def is_slvt(inst):
    return inst.getMaster().getName().endswith("_SL")


def measure_levels(select):
    slice_block = load(options.slice_db)
    top_block = load(options.top_db)
    figures = {}
    for level, block in (("slice", slice_block), ("top", top_block)):
        um = block.getDbUnitsPerMicron()
        cells = standard_cells(block)
        chosen = [inst for inst in cells if select(inst)]
        figures[level] = (len(chosen), len(cells), area(chosen, um), area(cells, um))
    copies = len(slice_instances(top_block))
    if copies != slices_expected:
        fail(f"{options.top_db} holds {copies} slice instances, {slices_expected} expected")
    whole = tuple(figures["top"][i] + copies * figures["slice"][i] for i in range(4))
    figures[f"filter (top and {copies} slices)"] = whole
    return figures


def check_hold():
    for level, (count, _, chosen_area, cell_area) in measure_levels(is_hold_buffer).items():
        share = 100.0 * chosen_area / cell_area if cell_area else float("inf")
        judge(share < hold_share_max,
              f"hold buffers, {level}: {count} cells, {chosen_area:.1f} of {cell_area:.1f} um2, "
              f"{share:.2f}% (limit under {hold_share_max}%)")


def check_vt():
    for level, (count, cells, _, _) in measure_levels(is_slvt).items():
        share = 100.0 * count / cells if cells else float("inf")
        judge(share <= slvt_share_max,
              f"SLVT cells, {level}: {count} of {cells}, {share:.2f}% (limit {slvt_share_max}%)")


# The slices stand in two rows. A plain channel is the gap between neighbours in a row.
def check_channels():
    block = load(options.top_db)
    um = block.getDbUnitsPerMicron()
    slices = slice_instances(block)
    if len(slices) != slices_expected:
        fail(f"{options.top_db} holds {len(slices)} slice instances, {slices_expected} expected")
        return
    unplaced = [plain_name(inst) for inst in slices if not inst.isPlaced()]
    if unplaced:
        fail(f"slices not placed: {unplaced}")
        return
    rows = {}
    for inst in slices:
        box = inst.getBBox()
        rows.setdefault((box.yMin(), box.yMax()), []).append(inst)
    if len(rows) != 2 or any(len(row) != slices_expected // 2 for row in rows.values()):
        fail("slices do not stand in two rows of four: "
             + ", ".join(f"{plain_name(i)} at y {i.getBBox().yMin() / um:.3f}" for i in slices))
        return
    for (bottom, _), row in sorted(rows.items()):
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            width = (east.getBBox().xMin() - west.getBBox().xMax()) / um
            judge(0 <= width <= channel_max,
                  f"channel {plain_name(west)} to {plain_name(east)} (row at y {bottom / um:.3f}): "
                  f"{width:.3f} um (limit {channel_max} um)")


# The project measures utilization at placement in its target check. Its verdict on that
# line is taken as it stands.
def check_utilization():
    database = root / options.placed_slice_db
    if not database.is_file():
        fail(f"no database {options.placed_slice_db}")
        return
    environment = dict(os.environ, TARGETS_DB=str(database))
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/check_targets.py"],
                                cwd=root, env=environment, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("check_targets.py timed out")
        return
    lines = [line for line in result.stdout.splitlines() if re.match(r"(ok|FAIL) +utilization ", line)]
    if len(lines) != 1:
        fail(f"check_targets.py printed no utilization line (exit {result.returncode})")
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return
    verdict, text = lines[0].split(None, 1)
    judge(verdict == "ok", f"slice {text}, {options.placed_slice_db}")


checks = {"hold": check_hold, "vt": check_vt, "channels": check_channels, "utilization": check_utilization}
unknown = [name for name in options.checks if name not in checks]
if unknown:
    sys.exit(f"FAIL unknown check {unknown}, choose from {list(checks)}")
for name in options.checks:
    try:
        checks[name]()
    except FileNotFoundError as missing:
        fail(f"{name}: no database {missing}")
    except Exception as error:
        fail(f"{name}: {type(error).__name__}: {error}")

print(f"layout checks: {len(failures)} failed")
sys.exit(1 if failures else 0)

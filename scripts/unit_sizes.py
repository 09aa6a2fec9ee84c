#!/usr/bin/env python3
"""Cells and flops per first-level unit of ddf_top and ddf_slice.

usage: python3 scripts/unit_sizes.py [--out build/unit_sizes] [--threads 2] [--level top|slice ...]
"""
import argparse
import json
import os
import re
import subprocess
from collections import Counter
from pathlib import Path

root = Path(__file__).resolve().parent.parent
flop_cell = "DFFHQNx1_ASAP7_75t_L"
clock_gate_cell = "ICGx1_ASAP7_75t_R"
group_floor = 100
# as in the top flow's synthesis, which keeps its list to itself
top_dont_use = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Both scripts repeat the steps of the flow's own synthesis with the same settings, except that
# every first-level unit is kept as a module of its own and flattened only below it. The flat
# synthesis shares and removes logic across unit boundaries that this one keeps, and adds no tie
# cell or buffer per module, so the hierarchical total comes out above the flat netlist's and
# both totals are reported.
top_script = """\
yosys -import
set out $::env(UNIT_OUT)
set cell_libs $::env(CELL_LIBS)
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT_SS*]
set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $::env(SLICE_LIB)
read_slang --threads $::env(THREADS) --keep-hierarchy --no-implicit-memories -D SYNTHESIS --compat=vcs --ignore-assertions --top ddf_top {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top ddf_top

yosys proc
setattr -set keep 1 {*/t:$dff} {ddf_top_reset*/w:gen_*.copy*} %ci1 %i

# units kept, flat below
setattr -mod -set keep_hierarchy 1 ddf_top/c:* %M
flatten
synth -top ddf_top -run :fine
synth -top ddf_top -run fine:check
yosys rename -wire
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set file [open $out/abc_top.constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D 909 -constr $out/abc_top.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $out/ddf_top_stat.json stat -json -top ddf_top {*}$liberty_args -liberty $::env(SLICE_LIB)
"""

slice_script = """\
yosys -import
set out $::env(UNIT_OUT)
set dont_use {}
foreach pattern $::env(SLICE_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

foreach lib [concat $::env(SLICE_SYNTH_LIBS) $::env(SLICE_MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang --threads $::env(THREADS) --keep-hierarchy -D SYNTHESIS --top ddf_slice {*}$::env(SLICE_RTL)
hierarchy -check -top ddf_slice

# units kept, flat below
setattr -mod -set keep_hierarchy 1 ddf_slice/c:* %M
flatten
synth -top ddf_slice -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire
opt_clean -purge

dfflibmap -liberty $::env(SLICE_DFF_LIB) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $::env(SLICE_SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set constr [open $out/abc_slice.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -D $::env(SLICE_PERIOD_PS) -constr $out/abc_slice.constr {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
foreach lib $::env(SLICE_MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -q -o $out/ddf_slice_stat.json stat -json -top ddf_slice {*}$liberty
"""


def make_variables(names, overrides):
    command = ["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo '$($*)'"]
    command += [f"{key}={value}" for key, value in overrides.items()]
    command += [f"print-{name}" for name in names]
    lines = subprocess.run(command, cwd=root, check=True, capture_output=True, text=True).stdout.splitlines()
    if len(lines) != len(names):
        raise RuntimeError(f"make printed {len(lines)} lines for {len(names)} variables")
    values = dict(zip(names, lines))
    for name, value in values.items():
        if not value.strip():
            raise RuntimeError(f"make variable {name} is empty")
    return values


def make_files(files, overrides):
    command = ["make", "-s", "--no-print-directory"] + [f"{key}={value}" for key, value in overrides.items()]
    subprocess.run(command + files, cwd=root, check=True)


def run_yosys(script, out, name, env):
    path = out / f"{name}.tcl"
    path.write_text(script)
    log = out / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(path)], cwd=root, env={**os.environ, **env})
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on {path}, see {log}")


# stat reads the Liberty files again and its notes about them come ahead of the JSON
def read_stat(path):
    text = path.read_text()
    start = re.search(r"^\{", text, re.M)
    if not start:
        raise RuntimeError(f"{path}: no JSON from stat")
    return json.loads(text[start.start():])


# the flat netlists come from the flow's own targets, built again in the output folder
def synthesize_top(out, threads):
    overrides = {"TOP_BUILD": f"{out}/top"}
    values = make_variables(["TOP_LIBS_SLOW", "TOP_RTL", "TOP_SYNTH_SLICE_LIB"], overrides)
    make_files(["top-synth"], overrides)
    env = {"UNIT_OUT": str(out), "THREADS": str(threads), "CELL_LIBS": values["TOP_LIBS_SLOW"],
           "SLICE_LIB": values["TOP_SYNTH_SLICE_LIB"], "TOP_RTL": values["TOP_RTL"], "DONT_USE": top_dont_use}
    run_yosys(top_script, out, "ddf_top_units", env)
    return read_stat(out / "ddf_top_stat.json")


def synthesize_slice(out, threads):
    overrides = {"SLICE_BUILD": f"{out}/slice"}
    names = ["SLICE_SYNTH_LIBS", "SLICE_MACRO_LIBS", "SLICE_DFF_LIB", "SLICE_DONT_USE", "SLICE_RTL",
             "SLICE_PERIOD_PS", "FLOW_HOME"]
    values = make_variables(names, overrides)
    make_files(["slice-synth"], overrides)
    env = {"UNIT_OUT": str(out), "THREADS": str(threads), **values}
    run_yosys(slice_script, out, "ddf_slice_units", env)
    return read_stat(out / "ddf_slice_stat.json")


def inverter_count(module):
    return sum(count for kind, count in module["num_cells_by_type"].items() if kind.startswith("INVx"))


# read_slang names every module after its instance path (ddf_top_merge$ddf_top.gen_lane[0].u_merge)
def unit_rows(stat, top, black_boxes):
    modules = {name.lstrip("\\"): value for name, value in stat["modules"].items()}
    own = modules[top]
    rows = []
    instances = 0
    for kind, count in own["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind not in modules:
            continue
        if count != 1:
            raise RuntimeError(f"{kind} is placed {count} times, expected once")
        module, _, path = kind.partition("$")
        if not path.startswith(top + "."):
            raise RuntimeError(f"unexpected module name {kind}")
        body = modules[kind]
        for inner in body["num_cells_by_type"]:
            if inner.lstrip("\\") in modules:
                raise RuntimeError(f"{kind} still holds {inner} after flattening")
        rows.append({"unit": path[len(top) + 1:], "module": module, "cells": body["num_cells"],
                     "flops": body["num_cells_by_type"].get(flop_cell, 0),
                     "gates": body["num_cells_by_type"].get(clock_gate_cell, 0),
                     "inverters": inverter_count(body)})
        instances += 1
    kept = sum(count for kind, count in own["num_cells_by_type"].items() if kind.lstrip("\\") in black_boxes)
    if own["num_submodules"] != instances:
        raise RuntimeError(f"{top} holds {own['num_submodules']} units, {instances} found")
    own_cells = sum(count for kind, count in own["num_cells_by_type"].items()
                    if kind.lstrip("\\") not in modules and kind.lstrip("\\") not in black_boxes)
    rows.sort(key=lambda row: -row["cells"])
    rows.append({"unit": f"{top} own logic", "module": top, "cells": own_cells,
                 "flops": own["num_cells_by_type"].get(flop_cell, 0),
                 "gates": own["num_cells_by_type"].get(clock_gate_cell, 0), "inverters": inverter_count(own)})
    return rows, kept


# Flops of the flat netlist are given to the unit that their names begin with. A register on a
# unit's output can carry the name of the wire outside the unit, so only the total is exact there.
def flat_counts(netlist, units):
    text = netlist.read_text()
    cells = Counter()
    flops = Counter()
    groups = Counter()
    flop_outputs = set()
    inverter_inputs = []
    instance = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
    for kind, name, body in instance.findall(text):
        cells[kind] += 1
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if kind == flop_cell:
            name = name.lstrip("\\")
            owner = next((unit for unit in units if name.startswith(unit + ".")), None)
            flops[owner] += 1
            register = re.sub(r"\[\d+\]$", "", name.split("$")[0])
            groups[re.sub(r"\[\d+\]", "[*]", register)] += 1
            flop_outputs.add(pins["QN"])
        elif kind.startswith("INVx"):
            inverter_inputs.append(pins["A"])
    if not cells[flop_cell]:
        raise RuntimeError(f"{netlist}: no {flop_cell} found")
    on_flops = sum(net in flop_outputs for net in inverter_inputs)
    return cells, flops, groups, (on_flops, len(inverter_inputs))


def number(value):
    return f"{value:,}"


def write_table(path, title, rows, kept, black_box, flat_path, flat_cells, flat_flops, groups, inverters):
    units = [row["unit"] for row in rows[:-1]]
    lines = [title, "", f"{'unit':28} {'module':24} {'cells':>8} {'flops':>8} {'gates':>6} {'inverters':>10} "
             f"{'flat flops':>11}"]
    for row in rows:
        flat = flat_flops[row["unit"] if row["unit"] in units else None]
        lines.append(f"{row['unit']:28} {row['module']:24} {number(row['cells']):>8} {number(row['flops']):>8} "
                     f"{row['gates']:>6} {number(row['inverters']):>10} {number(flat):>11}")
    cells = sum(row["cells"] for row in rows)
    flops = sum(row["flops"] for row in rows)
    flat_kept = flat_cells[black_box] if black_box else 0
    flat_total = sum(flat_cells.values()) - flat_kept
    lines.append(f"{'total, hierarchical':28} {'':24} {number(cells):>8} {number(flops):>8}")
    lines.append(f"{'total, flat netlist':28} {'':24} {number(flat_total):>8} {number(flat_cells[flop_cell]):>8}")
    if black_box:
        lines.append(f"{black_box} instances, not counted: {kept} here, {flat_kept} in the flat netlist")
    lines.append(f"inverters on a flop's QN in the flat netlist: {number(inverters[0])} of {number(inverters[1])}")
    lines += ["flat flops: flops of the flat netlist whose names begin with the unit's path", "",
              f"register groups of {group_floor} flops or more in the flat netlist"]
    for group, count in groups.most_common():
        if count >= group_floor:
            lines.append(f"{number(count):>8} {group}")
    lines += ["", f"flat netlist: {flat_path}", ""]
    path.write_text("\n".join(lines))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=root / "build" / "unit_sizes")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--level", choices=["top", "slice"], action="append")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=root, check=True,
                            capture_output=True, text=True).stdout.strip()

    for level in args.level or ["top", "slice"]:
        if level == "top":
            stat = synthesize_top(out, args.threads)
            rows, kept = unit_rows(stat, "ddf_top", {"ddf_slice"})
            name, black_box = "ddf_top", "ddf_slice"
        else:
            stat = synthesize_slice(out, args.threads)
            rows, kept = unit_rows(stat, "ddf_slice", set())
            name, black_box = "ddf_slice", None
        flat_path = out / level / "1_synth.v"
        flat_cells, flat_flops, groups, inverters = flat_counts(flat_path, [row["unit"] for row in rows[:-1]])
        title = f"{name} by first-level unit, RTL at {commit}, cells as synthesized, gates are clock gates"
        print(write_table(out / f"{name}_units.txt", title, rows, kept, black_box, flat_path, flat_cells, flat_flops,
                          groups, inverters))


if __name__ == "__main__":
    main()

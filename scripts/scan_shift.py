#!/usr/bin/env python3
"""Shift simulation of every scan chain of a routed netlist.

usage: python3 scripts/scan_shift.py slice|top [--netlist FILE] [--chains FILE] [--out DIR]
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
LIBERTY_FLAVORS = ("RVT", "LVT", "SLVT")
MACRO_MODELS = ("models/fakeram_256x64.sv", "models/fakeram7_64x256.sv")
SLICE_INSTANCE = "gen_slice[{}].u_slice"
SLICE_CHAINS = 4
TOP_SLICES = 8
HALF_PERIOD_NS = 5

LEVELS = {
    "slice": {
        "module": "ddf_slice",
        "netlist": "build/ddf_slice/6_final.v",
        "chains": "build/ddf_slice/reports/scan_chains.txt",
        "clocks": ["core_clk"],
        "chain_count": SLICE_CHAINS,
    },
    "top": {
        "module": "ddf_top",
        "netlist": "build/ddf_top/6_final.v",
        "chains": "build/ddf_top/reports/scan_chains.txt",
        "clocks": ["core_clk", "fabric_clk"],
        "chain_count": 12,
    },
}

# read_liberty skips the integrated clock gate, whose function is a statetable, so its
# model is written here: a latch open while CLK is low, enabled by ENA or SE.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return f"\\{name} "


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[3] not in ("yes", "no"):
            raise CheckError(f"{path}:{number}: expected 'chain position instance yes|no'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members) + 1:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        name = unescape(fields[2])
        members.append((name, fields[3] == "yes", flop_reference(name)))
    return chains


def read_module(path, module):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = {}
    for cell, instance in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            cells[unescape(instance.lstrip("\\"))] = cell
    return text, ports, cells


def cell_models(folder, cell_names, log):
    kit = Path(os.environ.get("FLOW_HOME", "")) / LIBERTY
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no Liberty for {group} {flavor} in {kit}")
            libraries.append(found[0])
    models = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], log, 600, "cell models")
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    gates = sorted(name for name in cell_names if name.startswith("ICG"))
    clock_gates = folder / "clock_gates.v"
    clock_gates.write_text("".join(ICG_MODEL.format(name=name) for name in gates))
    missing = sorted(set(cell_names) - defined - set(gates))
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    return [models, clock_gates]


def run(command, log, timeout, what):
    with open(log, "a") as output:
        output.write("$ " + " ".join(map(str, command)) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        raise CheckError(f"{what} failed (see {log})")


# top nets on the scan_out pins of a slice instance, bit 0 first
def slice_outputs(text, instance):
    match = re.search(rf"(?:\\{re.escape(instance)} |\b{re.escape(instance)})\s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.scan_out\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(1), re.S) if match else None
    if not pin:
        raise CheckError(f"no scan_out connection of {instance} in the top netlist")
    tokens = re.findall(r"\\\S+\s(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", pin.group(1) + " ")
    if len(tokens) == 1 and not tokens[0].rstrip().endswith("]"):
        return [f"dut.{tokens[0]}[{bit}]" for bit in range(SLICE_CHAINS)]
    if len(tokens) != SLICE_CHAINS:
        raise CheckError(f"scan_out of {instance} is connected to {len(tokens)} nets")
    return [f"dut.{token}" for token in reversed(tokens)]


# a chain of the top through slice k runs through the slice's own chains in order. Verilator
# builds the slice as a separate block, so inside it only the end of each chain is probed,
# from the top net on its scan_out pin, and every flop inside is left to the slice's own run.
def expand_slice(instance, slice_chains, text):
    members = []
    inversion = False
    outputs = slice_outputs(text, instance)
    for chain in range(SLICE_CHAINS):
        if chain not in slice_chains:
            raise CheckError(f"slice chain report has no chain {chain}")
        last = len(slice_chains[chain])
        for position, (name, inverted, _) in enumerate(slice_chains[chain], 1):
            members.append((f"{instance}/{name}", inverted ^ inversion, outputs[chain] if position == last else None))
        inversion ^= slice_chains[chain][-1][1]
    return members


def top_chains(chains, slice_chains, slices, text):
    chain_ends = {}
    for instance in slices:
        outputs = slice_outputs(text, instance)
        for chain, members in slice_chains.items():
            if chain < SLICE_CHAINS:
                chain_ends[f"{instance}/{members[-1][0]}"] = outputs[chain]

    expanded = {}
    for chain, members in chains.items():
        flops = []
        inversion = False
        for name, inverted, probe in members:
            if name in slices:
                segment = expand_slice(name, slice_chains, text)
                flops += [(flop, flop_inverted ^ inversion, flop_probe) for flop, flop_inverted, flop_probe in segment]
                inversion ^= segment[-1][1]
            else:
                flops.append((name, inverted, chain_ends.get(name) if "/" in name else probe))
                inversion = inverted
        expanded[chain] = flops
    for chain in range(TOP_SLICES):
        if chain not in expanded:
            instance = SLICE_INSTANCE.format(chain)
            if instance not in slices:
                raise CheckError(f"no slice instance {instance} for chain {chain}")
            print(f"note: chain {chain} is not in the chain report and is taken as scan_in[{chain}] through "
                  f"the chains of {instance} in order to scan_out[{chain}]")
            expanded[chain] = expand_slice(instance, slice_chains, text)
    return expanded


def flop_reference(name):
    return "dut." + ".".join(escaped(part) for part in name.split("/")) + ".QN"


def write_bench(path, level, ports, chains, chain_count):
    length = max(len(members) for members in chains.values())
    code_bits = (length * chain_count + chain_count).bit_length()
    fills = 2 * code_bits
    total = (fills + 1) * length
    clocks = LEVELS[level]["clocks"]

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clk = 0;",
             f"  logic [{chain_count - 1}:0] scan_in;", f"  wire [{chain_count - 1}:0] scan_out;",
             f"  localparam int LENGTH = {length};", f"  localparam int CODE_BITS = {code_bits};",
             f"  localparam int FILLS = {fills};", f"  localparam int TOTAL = {total};",
             f"  localparam int CHAINS = {chain_count};",
             "  int fill;", "  int flop_errors [CHAINS];", "  int flop_first [CHAINS];",
             "  int out_errors [CHAINS];", "  int out_first [CHAINS];", "",
             f"  always #{HALF_PERIOD_NS} clk = ~clk;", ""]

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            if width != chain_count:
                raise CheckError(f"{name} has {width} bits, {chain_count} chains expected")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {LEVELS[level]['module']} dut (\n    " + ",\n    ".join(connections) + "\n  );")

    # the bit entering a chain at a cycle: each fill writes, into every flop, one bit of the
    # code of its own chain and position, plain in even fills and inverted in odd ones
    lines += ["",
              "  function automatic logic shifted(int chain, int cycle);",
              "    int step = cycle / LENGTH;",
              "    int position = LENGTH - cycle % LENGTH;",
              "    if (cycle < 0 || step >= FILLS) return 1'b0;",
              "    return 1'((position * CHAINS + chain) >> (step / 2)) ^ 1'(step % 2);",
              "  endfunction", "",
              "  task automatic check_flop(int chain, int position, logic inverted, logic value);",
              "    logic expected = 1'((position * CHAINS + chain) >> (fill / 2)) ^ 1'(fill % 2) ^ inverted;",
              "    if (value !== expected) begin",
              "      if (flop_errors[chain] == 0 || position < flop_first[chain]) flop_first[chain] = position;",
              "      flop_errors[chain]++;",
              "    end",
              "  endtask", ""]

    lines.append("  task automatic check_flops();")
    for chain in sorted(chains):
        for position, (name, inverted, probe) in enumerate(chains[chain], 1):
            if probe:
                lines.append(f"    check_flop({chain}, {position}, 1'b{int(inverted)}, {probe});")
    lines += ["  endtask", ""]

    lengths = ", ".join(str(len(chains.get(chain, []))) for chain in range(chain_count))
    outputs = ", ".join(f"1'b{int(chains[chain][-1][1]) if chain in chains else 0}" for chain in range(chain_count))
    lines += [f"  int chain_length [CHAINS] = '{{{lengths}}};",
              f"  logic out_inverted [CHAINS] = '{{{outputs}}};", "",
              "  initial begin",
              "    scan_in = '0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      flop_errors[chain] = 0; out_errors[chain] = 0;",
              "      flop_first[chain] = 0; out_first[chain] = -1;",
              "    end",
              "    @(negedge clk);",
              "    for (int cycle = 0; cycle <= TOTAL; cycle++) begin",
              "      if (cycle > 0 && cycle % LENGTH == 0 && cycle / LENGTH <= FILLS) begin",
              "        fill = cycle / LENGTH - 1;",
              "        check_flops();",
              "      end",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (chain_length[chain] > 0 && cycle >= chain_length[chain]",
              "            && scan_out[chain] !== (shifted(chain, cycle - chain_length[chain]) ^ out_inverted[chain])) begin",
              "          if (out_errors[chain] == 0) out_first[chain] = cycle;",
              "          out_errors[chain]++;",
              "        end",
              "        scan_in[chain] = shifted(chain, cycle);",
              "      end",
              "      @(negedge clk);",
              "    end",
              "    for (int chain = 0; chain < CHAINS; chain++)",
              "      $display(\"chain %0d flops %0d flop_errors %0d flop_first %0d out_errors %0d out_first %0d\",",
              "               chain, chain_length[chain], flop_errors[chain], flop_first[chain], out_errors[chain], out_first[chain]);",
              "    $display(\"shift done %0d cycles\", TOTAL);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="netlist of the level (default: its 6_final.v)")
    parser.add_argument("--chains", help="chain report of the level")
    parser.add_argument("--slice-netlist", default=LEVELS["slice"]["netlist"], help="top only: the slice's netlist")
    parser.add_argument("--slice-chains", default=LEVELS["slice"]["chains"], help="top only: the slice's chain report")
    parser.add_argument("--out", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for the run, each")
    args = parser.parse_args()

    level = LEVELS[args.level]
    netlist = ROOT / (args.netlist or level["netlist"])
    report = ROOT / (args.chains or level["chains"])
    folder = ROOT / (args.out or f"build/scan_shift/{args.level}")
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "scan_shift.log"
    log.write_text("")
    start = time.time()

    try:
        chains = read_chains(report)
        text, ports, cells = read_module(netlist, level["module"])
        sources = [netlist]

        # Verilator refuses an instance named like a net, which the clock tree builder
        # leaves behind, so such instances are renamed in a copy of the netlist
        wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
        clashes = {name for name in cells if name in wires}
        if clashes:
            if any(name in {member for members in chains.values() for member, _, _ in members} for name in clashes):
                raise CheckError("a scan flop is named like a net")
            renamed = re.sub(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_][\w$]*)(\s*\()",
                             lambda m: f"{m.group(1)}{m.group(2)}_instance{m.group(3)}" if m.group(2) in clashes else m.group(0),
                             text, flags=re.M)
            netlist_copy = folder / f"{netlist.stem}_renamed.v"
            netlist_copy.write_text(renamed)
            sources = [netlist_copy]
            for name in clashes:
                cells[f"{name}_instance"] = cells.pop(name)
            print(f"{len(clashes)} instances named like nets renamed in {netlist_copy.name}")
        cell_names = set(cells.values())
        if args.level == "top":
            slice_netlist = ROOT / args.slice_netlist
            slice_text, slice_ports, slice_cells = read_module(slice_netlist, "ddf_slice")
            if re.search(r"^module\s+ddf_slice\b", text, re.M):
                raise CheckError(f"{netlist} defines ddf_slice itself")
            slices = {name for name, cell in cells.items() if cell == "ddf_slice"}
            chains = top_chains(chains, read_chains(ROOT / args.slice_chains), slices, text)
            cell_names = (cell_names - {"ddf_slice"}) | set(slice_cells.values())
            all_cells = dict(cells)
            all_cells.update({f"{slice_name}/{name}": cell for slice_name in slices for name, cell in slice_cells.items()})
            sources.append(slice_netlist)
        else:
            all_cells = cells
        expected = set(range(level["chain_count"]))
        if set(chains) != expected:
            raise CheckError(f"chains {sorted(chains)} in the report, {sorted(expected)} expected")
        # the flow writes the chain report before the netlist, so a newer report belongs to a later run
        stale = " (the chain report is newer than the netlist)" if report.stat().st_mtime > netlist.stat().st_mtime else ""
        listed = set()
        for chain, members in chains.items():
            for name, _, _ in members:
                if not all_cells.get(name, "").startswith("SDF"):
                    raise CheckError(f"chain {chain}: {name} is not a scan flop of the netlist{stale}")
                if name in listed:
                    raise CheckError(f"chain {chain}: {name} is listed twice")
                listed.add(name)
        unlisted = sorted(name for name, cell in all_cells.items() if cell.startswith("SDF") and name not in listed)
        if unlisted:
            raise CheckError(f"{len(unlisted)} scan flops are in no chain, the first {unlisted[0]}{stale}")

        macros = [ROOT / name for name in MACRO_MODELS]
        for path in macros:
            if not path.is_file():
                raise CheckError(f"no macro model {path}")
        cell_names -= {path.stem for path in macros}
        sources = cell_models(folder, cell_names, log) + macros + sources

        bench = folder / "scan_shift_tb.sv"
        total = write_bench(bench, args.level, ports, chains, level["chain_count"])

        # Verilator took over half an hour on eight flat slices, so the slice is built once as a
        # hierarchical block
        hierarchy = []
        if args.level == "top":
            configuration = folder / "scan_shift.vlt"
            configuration.write_text('`verilator_config\nhier_block -module "ddf_slice"\n')
            sources.insert(0, configuration)
            hierarchy = ["--hierarchical"]
        verilate = ["verilator", "--binary", "--timing", *hierarchy, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
                    "--top-module", "scan_shift_tb", "--Mdir", str(folder / "obj"), "-o", "scan_shift",
                    "-j", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
                    "-CFLAGS", "-O1", *map(str, sources), str(bench)]
        shutil.rmtree(folder / "obj", ignore_errors=True)
        try:
            run(verilate, log, args.timeout, "compile")
        except CheckError:
            if not hierarchy:
                raise
            # the parallel hierarchical build of Verilator 5.046 linked once before the slice's
            # objects were complete, so a failed build is repeated once on a single job
            shutil.rmtree(folder / "obj", ignore_errors=True)
            single = list(verilate)
            single[single.index("-j") + 1] = "1"
            run(single, log, args.timeout, "compile")
        simulation = folder / "simulation.log"
        simulation.write_text("")
        run([str(folder / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
            simulation, args.timeout, "simulation")
    except CheckError as error:
        print(f"scan shift {args.level}: FAIL {error}")
        return 1

    output = simulation.read_text()
    results = re.findall(r"^chain (\d+) flops (\d+) flop_errors (\d+) flop_first (\d+) out_errors (\d+) out_first (-?\d+)$",
                         output, re.M)
    if not re.search(rf"^shift done {total} cycles$", output, re.M) or len(results) != len(chains):
        print(f"scan shift {args.level}: FAIL the simulation did not finish (see {simulation})")
        return 1

    failed = 0
    for chain, flops, flop_errors, flop_first, out_errors, out_first in results:
        chain, flop_errors, flop_first, out_errors = int(chain), int(flop_errors), int(flop_first), int(out_errors)
        members = chains[chain]
        polarity = "inverted" if members[-1][1] else "not inverted"
        if flop_errors or out_errors:
            failed += 1
            detail = []
            if flop_errors:
                name = members[flop_first - 1][0]
                detail.append(f"{flop_errors} flop values wrong, the nearest to scan_in at position {flop_first} ({name})")
            if out_errors:
                detail.append(f"{out_errors} scan_out bits wrong, first at cycle {out_first}")
            print(f"chain {chain}: FAIL {flops} flops, {'; '.join(detail)}")
        else:
            print(f"chain {chain}: pass {flops} flops, scan_out {polarity}")
    print(f"scan shift {args.level}: {len(results) - failed} of {len(results)} chains pass, "
          f"{total} shift cycles, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shift simulation of every scan chain of a routed netlist.

usage: python3 scripts/scan_shift.py slice|top [--netlist FILE] [--chains FILE] [--out DIR]
       [--slice-netlist FILE --slice-chains FILE]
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
PROBES_PER_ASSIGN = 64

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
        members.append((unescape(fields[2]), fields[3] == "yes"))
    return chains


TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


# an escaped plain identifier is the same net as the identifier
def net_name(word):
    return word[1:] if word.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", word[1:]) else word


class Module:
    def __init__(self, path, name, text, start, end):
        self.path = path
        self.name = name
        self.text = text
        self.ports = {}
        self.ranges = {}
        self.wires = set()
        self.statements = []
        self.instances = {}
        self.assigns = []
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text, start, end)
                  if not match.group().startswith(("//", "/*"))]
        statement = []
        for token in tokens:
            statement.append(token)
            if token[0] in (";", "endmodule"):
                try:
                    self.parse(statement)
                except (IndexError, ValueError):
                    raise CheckError(f"{self.where(statement)}: unparsed statement")
                statement = []
        if statement:
            raise CheckError(f"{path}: module {name} does not end with endmodule")

    def where(self, statement):
        return f"{self.path}:{self.text.count(chr(10), 0, statement[0][1]) + 1}"

    def parse(self, statement):
        words = [token for token, _ in statement]
        first = words[0]
        span = (statement[0][1], statement[-1][1] + len(words[-1]))
        if first in ("module", "endmodule"):
            self.statements.append((first, span, None))
            return
        if first in DECLARATIONS:
            position = 1
            bounds = None
            if words[position] == "[":
                if words[position + 2] != ":" or words[position + 4] != "]":
                    raise CheckError(f"{self.where(statement)}: unparsed range")
                bounds = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            for name in map(net_name, words[position:-1:2]):
                if bounds:
                    self.ranges[name] = bounds
                if first == "wire":
                    self.wires.add(name)
                else:
                    self.ports[name] = (first, bounds)
            self.statements.append(("declaration", span, None))
            return
        if first == "assign":
            equals = words.index("=")
            left, after = self.expression(words, 1, statement)
            right, after = self.expression(words, equals + 1, statement)
            if after != len(words) - 1 or len(left) != len(right):
                raise CheckError(f"{self.where(statement)}: unparsed assign")
            self.assigns.extend(zip(left, right))
            self.statements.append(("assign", span, None))
            return
        if len(words) < 4 or words[2] != "(" or not re.match(r"[A-Za-z_\\]", words[1]):
            raise CheckError(f"{self.where(statement)}: unparsed statement starting '{' '.join(words[:4])}'")
        pins = {}
        position = 3
        while words[position] == ".":
            pin = words[position + 1]
            if words[position + 2] != "(":
                raise CheckError(f"{self.where(statement)}: unparsed connection of pin {pin}")
            bits, position = self.expression(words, position + 3, statement)
            if words[position] != ")":
                raise CheckError(f"{self.where(statement)}: unparsed connection of pin {pin}")
            pins[pin] = bits
            position += 1
            if words[position] == ",":
                position += 1
        if words[position:] != [")", ";"]:
            raise CheckError(f"{self.where(statement)}: unparsed instance {words[1]}")
        name = unescape(words[1][1:]) if words[1].startswith("\\") else words[1]
        if name in self.instances:
            raise CheckError(f"{self.where(statement)}: instance {name} defined twice")
        self.instances[name] = (words[0], pins, statement[1])
        self.statements.append(("instance", span, name))

    # bits of a connection, most significant first; None for a constant bit
    def expression(self, words, position, statement):
        word = words[position]
        if word == ")":
            return [], position
        if word == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(words, position, statement)
                bits += part
                if words[position] == "}":
                    return bits, position + 1
                if words[position] != ",":
                    raise CheckError(f"{self.where(statement)}: unparsed concatenation")
                position += 1
        constant = re.fullmatch(r"(\d+)'[sS]?[bBoOdDhH].*", word)
        if constant:
            return [None] * int(constant.group(1)), position + 1
        if not re.match(r"[A-Za-z_\\]", word):
            raise CheckError(f"{self.where(statement)}: unparsed net '{word}'")
        word = net_name(word)
        if words[position + 1] == "[":
            if words[position + 3] == "]":
                return [f"{word}[{int(words[position + 2])}]"], position + 4
            if words[position + 3] == ":" and words[position + 5] == "]":
                return self.bits(word, (int(words[position + 2]), int(words[position + 4]))), position + 6
            raise CheckError(f"{self.where(statement)}: unparsed select of {word}")
        if word in self.ranges:
            return self.bits(word, self.ranges[word]), position + 1
        return [word], position + 1

    @staticmethod
    def bits(name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        bounds = self.ports[name][1]
        return self.bits(name, bounds) if bounds else [name]

    def port_widths(self):
        return {name: (direction, len(self.port_bits(name))) for name, (direction, _) in self.ports.items()}


def read_module(path, module):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    match = re.search(rf"^module\s+{module}\b.*?^endmodule\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    parsed = Module(path, module, text, match.start(), match.end())
    if parsed.ports.get("scan_out", ("",))[0] != "output":
        raise CheckError(f"{path}: module {module} has no output scan_out")
    return parsed


def cell_pins(paths, extra):
    directions = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for direction, msb, lsb, name in re.findall(
                    r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(2)):
                pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
            directions[match.group(1)] = pins
    for module in extra:
        directions[module.name] = dict(module.ports)
    return directions


# the shift is simulated on the fan-in cones of the scan flops' SI, SE and CLK pins, of the
# clock gates' CLK and SE pins and of scan_out, and every other net is left undriven: with
# scan_en and test_mode high no other net reaches a scan flop or scan_out
def prune(module, directions, followed, always):
    drivers = {}
    for name, (cell, pins, _) in module.instances.items():
        if cell not in directions:
            raise CheckError(f"{module.path}: no model for cell {cell} of {name}")
        for pin, bits in pins.items():
            if pin not in directions[cell]:
                raise CheckError(f"{module.path}: cell {cell} has no pin {pin} ({name})")
            if directions[cell][pin][0] != "input":
                for net in filter(None, bits):
                    if net in drivers:
                        raise CheckError(f"{module.path}: net {net} has two drivers")
                    drivers[net] = ("instance", name)
    for name, (direction, _) in module.ports.items():
        if direction == "input":
            for net in module.port_bits(name):
                drivers[net] = ("port", net)
    for left, right in module.assigns:
        if left in drivers:
            raise CheckError(f"{module.path}: net {left} has two drivers")
        drivers[left] = ("assign", right)

    kept = set()
    stack = []

    def keep(name):
        if name in kept:
            return
        kept.add(name)
        cell, pins, _ = module.instances[name]
        ports = directions[cell]
        for pin, bits in pins.items():
            if ports[pin][0] == "output":
                continue
            names = Module.bits(pin, ports[pin][1]) if ports[pin][1] else [pin]
            if len(names) != len(bits):
                raise CheckError(f"{module.path}: pin {pin} of {name} has {len(bits)} bits, {len(names)} expected")
            pins_followed = followed(cell)
            stack.extend(net for bit, net in zip(names, bits) if pins_followed is None or bit in pins_followed)

    for name, (cell, _, _) in module.instances.items():
        if always(cell):
            keep(name)
    stack.extend(module.port_bits("scan_out"))
    seen = set()
    reached_ports = set()
    undriven = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        kind, source = drivers.get(net, (None, None))
        if kind == "instance":
            keep(source)
        elif kind == "assign":
            stack.append(source)
        elif kind == "port":
            reached_ports.add(source)
        else:
            undriven.add(net)
    return kept, reached_ports, undriven


def write_pruned(module, kept, renamed, path):
    parts = []
    for kind, (start, end), name in module.statements:
        if kind == "instance":
            if name not in kept:
                continue
            if name in renamed:
                token, position = module.instances[name][2]
                replacement = f"\\{name}_instance " if token.startswith("\\") else f"{name}_instance"
                parts.append(module.text[start:position] + replacement + module.text[position + len(token):end])
                continue
        parts.append(module.text[start:end])
    path.write_text("\n".join(parts) + "\n")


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


def flop_reference(name, slices):
    instance, _, flop = name.partition("/")
    path = [instance, flop] if flop and instance in slices else [name]
    return "dut." + ".".join(escaped(part) for part in path) + ".QN"


# a chain of the top enters a slice at its scan_in[0] and runs through the slice's chains in
# order, each flop's inversion then counted from the top's scan_in
def top_chains(chains, slice_chains, slices):
    for chain in range(SLICE_CHAINS):
        if chain not in slice_chains:
            raise CheckError(f"slice chain report has no chain {chain}")
    segment = []
    inversion = False
    for chain in range(SLICE_CHAINS):
        segment += [(name, inverted ^ inversion) for name, inverted in slice_chains[chain]]
        inversion = segment[-1][1]

    expanded = {}
    through = {}
    for chain, members in chains.items():
        flops = []
        passed = []
        inversion = False
        position = 0
        while position < len(members):
            name, inverted = members[position]
            instance = name.split("/", 1)[0]
            if name in slices or instance in slices:
                instance = name if name in slices else instance
                expected = [(f"{instance}/{flop}", flop_inverted ^ inversion) for flop, flop_inverted in segment]
                if name in slices:
                    position += 1
                else:
                    listed = members[position:position + len(segment)]
                    if listed != expected:
                        offset = next((index for index, pair in enumerate(zip(listed, expected)) if pair[0] != pair[1]),
                                      min(len(listed), len(expected)))
                        raise CheckError(f"chain {chain}: position {position + offset + 1} differs from the chains 0 to "
                                         f"{SLICE_CHAINS - 1} of {instance} in the slice chain report")
                    position += len(segment)
                flops += expected
                passed.append(instance)
            else:
                flops.append((name, inverted))
                position += 1
            inversion = flops[-1][1]
        expanded[chain] = flops
        through[chain] = passed

    for chain in range(TOP_SLICES):
        instance = SLICE_INSTANCE.format(chain)
        if instance not in slices:
            raise CheckError(f"no slice instance {instance} for chain {chain}")
        if chain not in expanded:
            print(f"note: chain {chain} is not in the chain report and is taken as scan_in[{chain}] through "
                  f"the chains of {instance} in order to scan_out[{chain}]")
            expanded[chain] = [(f"{instance}/{flop}", flop_inverted) for flop, flop_inverted in segment]
            through[chain] = [instance]
        if through[chain] != [instance]:
            raise CheckError(f"chain {chain} passes through {', '.join(through[chain]) or 'no slice'}, "
                             f"{instance} expected")
    for chain in expanded:
        if chain >= TOP_SLICES and through[chain]:
            raise CheckError(f"chain {chain} passes through {', '.join(through[chain])}")
    return expanded

def write_bench(path, level, ports, chains, chain_count, slices):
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
              "  task automatic check_chain(int chain, logic [LENGTH:1] values, logic [LENGTH:1] inverted);",
              "    for (int position = 1; position <= chain_length[chain]; position++) begin",
              "      logic expected = 1'((position * CHAINS + chain) >> (fill / 2)) ^ 1'(fill % 2) ^ inverted[position];",
              "      if (values[position] !== expected) begin",
              "        if (flop_errors[chain] == 0) flop_first[chain] = position;",
              "        flop_errors[chain]++;",
              "      end",
              "    end",
              "  endtask", ""]

    # the flop values are gathered by continuous assignments, bit p of flops_k from position p of
    # chain k, and checked in a loop: a check written out per flop was inlined into the shift loop
    # as one C++ function of some 36 lines per flop, slow to build
    for chain in sorted(chains):
        members = chains[chain]
        count = len(members)
        lines.append(f"  wire [{count}:1] flops_{chain};")
        for low in range(1, count + 1, PROBES_PER_ASSIGN):
            high = min(low + PROBES_PER_ASSIGN - 1, count)
            probes = ", ".join(flop_reference(members[position - 1][0], slices) for position in range(high, low - 1, -1))
            lines.append(f"  assign flops_{chain}[{high}:{low}] = {{{probes}}};")
        inverted = "".join(str(int(members[position - 1][1])) for position in range(count, 0, -1))
        lines += [f"  localparam logic [{count}:1] INVERTED_{chain} = {count}'b{inverted};", ""]
    lines += ["  task automatic check_flops();",
              *(f"    check_chain({chain}, LENGTH'(flops_{chain}), LENGTH'(INVERTED_{chain}));" for chain in sorted(chains)),
              "  endtask", ""]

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
        design = read_module(netlist, level["module"])
        modules = [design]
        slices = set()
        if args.level == "top":
            if re.search(r"^module\s+ddf_slice\b", design.text, re.M):
                raise CheckError(f"{netlist} defines ddf_slice itself")
            slice_netlist = ROOT / args.slice_netlist
            modules.insert(0, read_module(slice_netlist, "ddf_slice"))
            slices = {name for name, (cell, _, _) in design.instances.items() if cell == "ddf_slice"}
            chains = top_chains(chains, read_chains(ROOT / args.slice_chains), slices)

        all_cells = {name: cell for name, (cell, _, _) in design.instances.items()}
        for instance in slices:
            all_cells.update({f"{instance}/{name}": cell for name, (cell, _, _) in modules[0].instances.items()})
        expected = set(range(level["chain_count"]))
        if set(chains) != expected:
            raise CheckError(f"chains {sorted(chains)} in the report, {sorted(expected)} expected")
        # the flow writes the chain report before the netlist, so a newer report belongs to a later run
        stale = " (the chain report is newer than the netlist)" if report.stat().st_mtime > netlist.stat().st_mtime else ""
        listed = set()
        for chain, members in chains.items():
            for name, _ in members:
                if not all_cells.get(name, "").startswith("SDF"):
                    raise CheckError(f"chain {chain}: {name} is not a scan flop of the netlist{stale}")
                if name in listed:
                    raise CheckError(f"chain {chain}: {name} is listed twice")
                listed.add(name)
        unlisted = sorted(name for name, cell in all_cells.items() if cell.startswith("SDF") and name not in listed)
        if unlisted:
            raise CheckError(f"{len(unlisted)} scan flops are in no chain, the first {unlisted[0]}{stale}")
        print(f"chain report: all {len(listed)} flops are scan flops of the netlist{'s' if slices else ''}, "
              f"each in one chain")

        macros = [ROOT / name for name in MACRO_MODELS]
        for path in macros:
            if not path.is_file():
                raise CheckError(f"no macro model {path}")
        cell_names = {cell for module in modules for cell, _, _ in module.instances.values()} - {"ddf_slice"}
        models = cell_models(folder, cell_names - {path.stem for path in macros}, log)
        directions = cell_pins(models + macros, modules[:-1])

        sources = []
        reached = {}
        used = set()

        def followed(cell):
            if cell.startswith("SDF"):
                return {"SI", "SE", "CLK"}
            if cell.startswith("ICG"):
                return {"CLK", "SE"}
            return reached.get(cell)

        for module in modules:
            kept, reached[module.name], undriven = prune(module, directions, followed,
                                                         lambda cell: cell.startswith("SDF") or cell in reached)
            used |= {module.instances[name][0] for name in kept}
            clashes = {name for name in kept if name in module.wires or f"\\{name}" in module.wires}
            if any(module.instances[name][0].startswith("SDF") for name in clashes):
                raise CheckError(f"{module.name}: a scan flop is named like a net")
            pruned = folder / f"{module.name}_scan.v"
            write_pruned(module, kept, clashes, pruned)
            sources.append(pruned)
            print(f"{module.name}: {len(kept)} of {len(module.instances)} cells simulated, the fan-in cones of the "
                  f"scan flops' SI, SE and CLK, the clock gates' CLK and SE and scan_out; all other nets undriven")
            ports = sorted(reached[module.name], key=lambda net: [int(part) if part.isdigit() else part
                                                                  for part in re.split(r"(\d+)", net)])
            print(f"{module.name}: the cones start at ports {', '.join(ports) or 'none'}")
            if clashes:
                print(f"{module.name}: {len(clashes)} instances named like nets renamed with the suffix _instance")
            if undriven:
                print(f"{module.name}: {len(undriven)} nets in the cones have no driver, the first {sorted(undriven)[0]}")
        sources = models + [path for path in macros if path.stem in used] + sources

        bench = folder / "scan_shift_tb.sv"
        total = write_bench(bench, args.level, design.port_widths(), chains, level["chain_count"], slices)

        # the scoped pass of the data-flow optimizer took 405 of the 495 s of conversion at the top
        # and is turned off
        verilate = ["verilator", "--binary", "--timing", "-fno-dfg-scoped", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
                    "--top-module", "scan_shift_tb", "--Mdir", str(folder / "obj"), "-o", "scan_shift",
                    "-j", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
                    "-CFLAGS", "-O1", *map(str, sources), str(bench)]
        shutil.rmtree(folder / "obj", ignore_errors=True)
        compile_start = time.time()
        run(verilate, log, args.timeout, "compile")
        compile_time = time.time() - compile_start
        simulation = folder / "simulation.log"
        simulation.write_text("")
        run_start = time.time()
        run([str(folder / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
            simulation, args.timeout, "simulation")
        run_time = time.time() - run_start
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
    print(f"scan shift {args.level}: {len(results) - failed} of {len(results)} chains pass, {total} shift cycles, "
          f"compile {compile_time:.0f} s, simulation {run_time:.0f} s, {time.time() - start:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

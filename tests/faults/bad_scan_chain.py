# deliberate test bug: breaks one scan connection of a routed netlist, which the shift simulation must reject
"""Copy of a routed netlist with a broken scan chain, and the shift simulation run on it.

usage: python3 tests/faults/bad_scan_chain.py swap|inversion|link [--netlist FILE --chains FILE] [--out DIR]
       [--slice-netlist FILE --slice-chains FILE]

swap      the scan inputs of the flops at position 1000 of chains 1 and 2 are exchanged
inversion an inverter is placed in front of the scan input of the flop at position 1000 of chain 3
link      top only: the nets on scan_in[1] of gen_slice[1].u_slice and gen_slice[2].u_slice are
          exchanged, so each slice's chain 1 follows the other slice's chain 0 (chains 1 and 2)

A netlist of ddf_top is run at the top level, with the slice netlist and chain report given; its
chains 0 to 7 run through the slices, so the damage is placed on its own chains 8 and 9 (swap)
and 10 (inversion) instead.

Exits 0 when scripts/scan_shift.py fails on exactly the damaged chains, and 1 otherwise.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
POSITION = 1000
DAMAGED = {"slice": {"swap": (1, 2), "inversion": (3,)}, "top": {"swap": (8, 9), "inversion": (10,), "link": (1, 2)}}
LINKED_SLICE = "gen_slice[{}].u_slice"
LINKED_BIT = 1


def flop_at(report, chain, position):
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[:2] == [str(chain), str(position)]:
            return re.sub(r"\\(.)", r"\1", fields[2])
    sys.exit(f"no flop at position {position} of chain {chain} in {report}")


# the .SI(...) connection of one instance, found by its escaped or plain name
def scan_input(text, name):
    pattern = rf"(?:\\{re.escape(name)} |\b{re.escape(name)})\s*\((?:(?!\);).)*?\.SI\(([^()]*)\)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"no scan input of {name} in the netlist")
    return match


# spans of the nets on the scan_in pins of a slice instance, bit 0 last
def slice_scan_in(text, instance):
    pattern = rf"\\{re.escape(instance)} \s*\((?:(?!\);).)*?\.scan_in\(\{{([^{{}}]*)\}}\)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"no scan_in connection of {instance} in the netlist")
    return [(part.start(), part.end()) for part in re.finditer(r"[^,\s]+(?:\s*\[\d+\])?", match.group(1))], match.start(1)


def damage(fault, chains, text, report):
    if fault == "link":
        spans = []
        for chain in chains:
            parts, offset = slice_scan_in(text, LINKED_SLICE.format(chain))
            start, end = parts[len(parts) - 1 - LINKED_BIT]
            spans.append((offset + start, offset + end))
        nets = [text[start:end] for start, end in spans]
        for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
            text = text[:start] + net + text[end:]
        return text

    if fault == "swap":
        first = scan_input(text, flop_at(report, chains[0], POSITION))
        second = scan_input(text, flop_at(report, chains[1], POSITION))
        spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))])
        for (start, end), net in reversed(spans):
            text = text[:start] + net + text[end:]
        return text

    match = scan_input(text, flop_at(report, chains[0], POSITION))
    start, end = match.span(1)
    text = text[:start] + "scan_fault_inverted" + text[end:]
    inverter = (f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({match.group(1)}),\n"
                "    .Y(scan_fault_inverted));\n")
    text = re.sub(r"^endmodule", lambda _: inverter + "endmodule", text, count=1, flags=re.M)
    text = re.sub(r"^(\s*wire\s)", r" wire scan_fault_inverted;\n\1", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("swap", "inversion", "link"))
    parser.add_argument("--netlist", default="build/ddf_slice/6_final.v")
    parser.add_argument("--chains", default="build/ddf_slice/reports/scan_chains.txt")
    parser.add_argument("--slice-netlist", help="top only: the slice's netlist")
    parser.add_argument("--slice-chains", help="top only: the slice's chain report")
    parser.add_argument("--out", help="build folder (default build/faults/bad_scan_chain/FAULT)")
    args = parser.parse_args()

    source, report = ROOT / args.netlist, ROOT / args.chains
    if not source.is_file() or not report.is_file():
        sys.exit(f"fault {args.fault}: FAIL no netlist {source} or no chain report {report}")
    text = source.read_text()
    level = "top" if re.search(r"^module\s+ddf_top\b", text, re.M) else "slice"
    if args.fault not in DAMAGED[level]:
        sys.exit(f"fault {args.fault}: FAIL not a fault of a {level} netlist")
    damaged = DAMAGED[level][args.fault]
    folder = ROOT / (args.out or f"build/faults/bad_scan_chain/{args.fault}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "6_final.v"
    netlist.write_text(damage(args.fault, damaged, text, report))

    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), level, "--netlist", str(netlist),
               "--chains", str(report), "--out", str(folder / "shift")]
    if level == "top":
        for option in ("slice_netlist", "slice_chains"):
            if getattr(args, option):
                command += [f"--{option.replace('_', '-')}", getattr(args, option)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, end="")
    failed = {int(chain) for chain in re.findall(r"^chain (\d+): FAIL", result.stdout, re.M)}
    if result.returncode != 0 and failed == set(damaged):
        print(f"fault {args.fault}: caught, chains {sorted(failed)} fail")
        return 0
    print(f"fault {args.fault}: FAIL not caught as expected (exit {result.returncode}, failed chains {sorted(failed)}, "
          f"damaged {sorted(damaged)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

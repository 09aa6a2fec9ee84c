# deliberate test bug: breaks one scan connection of the routed slice, which the shift simulation must reject
"""Copy of the slice netlist with a broken scan chain, and the shift simulation run on it.

usage: python3 tests/faults/bad_scan_chain.py swap|inversion [--netlist FILE --chains FILE] [--out DIR]

swap      the scan inputs of the flops at position 1000 of chains 1 and 2 are exchanged
inversion an inverter is placed in front of the scan input of the flop at position 1000 of chain 3

Exits 0 when scripts/scan_shift.py fails on exactly the damaged chains, and 1 otherwise.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
POSITION = 1000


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


def damage(fault, text, report):
    if fault == "swap":
        first = scan_input(text, flop_at(report, 1, POSITION))
        second = scan_input(text, flop_at(report, 2, POSITION))
        spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))])
        for (start, end), net in reversed(spans):
            text = text[:start] + net + text[end:]
        return text, {1, 2}

    match = scan_input(text, flop_at(report, 3, POSITION))
    start, end = match.span(1)
    text = text[:start] + "scan_fault_inverted" + text[end:]
    inverter = (f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({match.group(1)}),\n"
                "    .Y(scan_fault_inverted));\n")
    text = re.sub(r"^endmodule", lambda _: inverter + "endmodule", text, count=1, flags=re.M)
    text = re.sub(r"^(\s*wire\s)", r" wire scan_fault_inverted;\n\1", text, count=1, flags=re.M)
    return text, {3}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("swap", "inversion"))
    parser.add_argument("--netlist", default="build/ddf_slice/6_final.v")
    parser.add_argument("--chains", default="build/ddf_slice/reports/scan_chains.txt")
    parser.add_argument("--out", help="build folder (default build/faults/bad_scan_chain/FAULT)")
    args = parser.parse_args()

    source, report = ROOT / args.netlist, ROOT / args.chains
    if not source.is_file() or not report.is_file():
        sys.exit(f"fault {args.fault}: FAIL no netlist {source} or no chain report {report}")
    folder = ROOT / (args.out or f"build/faults/bad_scan_chain/{args.fault}")
    folder.mkdir(parents=True, exist_ok=True)
    text, damaged = damage(args.fault, source.read_text(), report)
    netlist = folder / "6_final.v"
    netlist.write_text(text)

    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), "slice", "--netlist", str(netlist),
               "--chains", str(report), "--out", str(folder / "shift")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, end="")
    failed = {int(chain) for chain in re.findall(r"^chain (\d+): FAIL", result.stdout, re.M)}
    if result.returncode != 0 and failed == damaged:
        print(f"fault {args.fault}: caught, chains {sorted(failed)} fail")
        return 0
    print(f"fault {args.fault}: FAIL not caught as expected (exit {result.returncode}, failed chains {sorted(failed)}, "
          f"damaged {sorted(damaged)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

# deliberate design bug: bit 31 of every counter stuck at 0, which the counter proof must reject
"""Copy of the counters with bit 7 of each counter's top byte stuck at 0, and formal/counters.sby run on it.

usage: python3 tests/faults/counter_carry.py [--out DIR]

This is the mutant that the bench cannot reach, since it needs 2**31 events. Exits 0 when the proof passes
on the unchanged copy and does not pass on the changed one, and 1 otherwise.
"""
import argparse
import sys
from pathlib import Path

import formal_copy

ROOT = Path(__file__).resolve().parent.parent.parent
TOP_BYTE = "value[8*part +: 8] <= value[8*part +: 8] + 8'(carry[part]);"
STUCK = "value[8*part +: 8] <= (value[8*part +: 8] + 8'(carry[part])) & ((part == 3) ? 8'h7f : 8'hff);"


def prove(copy, name):
    return formal_copy.prove(copy, name, "counters.sby")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="scratch copy (default build/faults/counter_carry)")
    args = parser.parse_args()

    copy = ROOT / (args.out or "build/faults/counter_carry")
    formal_copy.copy_sources(copy)

    clean = prove(copy, "clean")
    if clean != "PASS":
        print(f"fault: FAIL the proof gives {clean} on the unchanged copy")
        return 1

    target = copy / "rtl/ddf_top_counters.sv"
    text = target.read_text()
    if TOP_BYTE not in text:
        print("fault: FAIL no byte increment found in rtl/ddf_top_counters.sv")
        return 1
    target.write_text(text.replace(TOP_BYTE, STUCK))

    verdict = prove(copy, "stuck")
    if verdict != "PASS":
        print(f"fault counter bit 31 stuck at 0: caught, the proof gives {verdict}")
        return 0
    print("fault counter bit 31 stuck at 0: FAIL not caught, the proof passes")
    return 1


if __name__ == "__main__":
    sys.exit(main())

# deliberate design bugs in the issue stage's use flops and the staged outcome's finish, which the
# issue proof must reject
"""Copies of the issue stage, each with one fault, and formal/issue.sby run on each.

usage: python3 tests/faults/issue_uses.py [--out DIR]

The faults: the compare stage's use flops loaded from the read stage's uses of the cycle before
last (a register too many), and the staged outcome's finish without the table hazard check. Exits 0
when the proof passes on the unchanged copy and fails on each changed one, and 1 otherwise.
"""
import argparse
import shutil
import sys
from pathlib import Path

import formal_copy

ROOT = Path(__file__).resolve().parent.parent.parent
FAULTS = {
    "compare uses a cycle late": (
        "      compare_uses <= op_uses;\n",
        "      compare_uses <= compare_late;\n      compare_late <= op_uses;\n",
        "  logic [2:0] compare_uses;\n",
        "  logic [2:0] compare_uses;\n  logic [2:0] compare_late;\n",
    ),
    "finish without the hazard check": (
        "(from_stage & stage_pointer_ok & stage_freed_ok & stage_hazard_ok)",
        "(from_stage & stage_pointer_ok & stage_freed_ok)",
        None,
        None,
    ),
}


def prove(copy, name):
    return formal_copy.prove(copy, name, "issue.sby")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="scratch folder (default build/faults/issue_uses)")
    args = parser.parse_args()

    scratch = ROOT / (args.out or "build/faults/issue_uses")
    if scratch.exists():
        shutil.rmtree(scratch)
    clean_copy = scratch / "clean"
    formal_copy.copy_sources(clean_copy)
    clean = prove(clean_copy, "proof")
    if clean != "PASS":
        print(f"fault: FAIL the proof gives {clean} on the unchanged copy")
        return 1

    failed = 0
    for index, (name, (old, new, old_decl, new_decl)) in enumerate(FAULTS.items()):
        copy = scratch / f"fault_{index}"
        formal_copy.copy_sources(copy)
        target = copy / "rtl/ddf_slice_issue.sv"
        text = target.read_text()
        if text.count(old) != 1 or (old_decl is not None and text.count(old_decl) != 1):
            print(f"fault {name}: FAIL its line is not found once in rtl/ddf_slice_issue.sv")
            failed = 1
            continue
        text = text.replace(old, new)
        if old_decl is not None:
            text = text.replace(old_decl, new_decl)
        target.write_text(text)
        verdict = prove(copy, "proof")
        if verdict == "FAIL":
            print(f"fault {name}: caught, the proof gives {verdict}")
        else:
            print(f"fault {name}: FAIL not caught, the proof gives {verdict}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())

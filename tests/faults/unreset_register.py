# deliberate test bug: takes the reset off one control register, which the four-state reset check must reject
"""Copy of the design with one control register left without reset, and scripts/reset_xcheck.sh run on it.

usage: python3 tests/faults/unreset_register.py [--file RTL --register NAME] [--out DIR]

The default register is the valid flag of the ingress stage ahead of the signature. Exits 0 when the check
passes on the unchanged copy and fails on the changed one by an unknown control output, and 1 otherwise.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
COPIED = ("design.json", "rtl", "models", "tb", "scripts/reset_xcheck.sh")


# the register's assignment in the branch of an 'if (!rst_n)' is removed
def drop_reset(text, register):
    lines = text.splitlines(keepends=True)
    branch = None
    for index, line in enumerate(lines):
        if re.match(r"\s*(end\s+else\b|else\b)", line):
            branch = None
        if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)", line):
            branch = index
        if branch is not None and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            del lines[index]
            return "".join(lines)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", default="rtl/ddf_top_ingress.sv")
    parser.add_argument("--register", default="stage_valid")
    parser.add_argument("--out", help="scratch copy of the design (default build/faults/unreset_register)")
    args = parser.parse_args()

    copy = ROOT / (args.out or "build/faults/unreset_register")
    if copy.exists():
        shutil.rmtree(copy)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / name)

    check = ["bash", str(copy / "scripts/reset_xcheck.sh")]
    clean = subprocess.run(check, capture_output=True, text=True)
    if clean.returncode != 0:
        print(clean.stdout + clean.stderr, end="")
        print(f"fault: FAIL the check does not pass on the unchanged copy (exit {clean.returncode})")
        return 1

    target = copy / args.file
    text = drop_reset(target.read_text(), args.register)
    if text is None:
        print(f"fault: FAIL no reset of {args.register} in {args.file}")
        return 1
    target.write_text(text)

    result = subprocess.run(check, capture_output=True, text=True)
    output = result.stdout + result.stderr
    unknown = re.search(r"^reset check: (\d+) cycles with an unknown control output$", output, re.M)
    print("\n".join(output.splitlines()[:4]))
    if result.returncode != 0 and unknown:
        print(f"fault {args.register} without reset: caught, {unknown.group(1)} cycles with an unknown control output")
        return 0
    print(f"fault {args.register} without reset: FAIL not caught (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

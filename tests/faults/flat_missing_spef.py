# deliberate fault: the slice's SPEF named by a path that does not exist
# usage: python3 tests/faults/flat_missing_spef.py
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
missing = "build/checks/faults/no_such_slice.spef"
(root / missing).unlink(missing_ok=True)

result = subprocess.run([sys.executable, "scripts/flat_timing.py", "--slice-spef", missing, "--out", "build/checks/faults/flat_missing_spef"],
                        cwd=root, capture_output=True, text=True)
print(result.stdout + result.stderr)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and missing in line]
if result.returncode != 0 and len(expected) == 4:
    print("fault caught: every session fails on the missing SPEF")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}, {len(expected)} of 4 sessions failed on the missing file")
sys.exit(1)

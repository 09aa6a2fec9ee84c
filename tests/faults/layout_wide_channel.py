# deliberate fault: the east slice of the north row moved 6 um east, which widens its plain channel to about 14 um
# usage: openroad -no_init -threads 1 -python -exit tests/faults/layout_wide_channel.py [TOP_DB]
import subprocess
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parents[2]
source = sys.argv[1] if len(sys.argv) > 1 else "build/ddf_top/6_final.odb"
target = root / "build/checks/faults/wide_channel.odb"
target.parent.mkdir(parents=True, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, str(root / source))
block = database.getChip().getBlock()
moved = block.findInst("gen_slice\\[6\\].u_slice")
moved.setPlacementStatus("PLACED")
x, y = moved.getLocation()
moved.setLocation(x + 6 * block.getDbUnitsPerMicron(), y)
odb.write_db(database, str(target))

result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/layout_check.py", "channels",
                         "--top-db", str(target)], cwd=root, capture_output=True, text=True)
print(result.stdout)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL channel gen_slice[4].u_slice to gen_slice[6].u_slice")]
if result.returncode != 0 and expected:
    print("fault caught: the widened channel fails")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}")
sys.exit(1)

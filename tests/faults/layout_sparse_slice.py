# deliberate fault: a third of the placed slice's standard cells removed, so its utilization falls well under 53%
# usage: openroad -no_init -threads 1 -python -exit tests/faults/layout_sparse_slice.py [PLACED_SLICE_DB]
import subprocess
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parents[2]
source = sys.argv[1] if len(sys.argv) > 1 else "build/ddf_slice/5_1_gpl.odb"
target = root / "build/checks/faults/sparse_slice.odb"
target.parent.mkdir(parents=True, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, str(root / source))
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
for inst in cells[::3]:
    odb.dbInst.destroy(inst)
odb.write_db(database, str(target))

result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/layout_check.py", "utilization",
                         "--placed-slice-db", str(target)], cwd=root, capture_output=True, text=True)
print(result.stdout)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL slice utilization")]
if result.returncode != 0 and expected:
    print("fault caught: the thinned slice fails its utilization")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}")
sys.exit(1)

# deliberate fault: 40% of the slice's cells swapped to their SLVT twins
# usage: openroad -no_init -threads 1 -python -exit tests/faults/layout_slvt_cells.py [SLICE_DB] [TOP_DB]
import subprocess
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parents[2]
source = sys.argv[1] if len(sys.argv) > 1 else "build/ddf_slice/6_final.odb"
top_source = sys.argv[2] if len(sys.argv) > 2 else "build/ddf_top/6_final.odb"
target = root / "build/checks/faults/slvt_cells.odb"
target.parent.mkdir(parents=True, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, str(root / source))
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
wanted = int(0.4 * len(cells))
swapped = 0
for inst in cells:
    name = inst.getMaster().getName()
    if swapped >= wanted or name.endswith("_SL"):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1
odb.write_db(database, str(target))

result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/layout_check.py", "vt",
                         "--slice-db", str(target), "--top-db", top_source], cwd=root, capture_output=True, text=True)
print(result.stdout)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL SLVT cells, slice:")]
if result.returncode != 0 and expected:
    print("fault caught: the SLVT share of the slice fails")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}")
sys.exit(1)

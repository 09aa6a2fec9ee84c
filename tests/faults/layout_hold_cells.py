# deliberate fault: buffers of the top turned into delay cells until they take 15% of its cell area
# usage: openroad -no_init -threads 1 -python -exit tests/faults/layout_hold_cells.py [SLICE_DB] [TOP_DB]
import subprocess
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parents[2]
slice_source = sys.argv[1] if len(sys.argv) > 1 else "build/ddf_slice/6_final.odb"
source = sys.argv[2] if len(sys.argv) > 2 else "build/ddf_top/6_final.odb"
target = root / "build/checks/faults/hold_cells.odb"
target.parent.mkdir(parents=True, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, str(root / source))
block = database.getChip().getBlock()
delay_cell = database.findMaster("HB4xp67_ASAP7_75t_R")


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
total = sum(cell_area(inst) for inst in cells)
swapped = 0
for inst in cells:
    if swapped >= 0.15 * total:
        break
    if inst.getMaster().getName().startswith("BUF") and not inst.getName().startswith(("clk", "htree")):
        inst.swapMaster(delay_cell)
        swapped += cell_area(inst)
odb.write_db(database, str(target))

result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/layout_check.py", "hold",
                         "--slice-db", slice_source, "--top-db", str(target)], cwd=root, capture_output=True, text=True)
print(result.stdout)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL hold buffers, top:")]
if result.returncode != 0 and expected:
    print("fault caught: the top's delay cells fail the hold buffer share")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}")
sys.exit(1)

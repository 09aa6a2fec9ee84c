import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["SLICE_BUILD"]

tech = Tech()
tech.readLef(os.environ["SLICE_TECH_LEF"])
for lef in os.environ["SLICE_LEFS"].split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link("ddf_slice")
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en").getNet()

# swap every DFFHQN for the SDFH of the same drive and Vt
# Both have only QN, so the functional data keeps its polarity. Shift data is
# inverted by every flop on a chain, and the chain stitching accounts for it.
flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
swapped = 0
left = []
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = flop.match(name)
    if not match:
        if not inst.getMaster().isBlock() and (inst.getMaster().isSequential() or name.startswith("DFF")):
            left.append(inst.getName())
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    connections = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    inst_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, inst_name)
    for pin in ("D", "CLK", "QN"):
        if connections.get(pin) is not None:
            scan_flop.findITerm(pin).connect(connections[pin])
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

# only the clock gates may stay without a scan twin
unexpected = [name for name in left if not re.match(r"ICG", block.findInst(name).getMaster().getName())]
os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/scan_swap.txt", "w") as report:
    report.write(f"scan flops {swapped}\n")
    report.write(f"flops left without scan {len(unexpected)}\n")
    for name in unexpected:
        report.write(f"  {name} {block.findInst(name).getMaster().getName()}\n")
if unexpected:
    print(f"error: {len(unexpected)} flops have no scan equivalent", file=sys.stderr)
    sys.exit(1)

design.writeDb(f"{build}/2_scan.odb")

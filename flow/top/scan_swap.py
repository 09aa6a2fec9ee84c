"""Swap every plain flop of a block for its scan twin (DFFHQNxN to SDFHxN,
DFFLQNxN to SDFLxN) by OpenDB. SE goes to the scan enable, and SI stays open
until the chains are stitched by location after global placement."""

import re

import odb

TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def swap(db, block, scan_enable):
    enable_net = block.findBTerm(scan_enable).getNet()
    if enable_net is None:
        raise RuntimeError(f"port {scan_enable} drives no net")

    swapped = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        if not name.startswith("DFF"):
            continue
        match = re.match(r"(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$", name)
        twin = db.findMaster(TWINS[match.group(1)] + match.group(2)) if match else None
        if twin is None:
            raise RuntimeError(f"{inst.getName()} ({name}) has no scan twin")

        # the twin has more pins, so the instance is rebuilt under its own name
        inst_name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, inst_name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(enable_net)
        swapped += 1
    return swapped

# ============================================================================
# scan_swap.py    plain flip-flops replaced by SDFH scan flip-flops
# ============================================================================

import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = design.getDb()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("the design has no scan_en port with a net")
enable_net = scan_enable.getNet()

# SI stays open here. The chains are stitched after placement, by location.
swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    twin = database.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
    if twin is None:
        raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable_net)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    swapped += 1

left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
        and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
if left:
    raise SystemExit(f"registers without a scan twin: {' '.join(left[:10])}")

print(f"scan swap: {swapped} flip-flops")
design.writeDb(target)

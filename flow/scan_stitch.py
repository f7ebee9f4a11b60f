# ============================================================================
# scan_stitch.py    scan chains stitched by location after placement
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
dbu = block.getDbUnitsPerMicron()

inputs = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())),
                key=lambda term: int(term.getName()[8:-1]))
outputs = [block.findBTerm(term.getName().replace("scan_in", "scan_out")) for term in inputs]
if not inputs or None in outputs:
    raise SystemExit("scan_in and scan_out ports do not pair up")

registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if any(inst.findITerm("SI").getNet() is not None for inst in registers):
    raise SystemExit("the design is stitched already")

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Each chain takes a vertical stripe of equal flop count and runs through it in
# bands of four rows, turning at every band, so that SI wires stay short.
band = int(4 * 0.270 * dbu)
by_x = sorted(registers, key=lambda inst: (inst.getLocation()[0], inst.getLocation()[1]))
count = len(inputs)
chains = [by_x[len(by_x) * index // count: len(by_x) * (index + 1) // count] for index in range(count)]


def serpentine(inst):
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def output_net(inst):
    pin = inst.findITerm("QN")
    if pin.getNet() is None:
        net = odb.dbNet.create(block, f"scan_{inst.getName()}_q")
        pin.connect(net)
    return pin.getNet()


removed = 0
for scan_in, scan_out, chain in zip(inputs, outputs, chains):
    chain.sort(key=serpentine)
    previous = scan_in.getNet()
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)

    # The RTL ties scan_out low; its tie or buffer is dropped once unloaded.
    old = scan_out.getNet()
    scan_out.connect(previous)
    drivers = [iterm.getInst() for iterm in old.getITerms() if iterm.isOutputSignal()]
    if not old.getITerms() or all(iterm.isOutputSignal() for iterm in old.getITerms()):
        for inst in drivers:
            odb.dbInst.destroy(inst)
            removed += 1
        odb.dbNet.destroy(old)

lengths = sorted(len(chain) for chain in chains)
print(f"scan stitch: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {removed} cells removed")
design.writeDb(target)

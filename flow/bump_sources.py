# ============================================================================
# bump_sources.py    power.sources entries at the top's bump sites
# ============================================================================

import sys

from openroad import Design, Tech

source = sys.argv[1]
PITCH = 50.0

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Bump rows are 50 um apart and centred on the die's height.
height = die.dy() / dbu
rows = int(height // PITCH) + 1
first_row = (height - (rows - 1) * PITCH) / 2
heights = [first_row + index * PITCH for index in range(rows)]

start = 0.0
for net_name in ("VDD", "VSS"):
    straps = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M9":
                straps.add((box.xMin() + box.xMax()) / 2 / dbu)
    straps = sorted(straps)

    # Each rail takes a bump on every strap that lies at least one pitch
    # beyond the last one taken, which keeps every site on a strap. VSS
    # starts half a pitch after VDD, so the two rails' bumps interleave.
    columns = []
    for x in straps:
        if x >= start and (not columns or x - columns[-1] >= PITCH - 0.01):
            columns.append(x)
    start = columns[0] + PITCH / 4
    # A bump lands on 16 um of its strap. The sign-off feeds each point over
    # a square of the strap's width (2 um), so eight points cover it.
    print(f"sources.{net_name} = [")
    for x in columns:
        for y in heights:
            print("    " + " ".join(f'["M9", {x:8.3f}, {y + step:7.3f}],' for step in (-7, -5, -3, -1, 1, 3, 5, 7)))
    print("]")

# ============================================================================
# wire_patches.py    short wire segments for the GDS merge
# ============================================================================

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# KLayout joins a DEF path whose end segment is shorter than its extension,
# and the joined shape can end a few nm short of the database's wire. Every
# wire path with a segment narrower than its layer's width is written out
# as boxes, so that the merge can draw it as the database has it.
def short(box):
    layer = block.getTech().findLayer(box[0])
    return min(box[3] - box[1], box[4] - box[2]) < layer.getWidth()


count = 0
with open(target, "w") as output:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            boxes = []
            while paths.getNextShape(step):
                shape = step.shape
                if not shape.isVia():
                    boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            if not any(short(box) for box in boxes):
                continue
            for layer, *corners in boxes:
                output.write(layer + "".join(f" {value / dbu:.4f}" for value in corners) + "\n")
                count += 1
print(f"wire_patches: {count} boxes of paths with short segments")

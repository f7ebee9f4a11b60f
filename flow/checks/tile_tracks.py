# ============================================================================
# tile_tracks.py    routed tile's M6 signal shapes off the top's tracks
# ============================================================================

import argparse
import bisect
from pathlib import Path

import odb
from openroad import Design, Tech

import grade
from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("path")
grade.add_option(parser)
arguments = parser.parse_args()
table = Table(f"check-tile-tracks {grade.name('siso_tile', arguments.grade)}", ["item", "found", "rule"])
LISTED = 40

if not Path(arguments.path).is_file():
    table.fail(arguments.path, "missing")
    table.finish()

tech = Tech()
design = Design(tech)
design.readDb(arguments.path)
block = design.getBlock()
if block is None:
    table.fail(arguments.path, "holds no block")
    table.finish()
table.row(True, "database", arguments.path, "read")

m6 = block.getTech().findLayer("M6")
grid = block.findTrackGrid(m6) if m6 is not None else None
tracks = list(grid.getGridY()) if grid is not None else []
if not tracks:
    table.fail("M6 track grid", "missing" if m6 is not None else "no M6 layer")
    table.finish()

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
half = m6.getWidth() // 2
spacing = m6.getSpacing()
table.row(True, "M6 track grid", f"{len(tracks)} tracks from y = {tracks[0] / dbu:.3f} um",
          f"width {2 * half / dbu:.3f} um, spacing {spacing / dbu:.3f} um")


def microns(box):
    return f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um"


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Every third track from the grid's first, as flow/tile_tracks.tcl and the
# abstract count them. Over the core the abstract closes every other track,
# which leaves each reserved track open to the spacing on both sides. The
# margin between core and die is open in the abstract, and the routing
# obstruction keeps the reserved tracks there free as well.
straps = [(box.yMin(), box.yMax()) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
          for swire in net.getSWires() for box in swire.getWires() if box.getTechLayer() == m6]

reserved, margin, beside_straps = [], 0, 0
for index in range(0, len(tracks), 3):
    track = tracks[index]
    if track - half < die.yMin() or track + half > die.yMax():
        continue
    reserved.append(track)
    if track - half < core.yMin() or track + half > core.yMax():
        margin += 1
    if any(track - half < high + spacing and track + half > low - spacing for low, high in straps):
        beside_straps += 1

table.row(len(reserved) > 0, "reserved tracks", len(reserved), "at least 1")
table.note("", f"{len(reserved) - margin} over the core, {margin} outside it",
           f"{beside_straps} within spacing of a supply strap")

# ----------------------------------------------------------------------------
# M6 signal shapes
# ----------------------------------------------------------------------------

def via_boxes(via, x, y):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == m6]


# Wires and vias of every net but the supply nets, with the M6 part of
# each via. A signal net's special wires count as well.
shapes = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for box in via_boxes(via, piece.point.getX(), piece.point.getY()):
                        shapes.append((net.getName(), "via", box))
                elif shape.getTechLayer() == m6:
                    shapes.append((net.getName(), "wire", (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia() or box.getBlockVia()
                shapes.extend((net.getName(), "special via", part) for part in via_boxes(via, x, y))
            elif box.getTechLayer() == m6:
                shapes.append((net.getName(), "special wire", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

wires = sum(1 for _, kind, _ in shapes if "wire" in kind)
table.row(len(shapes) > 0, "M6 signal shapes", len(shapes), "at least 1")
table.note("", f"{wires} wires, {len(shapes) - wires} vias", "signal and clock nets")

# ----------------------------------------------------------------------------
# Shapes on reserved tracks
# ----------------------------------------------------------------------------

# A shape offends when it comes closer than the spacing to a reserved
# track's width anywhere across the die, since the top's wire on that
# track crosses the whole tile.
keep_out = half + spacing
offences = []
for name, kind, box in shapes:
    first = bisect.bisect_right(reserved, box[1] - keep_out)
    last = bisect.bisect_left(reserved, box[3] + keep_out)
    offences.extend((name, kind, box, track) for track in reserved[first:last])

table.row(not offences, "reserved track overlaps", len(offences),
          f"no shape closer than {keep_out / dbu:.3f} um to a track centre")
for name, kind, box, track in offences[:LISTED]:
    table.row(False, name, f"{kind} {microns(box)}", f"track y = {track / dbu:.3f} um")
if len(offences) > LISTED:
    table.note("", f"{len(offences) - LISTED} more shapes", "not listed")

table.finish()

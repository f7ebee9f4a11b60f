# ============================================================================
# lef_gds.py    abstract LEF pins against the streamed layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).parent))
from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="magnesite_siso")
parser.add_argument("--lef", default="build/handoff/magnesite_siso/magnesite_siso.lef")
parser.add_argument("--gds", default="build/magnesite_siso/final.gds")
arguments = parser.parse_args()

table = Table("check-lef-gds", ["item", "compared", "mismatches", "notes"])
METAL = {f"M{index}": number for index, number in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWN, LABEL, PIN = 0, 2, 251
SUPPLIES = {"VDD", "VSS"}


def nm(value):
    return round(float(value) * 1000)


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

for path in (arguments.lef, arguments.gds):
    if not Path(path).is_file():
        table.fail("inputs", f"{path} missing")
if table.failures:
    table.finish()

size, pins, pin, layer = None, {}, None, None
inside = False
for line in open(arguments.lef):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        inside = words[1] == arguments.design
    elif not inside:
        continue
    elif words[0] == "SIZE":
        size = (nm(words[1]), nm(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = {"use": "SIGNAL", "rects": []}
    elif words[0] == "USE" and pin:
        pins[pin]["use"] = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "OBS":
        pin = None
    elif words[0] == "LAYER" and pin:
        layer = words[1]
    elif words[0] == "RECT" and pin:
        pins[pin]["rects"].append((layer, tuple(nm(value) for value in words[1:5])))
if not pins or size is None:
    table.fail("LEF", f"no macro {arguments.design} with pins in {arguments.lef}")
    table.finish()

# ----------------------------------------------------------------------------
# GDS pin shapes and labels of the top cell
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.design)
if top is None:
    table.fail("GDS", f"no cell {arguments.design} in {arguments.gds}")
    table.finish()
scale = round(1000 * layout.dbu, 6)

shapes, labels = {}, {}
for name, number in METAL.items():
    for shape in top.shapes(layout.layer(number, PIN)).each():
        if shape.is_box() or shape.is_polygon():
            box = shape.bbox()
            shapes.setdefault(name, set()).add(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
    for shape in top.shapes(layout.layer(number, LABEL)).each():
        if shape.is_text():
            text = shape.text
            labels.setdefault(text.string, []).append((name, round(text.x * scale), round(text.y * scale)))

# The straps are wires of the top cell itself, so M8 is read flat from it alone.
drawn = db.Region(top.shapes(layout.layer(METAL["M8"], DRAWN)))
drawn.merge()

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

lef_names = set(pins)
gds_names = set(labels)
only_lef = sorted(lef_names - gds_names)
only_gds = sorted(gds_names - lef_names)
table.row(not only_lef and not only_gds, "pin names", len(lef_names | gds_names), len(only_lef) + len(only_gds),
          f"{len(only_lef)} in LEF only{' (' + only_lef[0] + ')' if only_lef else ''}, "
          f"{len(only_gds)} labelled in GDS only{' (' + only_gds[0] + ')' if only_gds else ''}")

# ----------------------------------------------------------------------------
# Pin shapes, layers and labels
# ----------------------------------------------------------------------------

# Every LEF rectangle drawn from a DEF pin must be a pin shape of the GDS on
# its layer. The stream labels every signal pin shape but only one M9 shape
# of each rail, so a rail needs one label. The M8 supply rectangles come from
# the straps, which the GDS draws as wires, so they must lie on drawn M8.
matched, labelled, unlabelled = set(), set(), []
unmatched, wrong_layer, strap_rects, strap_missing = [], [], 0, []
for name, pin in sorted(pins.items()):
    for layer, rect in pin["rects"]:
        if name in SUPPLIES and layer == "M8":
            strap_rects += 1
            box = db.Region(db.Box(*[round(value / scale) for value in rect]))
            if not (box - drawn).is_empty():
                strap_missing.append(f"{name} {layer} {rect}")
            continue
        if rect not in shapes.get(layer, set()):
            elsewhere = [other for other, boxes in shapes.items() if rect in boxes]
            (wrong_layer if elsewhere else unmatched).append(f"{name} {layer} {rect}")
            continue
        matched.add((layer, rect))
        x1, y1, x2, y2 = rect
        if any(where == layer and x1 <= x <= x2 and y1 <= y <= y2 for where, x, y in labels.get(name, [])):
            labelled.add(name)
        elif name not in SUPPLIES:
            unlabelled.append(f"{name} {layer} {rect}")

compared = sum(len(pin["rects"]) for pin in pins.values()) - strap_rects
table.row(not unmatched, "pin positions", compared, len(unmatched),
          "LEF rectangles without a GDS pin shape" + (f", first {unmatched[0]}" if unmatched else ""))
table.row(not wrong_layer, "pin layers", compared, len(wrong_layer),
          "GDS pin shape on another layer" + (f", first {wrong_layer[0]}" if wrong_layer else ""))
signal_rects = sum(len(pin["rects"]) for name, pin in pins.items() if name not in SUPPLIES)
table.row(not unlabelled, "signal pin labels", signal_rects, len(unlabelled),
          "no label of the pin's name on its shape" + (f", first {unlabelled[0]}" if unlabelled else ""))
unnamed = sorted(SUPPLIES & set(pins) - labelled)
table.row(not unnamed, "supply pin labels", len(SUPPLIES & set(pins)), len(unnamed),
          "at least one M9 pin shape of each rail labelled, "
          + ", ".join(f"{name} {len(labels.get(name, []))} labels" for name in sorted(SUPPLIES & set(pins))))

extra = sorted((layer, rect) for layer, boxes in shapes.items() for rect in boxes if (layer, rect) not in matched)
table.row(not extra, "GDS pin shapes", sum(len(boxes) for boxes in shapes.values()), len(extra),
          "GDS pin shapes without a LEF rectangle" + (f", first {extra[0]}" if extra else ""))
table.row(strap_rects > 0 and not strap_missing, "M8 supply pins", strap_rects, len(strap_missing),
          "on drawn M8 in the GDS" + (f", first {strap_missing[0]}" if strap_missing else ""))

supply_layers = {name: sorted({layer for layer, _ in pins[name]["rects"]}) for name in SUPPLIES if name in pins}
table.row(all(layers == ["M8", "M9"] for layers in supply_layers.values()) and len(supply_layers) == 2,
          "supply pin layers", len(supply_layers), sum(layers != ["M8", "M9"] for layers in supply_layers.values()),
          ", ".join(f"{name} {'+'.join(layers)}" for name, layers in sorted(supply_layers.items())))

# ----------------------------------------------------------------------------
# Outline and edges
# ----------------------------------------------------------------------------

box = top.bbox()
outline = (round(box.width() * scale), round(box.height() * scale))
table.row(outline == size and box.left == 0 and box.bottom == 0, "outline", 1, int(outline != size),
          f"LEF {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, GDS {outline[0] / 1000:.3f} x {outline[1] / 1000:.3f} um")

edges, inland = {}, []
for name, pin in sorted(pins.items()):
    if pin["use"] != "SIGNAL":
        continue
    for layer, (x1, y1, x2, y2) in pin["rects"]:
        side = "south" if y1 == 0 else "north" if y2 == size[1] else "west" if x1 == 0 else "east" if x2 == size[0] else None
        if side:
            edges[side] = edges.get(side, 0) + 1
        else:
            inland.append(name)
table.row(not inland, "signal pins on edges", sum(edges.values()) + len(inland), len(inland),
          ", ".join(f"{count} {side}" for side, count in sorted(edges.items())) + (f", first inland {inland[0]}" if inland else ""))

table.finish()

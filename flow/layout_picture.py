# ============================================================================
# layout_picture.py    placement picture coloured by unit
# ============================================================================

import struct
import sys
import zlib

from openroad import Design, Tech

path, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# The first part of an instance name that is a unit, in the order of the
# legend; cells of no listed unit are grey.
UNITS = [
    ("u_forward",   (214, 39, 40)),
    ("u_combiner",  (31, 119, 180)),
    ("u_backward",  (44, 160, 44)),
    ("u_acquire",   (255, 127, 14)),
    ("u_acquisition", (255, 127, 14)),
    ("u_history",   (148, 103, 189)),
    ("u_track",     (140, 86, 75)),
    ("u_control",   (227, 119, 194)),
    ("u_packet",    (188, 189, 34)),
    ("u_mask",      (127, 127, 0)),
    ("g_lane",      (23, 190, 207)),
    ("u_arming",    (214, 39, 40)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            if outline and y0 < y < y1 - 1 and x0 < x < x1 - 1:
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        fill(instance.getBBox(), MACRO, outline=True)
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    fill(instance.getBBox(), colour_of(instance.getName()))

fill(die, (0, 0, 0), outline=True)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"layout_picture: {picture} {width} x {height}")

# ============================================================================
# tile_pins.py    siso_tile pin placement by edge and interface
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
technology = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

PIN_LENGTH = int(0.24 * dbu)


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, 0)


def ports(pattern):
    found = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(found, key=lambda term: bit_key(term.getName()))


def tracks(layer_name, vertical):
    grid = block.findTrackGrid(technology.findLayer(layer_name))
    return grid.getGridX() if vertical else grid.getGridY()


def nearest_free(grid, position, taken):
    index = min(range(len(grid)), key=lambda i: abs(grid[i] - position))
    for step in range(len(grid)):
        for candidate in (index + step, index - step):
            if 0 <= candidate < len(grid) and grid[candidate] not in taken:
                taken.add(grid[candidate])
                return grid[candidate]
    raise SystemExit(f"no free track near {position}")


def place(term, layer_name, edge, position):
    layer = technology.findLayer(layer_name)
    half = layer.getWidth() // 2
    pin = odb.dbBPin.create(term)
    if edge == "north":
        box = (position - half, die.yMax() - PIN_LENGTH, position + half, die.yMax())
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + PIN_LENGTH)
    elif edge == "west":
        box = (die.xMin(), position - half, die.xMin() + PIN_LENGTH, position + half)
    else:
        box = (die.xMax() - PIN_LENGTH, position - half, die.xMax(), position + half)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def spread(terms, edge, layer_names, centre, span):
    """Place terms in order along an edge, alternating layers, evenly over span around centre."""
    vertical = edge in ("north", "south")
    taken = {name: set() for name in layer_names}
    pitch = span / max(1, len(terms))
    start = centre - span / 2 + pitch / 2
    for index, term in enumerate(terms):
        layer_name = layer_names[index % len(layer_names)]
        position = nearest_free(tracks(layer_name, vertical), start + index * pitch, taken[layer_name])
        place(term, layer_name, edge, position)


# ----------------------------------------------------------------------------
# North: forward-metric memories
# ----------------------------------------------------------------------------

# Bit i of both read buses sits beside bit i of the common write bus, and the
# address and enables of both banks sit in the middle.
data = []
for bit in range(len(ports(r"fmem_wdata\[\d+\]"))):
    for bus in ("fmem0_rdata", "fmem_wdata", "fmem1_rdata"):
        data += ports(rf"{bus}\[{bit}\]")
control = ports(r"fmem0_(addr\[\d+\]|ce|we)") + ports(r"fmem1_(addr\[\d+\]|ce|we)")
north = data[: len(data) // 2] + control + data[len(data) // 2:]

centre_x = (die.xMin() + die.xMax()) // 2
spread(north, "north", ("M3", "M5"), centre_x, int(80.0 * dbu))

# ----------------------------------------------------------------------------
# South: slot control, streams, outputs, clock, reset and scan
# ----------------------------------------------------------------------------

# The clock sits at the centre so that the tree starts under the registers.
west_of_clock = (ports(r"scan_in\[\d+\]") + ports(r"slot_\w+(\[\d+\])?")
                 + ports(r"(fwd|acq|bwd)_llr\[\d+\]") + ports(r"rst_n|scan_en"))
east_of_clock = ports(r"out_\w+(\[\d+\])?") + ports(r"scan_out\[\d+\]")
south = west_of_clock + ports(r"clk") + east_of_clock

clock_position = len(west_of_clock)
south_pitch = int(0.48 * dbu)
south_span = south_pitch * len(south)
south_centre = centre_x + (len(south) / 2 - clock_position - 0.5) * south_pitch
spread(south, "south", ("M3", "M5"), south_centre, south_span)

# ----------------------------------------------------------------------------
# West and east: configuration chain at matched heights
# ----------------------------------------------------------------------------

chain_in = ports(r"cfg_in_\w+(\[\d+\])?")
chain_out = [block.findBTerm(term.getName().replace("cfg_in_", "cfg_out_", 1)) for term in chain_in]
if None in chain_out or len(chain_out) != len(ports(r"cfg_out_\w+(\[\d+\])?")):
    raise SystemExit("cfg_in_* and cfg_out_* ports do not pair up")

grid = tracks("M4", vertical=False)
centre_y = (die.yMin() + die.yMax()) // 2
chain_pitch = int(0.96 * dbu)
taken = set()
for index, (term_in, term_out) in enumerate(zip(chain_in, chain_out)):
    position = nearest_free(grid, centre_y + (index - len(chain_in) / 2) * chain_pitch, taken)
    place(term_in, "M4", "west", position)
    place(term_out, "M4", "east", position)

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

missing = [term.getName() for term in block.getBTerms()
           if term.getSigType() not in ("POWER", "GROUND") and not term.getBPins()]
if missing:
    raise SystemExit(f"ports without a pin: {' '.join(missing[:20])}")

design.writeDb(target)

# ============================================================================
# top_macros.py    magnesite_siso macro, keep-out and port placement
# ============================================================================

import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
plan = {name: float(value) for name, value in
        (line.split() for line in Path(source).with_name("floorplan_plan.txt").read_text().splitlines())}

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
technology = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def units(microns):
    return int(round(microns * dbu))


def instances_of(master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def place(inst, x, y, orient="R0"):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# ----------------------------------------------------------------------------
# Tiles in configuration-chain order
# ----------------------------------------------------------------------------

# Lane j's tile is the j-th on the configuration chain, which the lane 0
# feeder enters at tile 0 and which runs cfg_out to cfg_in eastwards.
tiles = instances_of("siso_tile")
upstream = {}
for tile in tiles:
    feeding = driver_of(tile.findITerm("cfg_in_valid").getNet())
    is_tile = feeding is not None and feeding.getMaster().getName() == "siso_tile"
    upstream[tile.getName()] = feeding.getName() if is_tile else None

heads = [tile for tile in tiles if upstream[tile.getName()] is None]
lanes = heads if len(heads) == 1 else []
while lanes and len(lanes) < len(tiles):
    following = [tile for tile in tiles if upstream[tile.getName()] == lanes[-1].getName()]
    if len(following) != 1:
        break
    lanes.append(following[0])
if len(tiles) != 8 or len(lanes) != 8:
    raise SystemExit(f"the configuration chain orders {len(lanes)} of {len(tiles)} tiles")

tile_width = lanes[0].getMaster().getWidth()
tile_height = lanes[0].getMaster().getHeight()
pitch = units(plan["tile_pitch"])
row_y = units(plan["tile_row"])
for lane, tile in enumerate(lanes):
    place(tile, units(plan["side_margin"]) + lane * pitch, row_y)

# ----------------------------------------------------------------------------
# Forward-metric memories above their tile
# ----------------------------------------------------------------------------

# Bank 0 is the west memory. It is mirrored so that its pins, on the west edge
# of the master, face the channel between the pair, where the write bus forks.
grid = units(plan["x_grid"])
channel = units(plan["memory_channel"])
memory_y = units(plan["memory_row"])
for tile in lanes:
    centre = tile.getBBox().xMin() + tile_width // 2
    for bank, orient in ((0, "MY"), (1, "R0")):
        ram = driver_of(tile.findITerm(f"fmem{bank}_rdata[0]").getNet())
        if ram is None or ram.getMaster().getName() != "fakeram7_64x256":
            raise SystemExit(f"{tile.getName()} fmem{bank}_rdata[0] is not driven by a forward-metric memory")
        width = ram.getMaster().getWidth()
        x = centre - channel // 2 - width if bank == 0 else centre + channel // 2
        place(ram, x - x % grid, memory_y, orient)

# ----------------------------------------------------------------------------
# Block buffers in the feeder band
# ----------------------------------------------------------------------------

def buffer_feeding(tile, depth=16):
    """The block buffer whose read data reaches the tile's forward stream."""
    seen, frontier = set(), [tile.findITerm("fwd_llr[0]").getNet()]
    for _ in range(depth):
        earlier = []
        for net in frontier:
            inst = driver_of(net)
            if inst is None or inst.getName() in seen:
                continue
            if inst.getMaster().getName() == "fakeregfile_128x64":
                return inst
            seen.add(inst.getName())
            earlier += [iterm.getNet() for iterm in inst.getITerms()
                         if iterm.isInputSignal() and iterm.getNet() is not None
                         and iterm.getMTerm().getName() not in ("CLK", "clk", "rclk", "wclk")]
        frontier = earlier
    raise SystemExit(f"no block buffer found behind {tile.getName()}")


# The buffer pins face west, towards the feeder logic under the tile's ports,
# and sit on M4 tracks.
band = units(plan["feeder_band"])
for tile in lanes:
    buffer = buffer_feeding(tile)
    height = buffer.getMaster().getHeight()
    x = tile.getBBox().xMin() + tile_width // 2 + units(10.0)
    y = core.yMin() + (band - height) // 2
    place(buffer, x - x % grid, y - y % units(0.048))

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Soft blockages keep logic out of the tile channels, the routing band and the
# memory row, so that only repair buffers are placed where the buses run.
tile_top = row_y + tile_height
odb.dbBlockage.create(block, core.xMin(), tile_top, core.xMax(), core.yMax()).setSoft()
for left, right in zip(lanes, lanes[1:]):
    odb.dbBlockage.create(block, left.getBBox().xMax(), row_y, right.getBBox().xMin(), tile_top).setSoft()

# ----------------------------------------------------------------------------
# Ports on the south edge, each lane under its tile
# ----------------------------------------------------------------------------

PIN_LENGTH = units(0.24)


def tracks(layer_name):
    return block.findTrackGrid(technology.findLayer(layer_name)).getGridX()


def bit_key(term):
    match = re.fullmatch(r"(.*)\[(\d+)\]", term.getName())
    return (match[1], int(match[2])) if match else (term.getName(), 0)


def pin_south(terms, centre, pitch_microns=0.48):
    grids = {"M3": tracks("M3"), "M5": tracks("M5")}
    taken = {"M3": set(), "M5": set()}
    pitch = units(pitch_microns)
    start = centre - pitch * (len(terms) - 1) // 2
    for index, term in enumerate(terms):
        layer_name = ("M3", "M5")[index % 2]
        grid = grids[layer_name]
        wanted = start + index * pitch
        position = min((x for x in grid if x not in taken[layer_name]), key=lambda x: abs(x - wanted))
        taken[layer_name].add(position)
        layer = technology.findLayer(layer_name)
        half = layer.getWidth() // 2
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, layer, position - half, die.yMin(), position + half, die.yMin() + PIN_LENGTH)
        pin.setPlacementStatus("FIRM")


def lane_ports(lane):
    found = []
    for term in block.getBTerms():
        name, bit = bit_key(term)
        width = {"det_llr": 6, "ldpc_llr": 6, "ldpc_track": 2, "ldpc_window": 8, "scan_tile_in": 8, "scan_tile_out": 8,
                 "det_valid": 1, "ldpc_valid": 1}.get(name)
        if width and bit // width == lane:
            found.append(term)
    order = ["det_valid", "det_llr", "scan_tile_in", "scan_tile_out", "ldpc_valid", "ldpc_llr", "ldpc_track", "ldpc_window"]
    return sorted(found, key=lambda term: (order.index(bit_key(term)[0]), bit_key(term)[1]))


# Top scan chain k serves lanes 2k and 2k+1: its scan_in pin sits at the
# east end of lane 2k's ports and its scan_out pin at the west end of lane
# 2k+1's, so that the chain starts and ends beside its pins
# (flow/top_scan_restitch.tcl gives each lane to the chain with the nearest
# pin).
def scan_port(name, chain):
    term = block.findBTerm(f"{name}[{chain}]")
    if term is None:
        raise SystemExit(f"no port {name}[{chain}]")
    return term


placed = set()
for lane, tile in enumerate(lanes):
    terms = lane_ports(lane)
    if lane % 2 == 0:
        terms = terms + [scan_port("scan_in", lane // 2)]
    else:
        terms = [scan_port("scan_out", lane // 2)] + terms
    pin_south(terms, tile.getBBox().xMin() + tile_width // 2)
    placed.update(term.getName() for term in terms)

# The clock enters at the middle of the die, between lanes 3 and 4.
common = [term for term in block.getBTerms() if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND")]
common.sort(key=bit_key)
clock = [term for term in common if term.getName() == "clk"]
others = [term for term in common if term.getName() != "clk"]
middle = (lanes[3].getBBox().xMax() + lanes[4].getBBox().xMin()) // 2
pin_south(others[: len(others) // 2] + clock + others[len(others) // 2:], middle)

missing = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND") and not term.getBPins()]
if missing:
    raise SystemExit(f"ports without a pin: {' '.join(missing[:20])}")

design.writeDb(target)

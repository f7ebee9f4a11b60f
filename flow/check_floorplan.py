# ============================================================================
# check_floorplan.py    placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).parent / "checks"))
import grade

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["siso_tile", "magnesite_siso"])
parser.add_argument("path")
grade.add_option(parser)
arguments = parser.parse_args()
level, path = arguments.level, arguments.path

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
technology = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures.append(name)


def microns(value):
    return value / dbu


def edge_of(term):
    """The die edge that every pin shape of a port touches, or None."""
    edges = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            touching = [name for name, hit in (("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                                               ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax()))
                        if hit]
            edges.add(touching[0] if len(touching) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def pin_layers(term):
    return {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}


def pin_centre(term):
    box = term.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def area(rect):
    return microns(rect.dx()) * microns(rect.dy())


def outline(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


signal_ports = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

top_layer = {"siso_tile": "M6", "magnesite_siso": "M7"}[level]
routing_top = technology.findRoutingLayer(block.getMaxRoutingLayer())
check("routing_layers", routing_top is not None and routing_top.getName() == top_layer,
      f"top routing layer {routing_top.getName() if routing_top else 'unset'}, target {top_layer}")

top_level = technology.findLayer(top_layer).getRoutingLevel()
high_pins = [term.getName() for term in signal_ports
             if any(technology.findLayer(name).getRoutingLevel() > top_level for name in pin_layers(term))]
check("pin_layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer} {' '.join(high_pins[:5])}")

# ----------------------------------------------------------------------------
# Placement and utilisation
# ----------------------------------------------------------------------------

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placed", not unplaced, f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

cell_area = sum(area(outline(inst)) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(outline(inst)) for inst in block.getInsts() if inst.getMaster().isBlock())
utilisation = 100 * (cell_area + macro_area) / area(core)

floating = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
            for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")
            and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
check("supply_pins", not floating, f"{len(floating)} supply pins off their net {' '.join(floating[:3])}")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in registers if not inst.getMaster().getName().startswith("SDFH")]
check("scan_flops", not plain, f"{len(registers) - len(plain)} scan flops, {len(plain)} plain {' '.join(plain[:5])}")

# Repair buffers the enable, so its tree is followed through buffers.
enable_nets, waiting = set(), [block.findBTerm("scan_en").getNet()]
while waiting:
    net = waiting.pop()
    enable_nets.add(net.getName())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0].getNet()
            if output is not None and output.getName() not in enable_nets:
                waiting.append(output)
loose = [inst.getName() for inst in registers
         if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getName() not in enable_nets]
check("scan_enable", not loose, f"{len(loose)} SE pins off scan_en {' '.join(loose[:5])}")

# A chain starts at a scan input port and runs SI to QN through the flops.
chains = {"siso_tile": 8, "magnesite_siso": 4}[level]
stitched = [inst for inst in registers if inst.findITerm("SI").getNet() is not None]
if not stitched:
    print(f"NOTE  {'scan_chains':<24} not stitched yet, {chains} chains due after placement")
else:
    starts = [term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())]
    lengths = []
    for term in starts:
        length, net = 0, term.getNet()
        while net is not None:
            following = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(following) != 1:
                break
            length += 1
            net = following[0].getInst().findITerm("QN").getNet()
        lengths.append(length)
    balanced = lengths and min(lengths) > 0 and max(lengths) <= 1.1 * min(lengths)
    check("scan_chains", len(starts) == chains and sum(lengths) == len(registers) and balanced,
          f"{len(starts)} chains of {sorted(lengths)} flops, {len(registers)} flops, target {chains} within 10%")

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Both grades keep release 1.1's die at both levels, so that every tile
# drops into the same top floorplan and bump plan.
DIES = {"siso_tile": (119.826, 80.730), "magnesite_siso": (998.352, 194.400)}
width, height = DIES[level]
die_width, die_height = microns(die.dx()), microns(die.dy())
check("die", abs(die_width - width) < 0.0005 and abs(die_height - height) < 0.0005,
      f"die {die_width:.3f} x {die_height:.3f} um, target {width:.3f} x {height:.3f} as in release 1.1")

# ============================================================================
# siso_tile
# ============================================================================

if level == "siso_tile":
    width, height = microns(core.dx()), microns(core.dy())
    check("outline", abs(width / height - 1.5) <= 0.015,
          f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, target 3:2 with the wide side north")
    check("utilisation", abs(utilisation - 52) <= 2, f"{utilisation:.1f}% of the core, target 52 +- 2")

    sides = {
        "north": r"fmem_wdata\[\d+\]|fmem[01]_(rdata\[\d+\]|addr\[\d+\]|ce|we)",
        "south": r"clk|rst_n|scan_(en|in\[\d+\]|out\[\d+\])|slot_\w+(\[\d+\])?|(fwd|acq|bwd)_llr\[\d+\]|out_\w+(\[\d+\])?",
        "west": r"cfg_in_\w+(\[\d+\])?",
        "east": r"cfg_out_\w+(\[\d+\])?",
    }
    wrong = []
    for term in signal_ports:
        wanted = [side for side, pattern in sides.items() if re.fullmatch(pattern, term.getName())]
        if len(wanted) != 1 or edge_of(term) != wanted[0]:
            wrong.append(f"{term.getName()}:{edge_of(term)}")
    check("pin_sides", not wrong, f"{len(signal_ports) - len(wrong)} ports on their edges {' '.join(wrong[:5])}")

    north = [term for term in signal_ports if re.fullmatch(sides["north"], term.getName())]
    centre = (die.xMin() + die.xMax()) / 2
    outside = [term.getName() for term in north
               if abs(pin_centre(term)[0] - centre) > 40 * dbu or not pin_layers(term) <= {"M3", "M5"}]
    check("north_pins", len(north) == 784 and not outside,
          f"{len(north)} memory pins, {len(outside)} outside the middle 80 um or off M3/M5 {' '.join(outside[:5])}")

    unmatched = []
    for term in signal_ports:
        if term.getName().startswith("cfg_in_"):
            partner = block.findBTerm(term.getName().replace("cfg_in_", "cfg_out_", 1))
            if partner is None or pin_centre(partner)[1] != pin_centre(term)[1]:
                unmatched.append(term.getName())
    check("chain_offsets", not unmatched, f"{len(unmatched)} cfg_in pins without a cfg_out at the same height")

    straps = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and max(box.getDX(), box.getDY()) > 2 * dbu}
    check("grid_layers", straps == {"M1", "M2", "M5", "M6"}, f"supply rails and straps on {' '.join(sorted(straps))}")

# ============================================================================
# magnesite_siso
# ============================================================================

else:
    check("utilisation", utilisation < 100, f"{utilisation:.1f}% of the core, cells and macros")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "siso_tile"), key=lambda inst: inst.getBBox().xMin())
    rams = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    check("macro_count", (len(tiles), len(rams), len(buffers)) == (8, 16, 8),
          f"{len(tiles)} tiles, {len(rams)} forward-metric memories, {len(buffers)} block buffers")

    flipped = [inst.getName() for inst in tiles + buffers if inst.getOrient() != "R0"]
    check("tile_orientation", not flipped, f"{len(flipped)} tiles or buffers not R0 {' '.join(flipped[:5])}")

    channels = [microns(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(tiles, tiles[1:])]
    check("tile_channels", channels and max(channels) <= 10 and min(channels) >= 0,
          f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, target at most 10")

    # The west memory of each pair is mirrored so that both pin edges face the channel between them.
    facing = []
    for tile in tiles:
        box = tile.getBBox()
        above = sorted((ram for ram in rams if box.xMin() - 10 * dbu <= (ram.getBBox().xMin() + ram.getBBox().xMax()) // 2
                        <= box.xMax() + 10 * dbu and ram.getBBox().yMin() >= box.yMax()), key=lambda ram: ram.getBBox().xMin())
        if [ram.getOrient() for ram in above] != ["MY", "R0"]:
            facing.append(f"{tile.getName()}:{','.join(ram.getOrient() for ram in above)}")
    check("memory_orientation", not facing, f"{len(tiles) - len(facing)} tiles with an MY and R0 pair above {' '.join(facing[:3])}")

    def overlap(one, two):
        a, b = one.getBBox(), two.getBBox()
        return min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())

    overlaps = [(one.getName(), two.getName()) for index, one in enumerate(macros) for two in macros[index + 1:]
                if overlap(one, two)]
    check("macro_overlap", not overlaps, f"{len(overlaps)} overlapping macro pairs")

    outside = [inst.getName() for inst in macros
               if inst.getBBox().xMin() < core.xMin() or inst.getBBox().yMin() < core.yMin()
               or inst.getBBox().xMax() > core.xMax() or inst.getBBox().yMax() > core.yMax()]
    check("macro_inside", not outside, f"{len(outside)} macros outside the core")

    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]

    def kept_out(x, y):
        return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in soft)

    # The memory channel and the routing band above each tile, and each channel
    # between tiles, take repair buffers only.
    open_places = []
    for tile in tiles:
        box = tile.getBBox()
        centre = (box.xMin() + box.xMax()) // 2
        pair = [ram.getBBox() for ram in rams if abs((ram.getBBox().xMin() + ram.getBBox().xMax()) // 2 - centre) < 60 * dbu]
        row_middle = (min(ram.yMin() for ram in pair) + max(ram.yMax() for ram in pair)) // 2 if pair else box.yMax()
        for name, y in (("band", box.yMax() + 2 * dbu), ("memory channel", row_middle)):
            if not kept_out(centre, y):
                open_places.append(f"{tile.getName()} {name}")
    for left, right in zip(tiles, tiles[1:]):
        middle = (left.getBBox().yMin() + left.getBBox().yMax()) // 2
        if not kept_out((left.getBBox().xMax() + right.getBBox().xMin()) // 2, middle):
            open_places.append(f"channel east of {left.getName()}")
    check("keep_outs", not open_places, f"{len(open_places)} channels or bands without a soft blockage {' '.join(open_places[:3])}")

print(f"{level}: {'floorplan check failed: ' + ' '.join(failures) if failures else 'floorplan check passed'}")
sys.exit(1 if failures else 0)

# ============================================================================
# bad_databases.py    databases broken on purpose for the project checks
# ============================================================================

import sys

import odb
from openroad import Design, Tech

kind, source, target = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = design.getDb()

# ----------------------------------------------------------------------------
# Scan enable tied low on the first flop of chain 3
# ----------------------------------------------------------------------------

if kind == "scan_enable":
    first = [iterm.getInst() for iterm in block.findBTerm("scan_in[3]").getNet().getITerms()
             if iterm.getMTerm().getName() == "SI"]
    if len(first) != 1:
        raise SystemExit("scan_in[3] does not drive exactly one SI pin")
    tie = odb.dbInst.create(block, database.findMaster("TIELOx1_ASAP7_75t_L"), "fault_tie_low")
    low = odb.dbNet.create(block, "fault_low")
    tie.findITerm("L").connect(low)
    first[0].findITerm("SE").disconnect()
    first[0].findITerm("SE").connect(low)
    print(f"bad database: SE of {first[0].getName()} tied low")

# ----------------------------------------------------------------------------
# A third of the logic cells swapped to SLVT
# ----------------------------------------------------------------------------

elif kind == "slvt":
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        twin = database.findMaster(name[:-2] + "_SL") if name.endswith("_ASAP7_75t_L") else None
        if index % 3 == 0 and twin is not None and inst.getMaster().getType() == "CORE":
            inst.swapMaster(twin)
            swapped += 1
    print(f"bad database: {swapped} cells swapped to SLVT")

# ----------------------------------------------------------------------------
# Forty registers clocked straight from the clk port
# ----------------------------------------------------------------------------

elif kind == "clock":
    root = block.findBTerm("clk").getNet()
    moved = 0
    for inst in block.getInsts():
        if moved < 40 and inst.getMaster().getName().startswith("SDFH"):
            inst.findITerm("CLK").disconnect()
            inst.findITerm("CLK").connect(root)
            moved += 1
    print(f"bad database: {moved} registers on the clk port net")

# ----------------------------------------------------------------------------
# Die one micron wider
# ----------------------------------------------------------------------------

elif kind == "die":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron(), die.yMax()))
    print(f"bad database: die {die.dx() / block.getDbUnitsPerMicron() + 1:.3f} um wide")

# ----------------------------------------------------------------------------
# A signal wire on a reserved M6 track
# ----------------------------------------------------------------------------

# The first net with an M6 segment gets 2 um more of M6 on the nearest
# reserved track over the core, appended to its own wire.
elif kind == "m6_track":
    m6 = block.getTech().findLayer("M6")
    core = block.getCoreArea()
    half = m6.getWidth() // 2
    tracks = [track for track in block.findTrackGrid(m6).getGridY()[::3]
              if track - half >= core.yMin() and track + half <= core.yMax()]
    found = None
    for net in block.getNets():
        if found is not None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while found is None and paths.getNextPath(path):
            while found is None and paths.getNextShape(piece):
                if not piece.shape.isVia() and piece.shape.getTechLayer() == m6:
                    found = (net, piece.shape.xMin(), (piece.shape.yMin() + piece.shape.yMax()) // 2)
    if found is None or not tracks:
        raise SystemExit("no signal net with an M6 segment, or no reserved track")
    net, x, y = found
    track = min(tracks, key=lambda track: abs(track - y))
    x = min(x, core.xMax() - 2 * block.getDbUnitsPerMicron())
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x, track)
    encoder.addPoint(x + 2 * block.getDbUnitsPerMicron(), track)
    encoder.end()
    print(f"bad database: {net.getName()} has an M6 wire on the reserved track at y = "
          f"{track / block.getDbUnitsPerMicron():.3f} um")

else:
    raise SystemExit(f"unknown fault {kind}")

design.writeDb(target)

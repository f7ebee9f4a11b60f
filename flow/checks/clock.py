# ============================================================================
# clock.py    clock insertion, skew and memory lead after the tree
# ============================================================================

import argparse
import os
import re
import subprocess
from pathlib import Path

import grade
from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["siso_tile", "magnesite_siso"])
grade.add_option(parser)
parser.add_argument("--tile-db", required=True)
parser.add_argument("--top-db")
parser.add_argument("--tile-spef", default="", help="SPEF of the tile, CORNER standing for the corner")
parser.add_argument("--top-spef", default="", help="SPEF of the top, CORNER standing for the corner")
arguments = parser.parse_args()

work = Path(os.environ.get("CHECK_WORK", grade.checks(arguments.grade) / "clock"))
tile_liberty = str(grade.build("siso_tile", arguments.grade) / "siso_tile_CORNER.lib")
work.mkdir(parents=True, exist_ok=True)
table = Table(f"check-clock {arguments.level}", ["item", "corner", "measured", "limit", "target"])
script = Path(__file__).with_name("clock.tcl")
if arguments.level == "magnesite_siso" and not arguments.top_db:
    table.fail("magnesite_siso", "no top database given")
    table.finish()

# ----------------------------------------------------------------------------
# Limits and targets (ps)
# ----------------------------------------------------------------------------

TILE_INSERTION = 330
TILE_SKEW      = 80
TOP_INSERTION  = 595
TOP_SKEW       = 100
MEMORY_LEAD    = 45
ROOT_LOADS     = 16


def session(level, corner, database, spef):
    """Arrivals of one level at one corner, in a session of its own."""
    result = work / f"{level}_{corner}.txt"
    result.unlink(missing_ok=True)
    for name in [database] + ([tile_liberty.replace("CORNER", corner)] if level == "magnesite_siso" else []):
        if not Path(name).is_file():
            table.fail(f"{level} {corner}", f"{name} is missing")
            return None

    spef = spef.replace("CORNER", corner)
    if spef and not Path(spef).is_file():
        table.fail(f"{level} {corner}", f"{spef} is missing")
        return None
    environment = grade.session_environment(arguments.grade, LEVEL=level, CORNER=corner, DATABASE=database,
                                            RESULT=str(result), SPEF=spef, TILE_LIBERTY=tile_liberty.replace("CORNER", corner))
    environment.setdefault("THREADS", "8")
    with open(work / f"{level}_{corner}.log", "w") as log:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", environment["THREADS"], "-exit", str(script)],
                              env=environment, stdout=log, stderr=subprocess.STDOUT)
    lines = result.read_text().splitlines() if result.is_file() else []
    if done.returncode != 0 or not lines or lines[-1] != "end":
        table.fail(f"{level} {corner}", f"the session stopped, see {work / (level + '_' + corner + '.log')}")
        return None

    facts = {"period": None, "unannotated": 0, "registers": [], "memory_drivers": [], "tiles": {}, "memory_clocks": {}, "memory_launches": {}}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "parasitics":
                facts["parasitics"] = words[1]
            elif words[0] == "period":
                facts["period"] = float(words[1])
            elif words[0] == "unannotated":
                facts["unannotated"] = int(words[1])
            elif words[0] == "root_loads":
                facts["root_loads"] = int(words[1])
            elif words[0] == "register":
                facts["registers"].append(float(words[2]))
            elif words[0] == "memory_driver":
                facts["memory_drivers"].append(float(words[2]))
            elif words[0] == "tile":
                facts["tiles"][words[1]] = float(words[2])
            elif words[0] == "memory_clock":
                facts["memory_clocks"].setdefault(words[1], []).append(float(words[3]))
            elif words[0] == "memory_launch":
                facts["memory_launches"].setdefault(words[1], []).append((words[3], float(words[4])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            table.fail(f"{level} {corner}", f"unread line in {result}: {line[:60]}")
            return None
    if not facts["registers"]:
        table.fail(f"{level} {corner}", "no register clock pin was found")
        return None

    # The period that clk took must be the one of the level's limits, so that
    # a session given the other grade's constraints fails here.
    passed, measured, limit = grade.judge_period(level, arguments.grade, facts["period"])
    table.row(passed, f"{level} period", corner, measured, limit, "func clock of the limits")
    return facts


def parasitics(facts):
    """A SPEF of another layout leaves loaded nets unannotated, and so fails."""
    if facts["parasitics"] == "estimated":
        return "parasitics estimated"
    return f"SPEF, {facts['unannotated']} loaded nets unannotated"


def spread(values):
    return max(values), max(values) - min(values), sum(values) / len(values)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

for corner in ("SS", "FF"):
    tile = session("siso_tile", corner, arguments.tile_db, arguments.tile_spef)
    if tile is None:
        continue
    insertion, skew, mean = spread(tile["registers"])
    table.row(tile["root_loads"] <= ROOT_LOADS and tile["unannotated"] == 0, "siso_tile tree", corner,
              f"{tile['root_loads']} loads on clk", f"{ROOT_LOADS} at most", parasitics(tile))
    table.row(insertion <= TILE_INSERTION, "siso_tile insertion", corner, f"{insertion:.1f} ps, mean {mean:.1f}",
              f"{TILE_INSERTION} ps", "290 +- 15 ps at SS")
    table.row(skew <= TILE_SKEW, "siso_tile skew", corner, f"{skew:.1f} ps", f"{TILE_SKEW} ps", "50 ps")
    if arguments.level == "siso_tile":
        continue

    # ------------------------------------------------------------------------
    # Top, with each tile's registers at its pin arrival plus its own insertion
    # ------------------------------------------------------------------------

    top = session("magnesite_siso", corner, arguments.top_db, arguments.top_spef)
    if top is None:
        continue
    if len(top["tiles"]) != 8 or len(top["memory_clocks"]) != 24:
        table.fail(f"magnesite_siso {corner}", f"{len(top['tiles'])} tiles and {len(top['memory_clocks'])} memories found, 8 and 24 due")
        continue
    everything = top["registers"] + [pin + own for pin in top["tiles"].values() for own in (min(tile["registers"]), insertion)]
    top_insertion, top_skew, _ = spread(everything)
    count = len(tile["registers"])
    top_mean = (sum(top["registers"]) + sum(count * (pin + mean) for pin in top["tiles"].values())) / (len(top["registers"]) + 8 * count)
    table.row(top["root_loads"] <= ROOT_LOADS and top["unannotated"] == 0, "magnesite_siso tree", corner,
              f"{top['root_loads']} loads on clk", f"{ROOT_LOADS} at most", parasitics(top))
    table.row(top_insertion <= TOP_INSERTION, "block insertion", corner, f"{top_insertion:.1f} ps, mean {top_mean:.1f}",
              f"{TOP_INSERTION} ps",
              "560 ps at SS")
    table.row(top_skew <= TOP_SKEW, "block skew", corner, f"{top_skew:.1f} ps", f"{TOP_SKEW} ps", "80 ps")
    tile_pins = list(top["tiles"].values())
    table.row(True, "tile clk pins", corner, f"{min(tile_pins):.1f} to {max(tile_pins):.1f} ps", "", "about 240 ps")

    # A memory launched from a tile sees the tile's memory-port registers.
    leads = {}
    for memory, clocks in top["memory_clocks"].items():
        launches = []
        for master, arrival in top["memory_launches"].get(memory, []):
            if master == "siso_tile":
                launches.append(arrival + min(tile["memory_drivers"]))
            else:
                launches.append(arrival)
        if launches:
            leads[memory] = min(launches) - max(clocks)
    if len(leads) != len(top["memory_clocks"]):
        missing = sorted(set(top["memory_clocks"]) - set(leads))
        table.fail(f"memory lead {corner}", f"no launching register found for {' '.join(missing[:3])}")
        continue
    worst = min(leads, key=leads.get)
    place = re.sub(r"\.u_ram$", "", worst)
    short = sum(lead < MEMORY_LEAD for lead in leads.values())
    table.row(short == 0, "memory lead", corner, f"{leads[worst]:.1f} ps at {place}",
              f"{MEMORY_LEAD} ps, {short} of {len(leads)} short", "about 80 ps at SS")

table.finish()

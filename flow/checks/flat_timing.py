# ============================================================================
# flat_timing.py    flat block timing against the tile model
# ============================================================================

import argparse
import os
import re
import subprocess
from pathlib import Path

from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", default="build/signoff/siso_tile/layout/final.v")
parser.add_argument("--top-netlist", default="build/signoff/magnesite_siso/layout/final.v")
parser.add_argument("--tile-spef", default="build/signoff/siso_tile/parasitics/CORNER.spef")
parser.add_argument("--top-spef", default="build/signoff/magnesite_siso/parasitics/CORNER.spef")
parser.add_argument("--tile-liberty", default="build/siso_tile/siso_tile_CORNER.lib")
parser.add_argument("--corners", default="SS:setup,FF:hold")
parser.add_argument("--work", default=os.environ.get("CHECK_WORK", "build/checks/flat"))
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
table = Table("check-flat-timing", ["item", "corner", "ports", "worst difference", "result"])
script = Path(__file__).with_name("flat_timing.tcl")
LIMIT = 10.0


def start(view, corner, analysis):
    files = {"TOP_NETLIST": arguments.top_netlist, "TILE_NETLIST": arguments.tile_netlist,
             "TOP_SPEF": arguments.top_spef, "TILE_SPEF": arguments.tile_spef, "TILE_LIBERTY": arguments.tile_liberty}
    # "none" leaves a level without parasitics, which only a trial should do.
    files = {key: "" if value == "none" else value.replace("CORNER", corner) for key, value in files.items()}
    needed = ["TOP_NETLIST", "TOP_SPEF"] + (["TILE_NETLIST", "TILE_SPEF"] if view == "flat" else ["TILE_LIBERTY"])
    needed = [key for key in needed if files[key]]
    missing = [files[key] for key in needed if not Path(files[key]).is_file()]
    if missing:
        table.row(False, f"{view} view", corner, "", "", f"{' '.join(missing)} missing")
        return None
    result = work / f"{view}_{corner}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW=view, CORNER=corner, ANALYSIS=analysis, RESULT=str(result), **files)
    log = open(work / f"{view}_{corner}.log", "w")
    threads = os.environ.get("THREADS", "8")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", str(script)],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
    return process, result


def read(view, corner, started):
    """Slack by (tile, port), or None where the session failed."""
    if started is None:
        return None
    process, result = started
    process.wait()
    lines = result.read_text().splitlines() if result.is_file() else []
    if process.returncode != 0 or not lines or lines[-1] != "end":
        table.row(False, f"{view} view", corner, "", "", f"the session stopped, see {work / (view + '_' + corner + '.log')}")
        return None
    slacks, tiles, unannotated, worst_read = {}, 0, None, False
    for line in lines[:-1]:
        if view == "flat" and (match := re.fullmatch(r"worst (none|-?\d+\.\d+)(?: (\S+))?", line)):
            worst_read = True
            worst = None if match[1] == "none" else float(match[1])
            table.row(worst is not None and worst >= 0, f"{analysis} flat worst", corner, "",
                      "no path" if worst is None else f"{worst:.1f} ps at {match[2]}", "the block's worst path, flat")
        elif match := re.fullmatch(r"tiles (\d+)", line):
            tiles = int(match[1])
        elif match := re.fullmatch(r"unannotated (\d+|all)", line):
            unannotated = match[1]
        elif match := re.fullmatch(r"port (\S+) (\S+) (input|output) (\d+) (\S+)", line):
            slacks[(match[1], match[2])] = None if match[5] == "none" else float(match[5])
        else:
            table.row(False, f"{view} view", corner, "", "", f"unread line in {result}: {line[:50]}")
            return None
    if view == "flat" and not worst_read:
        table.row(False, f"{analysis} flat worst", corner, "", "", f"no worst path in {result}")
    table.row(tiles == 8 and unannotated == "0", f"{view} view", corner, len(slacks), "",
              f"{tiles} tiles, {unannotated} loaded nets without parasitics")
    return slacks


# ----------------------------------------------------------------------------
# Sessions, one corner each, both views of a corner at once
# ----------------------------------------------------------------------------

for entry in arguments.corners.split(","):
    corner, analysis = entry.split(":")
    started = {view: start(view, corner, analysis) for view in ("flat", "model")}
    flat, model = (read(view, corner, started[view]) for view in ("flat", "model"))
    if flat is None or model is None:
        continue

    # ------------------------------------------------------------------------
    # Port by port
    # ------------------------------------------------------------------------

    if set(flat) != set(model):
        table.row(False, f"{analysis} ports", corner, "", "", "the views list other tile ports")
        continue
    compared = {key: abs(flat[key] - model[key]) for key in flat if flat[key] is not None and model[key] is not None}
    lonely = sorted(key for key in flat if (flat[key] is None) != (model[key] is None))
    over = sorted(key for key, difference in compared.items() if difference > LIMIT)
    if compared:
        worst = max(compared, key=compared.get)
        words = f"{compared[worst]:.1f} ps at {worst[0]}/{worst[1]} ({flat[worst]:.1f} flat, {model[worst]:.1f} model)"
    else:
        words = "no port has paths"
    table.row(bool(compared) and not over, f"{analysis} slack", corner, len(compared), words,
              f"{len(over)} over {LIMIT:.0f} ps")
    table.row(not lonely, f"{analysis} paths", corner, len(lonely), "",
              "ports timed in one view only" + (f": {lonely[0][0]}/{lonely[0][1]}" if lonely else ""))

table.finish()

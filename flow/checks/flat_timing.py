# ============================================================================
# flat_timing.py    flat block timing against the tile model
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import grade
from table import Table

# The defaults follow the grade: its sign-off runs, its tile views and a
# work folder of its own.
parser = argparse.ArgumentParser()
grade.add_option(parser)
parser.add_argument("--tile-netlist")
parser.add_argument("--top-netlist")
parser.add_argument("--tile-spef")
parser.add_argument("--top-spef")
parser.add_argument("--tile-liberty")
parser.add_argument("--corners", default="SS:setup,SS:hold,TT:setup,TT:hold,FF:setup,FF:hold")
parser.add_argument("--work")
parser.add_argument("--report-through", default="",
                    help="a tile pin (g_lane[1].u_tile/cfg_in_valid): its worst path is written in full beside each result")
arguments = parser.parse_args()

tile_run = grade.signoff_run("siso_tile", arguments.grade)
top_run = grade.signoff_run("magnesite_siso", arguments.grade)
defaults = {
    "tile_netlist": tile_run / "layout/final.v",
    "top_netlist":  top_run / "layout/final.v",
    "tile_spef":    tile_run / "parasitics/CORNER.spef",
    "top_spef":     top_run / "parasitics/CORNER.spef",
    "tile_liberty": Path(os.environ.get("TILE_VIEW_FOLDER", grade.build("siso_tile", arguments.grade))) / "siso_tile_CORNER.lib",
    "work":         os.environ.get("CHECK_WORK", grade.checks(arguments.grade) / "flat"),
}
for key, value in defaults.items():
    if getattr(arguments, key) is None:
        setattr(arguments, key, str(value))

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
table = Table("check-flat-timing", ["item", "corner", "count", "worst", "result"])

# (b) Each tile view is built for one side: the slow view for setup (latest
# clock-to-output), the typical and fast views for hold (earliest). There
# it must agree with flat timing within 10 ps at every port path.
# (c) On the other three sides the top's sign-off reads the view built for
# the opposite side, since it takes one view of a hardened block per corner
# and one arc cannot hold both the earliest and the latest clock-to-output.
# That is a limit of the sign-off command (the README's tool limits): the
# differences there are shown as NOTE rows, and the flat slack of (a) on
# those sides stands in for the model's.
BUILT_SIDES = {("SS", "setup"), ("TT", "hold"), ("FF", "hold")}
script = Path(__file__).with_name("flat_timing.tcl")
LIMIT = 10.0


def corner_files(corner):
    files = {"TOP_NETLIST": arguments.top_netlist, "TILE_NETLIST": arguments.tile_netlist,
             "TOP_SPEF": arguments.top_spef, "TILE_SPEF": arguments.tile_spef, "TILE_LIBERTY": arguments.tile_liberty}
    # "none" leaves a level without parasitics, which only a trial should do.
    return {key: "" if value == "none" else value.replace("CORNER", corner) for key, value in files.items()}


stitched = {}


def stitch(corner):
    """The stitched SPEF of a corner, shared by corners whose SPEFs are alike."""
    files = corner_files(corner)
    if not files["TOP_SPEF"] or not files["TILE_SPEF"]:
        return files["TOP_SPEF"]
    inputs = [files[key] for key in ("TOP_SPEF", "TILE_SPEF", "TOP_NETLIST", "TILE_NETLIST")]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        table.row(False, "stitched SPEF", corner, "", "", f"{' '.join(missing)} missing")
        return None
    key = tuple(hashlib.sha1(Path(path).read_bytes()).hexdigest() for path in inputs)
    if key not in stitched:
        output = work / f"flat_{corner}.spef"
        with open(work / f"flat_{corner}_spef.log", "w") as log:
            process = subprocess.run([sys.executable, str(Path(__file__).with_name("flat_spef.py")),
                                      "--top-spef", inputs[0], "--tile-spef", inputs[1],
                                      "--top-netlist", inputs[2], "--tile-netlist", inputs[3],
                                      "--output", str(output)], stdout=log, stderr=subprocess.STDOUT)
        words = (work / f"flat_{corner}_spef.log").read_text().strip().splitlines()
        table.row(process.returncode == 0, "stitched SPEF", corner, "", "",
                  words[-1].removeprefix("flat_spef: ") if words else "no output")
        stitched[key] = str(output) if process.returncode == 0 else None
    return stitched[key]


def start(view, corner, analysis, flat_spef):
    files = corner_files(corner)
    needed = ["TOP_NETLIST", "TOP_SPEF"] + (["TILE_NETLIST", "TILE_SPEF"] if view == "flat" else ["TILE_LIBERTY"])
    needed = [key for key in needed if files[key]]
    missing = [files[key] for key in needed if not Path(files[key]).is_file()]
    if missing:
        table.row(False, f"{view} view", corner, "", "", f"{' '.join(missing)} missing")
        return None
    if view == "flat" and flat_spef is None:
        table.row(False, f"{view} view", corner, "", "", "no stitched SPEF")
        return None
    result = work / f"{view}_{corner}_{analysis}.txt"
    result.unlink(missing_ok=True)
    reference = work / f"reference_{corner}_{analysis}.txt"
    if view == "model":
        reference.unlink(missing_ok=True)
    environment = grade.session_environment(arguments.grade, VIEW=view, CORNER=corner, ANALYSIS=analysis,
                                            RESULT=str(result), REPORT_THROUGH=arguments.report_through,
                                            FLAT_SPEF=flat_spef or "", REFERENCE=str(reference), **files)
    log = open(work / f"{view}_{corner}_{analysis}.log", "w")
    threads = os.environ.get("THREADS", "8")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", str(script)],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
    return process, result


def read(view, corner, analysis, started):
    """Slack by (tile, port), or None where the session failed."""
    if started is not None:
        started[0].wait()
    # A flat session waits for the model session's clock reference.
    reference = work / f"reference_{corner}_{analysis}.txt"
    if view == "model" and not reference.is_file():
        reference.write_text("none\n")
    if started is None:
        return None
    process, result = started
    lines = result.read_text().splitlines() if result.is_file() else []
    if process.returncode != 0 or not lines or lines[-1] != "end":
        table.row(False, f"{view} view", corner, "", "", f"the session stopped, see {work / f'{view}_{corner}_{analysis}.log'}")
        return None
    slacks, tiles, unannotated, worst_read, reference, period = {}, 0, None, False, None, None
    worst, worst_words, near = None, "", None
    for line in lines[:-1]:
        if view == "flat" and (match := re.fullmatch(r"worst (none|-?\d+\.\d+)(?: (\S+))?", line)):
            worst_read = True
            worst = None if match[1] == "none" else float(match[1])
            worst_words = "no path" if worst is None else f"{worst:.1f} ps at {match[2]}"
        elif view == "flat" and (match := re.fullmatch(r"near (\d+)", line)):
            near = int(match[1])
        elif match := re.fullmatch(r"tiles (\d+)", line):
            tiles = int(match[1])
        elif match := re.fullmatch(r"unannotated (\d+|all)", line):
            unannotated = match[1]
        elif match := re.fullmatch(r"reference (\S+)", line):
            reference = match[1]
        elif match := re.fullmatch(r"period (\d+(?:\.\d+)?)", line):
            period = float(match[1])
        elif match := re.fullmatch(r"port (\S+) (\S+) (input|output) (\d+) (\S+)", line):
            slacks[(match[1], match[2])] = None if match[5] == "none" else float(match[5])
        else:
            table.row(False, f"{view} view", corner, "", "", f"unread line in {result}: {line[:50]}")
            return None
    # (a) The whole block, flat: no negative slack anywhere.
    if view == "flat" and (not worst_read or near is None):
        table.row(False, f"{analysis} flat worst", corner, "", "", f"no worst path or near count in {result}")
    elif view == "flat":
        table.row(worst is not None and worst >= 0, f"{analysis} flat worst", corner, near, worst_words,
                  f"the block's worst path, flat; {near} endpoints under 10 ps")
    table.row(tiles == 8 and unannotated == "0", f"{view} view", corner, len(slacks), "",
              f"{tiles} tiles, {unannotated} loaded nets without parasitics")
    return slacks, reference, period


# ----------------------------------------------------------------------------
# Comparison of one corner and analysis
# ----------------------------------------------------------------------------

def compare(corner, analysis, started):
    model, flat = (read(view, corner, analysis, started[view]) for view in ("model", "flat"))
    if flat is None or model is None:
        return
    (flat, flat_reference, flat_period), (model, model_reference, model_period) = flat, model
    table.row(flat_reference is not None and flat_reference == model_reference, f"{analysis} reference", corner,
              "", "", f"port budgets from {flat_reference} flat, {model_reference} with the model")

    # Both sessions must have timed at the period of the grade's limits.
    judged = [grade.judge_period("magnesite_siso", arguments.grade, period) for period in (flat_period, model_period)]
    table.row(all(passed for passed, _, _ in judged), f"{analysis} period", corner, "",
              f"{judged[0][1]} flat, {judged[1][1]} with the model", f"limit {judged[0][2]}")

    # ------------------------------------------------------------------------
    # Port by port
    # ------------------------------------------------------------------------

    # A port listed or timed in one view only fails the paths row below.
    ports = set(flat) | set(model)
    table.row(set(flat) == set(model), f"{analysis} ports", corner, len(ports), "",
              f"{len(ports - set(model))} only flat, {len(ports - set(flat))} only with the model")
    compared = {key: abs(flat[key] - model[key]) for key in ports
                if flat.get(key) is not None and model.get(key) is not None}
    lonely = sorted(key for key in ports if (flat.get(key) is None) != (model.get(key) is None))
    over = sorted(key for key, difference in compared.items() if difference > LIMIT)
    if compared:
        worst = max(compared, key=compared.get)
        words = f"{compared[worst]:.1f} ps at {worst[0]}/{worst[1]} ({flat[worst]:.1f} flat, {model[worst]:.1f} model)"
    else:
        words = "no port has paths"
    groups = {}
    for key, difference in compared.items():
        group = re.sub(r"\[\d+\]$", "", key[1])
        groups[group] = max(groups.get(group, 0.0), difference)
    worst_groups = ", ".join(f"{group} {value:.1f}" for group, value in
                             sorted(groups.items(), key=lambda item: -item[1])[:4])
    if (corner, analysis) in BUILT_SIDES:
        table.row(bool(compared) and not over, f"{analysis} slack", corner, len(compared), words,
                  f"{len(over)} over {LIMIT:.0f} ps; worst groups {worst_groups}")
        table.row(not lonely, f"{analysis} paths", corner, len(lonely), "",
                  "ports timed in one view only" + (f": {lonely[0][0]}/{lonely[0][1]}" if lonely else ""))
    else:
        table.note(f"{analysis} slack", corner, len(compared), words,
                   f"view built for the other side (tool limit); {len(over)} over {LIMIT:.0f} ps; "
                   f"{len(lonely)} timed in one view only; worst groups {worst_groups}")


# ----------------------------------------------------------------------------
# Sessions, one corner and analysis each, both views at once, and two corner
# and analysis pairs at a time (four sessions). Results are read in the order
# the pairs are listed.
# ----------------------------------------------------------------------------

PARALLEL = 2
waiting = []
for entry in arguments.corners.split(","):
    corner, analysis = entry.split(":")
    if corner not in ("SS", "TT", "FF") or analysis not in ("setup", "hold"):
        table.fail(f"{entry} comparison", "not a corner (SS, TT, FF) and analysis (setup, hold)")
        continue
    flat_spef = stitch(corner)
    waiting.append((corner, analysis, {view: start(view, corner, analysis, flat_spef) for view in ("model", "flat")}))
    if len(waiting) == PARALLEL:
        for pair in waiting:
            compare(*pair)
        waiting = []
for pair in waiting:
    compare(*pair)

table.finish()

# ============================================================================
# handoff_liberty.py    block timing model against the routed block
# ============================================================================

import argparse
import os
import re
import subprocess
from pathlib import Path

import grade
from table import Table

# The defaults follow the grade: its hand-off folder and its tile views.
parser = argparse.ArgumentParser()
grade.add_option(parser)
parser.add_argument("--design", default="magnesite_siso")
parser.add_argument("--netlist")
parser.add_argument("--spef")
parser.add_argument("--model")
parser.add_argument("--tile-liberty")
parser.add_argument("--corners", default="SS:setup,TT:hold,FF:hold")
parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
parser.add_argument("--work")
arguments = parser.parse_args()

handoff = grade.handoff(arguments.grade)
defaults = {
    "netlist":      handoff / "magnesite_siso/magnesite_siso.v",
    "spef":         handoff / "magnesite_siso/magnesite_siso_CORNER.spef",
    "model":        handoff / "magnesite_siso/magnesite_siso_CORNER.lib",
    "tile_liberty": grade.build("siso_tile", arguments.grade) / "siso_tile_CORNER.lib",
    "work":         os.environ.get("CHECK_WORK", handoff / "checks/liberty"),
}
for key, value in defaults.items():
    if getattr(arguments, key) is None:
        setattr(arguments, key, str(value))

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
table = Table("check-handoff-liberty", ["item", "corner", "ports", "worst difference", "over limit", "notes"])
script = Path(__file__).with_name("handoff_liberty.tcl")
LIMIT = 10.0
ANALYSES = {"setup": 0, "hold": 1}

# ----------------------------------------------------------------------------
# Context of the model: the block's ports, wired to one instance
# ----------------------------------------------------------------------------

context = work / f"{arguments.design}_context.v"
netlist = Path(arguments.netlist)
if not netlist.is_file():
    table.fail("context", f"{netlist} missing")
    table.finish()
head = netlist.read_text()[:200000]
header = re.search(rf"module {arguments.design} \(([^;]*)\);(.*?)\n\s*(?:wire|endmodule)\b", head, re.S)
if not header:
    table.fail("context", f"no module {arguments.design} in {netlist}")
    table.finish()
ports = [name.strip() for name in header[1].split(",")]
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header[2], re.M)
if sorted(name for *_, name in declarations) != sorted(ports):
    table.fail("context", f"the port list and the declarations of {arguments.design} differ")
    table.finish()
lines = [f"module {arguments.design}_context ({', '.join(ports)});"]
lines += [f"  {direction} {bus or ''}{name};" for direction, bus, name in declarations]
lines += [f"  {arguments.design} block ({', '.join(f'.{name}({name})' for name in ports)});", "endmodule", ""]
context.write_text("\n".join(lines))

# ----------------------------------------------------------------------------
# Sessions, one a view and corner
# ----------------------------------------------------------------------------

corners = [entry.split(":") for entry in arguments.corners.split(",")]
jobs = [(view, corner) for corner, _ in corners for view in ("netlist", "model")]
files = {}
for view, corner in jobs:
    needed = {"NETLIST": arguments.netlist, "SPEF": arguments.spef, "TILE_LIBERTY": arguments.tile_liberty} \
        if view == "netlist" else {"MODEL": arguments.model}
    files[(view, corner)] = {key: value.replace("CORNER", corner) for key, value in needed.items()}

running, results = [], {}
pending = list(jobs)
while pending or running:
    while pending and len(running) < max(1, arguments.jobs):
        view, corner = pending.pop(0)
        inputs = files[(view, corner)]
        missing = [path for path in inputs.values() if not Path(path).is_file()]
        result = work / f"{view}_{corner}.txt"
        result.unlink(missing_ok=True)
        if missing:
            results[(view, corner)] = f"{' '.join(missing)} missing"
            continue
        environment = grade.session_environment(arguments.grade, VIEW=view, CORNER=corner, RESULT=str(result),
                                                DESIGN=arguments.design, CONTEXT=str(context), **inputs)
        log = open(work / f"{view}_{corner}.log", "w")
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   env=environment, stdout=log, stderr=subprocess.STDOUT)
        running.append((process, view, corner, result))
    if not running:
        continue
    process, view, corner, result = running.pop(0)
    process.wait()
    lines = result.read_text().splitlines() if result.is_file() else []
    if process.returncode != 0 or not lines or lines[-1] != "end":
        results[(view, corner)] = f"the session stopped, see {work / f'{view}_{corner}.log'}"
        continue
    slacks, slew, period = {}, None, None
    for line in lines[:-1]:
        if match := re.fullmatch(r"clock_slew (\S+)", line):
            slew = match[1]
        elif match := re.fullmatch(r"period (\d+(?:\.\d+)?)", line):
            period = float(match[1])
        elif match := re.fullmatch(r"port (\S+) (input|output) (\S+) (\S+)", line):
            slacks[match[1]] = tuple(None if value == "none" else float(value) for value in match.group(3, 4))
        else:
            results[(view, corner)] = f"unread line in {result}: {line[:50]}"
            break
    else:
        results[(view, corner)] = (slacks, slew, period)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Each view is built for one side: the slow view for setup, the typical and
# fast views for hold. The other side is listed below the table unchecked.
unchecked = []
for corner, analysis in corners:
    netlist_view, model_view = results[("netlist", corner)], results[("model", corner)]
    for view, found in (("netlist", netlist_view), ("model", model_view)):
        if isinstance(found, str):
            table.fail(f"{view} view", found)
    if isinstance(netlist_view, str) or isinstance(model_view, str):
        continue
    (routed, routed_slew, routed_period), (model, model_slew, model_period) = netlist_view, model_view

    # Both views must have been timed at the period of the grade's limits.
    judged = [grade.judge_period("magnesite_siso", arguments.grade, period) for period in (routed_period, model_period)]
    table.row(all(passed for passed, _, _ in judged), "period", corner, "",
              f"{judged[0][1]} routed, {judged[1][1]} at the model", "", f"limit {judged[0][2]}")
    table.row(set(routed) == set(model), "ports", corner, len(routed), "", "",
              f"clk slew {routed_slew} ps routed, {model_slew} ps at the model")
    if set(routed) != set(model):
        continue
    for side, index in ANALYSES.items():
        groups = {}
        for port in sorted(routed):
            groups.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port)
        for group, members in groups.items():
            compared, lonely = {}, []
            for port in members:
                flat, abstract = routed[port][index], model[port][index]
                if (flat is None) != (abstract is None):
                    lonely.append(port)
                elif flat is not None:
                    compared[port] = (abs(flat - abstract), flat, abstract)
            over = [port for port, values in compared.items() if values[0] > LIMIT]
            if compared:
                worst = max(compared, key=lambda port: compared[port][0])
                difference, flat, abstract = compared[worst]
                words = f"{difference:.1f} ps at {worst} ({flat:.1f} routed, {abstract:.1f} model)"
            else:
                words = "no paths"
            notes = f"{len(lonely)} timed in one view only" + (f" ({lonely[0]})" if lonely else "")
            if side == analysis:
                table.row(not over and not lonely, f"{side} {group}", corner, len(compared), words, len(over), notes)
            else:
                unchecked.append((f"{side} {group}", corner, str(len(compared)), words, str(len(over)), notes))

if unchecked:
    print("Other side, not checked:")
    widths = [max(len(row[index]) for row in unchecked) for index in range(6)]
    for row in unchecked:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
table.finish()

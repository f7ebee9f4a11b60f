# ============================================================================
# datasheet_figures.py    derived figures of the integration datasheet
# ============================================================================

import argparse
import contextlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow/checks"))
import grade  # noqa: E402

LEVELS = ("siso_tile", "magnesite_siso")
CORNERS = ("SS", "TT", "FF")
SUPPLY = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("build", nargs="?", default="build")
parser.add_argument("--signoff", help="sign-off runs, BUILD/signoff unless given")
parser.add_argument("--config", default=str(ROOT / "signoff"),
                    help="folder of the sign-off configurations in a checkout, whose includes start at the checkout")
parser.add_argument("--threads", type=int, default=2)
grade.add_option(parser)
arguments = parser.parse_args()

build = Path(arguments.build).resolve()
signoff = Path(arguments.signoff).resolve() if arguments.signoff else build / "signoff"
configs = Path(arguments.config).resolve()
clock_results = build / grade.checks(arguments.grade).name / "clock"
threads = str(min(arguments.threads, 2))
started = time.time()


def fail(message):
    sys.exit(f"datasheet_figures: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def show(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    print(f"\n{title}\n")
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


def ps(value):
    return f"{value:.1f}"


def signed(value):
    return f"{value:+.1f}"


def thousands(value, digits=0):
    return f"{value:,.{digits}f}"


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}"


def folder(level):
    return build / grade.name(level, arguments.grade)


def run(level):
    return signoff / grade.name(level, arguments.grade)


def judged(judge, level, value):
    """A grade helper's verdict, taken in the checkout whose locked limits the helpers read"""
    with contextlib.chdir(ROOT):
        return judge(level, arguments.grade, value)


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

reports = {}
for level in LEVELS:
    report = json.loads(need(run(level) / "report.json").read_text())
    if report.get("verdict") != "PASS":
        fail(f"the sign-off run of {level} ends {report.get('verdict')}, not PASS")
    passed, measured, due = judged(grade.judge_run, level, run(level) / "report.json")
    if not passed:
        fail(f"{run(level)} is the run of {measured}, {due} due")
    reports[level] = report


def figure(level, name):
    value = reports[level].get("figures", {}).get(name)
    if value is None:
        fail(f"{run(level) / 'report.json'} holds no figure {name}")
    return value


def item(level, check, name):
    for entry in reports[level].get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == name:
            if entry["status"] == "error":
                break
            return entry.get("text", "")
    fail(f"{run(level) / 'report.json'} holds no {check} item {name}")


# ----------------------------------------------------------------------------
# Every input, before the long sessions
# ----------------------------------------------------------------------------

for level in LEVELS:
    for name in ("final.odb", "final.spef", "final.def"):
        need(folder(level) / name)
    for corner in ("SS", "FF"):
        need(clock_results / f"{level}_{corner}.txt")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            need(run(level) / "timing" / mode / corner / "sta.tsv")
    for name in ("instances.tsv", "clocks.log"):
        need(run(level) / "power" / name)
    for name in ["die_area_um2", "placed_cells", "cell_area_um2", "wire_length_um", "power_mw", "clock_power_mw",
                 "leakage_power_mw"] + [f"wire_length_M{number}_um" for number in range(1, 10)] + \
            [f"{kind}_{corner}_{unit}" for corner in CORNERS
             for kind, unit in (("clock_arrival_clk_func", "ns"), ("wire_capacitance", "pf"))]:
        figure(level, name)
    for check, name in [("slack", "setup/shift/SS"), ("ir", "drop/VDD"), ("ir", "drop/VSS")] + \
            [("clocks", f"port_skew/func/{corner}/clk") for corner in CORNERS]:
        item(level, check, name)
need(folder("siso_tile") / "siso_tile_TT.lib")


def merge(into, other, source, prefix=""):
    """Tables and arrays of tables add up, as sign-off merges its includes."""
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source, f"{prefix}{key}.")
        elif isinstance(value, list) and isinstance(into[key], list) and \
                all(isinstance(entry, dict) for entry in value + into[key]):
            into[key] = into[key] + value
        elif value != into[key]:
            fail(f"{source} sets {prefix}{key} to another value than an included file")
    return into


def configuration_of(path, parents=()):
    """A sign-off configuration with its includes, which name files from the checkout's root."""
    if path.resolve() in parents:
        fail(f"{path} includes itself")
    try:
        own = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} unread: {error}")
    includes = own.pop("include", [])
    whole = {}
    for other in [includes] if isinstance(includes, str) else includes:
        merge(whole, configuration_of(configs.parent / other, (*parents, path.resolve())), other)
    return merge(whole, own, path)


top_name = grade.name("magnesite_siso", arguments.grade)
configuration = configuration_of(configs / f"{top_name}.toml")
limits = tomllib.loads(need(configs / f"{top_name}.limits.toml").read_text())

# ----------------------------------------------------------------------------
# OpenROAD sessions, one at a time
# ----------------------------------------------------------------------------

work = Path(tempfile.mkdtemp(prefix="datasheet_figures."))


def session(script, result, **settings):
    """Runs one script; its result file must end with the line 'end'."""
    log = result.with_suffix(".log")
    environment = grade.session_environment(arguments.grade, THREADS=threads, RESULT=str(result), **settings)
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", str(script)],
                              cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = result.read_text().splitlines() if result.is_file() else []
    if done.returncode != 0 or not lines or lines[-1] != "end":
        fail(f"the session {script.name} on {settings.get('DATABASE')} stopped, see {log}")
    return [line.split() for line in lines[:-1]]


def database(level):
    facts = defaultdict(list)
    for words in session(ROOT / "flow/datasheet_figures.tcl", work / f"{level}_database.txt",
                         DATABASE=str(need(folder(level) / "final.odb"))):
        facts[words[0]].append(words[1:])
    for key in ("die", "core", "cells", "hold", "port_buffers", "pin", "strap", "enable_cell", "enable_sink"):
        if not facts[key]:
            fail(f"the database of {level} gave no {key} line")
    return facts


def arrivals(level, corner, lines, source):
    """Clock check results, read as flow/checks/clock.py reads them."""
    facts = {"registers": [], "memory_drivers": [], "tiles": {}, "memory_clocks": {}, "memory_launches": {}}
    for words in lines:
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
            fail(f"unread line in {source}: {' '.join(words)[:60]}")
    # Release 1.1's clock check wrote no period line, so a missing one fails
    # only in the speed grade, whose check always writes it.
    if "period" in facts or arguments.grade:
        passed, measured, due = judged(grade.judge_period, level, facts.get("period"))
        if not passed:
            fail(f"{source} was timed at {measured}, the limits give {due}")
    if facts.get("parasitics") != "extracted" or facts.get("unannotated") != 0:
        fail(f"{source} was not timed on fully annotated extracted parasitics")
    if not facts["registers"]:
        fail(f"{source} holds no register")
    if level == "siso_tile" and not facts["memory_drivers"]:
        fail(f"{source} holds no memory driver")
    if level == "magnesite_siso" and (len(facts["tiles"]) != 8 or len(facts["memory_clocks"]) != 24):
        fail(f"{source} holds {len(facts['tiles'])} tiles and {len(facts['memory_clocks'])} memories, 8 and 24 due")
    return facts


def clock_check(level, corner):
    """SS and FF are the clock check's own results; TT is timed here."""
    odb = need(folder(level) / "final.odb")
    spef = need(folder(level) / "final.spef")
    if corner != "TT":
        result = need(clock_results / f"{level}_{corner}.txt")
        if result.stat().st_mtime < max(odb.stat().st_mtime, spef.stat().st_mtime):
            fail(f"{result} is older than the database or parasitics of {level}")
        lines = [line.split() for line in result.read_text().splitlines()]
        if not lines or lines[-1] != ["end"]:
            fail(f"{result} is incomplete")
        return arrivals(level, corner, lines[:-1], result)
    result = work / f"{level}_{corner}.txt"
    lines = session(ROOT / "flow/checks/clock.tcl", result, LEVEL=level, CORNER=corner, DATABASE=str(odb),
                    SPEF=str(spef), TILE_LIBERTY=str(need(folder("siso_tile") / f"siso_tile_{corner}.lib")))
    return arrivals(level, corner, lines, result)


clocks = {}
for corner in CORNERS:
    for level in LEVELS:
        clocks[(level, corner)] = clock_check(level, corner)
databases = {level: database(level) for level in LEVELS}

# ----------------------------------------------------------------------------
# Outline and cells
# ----------------------------------------------------------------------------

top, tile = databases["magnesite_siso"], databases["siso_tile"]
die = [float(value) for value in top["die"][0]]
core = [float(value) for value in top["core"][0]]
tile_die = [float(value) for value in tile["die"][0]]
tiles = sorted((words for words in top["macro"] if words[1] == "siso_tile"), key=lambda words: float(words[3]))
if len(tiles) != 8:
    fail(f"{len(tiles)} tiles placed in the top, 8 due")
lefts = [float(words[3]) for words in tiles]
pitches = {round(right - left, 3) for left, right in zip(lefts, lefts[1:])}
if len(pitches) != 1:
    fail(f"the tiles stand at uneven pitches: {sorted(pitches)}")
pitch = pitches.pop()
insets = {round(core[0] - die[0], 3), round(core[1] - die[1], 3), round(die[2] - core[2], 3), round(die[3] - core[3], 3)}
macros = Counter(words[1] for words in top["macro"])


def checked(value, digits, name, level="magnesite_siso"):
    return f"{thousands(value, digits)} (sign-off {thousands(figure(level, name), digits)})"


rows = [
    ["die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"],
    ["die area", checked((die[2] - die[0]) * (die[3] - die[1]), 1, "die_area_um2") + " um2"],
    ["core", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, inset {' / '.join(map(str, sorted(insets)))} um"],
    ["tile die", f"{tile_die[2] - tile_die[0]:.3f} x {tile_die[3] - tile_die[1]:.3f} um"],
    ["tile pitch, channel", f"{pitch:.2f} um, {pitch - (tile_die[2] - tile_die[0]):.3f} um"],
    ["standard cells, top", checked(int(top["cells"][0][0]), 0, "placed_cells")],
    ["standard cells, tile", checked(int(tile["cells"][0][0]), 0, "placed_cells", "siso_tile")],
    ["hold cells, top / tile", f"{top['hold'][0][0]} / {tile['hold'][0][0]}"],
    ["port buffers, top / tile", f"{top['port_buffers'][0][0]} / {tile['port_buffers'][0][0]}"],
    ["cell area, top / tile (sign-off)",
     f"{figure('magnesite_siso', 'cell_area_um2'):.1f} / {figure('siso_tile', 'cell_area_um2'):.1f} um2"],
    ["macros", ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))],
]
show("Outline (3.1)", ["quantity", "value"], rows)

for level in LEVELS:
    masters = Counter(words[0] for words in databases[level]["hold_master"])
    show(f"Hold cells of {level} by master (8.2)", ["master", "count"], sorted(masters.items()))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def edge(box, outline):
    x0, y0, x1, y1 = box
    touching = [name for name, hit in (("west", x0 == outline[0]), ("south", y0 == outline[1]),
                                       ("east", x1 == outline[2]), ("north", y1 == outline[3])) if hit]
    return touching[0] if len(touching) == 1 else "over the die"


def pin_groups(facts):
    groups = defaultdict(list)
    for name, direction, kind, layer, *box in facts["pin"]:
        box = [float(value) for value in box]
        groups[re.sub(r"\[\d+\]$", "", name)].append((name, direction, kind, layer, box))
    return groups


groups = pin_groups(top)
spans = [(float(words[3]), float(words[5])) for words in tiles]
lane_pins = defaultdict(list)
rows = []
for group, shapes in sorted(groups.items()):
    names = {shape[0] for shape in shapes}
    edges = Counter(edge(shape[4], die) for shape in shapes)
    layers = Counter(shape[3] for shape in shapes)
    layer_text = ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())) if len(layers) > 1 else next(iter(layers))
    centres = sorted((shape[4][0] + shape[4][2]) / 2 for shape in shapes)
    if shapes[0][2] in ("POWER", "GROUND"):
        position = f"x = {centres[0]:.2f} to {centres[-1]:.2f} um"
    elif len(names) <= 4:
        position = "x = " + ", ".join(f"{x:.2f}" for x in centres) + " um"
    else:
        per_lane = Counter()
        for x in centres:
            lane = [index for index, (left, right) in enumerate(spans) if left <= x <= right]
            if len(lane) != 1:
                fail(f"pin of {group} at x = {x:.2f} um lies under no tile")
            per_lane[lane[0]] += 1
        counts = set(per_lane[lane] for lane in range(8))
        position = f"{counts.pop()} in each lane" if len(counts) == 1 else f"per lane {dict(per_lane)}"
    if shapes[0][2] not in ("POWER", "GROUND"):
        for name, _, _, _, box in shapes:
            for index, (left, right) in enumerate(spans):
                if left <= box[0] <= right and group not in ("clk", "rst_n", "scan_en"):
                    lane_pins[index].append((box[0] + box[2]) / 2)
    count = len(shapes) if shapes[0][2] in ("POWER", "GROUND") else len(names)
    rows.append([group, shapes[0][1].lower(), count, ", ".join(sorted(edges)), layer_text, position])
show("Pins of the top (3.2)", ["port", "dir", "pins (supply: shapes)", "edge", "layers", "position"], rows)

rows = []
for lane in range(8):
    xs = sorted(lane_pins[lane])
    rows.append([lane, f"{xs[0]:.2f}", f"{xs[-1]:.2f}", f"{xs[-1] - xs[0]:.2f}", len(xs)])
show("Lane spans of the top's pins (3.2)", ["lane", "first x (um)", "last x (um)", "span (um)", "pins"], rows)

rows = Counter()
for group, shapes in pin_groups(tile).items():
    for name, direction, kind, layer, box in shapes:
        rows[("supply" if kind in ("POWER", "GROUND") else "signal", edge(box, tile_die), layer)] += 1
show("Pin shapes of the tile by edge and layer (3.2)", ["kind", "edge", "layer", "shapes"],
     [list(key) + [count] for key, count in sorted(rows.items())])

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------


def wire_lengths(path):
    """Routed segments of the signal nets, summed by layer in um."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    segment = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*)")
    lengths = Counter()
    units = None
    inside = False
    with open(need(path)) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = segment.match(line.strip())
            if not match or "RECT" in match[2] or "VIRTUAL" in match[2]:
                continue
            x = y = None
            for px, py in point.findall(match[2]):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[match[1]] += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    if not units or not lengths:
        fail(f"no routed signal net was read from {path}")
    return {layer: length / units for layer, length in lengths.items()}


rows = []
lengths = {level: wire_lengths(folder(level) / "final.def") for level in LEVELS}
for layer in [f"M{number}" for number in range(1, 10)]:
    row = [layer]
    for level in LEVELS:
        row += [thousands(lengths[level].get(layer, 0.0), 1), thousands(figure(level, f"wire_length_{layer}_um"), 1)]
    rows.append(row)
rows.append(["total"] + sum(([thousands(sum(lengths[level].values()), 1), thousands(figure(level, "wire_length_um"), 1)]
                             for level in LEVELS), []))
show("Signal wire length by layer, um (3.3)", ["layer", "tile DEF", "tile sign-off", "top DEF", "top sign-off"], rows)

# ----------------------------------------------------------------------------
# Supply grid and bump sites
# ----------------------------------------------------------------------------

straps = defaultdict(list)
for net, layer, shape, *box in top["strap"]:
    if shape in ("STRIPE", "FOLLOWPIN"):
        straps[layer].append((net, shape, [float(value) for value in box]))

rows = []
for layer in sorted(straps):
    shapes = straps[layer]
    vertical = Counter((box[3] - box[1]) > (box[2] - box[0]) for _, _, box in shapes).most_common(1)[0][0]
    widths = Counter(round(box[2] - box[0] if vertical else box[3] - box[1], 3) for _, _, box in shapes)
    pitch_count, gaps = Counter(), Counter()
    tracks = defaultdict(set)
    for net, _, box in shapes:
        centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
        extent = (round(box[1], 2), round(box[3], 2)) if vertical else (round(box[0], 2), round(box[2], 2))
        tracks[(net, extent)].add(round(centre, 3))
    for (net, extent), centres in tracks.items():
        centres = sorted(centres)
        pitch_count.update(round(right - left, 3) for left, right in zip(centres, centres[1:]))
    # Spacing is taken to the nearest strap of the other rail that runs beside it.
    width = widths.most_common(1)[0][0]
    for net, shape, box in shapes:
        if net != "VDD" or shape != "STRIPE":
            continue
        centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
        low, high = (box[1], box[3]) if vertical else (box[0], box[2])
        nearest = None
        for other, _, beside in shapes:
            other_low, other_high = (beside[1], beside[3]) if vertical else (beside[0], beside[2])
            if other == net or other_high <= low or other_low >= high:
                continue
            other_centre = (beside[0] + beside[2]) / 2 if vertical else (beside[1] + beside[3]) / 2
            distance = abs(other_centre - centre) - width
            nearest = distance if nearest is None else min(nearest, distance)
        if nearest is not None:
            gaps[round(nearest, 3)] += 1
    rows.append([layer, "vertical" if vertical else "horizontal",
                 ", ".join(f"{value:g} ({count})" for value, count in widths.most_common(3)),
                 ", ".join(f"{value:g} ({count})" for value, count in pitch_count.most_common(3)),
                 ", ".join(f"{value:g} ({count})" for value, count in gaps.most_common(2)) or "n/a",
                 ", ".join(sorted({shape for _, shape, _ in shapes}))])
show("Supply straps of the top (3.4)", ["layer", "direction", "width (um, count)", "pitch per rail (um, count)",
                                       "spacing to the other rail (um, count)", "kind"], rows)

rows = []
for net in ("VDD", "VSS"):
    columns = sorted({round((box[0] + box[2]) / 2, 3) for strap_net, _, box in straps["M9"] if strap_net == net})
    rows.append([net, len(columns), f"{columns[0]:.2f}", ", ".join(f"{value:g}" for value in sorted({round(b - a, 3) for a, b in zip(columns, columns[1:])}))])
show("M9 straps of the top (3.4)", ["rail", "straps", "first x (um)", "step (um)"], rows)

sources = configuration.get("power", {}).get("sources", {})
rows = []
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points:
        fail(f"the sign-off configuration gives no bump points for {net}")
    on_strap = sum(any(layer == "M9" and strap_net == net and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for strap_net, _, box in straps["M9"]) for layer, x, y in points)
    if on_strap != len(points):
        fail(f"{len(points) - on_strap} bump points of {net} lie on no M9 strap of their rail")
    sites = defaultdict(list)
    for layer, x, y in points:
        sites[(x, int(y // 50))].append(y)
    columns = sorted({x for x, _ in sites})
    rows_y = sorted({round(sum(ys) / len(ys), 2) for ys in sites.values()})
    fed = Counter(len(ys) for ys in sites.values())
    rows.append([net, len(sites), f"{len(columns)}, at {columns[0]:.2f} + {columns[1] - columns[0]:g} k",
                 f"{len(rows_y)}, at " + ", ".join(f"{y:g}" for y in rows_y),
                 ", ".join(f"{count} sites of {points_each} points" for points_each, count in fed.items())])
show("Bump sites of the sign-off configuration (3.4)", ["rail", "sites", "columns, x (um)", "rows, centre y (um)",
                                                       "points"], rows)

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------


def lane_of(name):
    match = re.match(r"g_lane\[(\d+)\]", name)
    if not match:
        fail(f"no lane in the name {name}")
    return int(match[1])


summary, lanes, leads = defaultdict(dict), defaultdict(dict), {}
for corner in CORNERS:
    tile_facts, top_facts = clocks[("siso_tile", corner)], clocks[("magnesite_siso", corner)]
    own = tile_facts["registers"]
    pins = top_facts["tiles"]
    everything = top_facts["registers"] + [pin + value for pin in pins.values() for value in (min(own), max(own))]
    count = len(own)
    mean = (sum(top_facts["registers"]) + sum(count * (pin + sum(own) / count) for pin in pins.values())) \
        / (len(top_facts["registers"]) + 8 * count)
    fmem = [max(values) for name, values in top_facts["memory_clocks"].items() if ".u_fmem" in name]
    buffers = [max(values) for name, values in top_facts["memory_clocks"].items() if ".u_buffer" in name]
    if len(fmem) != 16 or len(buffers) != 8:
        fail(f"{len(fmem)} forward-metric memories and {len(buffers)} block buffers at {corner}, 16 and 8 due")

    # A memory launched from a tile sees the tile's memory-port registers.
    lead = {}
    for memory, values in top_facts["memory_clocks"].items():
        launches = [arrival + (min(tile_facts["memory_drivers"]) if master == "siso_tile" else 0.0)
                    for master, arrival in top_facts["memory_launches"].get(memory, [])]
        if not launches:
            fail(f"no launching register found for {memory} at {corner}")
        lead[memory] = min(launches) - max(values)
    worst = min(lead, key=lead.get)

    summary["Top pin to tile clk pins"][corner] = f"{span(pins.values())} ps"
    summary["Tile pin to tile registers"][corner] = f"{span(own)} ps, mean {ps(sum(own) / count)} ps"
    summary["Tile skew"][corner] = f"{ps(max(own) - min(own))} ps"
    summary["Top pin to every register"][corner] = f"{span(everything)} ps, mean {ps(mean)} ps"
    summary["Block skew"][corner] = f"{ps(max(everything) - min(everything))} ps"
    summary["Forward-metric memory clock pins"][corner] = f"{span(fmem)} ps"
    summary["Block buffer clock pins (later)"][corner] = f"{span(buffers)} ps"
    summary["Memory clock lead, least of 24"][corner] = f"{ps(lead[worst])} ps ({re.sub(r'.u_ram$', '', worst)})"
    summary["Top registers, mean"][corner] = f"{ps(sum(top_facts['registers']) / len(top_facts['registers']))} ps " \
                                             f"({len(top_facts['registers'])})"
    for name, pin in pins.items():
        lanes[lane_of(name)][("tile", corner)] = pin
    for name, values in top_facts["memory_clocks"].items():
        part = re.search(r"\.(u_fmem0|u_fmem1|u_buffer)\.", name)
        if not part:
            fail(f"memory {name} is neither a forward-metric memory nor a block buffer")
        lanes[lane_of(name)][(part[1], corner)] = max(values)
    leads[corner] = lead

show("Clock insertion from the top's clk pin (4.1)", ["segment"] + list(CORNERS),
     [[segment] + [values[corner] for corner in CORNERS] for segment, values in summary.items()])
rows = []
for lane in range(8):
    if len(lanes[lane]) != 4 * len(CORNERS):
        fail(f"lane {lane} lacks a tile or memory clock arrival")
    rows.append([lane] + [" / ".join(ps(lanes[lane][(part, corner)]) for corner in CORNERS)
                          for part in ("tile", "u_fmem0", "u_fmem1", "u_buffer")])
show("Clock arrival per lane, SS / TT / FF in ps (4.1)", ["lane", "tile clk pin", "u_fmem0", "u_fmem1",
                                                         "u_buffer (later pin)"], rows)

# ----------------------------------------------------------------------------
# Reference of the port budgets
# ----------------------------------------------------------------------------

rows = []
for level in LEVELS:
    for corner in CORNERS:
        text = item(level, "clocks", f"port_skew/func/{corner}/clk")
        match = re.match(r"([0-9.eE+-]+) ns \(at most ([0-9.]+)\), (\S+) at [0-9.]+, mean [0-9.]+; 0 of (\d+) port registers", text)
        if not match:
            fail(f"unread port skew item of {level} at {corner}: {text[:80]}")
        rows.append([level, corner, ps(1000 * figure(level, f"clock_arrival_clk_func_{corner}_ns")),
                     ps(1000 * float(match[1])), match[4], ps(1000 * float(match[2])), match[3]])
show("Mean clock arrival and port registers, sign-off func mode (4.2)",
     ["level", "corner", "mean arrival (ps)", "largest distance (ps)", "port registers", "limit (ps)", "at"], rows)

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------


def slacks(level, mode, corner):
    """Sign-off's worst path to each endpoint, as (side, slack ps, start, end)."""
    path = need(run(level) / "timing" / mode / corner / "sta.tsv")
    found = []
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                found.append((words[1], 1000 * float(words[4]), words[6], words[5]))
            elif words[0] == "end":
                ended = True
    if not ended or not found:
        fail(f"{path} is incomplete")
    return found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name) if "/" not in name else None


timing = {(mode, corner): slacks("magnesite_siso", mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")}
columns = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]
worst = defaultdict(dict)
inside = {}
worst_port = {}
for mode, corner, side in columns:
    for path_side, slack, start, end in timing[(mode, corner)]:
        if path_side != side:
            continue
        group = port_group(start) or port_group(end)
        if group is None:
            inside[(mode, corner, side)] = min(slack, inside.get((mode, corner, side), slack))
            continue
        group = "ldpc_*" if group.startswith("ldpc_") else "det_valid, det_llr" if group.startswith("det_") else group
        if slack < worst[group].get((mode, corner), float("inf")):
            worst[group][(mode, corner)] = slack
            if (mode, corner) == ("func", "SS"):
                worst_port[group] = start if port_group(start) else end

order = ["det_valid, det_llr", "rst_n", "scan_en", "scan_in", "scan_tile_in", "ldpc_*", "scan_out", "scan_tile_out"]
if set(worst) - set(order):
    fail(f"ports of no known group: {sorted(set(worst) - set(order))}")
# Func mode holds scan_en by case analysis, so it alone may go untimed there.
rows = []
for group in order:
    row = [group]
    for mode, corner, _ in columns:
        if (mode, corner) in worst.get(group, {}):
            row.append(signed(worst[group][(mode, corner)]))
        elif group == "scan_en" and mode == "func":
            row.append("not timed")
        else:
            fail(f"no path of {group} in sign-off's {mode} mode at {corner}")
    rows.append(row)
show("Worst slack per port group, ps (5.2)", ["ports", "setup func SS", "hold func FF", "setup shift SS",
                                              "hold shift FF"], rows)
if len(inside) != len(columns):
    fail("sign-off times no path inside the top in some mode and corner")
group = min((group for group in worst if ("func", "SS") in worst[group]), key=lambda group: worst[group][("func", "SS")])
show("Worst port and inside the top, ps (5.2)", ["figure", "value"], [
    ["worst setup at a port, func SS", f"{signed(worst[group][('func', 'SS')])} at {worst_port[group]}"],
    ["inside, setup func SS", signed(inside[("func", "SS", "max")])],
    ["inside, hold func FF", signed(inside[("func", "FF", "min")])],
    ["inside, setup shift SS", signed(inside[("shift", "SS", "max")])],
    ["inside, hold shift FF", signed(inside[("shift", "FF", "min")])],
])

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

rows = []
for level in LEVELS:
    facts = databases[level]
    chain = []
    for name, master, depth, loads in sorted(facts["enable_cell"], key=lambda words: int(words[2])):
        if int(depth) == len(chain) + 1 and int(loads) == 1:
            chain.append(master.replace("_ASAP7_75t_L", ""))
    sinks = Counter()
    for inst, pin, master in facts["enable_sink"]:
        kind = "tile scan_en" if master == "siso_tile" else f"{re.sub(r'x.*', '', master)} {pin}"
        sinks[kind] += 1
    text = item(level, "slack", "setup/shift/SS")
    hold = [slack for side, slack, start, end in slacks(level, "shift", "FF") if side == "min" and start == "scan_en"]
    if not hold:
        fail(f"no hold path from scan_en in the shift mode of {level} at FF")
    rows.append([level, len(facts["enable_cell"]), " > ".join(chain),
                 ", ".join(f"{count} {kind}" for kind, count in sorted(sinks.items())),
                 text.split(" (")[0] + " " + text.split("), ")[-1], f"{signed(min(hold))} ps"])
show("Scan enable tree (7)", ["level", "tree cells", "from the port", "sinks", "worst setup, shift SS",
                              "hold from scan_en, shift FF"], rows)

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

drops = {}
for level in LEVELS:
    for rail in ("VDD", "VSS"):
        text = item(level, "ir", f"drop/{rail}")
        match = re.match(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", text)
        if not match:
            fail(f"unread ir item of {level}, {rail}: {text[:80]}")
        drops[(level, rail)] = (float(match[1]), float(match[3]), match[4], float(match[2]))
rows = []
for level in LEVELS:
    rows.append([level] + [f"{drops[(level, rail)][0]:.3f}% ({drops[(level, rail)][1]} mV) at {drops[(level, rail)][2]}"
                           for rail in ("VDD", "VSS")] + [f"{drops[(level, 'VDD')][3]}%"])
sums = {rail: drops[("siso_tile", rail)][0] + drops[("magnesite_siso", rail)][0] for rail in ("VDD", "VSS")}
rows.append(["sum"] + [f"{sums[rail]:.3f}%, {3.0 - sums[rail]:.3f}% of 3% unused" for rail in ("VDD", "VSS")] + ["3%"])
show("Static drop at TT (8.1)", ["level", "VDD", "VSS", "limit"], rows)

# ----------------------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------------------


def parts(level):
    """Sign-off's instance power, mW, by part; the clock part is the cells that sign-off's clock group lists."""
    clock = set()
    for line in need(run(level) / "power/clocks.log").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
            clock.add(words[2])
    if not clock:
        fail(f"no clock group in {run(level) / 'power/clocks.log'}")
    found = Counter()
    with open(need(run(level) / "power/instances.tsv")) as stream:
        if next(stream).split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unread header in {run(level) / 'power/instances.tsv'}")
        for line in stream:
            name, cell, _, _, leakage, total = line.rstrip("\n").split("\t")
            found["leakage"] += 1000 * float(leakage)
            if cell.startswith("fakeram7"):
                found["fmem"] += 1000 * float(total)
                found["fmem_count"] += 1
            elif cell.startswith("fakeregfile"):
                found["buffer"] += 1000 * float(total)
                found["buffer_count"] += 1
            elif cell == "siso_tile":
                found["tile_count"] += 1
            elif name in clock:
                found["clock"] += 1000 * float(total)
            elif name.startswith("hold"):
                found["hold"] += 1000 * float(total)
            else:
                found["logic"] += 1000 * float(total)
    if abs(found["clock"] - figure(level, "clock_power_mw")) > 0.005:
        fail(f"the clock group of {level} sums to {found['clock']:.3f} mW, sign-off says {figure(level, 'clock_power_mw'):.3f}")
    return found


tile_parts, top_parts = parts("siso_tile"), parts("magnesite_siso")
allowance = limits.get("power", {}).get("macro_mw", {})
if "fakeram7_64x256" not in allowance or "fakeregfile_128x64" not in allowance:
    fail("the sign-off limits give no memory allowance")
fmem = top_parts["fmem"] + top_parts["fmem_count"] * allowance["fakeram7_64x256"]
buffer = top_parts["buffer"] + top_parts["buffer_count"] * allowance["fakeregfile_128x64"]
copies = top_parts["tile_count"]
tile_total = figure("siso_tile", "power_mw")
if abs(tile_parts["logic"] + tile_parts["clock"] + tile_parts["hold"] - tile_total) > 0.005:
    fail("the tile's parts do not add up to its sign-off total")
top_own = top_parts["logic"] + top_parts["clock"] + top_parts["hold"] + fmem + buffer
block = top_own + copies * tile_total
if copies != 8 or abs(block - figure("magnesite_siso", "power_mw")) > 0.01:
    fail(f"the parts add up to {block:.2f} mW with {copies} tiles, sign-off says {figure('magnesite_siso', 'power_mw'):.2f}")
scale = copies * tile_total / (tile_parts["logic"] + tile_parts["clock"] + tile_parts["hold"])
rows = []
for label, key in (("Logic", "logic"), ("Clock tree", "clock"), ("Hold buffers", "hold")):
    rows.append([label, f"{top_parts[key]:.2f}", f"{copies * tile_parts[key]:.2f}",
                 f"{top_parts[key] + copies * tile_parts[key]:.2f}"])
rows.append([f"Forward-metric memories, {top_parts['fmem_count']}", f"{fmem:.2f}", "n/a", f"{fmem:.2f}"])
rows.append([f"Block LLR buffers, {top_parts['buffer_count']}", f"{buffer:.2f}", "n/a", f"{buffer:.2f}"])
rows.append(["Total", f"{top_own:.2f}", f"{copies * tile_total:.2f}", f"{block:.2f}"])
show(f"Power by part at TT, mW, each tile at {tile_total:.2f} mW (8.2)", ["part", "top", "tiles, 8", "block"], rows)
show("Power figures of sign-off (8.2)", ["figure", "value"], [
    ["block total", f"{figure('magnesite_siso', 'power_mw'):.2f} mW, {figure('magnesite_siso', 'power_mw') / SUPPLY / 1000:.3f} A at {SUPPLY} V"],
    ["leakage, top", f"{figure('magnesite_siso', 'leakage_power_mw'):.2f} mW"],
    ["leakage, each tile", f"{figure('siso_tile', 'leakage_power_mw'):.3f} mW"],
    ["memory allowance", ", ".join(f"{master} {value} mW" for master, value in sorted(allowance.items()))],
])

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

show("Wire capacitance of sign-off's extraction, pF (9)", ["level"] + list(CORNERS),
     [[level] + [f"{figure(level, f'wire_capacitance_{corner}_pf'):.2f}" for corner in CORNERS] for level in LEVELS])

shutil.rmtree(work)
label = f"{build}, {arguments.grade} MHz grade" if arguments.grade else str(build)
print(f"\n{label}: every figure derived in {time.time() - started:.0f} s")

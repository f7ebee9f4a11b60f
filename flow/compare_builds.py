# ============================================================================
# compare_builds.py    before-and-after table of tile or top builds
# ============================================================================

# Usage: compare_builds.py LABEL=BUILD_FOLDER:POWER_TABLE ...
# BUILD_FOLDER is a level's build folder (synth_stat.txt, floorplan.rpt,
# final.rpt) and POWER_TABLE the instances.tsv of sign-off's power check.

import re
import sys
from pathlib import Path

if len(sys.argv) < 2:
    sys.exit("compare_builds: give LABEL=BUILD_FOLDER:POWER_TABLE for each build")


def fail(text):
    sys.exit(f"compare_builds: {text}")


def read_pairs(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pairs = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(-?[\d.]+)\s*(\S*)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        pairs[match[1]] = float(match[2])
    return pairs


def synthesis(folder):
    path = folder / "synth_stat.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    area = re.search(r"Chip area for module '\\\w+': ([\d.]+)", text)
    if not cells or not area:
        fail(f"no cell count or chip area in {path}")
    return int(cells[1]), float(area[1])


# Parts of the power table, by master and instance name
def part_of(name, master):
    if re.match(r"(TAPCELL|FILLER|FILLCELL|DECAP)", master):
        return None
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "registers"
    if master.startswith("fake"):
        return "memories"
    if master == "siso_tile":
        return "tiles"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("port"):
        return "port buffers"
    if name.startswith(("place", "load", "wire", "rebuffer", "split", "gate")):
        return "repair buffers"
    return "logic"


PARTS = ["registers", "clock tree", "clock gates", "logic", "repair buffers", "port buffers", "hold cells", "memories", "tiles"]


def power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    totals = {part: 0.0 for part in PARTS}
    counts = {part: 0 for part in PARTS}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        part = part_of(fields[0], fields[1])
        if part is None:
            continue
        totals[part] += float(fields[5]) * 1e3
        counts[part] += 1
    return totals, counts


columns = []
for argument in sys.argv[1:]:
    label, _, rest = argument.partition("=")
    folder, _, table = rest.partition(":")
    folder = Path(folder)
    synth_cells, synth_area = synthesis(folder)
    plan = read_pairs(folder / "floorplan.rpt")
    final = read_pairs(folder / "final.rpt")
    totals, counts = power(Path(table))
    columns.append((label, synth_cells, synth_area, plan, final, totals, counts))

rows = [
    ("Synthesised cells", lambda c: f"{c[1]:,}"),
    ("Synthesised cell area (um2)", lambda c: f"{c[2]:,.1f}"),
    ("Core (um)", lambda c: f"{c[3]['core_width']:.3f} x {c[3]['core_height']:.3f}" if "core_width" in c[3] else "-"),
    ("Die (um)", lambda c: f"{c[3]['die_width']:.3f} x {c[3]['die_height']:.3f}"),
    ("Routed cells", lambda c: f"{int(c[4]['cells']):,}"),
    ("Hold cells", lambda c: f"{int(c[4]['hold_buffers']):,}"),
]
for corner in ("SS", "TT", "FF"):
    rows.append((f"Setup slack {corner} (ps)", lambda c, k=corner: f"{c[4][f'setup_wns_{k}']:.1f}"))
for corner in ("SS", "TT", "FF"):
    rows.append((f"Hold slack {corner} (ps)", lambda c, k=corner: f"{c[4][f'hold_wns_{k}']:.1f}"))
for part in PARTS:
    if any(column[6][part] for column in columns):
        rows.append((f"Power, {part} (mW)", lambda c, p=part: f"{c[5][p]:.3f}"))
rows.append(("Power, total (mW)", lambda c: f"{sum(c[5].values()):.3f}"))

table = [["Quantity"] + [column[0] for column in columns]]
for title, value in rows:
    table.append([title] + [value(column) for column in columns])
widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(value.ljust(width) for value, width in zip(table[0], widths)).rstrip())
print(rule)
for row in table[1:]:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)

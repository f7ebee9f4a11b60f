# ============================================================================
# targets.py    threshold-voltage share of a placed or routed level
# ============================================================================

import re
import sys
from collections import Counter
from pathlib import Path

import odb

from table import Table

level, path = sys.argv[1:3]
tile_path = sys.argv[3] if len(sys.argv) > 3 else None
table = Table(f"check-targets {level}", ["item", "LVT", "SLVT", "other", "SLVT share", "target"])
SLVT_LIMIT = 28.0


def flavours(database_path):
    """Logic cells of one level by threshold voltage; taps, fill and decap are left out."""
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    counts = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
        counts[{"L": "LVT", "SL": "SLVT"}.get(match[1], "other") if match else "other"] += 1
    instances = Counter(inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock())
    return counts, instances


def judge(item, counts):
    total = sum(counts.values())
    share = 100 * counts["SLVT"] / total if total else 100.0
    table.row(total > 0 and share <= SLVT_LIMIT and counts["other"] == 0, item, counts["LVT"], counts["SLVT"],
              counts["other"], f"{share:.1f}%", f"at most {SLVT_LIMIT:.0f}%, LVT and SLVT only")


for name in filter(None, (path, tile_path)):
    if not Path(name).is_file():
        table.fail(name, "missing")
        table.finish()

own, macros = flavours(path)
judge(f"{level} cells", own)

# The whole block counts every tile's cells with the top's own.
if level == "magnesite_siso":
    if tile_path is None:
        table.fail("block cells", "no tile database given")
    else:
        tile, _ = flavours(tile_path)
        copies = macros["siso_tile"]
        table.row(copies == 8, "siso_tile copies", "", "", "", copies, "8")
        judge("block cells", own + Counter({key: copies * value for key, value in tile.items()}))

table.finish()

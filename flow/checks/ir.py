# ============================================================================
# ir.py    static drop of both levels added per rail
# ============================================================================

import json
import re
import sys
from pathlib import Path

from table import Table

TOTAL = 3.0
SHARES = {"siso_tile": 0.5, "magnesite_siso": 2.5}

tile_report, top_report = (Path(name) for name in sys.argv[1:3])
table = Table("check-ir", ["rail", "siso_tile", "magnesite_siso", "sum", "limit"])


def drops(level, path):
    """Drop per supply net, in % of the supply, as the level's sign-off run measured it."""
    if not path.is_file():
        table.fail(level, f"{path} is missing")
        return None
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        table.fail(level, f"{path} holds no ir check (verdict {report.get('verdict')}, not run: {len(report.get('not_run', []))})")
        return None
    found = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not rail or not value or item["status"] == "error":
            table.fail(level, f"unread ir item {item['name']}: {item.get('text', '')[:60]}")
            return None
        found[rail[1]] = float(value[1])
    if not found:
        table.fail(level, f"the ir check of {path} measured no rail ({check.get('status')})")
        return None
    return found


tile = drops("siso_tile", tile_report)
top = drops("magnesite_siso", top_report)

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

if tile is not None and top is not None:
    if set(tile) != set(top):
        table.fail("rails", f"the levels name other rails: {' '.join(sorted(tile))} and {' '.join(sorted(top))}")
    for rail in sorted(set(tile) & set(top)):
        total = tile[rail] + top[rail]
        table.row(total <= TOTAL, rail, f"{tile[rail]:.3f}% of {SHARES['siso_tile']}",
                  f"{top[rail]:.3f}% of {SHARES['magnesite_siso']}", f"{total:.3f}%", f"{TOTAL}%")

table.finish()

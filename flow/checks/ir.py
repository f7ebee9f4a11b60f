# ============================================================================
# ir.py    static drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
from pathlib import Path

import grade
from table import Table

TOTAL = 3.0
SHARES = {"siso_tile": 0.5, "magnesite_siso": 2.5}

parser = argparse.ArgumentParser()
parser.add_argument("tile_report", type=Path)
parser.add_argument("top_report", type=Path)
grade.add_option(parser)
arguments = parser.parse_args()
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


tile = drops("siso_tile", arguments.tile_report)
top = drops("magnesite_siso", arguments.top_report)

# Power, and so the drop, follows the clock, so each run must be the grade's
# own, signed off at the period of its limits.
if tile is not None and top is not None:
    judged = [grade.judge_run(level, arguments.grade, path) for level, path in
              (("siso_tile", arguments.tile_report), ("magnesite_siso", arguments.top_report))]
    table.row(all(passed for passed, _, _ in judged), "sign-off runs", judged[0][1], judged[1][1], "",
              f"{judged[0][2]}, {judged[1][2]}")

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

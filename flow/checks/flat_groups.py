# ============================================================================
# flat_groups.py    per port group, the model's slack less the flat slack
# ============================================================================

# Reads the session results that check-flat-timing leaves in its work
# folder and prints, for each tile port group and side, the difference of
# largest size (model less flat, so positive is optimistic) and the number
# of port paths over 10 ps. Used for the tables of the run records.

import re
import sys
from pathlib import Path

work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/flat")
sides = [("SS", "setup"), ("TT", "hold"), ("FF", "hold"), ("SS", "hold"), ("TT", "setup"), ("FF", "setup")]


def slacks(view, corner, analysis):
    found = {}
    for line in (work / f"{view}_{corner}_{analysis}.txt").read_text().splitlines():
        if match := re.fullmatch(r"port (\S+) (\S+) (input|output) (\d+) (\S+)", line):
            if match[5] != "none":
                found[(match[1], match[2])] = float(match[5])
    return found


table, over = {}, {}
for corner, analysis in sides:
    model, flat = slacks("model", corner, analysis), slacks("flat", corner, analysis)
    over[(corner, analysis)] = 0
    for key in set(model) & set(flat):
        group = re.sub(r"\[\d+\]$", "", key[1])
        difference = model[key] - flat[key]
        entry = table.setdefault(group, {})
        if abs(difference) > abs(entry.get((corner, analysis), 0.0)):
            entry[(corner, analysis)] = difference
        if abs(difference) > 10:
            over[(corner, analysis)] += 1

print("group".ljust(18) + "".join(f"{c} {a}".rjust(11) for c, a in sides))
for group in sorted(table):
    print(group.ljust(18) + "".join(f"{table[group].get(side, 0.0):+11.1f}" for side in sides))
print("over 10 ps".ljust(18) + "".join(f"{over[side]:11d}" for side in sides))

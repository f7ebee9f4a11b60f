# ============================================================================
# merge_model.py    tile timing model with derated check arcs
# ============================================================================
#
# Usage: merge_model.py WRITER.lib CHECKS.txt OUT.lib
#
# WRITER.lib is write_timing_model's view of the tile, CHECKS.txt the margins
# that flow/abstract.tcl (VIEW=checks) found with the derates in place, one
# line "PORT rise|fall setup|hold PICOSECONDS" each, ending in "end". The
# output is the writer's view with every setup and hold constraint replaced
# by its margin. A check arc without a margin, or a margin without an arc,
# stops the merge.

import re
import sys

writer_path, checks_path, out_path = sys.argv[1:4]

margins = {}
lines = open(checks_path).read().splitlines()
if not lines or lines[-1] != "end":
    sys.exit(f"merge_model: {checks_path} does not end in 'end'")
for line in lines[:-1]:
    match = re.fullmatch(r"(\S+) (rise|fall) (setup|hold) (-?\d+\.\d+)", line)
    if not match:
        sys.exit(f"merge_model: unread line in {checks_path}: {line[:60]}")
    margins[(match[1], match[2], match[3])] = float(match[4])

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
merged, used = [], set()
pin = kind = edge = None
for number, line in enumerate(open(writer_path).read().splitlines(), 1):
    if match := re.match(r'^\s*pin\("?([^"\)]+)"?\)\s*\{', line):
        pin, kind, edge = match[1], None, None
    elif re.match(r"^\s*timing\(\)\s*\{", line):
        kind, edge = None, None
    elif match := re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line):
        kind = KINDS.get(match[1])
    elif match := re.match(r"^\s*(rise|fall)_constraint\(", line):
        edge = match[1]
    elif kind and edge and (match := re.match(r'^(\s*values\(")([^"]+)("\);\s*)$', line)):
        key = (pin, edge, kind)
        if key not in margins:
            sys.exit(f"merge_model: line {number}: {kind} arc of {pin} ({edge}) has no margin in {checks_path}")
        line = f"{match[1]}{margins[key]:.5f}{match[3]}"
        used.add(key)
        edge = None
    merged.append(line)

# A port held constant by the mode (scan_en in func) reaches no register:
# its "margins" are then the period for setup and nothing for hold, and the
# writer gives it no arc.
period = max(value for (port, edge, kind), value in margins.items() if kind == "setup")
constant = {port for (port, edge, kind), value in margins.items()
            if kind == "hold" and abs(value) < 1e-4 and abs(margins.get((port, edge, "setup"), 0) - period) < 1e-3}
unused = sorted(key for key in set(margins) - used if key[0] not in constant)
if unused:
    sys.exit(f"merge_model: {len(unused)} margins have no arc in {writer_path}, the first {unused[0]}")
if not used:
    sys.exit(f"merge_model: {writer_path} has no setup or hold arc")

with open(out_path, "w") as stream:
    stream.write("\n".join(merged) + "\n")
print(f"merge_model: {len(used)} setup and hold constraints from {checks_path}; "
      f"no register behind {' '.join(sorted(constant)) or 'no port'}")

# ============================================================================
# merge_model.py    tile timing model with derated, slew-indexed check arcs
# ============================================================================
#
# Usage: merge_model.py WRITER.lib CHECKS.txt OUT.lib earliest|latest
#
# WRITER.lib is write_timing_model's view of the tile. CHECKS.txt holds what
# flow/abstract.tcl (VIEW=checks) found for the same corner:
#     slews S1 S2 ...                              input slews, ps
#     check PORT rise|fall setup|hold SLEW PS      one margin a slew
#     output PORT rise|fall EARLIEST LATEST        arrivals without derates
#     end
# The output is the writer's view in which
#   - every setup and hold constraint is a table over the input's slew with
#     the margins found with the derates in place, and
#   - with "earliest", every clock-to-output table is moved by the earliest
#     arrival less the latest, for the views that the top reads for hold.
# A check arc without margins, margins without an arc, or an output arc
# without arrivals stops the merge.

import re
import sys

writer_path, checks_path, out_path, side = sys.argv[1:5]
if side not in ("earliest", "latest"):
    sys.exit(f"merge_model: the fourth argument is earliest or latest, not {side}")

slews, margins, arrivals = None, {}, {}
lines = open(checks_path).read().splitlines()
if not lines or lines[-1] != "end":
    sys.exit(f"merge_model: {checks_path} does not end in 'end'")
for line in lines[:-1]:
    if match := re.fullmatch(r"slews((?: \d+(?:\.\d+)?)+)", line):
        slews = match[1].split()
    elif match := re.fullmatch(r"check (\S+) (rise|fall) (setup|hold) (\S+) (-?\d+\.\d+)", line):
        margins.setdefault((match[1], match[2], match[3]), {})[match[4]] = float(match[5])
    elif match := re.fullmatch(r"output (\S+) (rise|fall) (-?\d+\.\d+) (-?\d+\.\d+)", line):
        arrivals[(match[1], match[2])] = (float(match[3]), float(match[4]))
    else:
        sys.exit(f"merge_model: unread line in {checks_path}: {line[:60]}")
if not slews:
    sys.exit(f"merge_model: {checks_path} names no slews")
# A port held constant by the mode (scan_en in func) reaches no register:
# its margins are then the period for setup and nothing for hold, and the
# writer gives it no arc.
period = max(max(values.values()) for (port, edge, kind), values in margins.items() if kind == "setup")
constant = {port for (port, edge, kind), values in margins.items()
            if kind == "hold" and all(abs(value) < 1e-4 for value in values.values())
            and all(abs(value - period) < 1e-3 for value in margins.get((port, edge, "setup"), {"": 0}).values())}
margins = {key: values for key, values in margins.items() if key[0] not in constant}
for key, values in margins.items():
    if sorted(values, key=float) != sorted(slews, key=float):
        sys.exit(f"merge_model: {key} has margins at {sorted(values)}, not at every slew")

TEMPLATE = "model_check_slew"
KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
merged, used, moved = [], set(), set()
pin = kind = edge = None
output_arc = False
template_written = False
for number, line in enumerate(open(writer_path).read().splitlines(), 1):
    if not template_written and re.match(r"^  (lu_table_template|type) ", line):
        merged += [f"  lu_table_template({TEMPLATE}) {{",
                   "    variable_1 : constrained_pin_transition;",
                   f"    index_1(\"{', '.join(f'{float(s):.5f}' for s in slews)}\");",
                   "  }"]
        template_written = True
    if match := re.match(r'^\s*pin\("?([^"\)]+)"?\)\s*\{', line):
        pin, kind, edge, output_arc = match[1], None, None, False
    elif re.match(r"^\s*timing\(\)\s*\{", line):
        kind, edge, output_arc = None, None, False
    elif match := re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line):
        kind = KINDS.get(match[1])
        output_arc = match[1] == "rising_edge"
    elif match := re.match(r"^(\s*)(rise|fall)_constraint\(scalar\)(\s*\{\s*)$", line):
        if kind:
            edge = match[2]
            line = f"{match[1]}{edge}_constraint({TEMPLATE}){match[3]}"
    elif match := re.match(r"^\s*cell_(rise|fall)\(", line):
        edge = match[1] if output_arc else None
    elif match := re.match(r"^\s*(rise|fall)_transition\(", line):
        edge = None
    elif kind and edge and (match := re.match(r'^(\s*)values\("([^"]+)"\);\s*$', line)):
        key = (pin, edge, kind)
        if key not in margins:
            sys.exit(f"merge_model: line {number}: {kind} arc of {pin} ({edge}) has no margins in {checks_path}")
        indent = match[1]
        merged.append(f"{indent}index_1(\"{', '.join(f'{float(s):.5f}' for s in slews)}\");")
        line = f"{indent}values(\"{', '.join(f'{margins[key][s]:.5f}' for s in slews)}\");"
        used.add(key)
        edge = None
    elif output_arc and edge and (match := re.match(r'^(\s*values\(")([^"]+)("\);\s*)$', line)):
        key = (pin, edge)
        if key not in arrivals:
            sys.exit(f"merge_model: line {number}: the clock-to-output arc of {pin} ({edge}) has no arrivals in {checks_path}")
        if side == "earliest":
            earliest, latest = arrivals[key]
            values = [float(value) + earliest - latest for value in match[2].split(",")]
            line = f"{match[1]}{','.join(f'{value:.5f}' for value in values)}{match[3]}"
        moved.add(key)
        edge = None
    merged.append(line)

unused = sorted(set(margins) - used)
if unused:
    sys.exit(f"merge_model: {len(unused)} margins have no arc in {writer_path}, the first {unused[0]}")
if not used:
    sys.exit(f"merge_model: {writer_path} has no setup or hold arc")
if set(arrivals) - moved:
    sys.exit(f"merge_model: {len(set(arrivals) - moved)} outputs have arrivals but no arc in {writer_path}")

with open(out_path, "w") as stream:
    stream.write("\n".join(merged) + "\n")
print(f"merge_model: {len(used)} check arcs over {len(slews)} input slews, "
      f"{len(moved)} clock-to-output tables ({side} arrival); no register behind {' '.join(sorted(constant)) or 'no port'}")

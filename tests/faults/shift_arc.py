# ============================================================================
# shift_arc.py    a tile timing view with one check arc moved on purpose
# ============================================================================

# Usage: shift_arc.py IN.lib OUT.lib PIN TIMING_TYPE PICOSECONDS
# Adds PICOSECONDS to every value of the first TIMING_TYPE arc (setup_rising,
# hold_rising) of PIN, in the view's own time unit, and fails when the arc
# is not found. Used by check-faults to show check-flat-timing failing.

import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
shift = float(shift)
lines = open(source).read().splitlines()

unit = None
for line in lines:
    if match := re.match(r'\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;', line):
        unit = match[1]
        break
if unit is None:
    sys.exit(f"shift_arc: no time_unit in {source}")
step = shift if unit == "ps" else shift / 1000.0

current_pin, in_arc, done, changed = None, False, False, 0
output = []
for line in lines:
    if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line):
        current_pin = match[1].replace("\\", "")
    elif not done and current_pin == pin and re.match(rf"\s*timing_type\s*:\s*\"?{timing_type}\"?\s*;", line):
        in_arc = True
    elif in_arc and re.match(r"\s*timing\s*\(", line):
        in_arc, done = False, True
    elif in_arc and (match := re.match(r'^(\s*values\(")([^"]+)("\);\s*)$', line)):
        values = [float(value) + step for value in match[2].split(",")]
        line = f"{match[1]}{', '.join(f'{value:.5f}' for value in values)}{match[3]}"
        changed += 1
    elif in_arc and re.match(r"\s*pin\s*\(", line):
        in_arc, done = False, True
    output.append(line)

if changed == 0:
    sys.exit(f"shift_arc: no {timing_type} arc with values at pin {pin} in {source}")
open(target, "w").write("\n".join(output) + "\n")
print(f"shift_arc: {changed} value lines of the {timing_type} arc at {pin} moved by {shift:+.1f} ps")

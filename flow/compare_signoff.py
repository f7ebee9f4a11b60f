# ============================================================================
# compare_signoff.py    sign-off figures of several runs side by side
# ============================================================================

# Usage: compare_signoff.py LABEL=REPORT_JSON ... -- FIGURE ...
# Each FIGURE is a name from the report's figures; a missing one fails.

import json
import sys

if "--" not in sys.argv:
    sys.exit("compare_signoff: give LABEL=REPORT_JSON ... -- FIGURE ...")
split = sys.argv.index("--")
runs = [argument.partition("=") for argument in sys.argv[1:split]]
names = sys.argv[split + 1:]
if not runs or not names:
    sys.exit("compare_signoff: no run or no figure given")

columns = []
for label, _, path in runs:
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_signoff: {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"compare_signoff: {path} has no {', '.join(missing)}")
    columns.append((f"{label} ({report.get('verdict', 'no verdict')})", figures))


def shown(name, value):
    if name.endswith("_ns"):
        return f"{value * 1000:.1f} ps"
    if float(value).is_integer():
        return f"{int(value):,}"
    return f"{value:,.3f}"


table = [["Figure"] + [label for label, _ in columns]]
for name in names:
    table.append([name] + [shown(name, figures[name]) for _, figures in columns])
widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for number, row in enumerate(table):
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if number == 0:
        print(rule)
print(rule)

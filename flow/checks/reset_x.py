# ============================================================================
# reset_x.py    four-state reset simulation of the top RTL
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
from pathlib import Path

import grade
from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("root", nargs="?", default=".", type=Path)
grade.add_option(parser)
arguments = parser.parse_args()
root = arguments.root
work = Path(os.environ.get("CHECK_WORK", grade.checks(arguments.grade) / "reset_x"))
work.mkdir(parents=True, exist_ok=True)
table = Table("check-reset-x", ["signal", "X in reset", "X after release", "first X cycle", "result"])

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design = json.load(open(root / "designs/magnesite_siso.json"))
files = [path for pattern in design["files"] for path in sorted(glob.glob(str(root / pattern)))]
models = sorted(glob.glob(str(root / "rtl/models/*.sv")))
if not files or not models:
    table.fail("sources", f"{len(files)} RTL files and {len(models)} memory models under {root}")
    table.finish()
bench = Path(__file__).with_name("reset_x_tb.sv")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

with open(work / "build.log", "w") as log:
    built = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(work / "reset_x.vvp"), str(bench)]
                           + files + models, stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    print("".join(open(work / "build.log").readlines()[-15:]))
    table.fail("build", f"iverilog stopped, see {work / 'build.log'}")
    table.finish()

with open(work / "simulation.log", "w") as log:
    subprocess.run(["vvp", "-n", str(work / "reset_x.vvp")], stdout=log, stderr=subprocess.STDOUT, timeout=1800)

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

counts, done = {}, None
for line in open(work / "simulation.log"):
    if match := re.fullmatch(r"XCOUNT (\w+) (\d+) (\d+) (-?\d+)\s*", line):
        counts[match[1]] = tuple(int(value) for value in match.groups()[1:])
    elif match := re.fullmatch(r"XDONE (\d+) (\d+) (\d+)\s*", line):
        done = tuple(int(value) for value in match.groups())

expected = ["ldpc_valid", "out_valid", "fmem_ce", "fmem_we", "cfg_out_valid", "slot_start"]
if done is None or sorted(counts) != sorted(expected):
    table.fail("simulation", f"no complete summary in {work / 'simulation.log'}")
    table.finish()

for name in expected:
    in_reset, after_reset, first = counts[name]
    table.row(in_reset == 0 and after_reset == 0, name, in_reset, after_reset, first if first >= 0 else "")

# A run in which nothing came out would leave the paths after reset untested.
cycles, release, outputs = done
table.row(outputs > 0, "ldpc_valid high", "", outputs, "",
          f"cycles with output of {cycles}, reset released at {release}" + ("" if outputs else ", so nothing was decoded"))
table.finish()

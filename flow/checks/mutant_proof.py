# ============================================================================
# mutant_proof.py    equivalence of named mutants with a longer proof limit
# ============================================================================
#
# Sign-off proves a drawn mutant equivalent within 20 CPU seconds. The tile
# mutant named below needs 14 to 26 CPU seconds on this machine, so sign-off
# sometimes leaves it a survivor. This check repeats the same sequential
# proof on sign-off's own proof model (mutants/proofs/proof.blif and
# proof.aig of the level's last run) with a limit of 300 CPU seconds, and
# passes only when the prover prints that the networks are equivalent.
#
#     python3 flow/checks/mutant_proof.py LEVEL [NUMBER ...] [--grade=GRADE]
#
# With no numbers, it proves the mutants whose change text is listed in
# MUTANTS for the level. A number given on the command line is proved
# whatever its verdict was, which is how the check is seen to fail on a
# mutant that a test catches. The grade picks the level's sign-off run
# (build/signoff/siso_tile_1000 for GRADE=1000).

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import grade
from table import Table

CPU_SECONDS = 300
MUTANTS = {
    "siso_tile": ["rtl/tile/slot_control.sv:125: u_control.forward_track[0] inverted"],
}
SCRIPT = ("read_blif {blif}; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; "
          "&scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500")

parser = argparse.ArgumentParser()
parser.add_argument("level", nargs="?", default="siso_tile")
parser.add_argument("numbers", nargs="*")
grade.add_option(parser)
arguments = parser.parse_args()
level, numbers = arguments.level, arguments.numbers
folder = Path(os.environ.get("SIGNOFF_FOLDER", grade.signoff_run(level, arguments.grade))) / "mutants"
proofs = folder / "proofs"
work = Path(os.environ.get("CHECK_WORK", grade.checks(arguments.grade) / "mutant_proof" / level))
work.mkdir(parents=True, exist_ok=True)
table = Table("check-mutant-proof", ["mutant", "verdict in sign-off", "CPU s", "result"])

rows = []
try:
    with open(folder / "mutants.csv") as stream:
        rows = list(csv.DictReader(stream))
    model = (proofs / "proof.blif").read_text()
    if not (proofs / "proof.aig").is_file():
        raise FileNotFoundError(proofs / "proof.aig")
except (OSError, KeyError) as error:
    table.fail(level, f"no mutant folder of a sign-off run: {error}")
    table.finish()

if numbers:
    chosen = [row for row in rows if row["number"] in numbers]
    missing = sorted(set(numbers) - {row["number"] for row in chosen})
else:
    texts = MUTANTS.get(level, [])
    chosen = [row for row in rows if any(row["change"].startswith(text) for text in texts)]
    missing = [text for text in texts if not any(row["change"].startswith(text) for row in chosen)]
for name in missing:
    table.fail(name, "not in the run's mutants.csv")

for row in chosen:
    number = row["number"]
    switch = f".names on{number}\n"
    if model.count(switch) != 1:
        table.fail(number, f"no switch on{number} in proof.blif")
        continue
    blif = work / f"proof{number}.blif"
    blif.write_text(model.replace(switch, switch + "1\n"))
    aig = work / "proof.aig"
    aig.write_bytes((proofs / "proof.aig").read_bytes())
    log = work / f"proof{number}.log"
    before = os.times()
    with open(log, "w") as stream:
        done = subprocess.run(["prlimit", f"--cpu={CPU_SECONDS}", "--core=0", "yosys-abc", "-c",
                               SCRIPT.format(blif=blif.name)], cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    after = os.times()
    seconds = after.children_user + after.children_system - before.children_user - before.children_system
    blif.unlink()
    text = log.read_text()
    equivalent = done.returncode == 0 and re.search(r"^Networks are equivalent", text, re.M) is not None
    result = "equivalent" if equivalent else f"not proved (exit {done.returncode}), see {log}"
    table.row(equivalent, f"{number} {row['change'][:60]}", row["verdict"], f"{seconds:.1f}", result)

table.finish()

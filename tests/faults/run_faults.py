# ============================================================================
# run_faults.py    project checks run on inputs broken on purpose
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, "flow/checks")
import grade
from table import Table

# Each grade breaks the inputs of its own build and runs its checks as the
# grade, in build/checks/faults or build/checks_1000/faults.
parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*")
grade.add_option(parser)
arguments = parser.parse_args()
wanted = arguments.cases
option = f"--grade={arguments.grade}"
tile_build = grade.build("siso_tile", arguments.grade)
top_build = grade.build("magnesite_siso", arguments.grade)
tile_run = grade.signoff_run("siso_tile", arguments.grade)

work = grade.checks(arguments.grade) / "faults"
work.mkdir(parents=True, exist_ok=True)
table = Table("check-faults", ["fault", "check", "exit", "expected row", "seen"])
opendb = ["openroad", "-no_init", "-no_splash", "-python", "-exit"]
builder = "tests/faults/bad_databases.py"


def latest(build, stages):
    found = [build / f"{stage}.odb" for stage in stages if (build / f"{stage}.odb").is_file()]
    return str(found[0]) if found else str(build / f"{stages[-1]}.odb")


def expect(fault, check, command, row, folder, cwd=None):
    """The check must exit 1 and print the FAIL row that names the fault."""
    log = folder / "check.log"
    check_work = (folder / "work").resolve() if cwd else folder / "work"
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                              env=grade.session_environment(arguments.grade, CHECK_WORK=str(check_work)))
    text = log.read_text()
    rows = row if isinstance(row, list) else [row]
    seen = all(re.search(rf"^FAIL\s+{re.escape(name)}", text, re.M) is not None for name in rows)
    verdict = re.search(rf"^{check}\S*.*: FAIL", text, re.M) is not None
    table.row(done.returncode == 1 and seen and verdict, fault, check, done.returncode, ", ".join(rows),
              "yes" if seen else f"no, see {log}")


def build(command, folder):
    with open(folder / "build.log", "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                              env=grade.session_environment(arguments.grade)).returncode == 0


def folder_for(name):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


# ----------------------------------------------------------------------------
# Scan shift: one flop whose SE is tied low
# ----------------------------------------------------------------------------

if not wanted or "scan" in wanted:
    folder = folder_for("scan_enable")
    if build(opendb + [builder, "scan_enable", str(tile_build / "stitch.odb"), str(folder / "bad.odb")], folder):
        expect("SE tied low", "check-scan-shift",
               ["python3", "flow/checks/scan_shift.py", "siso_tile", str(folder / "bad.odb"), option], "scan_in[3]", folder)
    else:
        table.fail("SE tied low", f"no bad database, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Reset: the marker spacing counter left without its reset
# ----------------------------------------------------------------------------

# An unknown count makes the first marker after reset early or not, so
# whether its packet is kept, and the tiles' output valid becomes unknown.
if not wanted or "reset" in wanted:
    folder = folder_for("reset_counter")
    for part in ("rtl", "designs"):
        shutil.copytree(part, folder / part)
    feeder = folder / "rtl/top/lane_feeder.sv"
    text = feeder.read_text()
    reset = "            since_marker <= MARKER_SPACING;\n"
    if text.count(reset) != 1:
        table.fail("counter without reset", "the reset of since_marker was not found in lane_feeder.sv")
    else:
        feeder.write_text(text.replace(reset, ""))
        expect("counter without reset", "check-reset-x", ["python3", "flow/checks/reset_x.py", str(folder), option],
               "ldpc_valid", folder)

# ----------------------------------------------------------------------------
# Targets: a third of the cells in SLVT
# ----------------------------------------------------------------------------

if not wanted or "targets" in wanted:
    folder = folder_for("slvt")
    if build(opendb + [builder, "slvt", str(tile_build / "stitch.odb"), str(folder / "bad.odb")], folder):
        expect("SLVT share", "check-targets", opendb + ["flow/checks/targets.py", "siso_tile", str(folder / "bad.odb")],
               "siso_tile cells", folder)
    else:
        table.fail("SLVT share", f"no bad database, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Floorplan: the tile's die one micron wider
# ----------------------------------------------------------------------------

if not wanted or "die" in wanted:
    folder = folder_for("die_width")
    if build(opendb + [builder, "die", str(tile_build / "stitch.odb"), str(folder / "bad.odb")], folder):
        log = folder / "check.log"
        with open(log, "w") as stream:
            done = subprocess.run(opendb + ["flow/check_floorplan.py", "siso_tile", str(folder / "bad.odb"), "--grade=1000"],
                                  stdout=stream, stderr=subprocess.STDOUT, env=grade.session_environment("1000"))
        text = log.read_text()
        fired = re.search(r"^FAIL\s+die\s", text, re.M) is not None and "floorplan check failed" in text
        table.row(done.returncode == 1 and fired, "die 1 um wider", "check-floorplan", done.returncode, "die",
                  "yes" if fired else f"no, see {log}")
    else:
        table.fail("die 1 um wider", f"no bad database, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Clock: forty registers off the tree
# ----------------------------------------------------------------------------

if not wanted or "clock" in wanted:
    folder = folder_for("clock_skew")
    source = latest(tile_build, ["final", "route", "cts"])
    if build(opendb + [builder, "clock", source, str(folder / "bad.odb")], folder):
        expect("registers off the tree", "check-clock",
               ["python3", "flow/checks/clock.py", "siso_tile", option, "--tile-db", str(folder / "bad.odb")], "siso_tile skew", folder)
    else:
        table.fail("registers off the tree", f"no bad database from {source}, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Tile tracks: a signal wire on a track of the top
# ----------------------------------------------------------------------------

if not wanted or "tile_tracks" in wanted:
    folder = folder_for("tile_tracks")
    source = latest(tile_build, ["final", "route"])
    if build(opendb + [builder, "m6_track", source, str(folder / "bad.odb")], folder):
        net = re.search(r"^bad database: (\S+) has an M6 wire", (folder / "build.log").read_text(), re.M)
        expect("M6 wire on a reserved track", "check-tile-tracks",
               opendb + ["flow/checks/tile_tracks.py", str(folder / "bad.odb"), option],
               ["reserved track overlaps"] + ([net[1]] if net else ["the net named in build.log"]), folder)
    else:
        table.fail("M6 wire on a reserved track", f"no bad database from {source}, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Flat timing: a tile netlist from before the clock tree
# ----------------------------------------------------------------------------

# The model knows the tile's tree, while the stitched netlist has none, so
# every clock path inside the tile differs by the tree's delay.
if not wanted or "flat" in wanted:
    folder = folder_for("flat_model")
    trace = ["flow/checks/scan_trace.py"]
    if (build(opendb + trace + [str(tile_build / "stitch.odb"), str(folder / "siso_tile.v"), str(folder / "siso_tile.json")], folder)
            and build(opendb + trace + [str(top_build / "stitch.odb"), str(folder / "magnesite_siso.v"), str(folder / "top.json")], folder)):
        expect("tile netlist without tree", "check-flat-timing",
               ["python3", "flow/checks/flat_timing.py", option, "--corners", "SS:setup", "--tile-netlist", str(folder / "siso_tile.v"),
                "--top-netlist", str(folder / "magnesite_siso.v"), "--tile-spef", "none", "--top-spef", "none"],
               ["setup slack", "setup flat worst"], folder)
    else:
        table.fail("tile netlist without tree", f"no netlists, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Flat timing: one arc of the slow tile view moved by 15 ps
# ----------------------------------------------------------------------------

# The setup arc of one configuration-chain input is made 15 ps pessimistic
# in a copy of the slow view; the signed-off netlists and parasitics are
# read as they are. Only the side that the slow view is built for runs.
if not wanted or "flat_arc" in wanted:
    folder = folder_for("flat_arc")
    view = Path(os.environ.get("TILE_VIEW_FOLDER", tile_build)) / "siso_tile_SS.lib"
    bad = folder / "siso_tile_SS.lib"
    if build(["python3", "tests/faults/shift_arc.py", str(view), str(bad), "cfg_in_valid", "setup_rising", "15"], folder):
        expect("one arc moved by 15 ps", "check-flat-timing",
               ["python3", "flow/checks/flat_timing.py", option, "--corners", "SS:setup", "--tile-liberty", str(bad)],
               ["setup slack"], folder)
    else:
        table.fail("one arc moved by 15 ps", f"no shifted view from {view}, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Column order: one backward metric raised on its way to the combiner
# ----------------------------------------------------------------------------

# State (3, 1) of the backward array's output is raised by 4, so it can lead
# entry (0, 1). The combiner's simulation check must stop the bench with its
# own message before any output is compared.
if not wanted or "column_order" in wanted:
    folder = folder_for("column_order")
    for part in ("rtl", "tb", "designs"):
        shutil.copytree(part, folder / part)
    array = folder / "rtl/tile/backward_acs.sv"
    text = array.read_text()
    output = "    assign step_metric = metric_now;\n"
    raised = ("    always_comb begin\n"
              "        step_metric = metric_now;\n"
              "        step_metric[13*SM_WIDTH +: SM_WIDTH] = metric_now[13] + SM_WIDTH'(4);\n"
              "    end\n")
    if text.count(output) != 1:
        table.fail("backward state (3, 1) raised", "the step_metric assignment was not found in backward_acs.sv")
    else:
        array.write_text(text.replace(output, raised))
        sources = [str(path) for part in ("common", "tile", "top", "models") for path in sorted((folder / "rtl" / part).glob("*.sv"))]
        bench = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--binary",
                 "-j", os.environ.get("THREADS", "4"), "--Mdir", str(folder / "obj"), "--top-module", "magnesite_siso_tb",
                 "-o", "bench", str(folder / "tb/magnesite_siso_tb.sv")] + sources
        if build(bench, folder):
            log = folder / "simulation.log"
            period, _ = grade.limit_ps("siso_tile", arguments.grade)
            with open(log, "w") as stream:
                done = subprocess.run([str(folder / "obj/bench"), "+test=workload", f"+period_ns={period / 1000:g}"],
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
            fired = re.search(r"combiner: backward state \(\d, 1\) is ahead of \(0, 1\)", log.read_text()) is not None
            table.row(done.returncode != 0 and fired, "backward state (3, 1) raised", "bench, workload", done.returncode,
                      "combiner column order", "yes" if fired else f"no, see {log}")
        else:
            table.fail("backward state (3, 1) raised", f"the bench did not build, see {folder / 'build.log'}")

# ----------------------------------------------------------------------------
# Mutant proof: a mutant that a test catches
# ----------------------------------------------------------------------------

# The first mutant that the tile's last sign-off run caught changes an
# output, so the prover must not find it equivalent.
if not wanted or "mutant" in wanted:
    folder = folder_for("mutant_caught")
    caught = []
    try:
        with open(tile_run / "mutants/mutants.csv") as stream:
            caught = [line.split(",")[0] for line in stream if ",caught," in line]
    except OSError:
        pass
    if caught:
        expect("caught mutant", "check-mutant-proof",
               ["python3", "flow/checks/mutant_proof.py", "siso_tile", caught[0], option], f"{caught[0]} ", folder)
    else:
        table.fail("caught mutant", f"no caught mutant in {tile_run / 'mutants/mutants.csv'}")

# ----------------------------------------------------------------------------
# IR: two levels that each look fair and add up to too much
# ----------------------------------------------------------------------------

if not wanted or "ir" in wanted:
    folder = folder_for("ir_sum")

    # Each report is the grade's own run at the period of its limits, so
    # that only the sum fails, unless another grade is named.
    def report(path, level, drops, run_grade=arguments.grade):
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value:.5g} % (at most 5), 1 mV at cell (1, 1)"}
                 for rail, value in drops.items()]
        period, _ = grade.limit_ps(level, run_grade)
        path.write_text(json.dumps({"name": grade.name(level, run_grade), "verdict": "PASS",
                                    "figures": {"period_ns": period / 1000},
                                    "checks": {"ir": {"status": "pass", "items": items}}}))

    report(folder / "siso_tile.json", "siso_tile", {"VDD": 0.45, "VSS": 0.40})
    report(folder / "magnesite_siso.json", "magnesite_siso", {"VDD": 2.60, "VSS": 2.40})
    expect("drops over 3% together", "check-ir",
           ["python3", "flow/checks/ir.py", str(folder / "siso_tile.json"), str(folder / "magnesite_siso.json"), option],
           "VDD", folder)

    (folder / "empty.json").write_text(json.dumps({"verdict": "FAIL", "checks": {}}))
    expect("no ir figures", "check-ir",
           ["python3", "flow/checks/ir.py", str(folder / "empty.json"), str(folder / "magnesite_siso.json"), option],
           "siso_tile", folder)

    other_grade = {"": "1000", "1000": ""}[arguments.grade]
    report(folder / "siso_tile_other.json", "siso_tile", {"VDD": 0.20, "VSS": 0.20}, other_grade)
    report(folder / "magnesite_siso_other.json", "magnesite_siso", {"VDD": 1.50, "VSS": 1.50}, other_grade)
    expect("runs of the other grade", "check-ir",
           ["python3", "flow/checks/ir.py", str(folder / "siso_tile_other.json"), str(folder / "magnesite_siso_other.json"),
            option], "sign-off runs", folder)

# ----------------------------------------------------------------------------
# Period: the clock check on constraints that ignore the grade
# ----------------------------------------------------------------------------

# A copy of the flow whose func.sdc ignores GRADE and keeps the other
# grade's period, as a 1000 MHz check on release 1.1's constraints would.
# The tile's sessions then time at a period other than the limits' one.
if not wanted or "period" in wanted:
    folder = folder_for("other_period")
    tree = folder / "tree"
    shutil.copytree("flow", tree / "flow")
    (tree / "signoff").symlink_to(Path("signoff").resolve())
    other_period = {"": 1000.0, "1000": 1066.67}[arguments.grade]
    sdc = tree / "flow/constraints/func.sdc"
    text = sdc.read_text()
    clock = "create_clock -name clk -period $grade_period_ps [get_ports clk]\n"
    source = Path(latest(tile_build, ["final", "route", "cts"])).resolve()
    spef = source.with_suffix(".spef") if source.name == "final.odb" else None
    if text.count(clock) != 1:
        table.fail("other grade's period", "the create_clock of clk was not found in func.sdc")
    else:
        sdc.write_text(text.replace(clock, f"create_clock -name clk -period {other_period} [get_ports clk]\n"))
        expect("other grade's period", "check-clock",
               ["python3", str((tree / "flow/checks/clock.py").resolve()), "siso_tile", option, "--tile-db", str(source)]
               + (["--tile-spef", str(spef)] if spef else []), "siso_tile period", folder, cwd=tree)

table.finish()

# ============================================================================
# scan_shift.py    shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
from pathlib import Path

import grade
from table import Table

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["siso_tile", "magnesite_siso"])
parser.add_argument("tile_database")
parser.add_argument("top_database", nargs="?")
grade.add_option(parser)
arguments = parser.parse_args()
level, tile_database, top_database = arguments.level, arguments.tile_database, arguments.top_database
work = Path(os.environ.get("CHECK_WORK", grade.checks(arguments.grade) / f"scan_{level}"))
work.mkdir(parents=True, exist_ok=True)
table = Table(f"check-scan-shift {level}", ["chain", "flops", "inverted", "measured", "result"])
threads = os.environ.get("THREADS", "8")
opendb = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-python", "-exit"]


def run(command, log):
    with open(work / log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                              env=grade.session_environment(arguments.grade))
    if done.returncode != 0:
        print("".join(open(work / log).readlines()[-15:]))
        table.fail(log, f"{command[0]} stopped, see {work / log}")
        table.finish()


def ports_of(netlist):
    found = {}
    for line in open(netlist):
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", line)
        if match:
            found[match[3]] = (match[1], int(match[2] or 0) + 1)
    return found


if level == "magnesite_siso" and top_database is None:
    table.fail("magnesite_siso", "no top database given")
    table.finish()
for database in filter(None, (tile_database, top_database)):
    if not Path(database).is_file():
        table.fail(database, "missing")
        table.finish()

# ----------------------------------------------------------------------------
# Netlists and chains
# ----------------------------------------------------------------------------

here = Path(__file__).parent
run(opendb + [str(here / "scan_trace.py"), tile_database, str(work / "siso_tile.v"), str(work / "siso_tile.json")],
    "trace_siso_tile.log")
trace = json.load(open(work / "siso_tile.json"))
netlists = [work / "siso_tile.v"]
registers = trace["registers"]
if top_database:
    blocks = {"siso_tile": {chain["input"]: chain for chain in trace["chains"]}}
    json.dump(blocks, open(work / "blocks.json", "w"))
    run(opendb + [str(here / "scan_trace.py"), top_database, str(work / "magnesite_siso.v"),
                  str(work / "magnesite_siso.json"), str(work / "blocks.json")], "trace_magnesite_siso.log")
    trace = json.load(open(work / "magnesite_siso.json"))
    netlists = [work / "magnesite_siso.v", work / "siso_tile_chains.v"] + [Path(name) for name in sorted(glob.glob("rtl/models/*.sv"))]
    registers = trace["registers"]

chains = trace["chains"]
for problem in trace["problems"]:
    table.fail("trace", problem)
if not chains:
    table.fail("trace", f"no scan_in port in {trace['database']}")
    table.finish()

own = [chain for chain in chains if chain["input"].startswith("scan_in")]
expected = {"siso_tile": 8, "magnesite_siso": 4}[level]
table.row(len(own) == expected, "chain count", len(own), "", "", f"{expected} due")
table.row(sum(chain["flops"] for chain in own) == registers, "flops on chains",
          sum(chain["flops"] for chain in own), "", "", f"{registers} scan flops in the level")
if level == "magnesite_siso":
    tile_chains = [chain for chain in chains if chain["input"].startswith("scan_tile_in")]
    table.row(len(tile_chains) == 64, "tile chain count", len(tile_chains), "", "", "64 due, 8 a tile")

# ----------------------------------------------------------------------------
# Tiles at the top
# ----------------------------------------------------------------------------

# At the top each tile is a shift register of its traced chains. Its own
# netlist is simulated at the tile level, and eight flat copies of it take
# Verilator far too long to build.
if top_database:
    tile_ports = ports_of(work / "siso_tile.v")
    lines = ["module siso_tile ("]
    lines.append(",\n".join(f"    {direction} [{width - 1}:0] {name}" for name, (direction, width) in sorted(tile_ports.items())))
    lines.append(");")
    for name, (direction, width) in sorted(tile_ports.items()):
        if direction == "output" and name != "scan_out":
            lines.append(f"    assign {name} = '0;")
    for chain in blocks["siso_tile"].values():
        index = re.fullmatch(r"scan_in\[(\d+)\]", chain["input"])[1]
        length = chain["flops"]
        lines += [f"    reg [{length - 1}:0] chain_{index};",
                  f"    always @(posedge clk) if (scan_en) chain_{index} <= {{chain_{index}[{length - 2}:0], scan_in[{index}]}};",
                  f"    assign scan_out[{index}] = chain_{index}[{length - 1}] ^ 1'b{chain['inversions'] % 2};"]
    lines.append("endmodule")
    (work / "siso_tile_chains.v").write_text("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes every Liberty cell but the clock gates, whose statetable it
# cannot read, so their latch is modelled here.
platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
libraries = [found for flavour in ("LVT", "SLVT") for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
             for found in sorted(platform.glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_2*.lib*"))[:1]]
if len(libraries) != 10:
    table.fail("cell models", f"found {len(libraries)} of 10 Liberty files under {platform}")
    table.finish()
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; "
     f"write_verilog -noattr {work / 'cells.v'}"], "cells.log")


def liberty_text(path):
    return (gzip.open if path.suffix == ".gz" else open)(path, "rt").read()


gates = sorted({name for library in libraries for name in re.findall(r"cell \((ICG\w+)\)", liberty_text(library))})
with open(work / "clock_gates.v", "w") as stream:
    for name in gates:
        stream.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                     "    reg open;\n"
                     "    always @* if (!CLK) open = ENA | SE;\n"
                     "    assign GCLK = CLK & open;\n"
                     "endmodule\n\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

ports = ports_of(netlists[0])

for chain in chains:
    pair = chain["input"].replace("_in[", "_out[")
    if chain["output"] != pair:
        table.fail(chain["input"], f"ends at {chain['output']}, not at {pair}")

count = len(chains)
cycles = 2 * max(chain["flops"] for chain in chains) + 64
lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", "",
         f"    logic [{count - 1}:0] chain_in;", f"    logic [{count - 1}:0] chain_out;",
         f"    logic [{count - 1}:0] stimulus [{cycles}];", "    logic clk = 1'b0;"]
connections = []
for name, (direction, width) in sorted(ports.items()):
    lines.append(f"    logic [{width - 1}:0] {name}_bits;")
    connections.append(f".{name}({name}_bits)" if width > 1 else f".{name}({name}_bits[0])")
    if direction == "input" and name not in ("clk", "scan_en", "scan_in", "scan_tile_in"):
        lines.append(f"    assign {name}_bits = '0;")
lines += ["    assign clk_bits = clk;", "    assign scan_en_bits = 1'b1;"]
for index, chain in enumerate(chains):
    name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", chain["input"]).groups()
    lines.append(f"    assign {name}_bits[{bit}] = chain_in[{index}];")
    lines.append(f"    assign chain_out[{index}] = {name.replace('_in', '_out')}_bits[{bit}];")
lines += ["", f"    {trace['design']} dut (", "        " + ",\n        ".join(connections), "    );", "",
          "    initial begin",
          f"        $readmemh(\"{work / 'stimulus.hex'}\", stimulus);",
          f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
          "            chain_in = stimulus[cycle];",
          "            #5000;",
          "            $display(\"OUT %0d %h\", cycle, chain_out);",
          "            clk = 1'b1;",
          "            #5000;",
          "            clk = 1'b0;",
          "        end",
          "        $finish;",
          "    end", "", "endmodule"]
(work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")

random.seed(level)
stimulus = [[random.getrandbits(1) for _ in chains] for _ in range(cycles)]
with open(work / "stimulus.hex", "w") as stream:
    for vector in stimulus:
        stream.write(f"{sum(bit << index for index, bit in enumerate(vector)):x}\n")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Flops start from random values, so that nothing but the shifted pattern
# can line up with the expected stream.
run(["verilator", "--binary", "--timing", "-O1", "--x-initial", "unique", "--x-assign", "unique",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
     "--build-jobs", threads, "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"),
     str(work / "scan_shift_tb.sv"), str(work / "cells.v"), str(work / "clock_gates.v")] + [str(path) for path in netlists],
    "build.log")
run([str(work / "obj/Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], "simulation.log")

outputs = {}
for line in open(work / "simulation.log"):
    match = re.fullmatch(r"OUT (\d+) ([0-9a-fA-F]+)\s*", line)
    if match:
        outputs[int(match[1])] = int(match[2], 16)
if sorted(outputs) != list(range(cycles)):
    table.fail("simulation", f"{len(outputs)} of {cycles} cycles printed")
    table.finish()

# ----------------------------------------------------------------------------
# Arrival
# ----------------------------------------------------------------------------

# The bit shifted in before edge c is on scan_out before edge c + length,
# inverted once for every SDFH (QN only) and inverter on the way.
for index, chain in enumerate(chains):
    seen = [(outputs[cycle] >> index) & 1 for cycle in range(cycles)]
    sent = [vector[index] for vector in stimulus]
    measured = None
    for lag in range(cycles - 32):
        for polarity in (0, 1):
            if all(seen[cycle] == sent[cycle - lag] ^ polarity for cycle in range(lag, cycles)):
                measured = (lag, polarity)
                break
        if measured:
            break
    due = (chain["flops"], chain["inversions"] % 2)
    words = f"{measured[0]} cycles, {'inverted' if measured[1] else 'true'}" if measured else "no match"
    table.row(measured == due, chain["input"], chain["flops"], "yes" if due[1] else "no", words,
              f"{chain['output']}")

table.finish()

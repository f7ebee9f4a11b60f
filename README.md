# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture shows the routed top (R15) from M3 up: the SRAM row at the
north, the eight tiles, and the feeder band at the south, under the M7 to
M9 grid.

The design is **not signed off**. Both levels are routed and streamed to
GDS by make. The tile has run the whole sign-off, which ends `SIGNOFF
OPEN` with only the tile-level mutant bar open (equivalent mutants, listed
in `signoff/pending`). The top's first whole run (R15) passed 23 checks
(among them equivalence, gate-level simulation, mutants, crossings, grid,
electrical, LVS, clocks, SDC and power) and failed slack on six scan SI
hold misses, now in `signoff/pending`; its DRC had done 93 of 408 windows
of the 1 mm die after 100 minutes, with the drop, routing, levels and
record checks behind it, and the run was stopped unfinished, so the top
has no verdict yet.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`), built by make from commit `1b33838` (tile R13, top R14 and R15),
on the RTL frozen at `30c559f`. Figures that depend on the SRAMs rest on
their abstract, typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile sign-off: setup +31.4 ps at SS, hold +5.4 ps at FF; top extracted: setup +115.8 ps at SS, hold -13.2 ps at FF on 6 scan SI endpoints (pending) | R13, R15 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 38,665 after routing (3,862 hold buffers) | R07, R13 |
| Top own cells | planned 27,000 (limit 28,000) | 26,753 synthesised with 32 macros, 35,806 after routing (4,785 hold buffers) | R15 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | R13, R15 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 701 to 702; 4 of 1,673 to 1,674; shift simulation through all 68 chains passes | R07, R08, R16 |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | 261.4 to 293.0 ps, mean 273.3 ps, skew 31.6 ps at SS, extracted | R13 |
| Top insertion and skew | 595 ps, 100 ps (target 560, 80) | all registers up to 524.2 ps (mean 499.5 ps), skew 58.0 ps at SS; top pin to tile pin 224.1 to 231.1 ps (budget 240 ps), extracted | R16 |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 47.8 ps at FF and 63.6 ps at SS, least of 24 | R16 |
| Top global route | no overflow | 0 on every layer | R15 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.248%; top not yet measured (sign-off run unfinished) | R13, R15 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 26 checks pass, mutants open (equivalent mutants) | R13 |
| Top sign-off | SIGNOFF PASS | run 1 unfinished: 23 checks pass, slack fails on 6 scan SI hold misses (pending), DRC, drop, routing, levels and record not finished | R15 |
| Tile Liberty against flat timing | within 10 ps on every tile port path | 4,655 of 7,063 port paths over 10 ps at SS (worst 43.0 ps, model pessimistic) and 4,546 at FF (worst 24.5 ps, model optimistic for hold); flat timing finds 25 tile `scan_in` ports with hold misses of up to 7.4 ps at FF that the model does not show (open) | R16 |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels (frozen at `30c559f`, see the
specification's section 10), the self-checking testbench (12 runs, all
passing, with coverage and mutants in the test command), the constraints
of both modes, both levels through placement, scan, clock trees, global
and detailed routing and GDS by make, the tile's views at SS, TT and FF,
and the project's own checks (`make checks`), each seen to fail on a bad
input.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Tile: the tile-level mutant draw catches 24 of 30 against a bar of 26.
  The six survivors are equivalent mutants (four in the combiner's
  backward column trees, which can never change an output, and two that
  invert a memory bank or address bit on both write and read); the
  top-level draw catches 29 of 30.
- Top: hold misses by up to 13.2 ps at FF (1.9 ps at TT) on six scan SI
  inputs. The final stage's repair round fixed them with three hold
  buffers, but its detailed route in a fresh session grew to 1.19 million
  markers (R15), as the tile's did in R10, so the top takes no repair
  round and the misses stand.
- Top, project checks: flat timing against the tile model (R16), as
  above.
- Top sign-off: the whole run was stopped unfinished (DRC, drop,
  routing, levels, record), and the flat-timing hold misses on tile
  `scan_in` ports are not in `signoff/pending`, since the sign-off reads
  the tile model and does not see them.

Checks run and their result (R16, on the databases above): `make checks`
passes scan shift (all 4 top and 64 tile chains, and the tile's 8 alone),
the four-state reset, the targets and the clock check, and fails flat
timing (R16: the tile model differs from flat timing by up to 43 ps, and
flat timing shows hold misses of up to 7.4 ps at FF on 25 tile `scan_in`
ports). The drop check reads both sign-off reports and was not run,
since the top's report is not written yet.

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; the top's scan chains are stitched in
vertical stripes, so chain 3 ends about 440 um from its port
(the path to `scan_out[3]` missed setup at global routing and passed once
extracted); the final stage's repair round cannot route on the routed
top; the top's clock tree reads the tile's insertion from the routed
tile's report, so a new tile means a new top tree.

## Use

The tools are the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus, Python 3 with pytest, gcc, the ORFS asap7 platform in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off
and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and bound proof, case check, bench, coverage and mutants at both levels, tile through placement, early sign-off, floorplan check |
| `make place-tile place-top` | both levels through placement |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, then `make checks` (hours; at the rate of R15 the top's DRC alone takes about four) |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, flat timing, drop |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |
| `python3 -m model.bounds` | the exhaustive proof of the metric bounds |

`build/` holds every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model and bound search |
| `rtl/` | SystemVerilog of the tile, the top, the clock-gate wrapper and the SRAM models |
| `tb/`, `tests/` | testbench, case generator, generated cases, model tests |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree (`top_cts.tcl` for the top), routing, ECO, GDS and view scripts, constraints, the project's checks (`flow/checks/`) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `runs/` | run table, run records and layout pictures |

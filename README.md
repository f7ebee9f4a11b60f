# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture shows the routed top (R18) from M3 up: the SRAM row at the
north, the eight tiles, and the feeder band at the south, under the M7 to
M9 grid, whose M8 and M9 straps stand every 12.5 um per rail.

The design is **not signed off**. Both levels are routed and streamed to
GDS by make. The tile's whole sign-off run ends `SIGNOFF OPEN` with only
the tile-level mutant bar open (equivalent mutants, listed in
`signoff/pending`). The top's first whole run to a verdict (R19, on the
R15 layout) ends `SIGNOFF FAIL`: 26 checks pass, DRC, LVS and routing
among them; slack is open on six scan SI hold misses; static drop fails
at 4.27% (VDD) and 5.03% (VSS) against 2.5%; and levels failed because
the tile's run had judged an older tile GDS. The tile has since been
signed off again on its current GDS, and the top has been rebuilt (R18)
with a stronger grid, corrected tile views and a working repair round,
which passes the drop (1.66% and 1.59%) and every timing, layout and
power check that was run on it, and misses hold by 3.4 ps at FF on one
scan SI endpoint (pending). DRC, LVS and a whole run of the rebuilt top
are still to do.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`) on the RTL frozen at `30c559f`: the tile of R13 (commit
`1b33838`, signed off again unchanged in R19), the top of R15
and R19 (commit `96c0f4a`), and the top of R18 (commit `f290dd7`).
Figures that depend on the SRAMs rest on their abstract, typical-only
models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile sign-off: setup +31.4 ps at SS, hold +5.4 ps at FF; top: setup +69.6 ps at SS, hold -3.4 ps at FF on 1 scan SI endpoint (pending), +12.0 ps at TT | R13, R18 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 38,665 after routing (3,862 hold buffers) | R07, R13 |
| Top own cells | planned 27,000 (limit 28,000) | 26,721 synthesised with 32 macros, 35,991 (5,009 hold buffers) after routing | R19, R18 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | tile 0.1%, top 1.0% | R13, R18 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 701 to 702; 4 of 1,673 to 1,674; shift simulation through all 68 chains passes | R07, R08, R18 |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | 261.4 to 293.0 ps, mean 273.3 ps, skew 31.6 ps at SS, extracted | R13 |
| Top insertion and skew | 595 ps, 100 ps (target 560, 80) | all registers up to 538.3 ps (mean 505.9 ps), skew 67.8 ps at SS; top pin to tile pin 229.0 to 245.2 ps (budget 240 ps), extracted | R18 (check-clock) |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 41.9 ps at FF (`g_lane[3].u_buffer`, 1 of 24 short, open) and 59.0 ps at SS; every SRAM pin meets hold in sign-off | R18 (check-clock) |
| Top global route | no overflow | 0 on every layer | R15, R18 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.235% (VDD), 0.248% (VSS); top R19 4.27%, 5.03% (fail); top R18 1.66%, 1.59% at 306.3 mW; 1.90% and 1.84% summed with the tile's (check-ir) | R19, R18 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 25 checks pass, mutants open (equivalent mutants) | R19 |
| Top sign-off | SIGNOFF PASS | R19 (R15 layout): `SIGNOFF FAIL`, 26 checks pass, slack open, ir and levels fail; R18: timing, power, drop and layout checks run alone (`--only`): all pass but slack (one hold miss, pending); DRC, LVS and a whole run not yet run | R19, R18 |
| Tile Liberty against flat timing | within 10 ps on every tile port path | R18: all 7,063 port paths within 4 ps at FF and 5.4 ps at SS, except 14 at FF (12.0 ps worst) and 132 at SS (22.1 ps worst), all on the tile-to-tile configuration and scan chains (open); the block's worst path, flat, is the same -3.4 ps hold miss (before R17: 43.0 ps worst) | R17, R18 |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels (frozen at `30c559f`, see the
specification's section 10), the self-checking testbench (12 runs, all
passing, with coverage and mutants in the test command), the constraints
of both modes, both levels through placement, scan, clock trees, global
and detailed routing and GDS by make, the tile's views at SS, TT and FF,
a whole sign-off run at both levels, and the project's own checks
(`make checks`), each seen to fail on a bad input.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Tile: the tile-level mutant draw catches 24 of 30 against a bar of 26.
  The six survivors are equivalent mutants (four in the combiner's
  backward column trees, which can never change an output, and two that
  invert a memory bank or address bit on both write and read); the
  top-level draw catches 29 of 30.
- Top, levels: the tile's own run is `SIGNOFF OPEN` (its mutant row), so
  the top's levels check cannot pass.
- Top: hold misses by 3.4 ps at FF on one scan SI endpoint (R18), in both
  modes. The final stage's one repair round left every endpoint with
  12 ps, and the detailed route of the whole top that follows it moved
  this one. A second round would route the whole top again.
- Top, R18: DRC, LVS, equivalence, gate-level simulation and the other
  function checks were not run on the rebuilt top, so the last whole run
  (R19) is on the R15 layout, whose drop fails.
- Project checks: flat timing fails on the tile views' check arcs on paths
  from one tile to the next (R17, R18). On the R18 top the clock check
  fails on the SRAM clock lead at FF (41.9 ps at one block LLR buffer
  against 45 ps), while check-targets, scan shift (all 68 chains) and the
  four-state reset pass.

Checks run and their result: every check of `make checks` ran on the
R18 top. Scan shift (all 4 top and 64 tile chains, and the tile's 8
alone), the four-state reset, the targets and the summed drop (VDD 1.90%,
VSS 1.84% against 3%) pass; the clock check fails on the SRAM lead and
flat timing on the tile-to-tile chain ports and the one hold miss, as
above. On the R15 top (R16, R19) the clock check passed and the summed
drop failed (4.50% and 5.28%).

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; the top's scan chains are stitched in
vertical stripes, so chain 3 ends about 440 um from its port (the path to
`scan_out[3]` misses setup at global routing and passes once extracted);
the top's repair round routes the whole top again (about half an hour),
and the tile's round, which is not needed while its timing is met, would
still lay new wires over old ones; the tile views' check arcs on paths
from one tile to the next (configuration and scan chains) are up to
35 ps off flat timing (R17); the GDS stages are ordered by file dates
and KLayout writes the time into each GDS, so a checkout with newer
script dates streams the tile again with other bytes and its sign-off run
must be repeated before the top's levels check (R18); the top's clock
tree reads the tile's insertion from the routed tile's report, so a new
tile means a new top tree.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, then `make checks` (hours; the top's whole run took 2 h 16 min on 11 jobs in R19, most of it DRC) |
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

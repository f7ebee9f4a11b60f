# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture shows the routed top (R22) from M3 up: the SRAM row at the
north, the eight tiles, and the feeder band at the south, under the M7 to
M9 grid, whose M8 and M9 straps stand every 12.5 um per rail.

Both levels are signed off by the sign-off command: the whole runs of
R23 end `SIGNOFF PASS` at `siso_tile` (27 checks) and at `magnesite_siso`
(29 checks, levels included), on the layouts that make built from an empty
build folder in R22, at commit `bb7d119`. The block is **not yet signed
off as a whole**: the project's flat timing check still fails (R24, listed
in `signoff/pending`), and the passing runs were not made by one
`make signoff` from a clean checkout. Since R23 the flow restitches the
scan chains by clock leaf after the tree, lets hold repair use the kit's
delay cells, times `scan_en` in shift mode with a buffer at its port, and
keeps a 20% slew margin at global routing (R25). The tile has been built
with it to its views (810 hold cells instead of 3,862), and the top to
global routing (R26: 821 hold cells instead of 4,827, setup +13.4 ps
instead of -38.6 ps, no overflow), but neither has been signed off with
it. `make signoff` from this commit rebuilds both levels, and the figures
below remain those of R23.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`) on the RTL frozen at `30c559f`: the tile of R13 (commit
`1b33838`, signed off again unchanged in R19), the top of R15
and R19 (commit `96c0f4a`), the top of R18 (commit `f290dd7`), both
levels rebuilt from an empty build folder with the patch stage and signed
off whole in R22 (commit `1ef700a`; the tile's figures equal R13's), and
signed off again on the same layouts in R23 (commit `bb7d119`).
Figures that depend on the SRAMs rest on their abstract, typical-only
models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile sign-off: setup +31.4 ps at SS, hold +5.4 ps at FF; top final stage: setup +69.6 ps at SS, hold +9.3 ps at FF and +17.5 ps at TT; top sign-off: setup +76.2 ps at SS, hold +9.3 ps at FF | R13, R22 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 38,665 after routing (3,862 hold buffers) | R07, R13 |
| Top own cells | planned 27,000 (limit 28,000) | 26,721 synthesised with 32 macros, 35,997 after routing and the patch stage (5,009 hold buffers from repair, 7 from the patch) | R19, R22 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | tile 0.1%, top 1.0% | R13, R18 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 701 to 702; 4 of 1,673 to 1,674; shift simulation through all 68 chains passes | R07, R08, R22 |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | 261.4 to 293.0 ps, mean 273.3 ps, skew 31.6 ps at SS, extracted | R13 |
| Top insertion and skew | 595 ps, 100 ps (target 560, 80) | all registers up to 538.3 ps (mean 505.9 ps), skew 67.7 ps at SS; top pin to tile pin 229.0 to 245.2 ps (budget 240 ps), extracted | R22 (check-clock) |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 50.1 ps at FF and 72.4 ps at SS at worst (`g_lane[1].u_buffer`), none of 24 short; the patch stage took one delay buffer out of lane 3's branch (41.9 ps at FF before, R18) | R21, R22 (check-clock) |
| Top global route | no overflow | 0 on every layer | R15, R18, R22 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.235% (VDD), 0.248% (VSS); top 1.662%, 1.591% at 306.3 mW (R19 on the R15 layout: 4.27%, 5.03%, fail); 1.897% and 1.839% summed with the tile's (check-ir) | R22 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 27 checks; the tile-level mutant draw catches 26 of 30 (24 in R22, before the bench checked the memory access order) | R23 |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks, levels included | R23 |
| Tile Liberty against flat timing | within 10 ps on every tile port path | with a stitched flat network: FF hold within 9.7 ps; over 10 ps on 25 paths at SS setup (19.6 ps) and 16 at TT hold (12.0 ps) on the tile's `scan_out` ports, and on the sides that one view per corner cannot carry (SS hold 15.6 ps, TT setup 31.8 ps, FF setup 26.4 ps); open | R24 |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels (frozen at `30c559f`, see the
specification's section 10), the self-checking testbench (12 runs, all
passing, with coverage and mutants in the test command, and the memory
model checking the access order of section 5.2), the constraints of both
modes, both levels through placement, scan, clock trees, global and
detailed routing and GDS by make, the tile's views at SS, TT and FF, the
top's hold and SRAM clock lead (the patch stage, R21), whole sign-off runs
that pass at both levels (R23), and the project's own checks
(`make checks`), each seen to fail on a bad input.

Open (listed in `signoff/pending` with their figures):

- Flat timing (R24). The check now times a stitched flat network and
  counts the port budgets from one reference in both sessions. The chain
  paths agree within 10 ps on the sides that the views are built for,
  except at the tile's `scan_out` ports, whose long output nets the view
  lumps into the pin (up to 19.6 ps at SS). One view per corner holds one
  clock-to-output arc, so SS hold, TT setup and FF setup differ by up to
  32 ps, with the model optimistic.
- Hold buffers: 3,862 in each tile and 5,016 in the top of R22, most of
  them on scan paths between clock leaves. The flow now restitches the
  chains by clock leaf and repairs hold with the kit's delay cells: 810 in
  the tile built by make (R25) and 821 in the top built by make to global
  routing (R26). The top has not been built to GDS with it, and neither level
  has been signed off with it.
- `scan_en` was held constant in both sign-off modes, so its tree was not
  timed. Freed in shift mode, the R22 tile showed the port without a
  buffer and up to 32 ps of hold missing at the SE pins next to it. Shift
  mode now times it, the flow buffers the port and repairs its hold, and
  the first build of the R25 tile passed every shift-mode slack item; the
  R22 layouts that R23 signed off do not have these changes.
- tool: sign-off proves one tile mutant (bit 0 of the forward track
  register) equivalent only when its prover finishes within a fixed limit
  of 20 CPU seconds, while the check's description speaks of about a
  minute. The proof takes 18 to 26 CPU seconds on this machine, so the
  mutant survives in most runs and the tile's draw reads 25 of 30
  against 26. `signoff/pending` lists it as a tool row, and
  `make check-mutant-proof` stands in: it repeats the same proof on
  sign-off's own proof model with 300 CPU seconds and finds the mutant
  equivalent. A tile run that hits the limit is `SIGNOFF OPEN`, and the
  top's levels check, which reads it, is open with it.
- Hand-off views (`make handoff`): all are written, and the top's LEF
  matches its GDS, but the top's Liberty is up to 20.5 ps optimistic on
  its `scan_out` ports, whose long wires its arcs leave out.

Checks run and their result (R22, on the layouts that were signed off):
scan shift (all 4 top and 64 tile chains, and the tile's 8 alone), the
four-state reset, the targets, the clock check (block insertion, skew,
tile pins and the SRAM lead at both corners) and the summed drop (VDD
1.897%, VSS 1.839% against 3%) pass; flat timing fails, as above (R24).

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; the top's scan chains are stitched in
vertical stripes, so chain 3 ends about 440 um from its port (the path to
`scan_out[3]` misses setup at global routing and passes once extracted);
the top's repair round routes the whole top again (about half an hour),
and the patch stage after it, which routes only 14 nets, still takes about
20 minutes, since the detailed router's first iterations sweep the whole
die; a trial of the patch stage with `repair_timing -hold` moved loads off
drivers and left three endpoints at -8.5 ps (R21), so the stage inserts
buffers itself; the tile's round, which is not needed while its timing is
met, would still lay new wires over old ones; the top's clock tree reads
the tile's insertion from the routed tile's report, so a new tile means a
new top tree; the sign-off verdict on one tile mutant (bit 0 of the
forward track register, proved equivalent in R23) was a survivor in R22,
for a reason that the kept logs do not show.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, then `make checks` (hours: in R22 the tile took 43 minutes to its views and 26 to sign off on 4 jobs, the top 105 minutes to GDS on 11 threads and 101 to sign off on 11 jobs) |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, flat timing, drop, and the longer proof of the tile mutant that sign-off's prover leaves undecided |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of both modes) into `build/handoff`, and two checks of them: the top's Liberty against its routed timing, and its LEF against its GDS |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |
| `python3 -m model.bounds` | the exhaustive proof of the metric bounds |

`build/` holds every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification, design review, integration datasheet |
| `model/` | bit-exact reference model and bound search |
| `rtl/` | SystemVerilog of the tile, the top, the clock-gate wrapper and the SRAM models |
| `tb/`, `tests/` | testbench, case generator, generated cases, model tests |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree (`top_cts.tcl` for the top), routing, ECO, GDS and view scripts, constraints, the project's checks (`flow/checks/`) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `runs/` | run table, run records and layout pictures |

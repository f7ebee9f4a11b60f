# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Placed siso_tile](runs/siso_tile_placed.png)

The design is **not signed off**. The tile is routed, streamed to GDS and
has run the whole sign-off four times. Its last run passes timing in both
modes at every corner, equivalence, gate-level simulation, routing rules,
DRC, LVS and drop, and misses three electrical items and the tile-level
mutant bar, all listed in `signoff/pending`. The top is placed at the real
clock, and its clock tree is the next work.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`), on the RTL of commit `7c2dc7a` and later, whose function has not
changed since. Figures that depend on the SRAMs rest on their
abstract, typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile routed and extracted: setup WNS +30.8 ps at SS, hold +6.7 ps at FF; sign-off slack passes in both modes at every corner; top placed +181.6 ps (ideal clock) | R10, R11, R08 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 35,618 placed | R07 |
| Top own cells | planned 27,000 (limit 28,000) | 26,732 synthesised with 32 macros | R08 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | 0% | R07, R08 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 701 to 702; 4 of 1,673 to 1,674 | R07, R08 |
| Setup and hold uncertainty | 32 ps, 8 ps | in the SDC of both modes | |
| Port delays | det 480 ps in, LDPC 530 ps out | in the SDC, judged at sign-off (open) | |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | 261.3 to 293.2 ps, mean 273.2 ps, spread 32 ps at SS, extracted | R09, R11 |
| Top insertion and skew | 595 ps, 100 ps | best tree 625.8 to 844.9 ps: over the limit, open | R12 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.24% (VDD), 0.24% (VSS); top open | R11 |
| Tile sign-off | SIGNOFF PASS | 24 checks pass; electrical fails on 3 items, mutants open | R11 |
| Tile Liberty at SS, TT, FF | within 10 ps of flat timing | views from the placed tile only; comparison open | |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels, the self-checking testbench (12 runs, all
passing, with coverage and mutants passing the bars), the constraints of
both modes, and both levels through placement on their designed floorplans
with scan stitched.

Open: the tile's three electrical misses (slew at FF on one net, four
scan ports sharing a net with an inverter; the flow now has fixes for
both, and the next build reroutes the tile from global routing with
them), the top's clock tree (R12), routing and GDS, whole sign-off of the
top, and the flat timing comparison, which needs both levels. The top's
clock tree and global route of R12 were run by hand, not by make. The project's own checks
(`make checks`: scan shift, four-state reset, targets, insertion and skew,
flat timing, drop) exist and are each seen to fail on a bad input; scan
shift, four-state reset and targets pass, the tile's clock and drop pass,
and flat timing and the top's clock and drop wait for the top. Every open sign-off item stands in `signoff/pending`. RTL freeze
is not declared: the combiner's backward column trees, which can never
change an output, are to be removed first.

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; the tile's port buffers and the top's
clock tree are still being worked on.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, then `make checks` (hours; the top's clock tree does not meet its limits yet) |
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
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts, constraints |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `runs/` | run table, run records and layout pictures |

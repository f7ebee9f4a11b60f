# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length and
parity syndrome, takes eight lanes of 6-bit channel LLRs from the detectors
and hands eight lanes of 6-bit extrinsic LLRs to the LDPC decoder at
7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of a hardened
tile (`siso_tile`) under a top level (`magnesite_siso`) that holds the
feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture is the routed top of R39, the same layout as R40, from M3 up:
the SRAM row at the north, the eight tiles, and the feeder band at the
south, under the M7 to M9 grid.

## Targets and results

Release 1.1 is the layouts of R40: one `make signoff` from a clean clone
of `68fa421` (RTL frozen at `bbc70d9`) with an empty build folder. Its
figures equal those of the development runs R38 (tile) and R39 (top), which
the last column also names; records are in `runs/`. Release 1.0.1 figures
are from R32 and R35 (commit `9438531`).

| Target | Limit | Release 1.1 | Release 1.0.1 | Run |
|---|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile: setup +30.6 ps at SS, hold +7.9 ps at FF; top: setup +91.4 ps at SS, hold +10.4 ps at FF; whole block flat: +30.6 ps, +7.9 ps | tile +29.7 / +7.4 ps; top +88.3 / +11.9 ps | R40 |
| Throughput, latency | 7500 Mb/s, 900 cycles | 7500 Mb/s, 840 cycles (899 at the gap limit) | same | R40 (bench) |
| Tile cell area at synthesis | at least 3% below 1.0.1 | 4,392.8 um2, 4.1% below | 4,579.3 um2 | R38, R40 |
| Tile power, TT, workload | at least 5% below 12.22 mW | 11.086 mW, 9.3% below | 12.221 mW | R38, R40 (sign-off) |
| Tile cells | limit 48,000 | 33,807 synthesised, 34,915 routed (880 hold cells) | 35,446, 36,397 (751) | R40 |
| Tile outline | 3:2, wide side north, 52% | core 117.666 x 78.570 um, die 119.826 x 80.730 um | core 119.934 x 79.920 um | R38, R40 |
| Die | narrower than 1018.656 um | 998.352 x 194.400 um | 1018.656 x 194.400 um | R39, R40 |
| Top own cells | limit 28,000 | 26,753 synthesised with 32 macros, 30,018 routed (894 hold cells) | 26,753, 30,405 (928) | R40 |
| Block cells | first estimate about 206,000 | 308,591 logic cells (8 tiles and the top, routed, taps and fill left out) | 321,572 | R40 (check-targets) |
| Channels between tiles | at most 10 um | 5.02 um | 5.35 um | R40 |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | same | R40 (check-targets) |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 688 to 706, 4 of 1,673 to 1,674; shift simulation through all 68 chains passes | same counts | R40 (check-scan-shift) |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | up to 291.1 ps, mean 268.4 ps, skew 36.9 ps at SS, extracted | up to 294.8 ps, skew 33.0 ps | R40 (check-clock) |
| Block insertion and skew | 595 ps, 100 ps (target 560, 80) | up to 543.0 ps (mean 509.8 ps), skew 61.2 ps at SS; top pin to tile pin 231.5 to 251.9 ps (budget about 240) | up to 538.4 ps, skew 54.6 ps | R40 (check-clock) |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 60.9 ps at FF, 88.1 ps at SS at worst, none of 24 short | 50.3 ps, 74.3 ps | R40 (check-clock) |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.204% (VDD), 0.198% (VSS); top 1.550%, 1.515%; summed 1.754%, 1.713% | tile 0.241%, 0.251%; top 1.661%, 1.588%; summed 1.901%, 1.839% | R40 (check-ir) |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, in `make signoff` and in the release run; mutants 30 of 30 | `SIGNOFF PASS`, 28 checks | R40 |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks, in `make signoff` and in the release run; mutants 30 of 30 | `SIGNOFF PASS`, 30 checks | R40 |

## Status

Release 1.1 takes cells and power out of the tile without changing
anything that a port sees. The combiner's backward column trees, which
could not change an output, are gone (R37), and the tile's vector
registers sit behind clock gates on enables that already existed (R38),
as the breakdown by unit of release 1.0.1 pointed to (R36). The tile core
and the die shrink with the synthesised area (R38, R39).

Release 1.1 is signed off (R40). One `make signoff` from a clean checkout
of `68fa421` gave `SIGNOFF PASS` at both levels, and every project check
passed (scan shift through all 68 chains, four-state reset, targets,
clock, flat timing by side, summed drop, mutant proof). Both release runs
(`signoff run --release`) end `SIGNOFF PASS`, `make handoff` passed both
of its checks, and `make check-faults` saw every project check fail on
its broken input. The locked testbench passes unchanged. A CI dry run
(`make ci` through `.ci/run`, empty HOME) passed 12 of 12 in 738 s on
`a6c2d5e`. The four tile mutants that no test could catch left with the
trees (R37). The integration datasheet gives the R40 figures.

Open and noticed:

- The clock gates added 189 tile hold cells (R38: 880 against R37's
  691; release 1.0.1 had 751), on short paths from free-running registers
  into gated stages. A tree that balances the gated branches more closely
  was not tried.
- Tile setup slack at TT and FF is 11 ps lower than in 1.0.1 (R40), while
  SS, which sets the clock, gained 0.9 ps. The cause was not traced.

Release 1.0.1 (layouts of R32, rebuilt byte for byte by R33 from
`ff3bad8` and by R35 from `9438531`) stays signed off and builds from
those commits.

## Tool limits

| Limit of the sign-off command | Stand-in |
|---|---|
| tool: sign-off reads one Liberty view of a hardened block for each corner, and OpenSTA takes only the first of two parallel arcs, so the top times the tile's ports on SS hold, TT setup and FF setup with the view built for the other side. | `make check-flat-timing` times the whole block flat on all six sides. |
| tool: sign-off's prover stops each proof at 20 CPU seconds; one tile mutant (bit 0 of the forward track register) has needed 6 to 26 on this machine and survived in some runs (proved in time in both tile runs of R40). The tile's draw passes either way since R38. | `make check-mutant-proof` proves it equivalent with 300 CPU seconds. |

## Build and test

The tools are the machine's OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, Python 3 with pytest, gcc, the ORFS asap7
platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and bound proof, case check, bench, coverage and mutants at both levels, tile through placement, early sign-off, floorplan check, and the last three for the 1000 MHz tile |
| `make views gds-top` | both levels to GDS (in R40 the tile 18 minutes on 8 threads, the top 56 minutes on 12) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both levels and the project's checks (2 h 37 min in R40, largest process 22.7 GB) |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, flat timing, summed drop, mutant proof |
| `make check-faults` | each project check on an input broken on purpose |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) into `build/handoff`, with two checks of them |
| `python3 flow/compare_signoff.py` | sign-off figures of several runs side by side |

Every target also takes `GRADE=1000`, the 1000 MHz speed grade built from
the same RTL into the same outline. The grade builds into
`build/siso_tile_1000` and `build/magnesite_siso_1000`, signs off as
`siso_tile_1000` and `magnesite_siso_1000`, hands off into
`build/handoff_1000`, and its project checks work in `build/checks_1000`.
A check that times fails when its sessions took a clock period other than
the func period of the grade's locked limits.

`build/` holds every generated file and is never committed. The history of
the project's runs is in `runs/runs.rst` and the records beside it.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification, design review, integration datasheet |
| `model/` | bit-exact reference model and bound search |
| `rtl/` | SystemVerilog of the tile, the top, the clock-gate wrapper and the SRAM models |
| `tb/`, `tests/` | testbench, case generator, generated cases, model tests, fault cases |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and view scripts, constraints, the project's checks (`flow/checks/`) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `runs/` | run table, run records and layout pictures |

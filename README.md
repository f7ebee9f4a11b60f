# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length and
parity syndrome, takes eight lanes of 6-bit channel LLRs from the detectors
and hands eight lanes of 6-bit extrinsic LLRs to the LDPC decoder at
7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of a hardened
tile (`siso_tile`) under a top level (`magnesite_siso`) that holds the
feeders, 8 block LLR buffers and 16 forward-metric memories. A second
speed grade runs the same RTL at 1000 MHz (8 Gb/s) in the same tile
outline, pins and die (`make GRADE=1000`).

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture is the routed top of R39, the same layout as R40, from M3 up:
the SRAM row at the north, the eight tiles, and the feeder band at the
south, under the M7 to M9 grid.

## Targets and results

Release 1.1 is the layouts of R40: one `make signoff` from a clean clone
of `68fa421` (RTL frozen at `bbc70d9`) with an empty build folder. Its
figures equal those of the development runs R38 (tile) and R39 (top).
The 1000 MHz grade's figures are those of R43, one `make signoff
GRADE=1000` from a clean clone of `dc648b2`, whose layouts are
byte-identical to the development runs R41 (tile) and R42 (top).
Release 1.0.1 figures are in the run records R32 and R35 (commit
`9438531`). Records are in `runs/`.

| Target | Limit | 937.5 MHz, release 1.1 (R40) | 1000 MHz grade (R43) |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps); 1000 MHz (1000 ps) | tile: setup +30.6 ps at SS, hold +7.9 ps at FF; top: +91.4 ps (est), +10.4 ps (est); whole block flat: +30.6 ps (est), +7.9 ps (est) | tile: +24.9 ps, +4.2 ps; top: +21.6 ps (est), +11.3 ps (est); whole block flat: +23.9 ps (est), +9.3 ps (est) |
| Throughput, latency | 7500 or 8000 Mb/s, 900 cycles | 7500 Mb/s, 841 cycles (900 at the gap limit) | 8000 Mb/s, 841 cycles |
| Tile cell area at synthesis | at least 3% below 1.0.1 (4,579.3 um2) | 4,392.8 um2, 4.1% below | the same synthesis |
| Tile power, TT, workload | 1.1: 5% below 12.22 mW; grade: at most 12.22 mW | 11.086 mW, 9.3% below | 11.82 mW |
| Tile cells | limit 48,000 | 33,807 synthesised, 34,915 routed (880 hold cells) | 33,807, 35,083 (827) |
| Tile outline | 3:2, wide side north, 52 +- 2%; the grade holds 1.1's die | core 117.666 x 78.570 um, die 119.826 x 80.730 um, 51.6% | the same die, 51.8% |
| Die | 1.1: narrower than 1018.656 um; grade: 1.1's | 998.352 x 194.400 um | 998.352 x 194.400 um |
| Top own cells | limit 28,000 | 26,753 synthesised with 32 macros, 30,018 routed (894 hold cells) | 26,753, 30,063 (903) |
| Block cells | first estimate about 206,000 | 308,591 logic cells (routed, taps and fill left out) | 310,718 |
| Channels between tiles | at most 10 um | 5.02 um | 5.02 um |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | tile 0.2%, top 1.2% |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 a tile, 4 of 1,673 to 1,674; shift simulation through all 68 chains passes | the same |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | up to 291.1 ps, mean 268.4 ps, skew 36.9 ps at SS, extracted | up to 293.1 ps, mean 273.7 ps, skew 39.3 ps |
| Block insertion and skew | 595 ps, 100 ps (target 560, 80) | up to 543.0 ps, skew 61.2 ps at SS; top pin to tile pin 231.5 to 251.9 ps | up to 549.3 ps, skew 66.0 ps; 229.5 to 256.2 ps |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 60.9 ps (est) at FF, 88.1 ps (est) at SS at worst | 50.8 ps (est), 75.3 ps (est) |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.204% (VDD), 0.198% (VSS); top 1.550%, 1.515%; summed 1.754%, 1.713% | tile 0.303%, 0.220%; top 1.653%, 1.615%; summed 1.956%, 1.834% |
| Tile views against flat timing | within 10 ps on their sides | 6.6 ps | 5.3 ps |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, in `make signoff` and in the release run | `SIGNOFF PASS` (`siso_tile_1000`), 28 checks, in `make signoff GRADE=1000` and in the release run |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks, in `make signoff` and in the release run | `SIGNOFF PASS` (`magnesite_siso_1000`), 30 checks, in `make signoff GRADE=1000`; release run not made yet |

Figures marked (est) are estimates on abstract, typical-only models,
since their memory paths use the memories' typical-only timing views at
every corner.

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
its broken input. The locked testbench passes unchanged. The integration
datasheet gives the R40 figures.

Release 1.2 adds the 1000 MHz grade. Its limits are locked beside 1.1's,
so a checkout of `68fa421` no longer passes the lock check, and release
1.2 signs off both grades again from one commit of its own. The grade
met its period with the release 1.1 settings (R41), so no SLVT swap,
sizing or clock change was made for it: the flow's own repair works to
its margin at whatever period it is given, and the plan's estimate of
-36 ps came from scaling the 1.1 layout. One `make signoff GRADE=1000`
from a clean checkout of `dc648b2` gave `SIGNOFF PASS` at both levels of
the grade, and every project check passed (R43, 2 h 53 min, largest
process 23.2 GB). The tile's release run
passed, `make GRADE=1000 handoff` passed both of its checks with the
abstracts equal to release 1.1's in outline and pins, and `make
GRADE=1000 check-faults` passed 13 of 13. A CI dry run of `dc648b2`
(`.ci/run`, empty HOME) passed 15 of 15 in 792 s, with the grade's
placement, early sign-off and floorplan check.

Release 1.2 is not signed off yet. Still open:

- one `make signoff` (937.5 MHz) from a clean checkout of `dc648b2`, with
  `SIGNOFF PASS` at both levels and the project checks passing;
- `signoff run --release` of the grade's top and at both levels of the
  937.5 MHz grade.

Noticed and not changed:

- The clock gates added 189 tile hold cells in release 1.1 (880 against
  R37's 691; release 1.0.1 had 751). The gated registers' clocks spread
  over 39 ps at SS against 15 ps for the free ones, and 676 of the grade
  tile's 778 hold chains serve gated registers (R41). A tree that
  balances the gated branches more closely was not tried.
- Release 1.1's tile lost 11 ps of setup at TT and FF against 1.0.1 on
  the SRAM read bus into the stored forward vector: the gates moved the
  tile's mean clock arrival at FF, from which that bus's hold budget
  counts, and hold repair put 260 hold cells on it against 217 (R41).
  SS, which sets the clock, is not affected.

Release 1.0.1 (layouts of R32, rebuilt byte for byte by R33 from
`ff3bad8` and by R35 from `9438531`) builds from those commits.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both levels and the project's checks (2 h 37 min in R40, largest process 22.7 GB); `make signoff GRADE=1000` does the same for the 1000 MHz grade |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, the top's M6 tracks over the routed tile, flat timing, summed drop, mutant proof |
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

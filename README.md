# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture shows the routed top of R32 from M3 up: the SRAM row at the
north, the eight tiles, and the feeder band at the south, under the M7 to
M9 grid, whose M8 and M9 straps stand every 12.5 um per rail.

Release 1.0.1 is the layouts built from commit `ff3bad8` by R33 and,
byte for byte, from commit `9438531` by R35 (below). The figures
come from R32, R33 and R35: both levels built by make from a clean
checkout with an empty build folder, with every tile port behind a buffer
of its own (R29), the top's scan ports beside their chains (R30) and the
flat timing check judged by side (R31). R35 is one `make signoff`
invocation from a clean checkout of `9438531` (the same design files as
`ff3bad8`; the Makefile differs in the order of its sign-off steps), run to its end in 4 h 32 min with nothing else on the machine:
it rebuilt both levels byte for byte as R32 and R33 had, its tile run and
its top run both end `SIGNOFF PASS` (28 and 30 checks), and the project's
checks that it runs all pass. The release runs (`signoff run --release`)
end `SIGNOFF PASS` at both levels on the same bytes (tile 28 checks, top
30), and `make handoff` passes both of its checks (R33). The tile's
mutant draw still depends on sign-off's prover settling one mutant within
its fixed 20 CPU seconds (a tool row, below): in R33's invocation, R34's
and one of R34's runs alone it did not, and the tile read `SIGNOFF OPEN`.
Release 1.0 stays as released from `e13045e` (below).

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`), on the RTL frozen at `30c559f` and the layouts of R32 (commit
`f3fa528`), which R33 rebuilt byte for byte from `ff3bad8` and R35 from
`9438531`. Figures that depend on the SRAMs rest on their abstract,
typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile sign-off: setup +29.7 ps at SS, hold +7.4 ps at FF; top sign-off: setup +88.3 ps at SS, hold +11.9 ps at FF (+19.2 ps at TT) | R32 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` (R32) |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 36,397 after routing (751 hold cells, 885 port buffers) | R07, R32 |
| Top own cells | planned 27,000 (limit 28,000) | 26,721 synthesised with 32 macros, 30,405 after routing and the patch stage (928 hold cells) | R19, R32 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | R32 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 692 to 720; 4 of 1,664 to 1,688, each starting and ending 10 to 16 um from its pins; shift simulation through all 68 chains passes | R30, R32 |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | up to 294.8 ps, mean 272.4 ps, skew 33.0 ps at SS, extracted | R32 (check-clock) |
| Top insertion and skew | 595 ps, 100 ps (target 560, 80) | all registers up to 538.4 ps (mean 506.8 ps), skew 54.6 ps at SS; top pin to tile pin 226.7 to 243.6 ps (budget 240 ps), extracted | R32 (check-clock) |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 50.3 ps at FF and 74.3 ps at SS at worst, none of 24 short | R32 (check-clock) |
| Top global route | no overflow | 0 on every layer | R32 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.241% (VDD), 0.251% (VSS); top 1.661%, 1.588% at 303.3 mW; 1.901% and 1.839% summed with the tile's (check-ir) | R32 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, mutants 26 of 30, in the `make signoff` invocation of R35; 27 checks in the whole run with `--record` (R32); in the invocations of R33 and R34 and one run alone (R34) `SIGNOFF OPEN`, 27 checks pass and the draw reads 25 of 30 on the tool row (sign-off's prover out of time) | R35, R32, R33, R34 |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks, levels reading the tile run of the same invocation, mutants 29 of 30, in the `make signoff` invocation of R35; 29 checks in the whole run with `--record` (R32); in R33's invocation `SIGNOFF OPEN` on `levels` alone, through the tile | R35, R32, R33 |
| Release runs | SIGNOFF PASS at both levels | `SIGNOFF PASS` at both levels, tile 28 checks, top 30 checks, record included | R32, R33 |
| Tile Liberty against flat timing | within 10 ps on every tile port path, on the side each view is built for | within 4.3 ps on all 7,063 paths (configuration chain 2.0 ps); the block flat has no negative slack on any side (worst +29.7 ps setup at SS, +7.5 ps hold at FF) | R31 |
| Top Liberty against the routed top | within 10 ps at every port | within 6.6 ps (`scan_out` 0.1 ps at SS setup, 10.3 ps in R28) | R30 |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels (frozen at `30c559f`, see the
specification's section 10), the self-checking testbench (12 runs, all
passing, with coverage and mutants in the test command), the constraints
of both modes with `scan_en` timed in shift mode, both levels through
placement, scan, clock trees, global and detailed routing and GDS by make
from a clean checkout (R32), scan chains restitched by clock leaf, a
buffer of its own at every tile port with hold repair behind it (R29),
the top's scan ports beside their chains (R30), the tile's views at SS,
TT and FF, whole sign-off runs of both levels (R32), one `make signoff` invocation
from a clean checkout with `SIGNOFF PASS` at both levels and every check
it runs passing (R35), the release runs of both levels (R33), the
hand-off views of both levels with both of their checks passing (R30,
R32, R33), every project check (R32, R33 in one `make checks`, and R35
in `make signoff`), each seen to fail on a bad input (the new flat timing
case in R31, the others in earlier runs).
The flat timing check now passes: the whole block flat has no negative
slack on any of the six sides, and each tile view agrees with flat timing
within 4.3 ps on the side it is built for (R31).

Open: no item of release 1.0.1. Two limits of the sign-off command stand
as tool limits (below). The tile's verdict in any sign-off run still
depends on one of them: `SIGNOFF PASS` only when sign-off's prover
settles tile mutant 14 within its 20 CPU seconds. It did in R35's
invocation and in R32, and did not in the invocations of R33 and R34 nor
in one of two runs alone (R34), so a later `make signoff` can read
`SIGNOFF OPEN` at both levels on the same bytes. The tile's other four
survivors are equivalent over reachable states, so no test can raise
the draw (R34).

Tool limits (the sign-off command cannot serve these; the project's own
check stands in):

- tool: sign-off reads one Liberty view of a hardened block for each
  corner, and OpenSTA takes only the first of two parallel arcs (R24), so
  a view holds either the earliest clock-to-output (for hold) or the
  latest (for setup). The tile's SS view is built for setup and its TT
  and FF views for hold; on SS hold, TT setup and FF setup the top's
  sign-off times the tile's ports with the view built for the other
  side, where it is up to 23.6 ps optimistic (configuration chain, SS
  hold; R28: 34.5 ps). The flat timing check stands in: the whole block
  timed flat has at least +25.5 ps (SS hold), +225.2 ps (TT setup) and
  +297.6 ps (FF setup) there (R31). No row in `signoff/pending`, since
  sign-off wants a row there only under an item that fails ('signoff
  help', Open items), and these items pass. The top's own hand-off
  Liberty carries the same limit for its outputs (32.7 to 50.0 ps on the
  sides it is not built for, R30).
- tool: sign-off's prover gives each proof a fixed 20 CPU seconds, while
  the check's description speaks of about a minute. One tile mutant (bit
  0 of the forward track register) took 14 to 26 CPU seconds on this
  machine, so it survived in one tile run of R27 and the draw read 25 of
  30 against 26. In both tile runs and the CI run of R32 it was proved in
  time. In R33 it was not, in the `make signoff` invocation's tile run
  and in a CI dry run, both on a machine loaded with other runs, and in
  R34 it was not in the invocation's tile run on an otherwise quiet
  machine nor in one of two tile runs alone. In R35's invocation, the
  tile's sign-off alone on a quiet machine, it was. The project's proof
  took 14.8 CPU seconds with nothing else running in R34 and 25.7 in R35,
  and more beside other work, including the other jobs of the same
  sign-off run (R34). `signoff/pending` keeps it as a
  tool row, so that a run that hits the limit reads `SIGNOFF OPEN` and
  not `FAIL`, and `make check-mutant-proof` repeats the proof on
  sign-off's own model with 300 CPU seconds (equivalent, 12.6 CPU
  seconds in R32, up to 19.5 in R33, 25.7 alone on a quiet machine in
  R35). Sign-off 1.6d still sets the
  20-second limit.

Checks run and their result (R35, in `make signoff`): scan shift (all 4
top and 64 tile chains, and the tile's 8 alone), the four-state reset,
the targets and the clock check beside the top's sign-off, then flat
timing, the summed drop (VDD 1.901%, VSS 1.839% against 3%) and the mutant proof
(25.7 CPU seconds) pass, with R33's figures. The `flat_arc` case of
`make check-faults` fails the flat timing check as it should (R31, and
R34 on the flat timing check that runs two corner pairs at a time). The
other fault cases were not run on R32, R33 or R35.

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; the tile's configuration chain runs
about 107 um from its logic by the `cfg_in` pins to the `cfg_out` buffers
on the east edge, inside the tile; the top's repair round routes the
whole top again (about half an hour), and the patch stage after it takes
about 14 minutes; the top's clock tree reads the tile's insertion from
the routed tile's report, so a new tile means a new top tree; at FF hold,
40 endpoints of the flat block have under 10 ps of margin (worst +7.5 ps,
inside a tile); the tile's mutant draw passes only when sign-off's prover
settles one mutant in time (the tool row above), whatever the order of
runs (R34); it did in R35.

## Release 1.0.1

Release 1.0.1 is the layouts and views built from commit `ff3bad8` by R33
and again, byte for byte, from commit `9438531` by R35, with the RTL
frozen at `30c559f`. Between the two commits only documents, records,
the datasheet's figure script, the text of the tool row, the order of
`make signoff` and the grouping of the project's checks changed (R34),
none of which changes a built file. From release 1.0 it differs in layout
and views, not in function: a buffer of its own at every tile port (R29),
the top's scan ports beside their chains (R30), and the flat timing
check judged by side (R31).

R35 is the release's `make signoff`: one invocation from a clean checkout
of `9438531` with an empty build folder and nothing else on the machine,
4 h 32 min in all (the tile in 33 minutes on 8 threads, its sign-off in
32 minutes on 4 jobs, the top in 1 h 40 min on 12 threads, its sign-off
in 1 h 30 min on 8 jobs with the layout checks beside it, and the other
checks in 17 minutes). Both levels end `SIGNOFF PASS` (tile 28 checks,
top 30 checks, levels included), and every check it runs passes. The
release runs on the same bytes pass at both levels (the tile in 31
minutes on 4 jobs in R32, the top in 3 h 10 min on 4 jobs in R33), and
`make handoff` wrote every view from R33's build with both of its checks
passing; they were not run again on R35's build. R33's invocation of
`ff3bad8` read `SIGNOFF OPEN` at both levels, on the tool row for
sign-off's prover (Status).
`doc/integration.rst` is the datasheet, with its figures from R32.

## Release 1.0

Release 1.0 is commit `e13045e`: both levels built by make from a clean
checkout with an empty build folder (R27: the tile in 40 minutes on 8
threads, the top in 120 minutes on 12), the whole sign-off runs of R27,
and the release runs of R28 (the tile in 42 minutes on 3 jobs, the top in
154 minutes on 5 jobs). `make handoff` writes the views that
integration reads into `build/handoff`: GDS, LEF abstracts, Liberty at SS,
TT and FF, netlists with and without supply pins, SPEF at each corner and
SDC for `func` and `shift`, for both levels. At release 1.0 flat timing
against the tile's views and the top's Liberty on `scan_out` were still
open; R29 to R31 close both, in release 1.0.1.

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
| `make signoff` | every level from a clean checkout to GDS and `signoff run` on both levels: the tile to its views, the tile's sign-off alone, the top to GDS, the top's sign-off with `make checks-layout` beside it, then `make checks-signoff`; each level's thread count and sign-off jobs are fixed in the Makefile (hours: in R35 the tile took 33 minutes to its views on 8 threads and 32 to sign off alone on 4 jobs, the top 1 h 40 min to GDS on 12 threads and 1 h 30 min to sign off on 8 jobs with the layout checks beside it, then 17 minutes for the other checks: 4 h 32 min in all, largest process 22.0 GB) |
| `make checks` | the project's own checks: `checks-layout` (scan shift, four-state reset, targets, clock), which reads the built levels, and `checks-signoff` (flat timing, drop, and the longer proof of the tile mutant that sign-off's prover leaves undecided), which reads both sign-off runs |
| `python3 flow/datasheet_figures.py build` | the derived figures of the integration datasheet, read from a build folder and its sign-off runs (about 17 minutes) |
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

# magnesite-SISO

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It runs max-log BCJR over the 32-state product trellis of run length (0 to
7) and parity syndrome, takes eight lanes of 6-bit channel LLRs from the
detectors and hands eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder at 7.5 Gb/s. It is built in ASAP7 at 937.5 MHz as eight copies of
a hardened tile (`siso_tile`) under a top level (`magnesite_siso`) that
holds the feeders, 8 block LLR buffers and 16 forward-metric memories.

![Routed magnesite_siso](runs/magnesite_siso_routed.png)

The picture shows the routed top of R27 from M3 up: the SRAM row at the
north, the eight tiles, and the feeder band at the south, under the M7 to
M9 grid, whose M8 and M9 straps stand every 12.5 um per rail.

Both levels were built by make from a clean checkout with an empty build
folder at commit `e13045e` (R27), and the sign-off command signs them off:
the whole runs end `SIGNOFF PASS` at `siso_tile` (28 checks) and at
`magnesite_siso` (29 checks, levels included), and the release runs
(`signoff run --release`, R28) end `SIGNOFF PASS` at both levels.
Release 1.0 is that build. The block is **not signed off as a whole**:
the project's flat timing check fails on the tile's
configuration chain and on the sides that one timing view per corner
cannot carry, and the top's hand-off Liberty misses its check by 0.3 ps on
`scan_out`. Both stay listed in `signoff/pending` with their figures and
causes (section Status). The figures below come from R27 and R28 where
the table names no earlier run.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`), on the RTL frozen at `30c559f` and the layouts of R27 (commit
`e13045e`). Figures that depend on the SRAMs rest on their abstract,
typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps) | tile sign-off: setup +28.7 ps at SS, hold +6.3 ps at FF; top final stage: setup +97.1 ps at SS, hold +11.1 ps at FF and +18.9 ps at TT; top sign-off: setup +97.1 ps at SS, hold +11.4 ps at FF | R27 |
| Block throughput | 7500 Mb/s | 7500 Mb/s | bench `workload` (R27) |
| Latency, input to output | 900 cycles | 840 (gap-free), 899 (59 idle cycles in 900) | bench `workload`, `gaps` |
| Tile cells | planned 34,000 (limit 48,000) | 35,446 synthesised, 35,845 after routing (810 hold cells) | R07, R27 |
| Top own cells | planned 27,000 (limit 28,000) | 26,721 synthesised with 32 macros, 31,831 after routing and the patch stage (867 hold cells) | R19, R27 |
| Tile outline | 3:2, wide side north, 52% | 119.9 x 79.9 um core, 52.4% placed | R07 |
| Channels between tiles | at most 10 um | 5.35 um | R08 |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | R27 |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 of 692 to 720; 4 of 1,664 to 1,690; shift simulation through all 68 chains passes | R27 |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | 259.7 to 291.9 ps, mean 273.1 ps, skew 32.2 ps at SS, extracted | R27 (check-clock) |
| Top insertion and skew | 595 ps, 100 ps (target 560, 80) | all registers up to 530.6 ps (mean 501.4 ps), skew 55.6 ps at SS; top pin to tile pin 223.2 to 238.7 ps (budget 240 ps), extracted | R27 (check-clock) |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 50.7 ps at FF and 73.4 ps at SS at worst (`g_lane[1].u_buffer`), none of 24 short | R27 (check-clock) |
| Top global route | no overflow | 0 on every layer | R27 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.226% (VDD), 0.247% (VSS); top top 1.660%, 1.588% at 304.3 mW; 1.886% and 1.835% summed with the tile's (check-ir) | R27 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, mutants 26 of 30 (the first run lost one mutant to the prover's time limit, a tool row) | R27 |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks, levels included; mutants 29 of 30 | R27 |
| Release runs | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (28 checks), top `SIGNOFF PASS` (30 checks) | R28 |
| Tile Liberty against flat timing | within 10 ps on every tile port path | on the side each view is built for, within 10 ps except the configuration chain between tiles (16.6 ps at SS setup, 15.1 ps at TT hold, 15.0 ps at FF hold); on the other sides up to 34.5 ps, model optimistic; open | R28 |
| Top Liberty against the routed top | within 10 ps at every port | within 9.3 ps except `scan_out` at SS setup (10.3 ps, model optimistic); open | R28 |

## Status

Closed: the specification, the reference model with its proven metric
bounds, the RTL of both levels (frozen at `30c559f`, see the
specification's section 10), the self-checking testbench (12 runs, all
passing, with coverage and mutants in the test command, and the memory
model checking the access order of section 5.2), the constraints of both
modes with `scan_en` timed in shift mode, both levels through placement,
scan, clock trees, global and detailed routing and GDS by make from a
clean checkout, scan chains restitched by clock leaf (810 hold cells in a
tile and 867 in the top, against 3,862 and 5,016 in R22), the tile's
views at SS, TT and FF, whole sign-off runs and release runs at both
levels (R27, R28), the hand-off views of both levels (`make handoff`,
R28), and the project's own checks other than the two below, each seen to
fail on a bad input.

Open (listed in `signoff/pending` with their figures):

- Flat timing (R28). On the side that each tile view is built for, every
  tile port group agrees with flat timing within 10 ps, except the
  configuration chain from one tile's `cfg_out` to the next tile's
  `cfg_in` (up to 16.6 ps). One view per corner holds one clock-to-output
  arc, and sign-off reads one view a corner, so SS hold, TT setup and FF
  setup differ by up to 34.5 ps, with the model optimistic. Flat, the
  block's worst paths are inside a tile (setup +28.7 ps at SS, hold
  +7.4 ps at FF). Three different attempts (R17, R24, R25 and R27) have
  not closed it, so it stays open with these figures.
- Hand-off Liberty of the top (R28): 10.3 ps optimistic on `scan_out` at
  SS setup against a limit of 10 ps, because the view lumps the chains'
  last wires into the pins.
- tool: sign-off proves one tile mutant (bit 0 of the forward track
  register) equivalent only when its prover finishes within a fixed limit
  of 20 CPU seconds, while the check's description speaks of about a
  minute. The proof takes 18 to 26 CPU seconds on this machine, so the
  mutant survives in some runs and the tile's draw then reads 25 of 30
  against 26 (the first tile run of R27). `signoff/pending` lists it as a
  tool row, and `make check-mutant-proof` stands in: it repeats the same
  proof on sign-off's own proof model with 300 CPU seconds and finds the
  mutant equivalent. A tile run that hits the limit is `SIGNOFF OPEN`, and
  the top's levels check, which reads it, is open with it.

Checks run and their result (R27, on the layouts that were signed off):
scan shift (all 4 top and 64 tile chains, and the tile's 8 alone), the
four-state reset (after the model fix of `ea86397`), the targets, the
clock check (block insertion, skew, tile pins and the SRAM lead at both
corners), the summed drop (VDD 1.886%, VSS 1.835% against 3%) and the
mutant proof pass; flat timing fails, as above (R28).

Known weaknesses: the latency at the gap limit is 899 of 900 cycles; a
buffer overflow (a sender that breaks the flush gap badly) drops the rest
of a data set and is tested only for recovery; the tile and the top are
both larger than the first plan; all four top scan ports sit at the
middle of the south edge, so the top's chains start 304 to 450 um from
their `scan_in` pins and end 59 to 193 um from their `scan_out` pins; the
top's repair round routes the whole top again (about half an hour), and
the patch stage after it still takes about 15 minutes, since the detailed
router's first iterations sweep the whole die; the top's clock tree reads
the tile's insertion from the routed tile's report, so a new tile means a
new top tree; in the tile, each `cfg_in` pin drives a hold delay cell
directly, which is where the views and flat timing disagree on hold.

## Release 1.0

Release 1.0 is commit `e13045e`: both levels built by make from a clean
checkout with an empty build folder (R27: the tile in 40 minutes on 8
threads, the top in 120 minutes on 12), the whole sign-off runs of R27,
and the release runs of R28 (the tile in 42 minutes on 3 jobs, the top in
154 minutes on 5 jobs). `make handoff` writes the views that
integration reads into `build/handoff`: GDS, LEF abstracts, Liberty at SS,
TT and FF, netlists with and without supply pins, SPEF at each corner and
SDC for `func` and `shift`, for both levels. `doc/integration.rst` is the
datasheet. The four-state reset check builds under Icarus from `ea86397`
on, which changes only the messages of a memory's simulation model.
Still listed: flat timing against the tile's views, the top's
Liberty on `scan_out`, and the tool row on sign-off's prover, as above.
The block is therefore not signed off as a whole, although both levels
pass the sign-off command.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, then `make checks` (hours: in R27 the tile took 40 minutes to its views on 8 threads and 47 to sign off on 3 jobs, the top 120 minutes to GDS on 12 threads and 146 to sign off on 6 jobs) |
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

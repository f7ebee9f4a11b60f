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

The picture is the routed top of R48, from M3 up:
the SRAM row at the north, the eight tiles, and the feeder band at the
south, under the M7 to M9 grid.

## Targets and results

The 937.5 MHz figures are those of R48, one `make signoff` from a clean
clone of `42ca3b5` with an empty build folder, on the RTL that mends the
configuration banks (`ee2e57d`, R47; frozen at `95679ea` with the same
netlist). That RTL also keeps the mends of three decoding faults of
release 1.1 (R44). Release 1.1 (R40, commit `68fa421`, RTL `bbc70d9`) and release 1.0.1
(R32 and R35, commit `9438531`) build from their own commits. The 1000 MHz
grade's figures are those of R43, one `make signoff GRADE=1000` from a
clean clone of `dc648b2`. Its layouts and sign-off are of the RTL of
release 1.1 (`bbc70d9`), which has the three decoding faults and the two
configuration faults. Records are in `runs/`.

| Target | Limit | 937.5 MHz, mended RTL (R48) | 1000 MHz grade, RTL of release 1.1 (R43) |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps); 1000 MHz (1000 ps) | tile: setup +25.7 ps at SS, hold +6.7 ps at FF; top: +112.3 ps (est), +11.8 ps (est); whole block flat: +25.7 ps (est), +6.7 ps (est) | tile: +24.9 ps, +4.2 ps; top: +21.6 ps (est), +11.3 ps (est); whole block flat: +23.9 ps (est), +9.3 ps (est) |
| Throughput, latency | 7500 or 8000 Mb/s, 900 cycles | 7500 Mb/s, 841 cycles (900 at the gap limit) | 8000 Mb/s, 841 cycles |
| Tile cell area at synthesis | at least 3% below 1.0.1 (4,579.3 um2) | 4,430.0 um2, 3.3% below | the same synthesis |
| Tile power, TT, workload | 1.1: 5% below 12.22 mW; grade: at most 12.22 mW | 11.119 mW, 9.0% below | 11.82 mW |
| Tile cells | limit 48,000 | 33,988 synthesised, 35,355 routed (940 hold cells) | 33,807, 35,083 (827) |
| Tile outline | 3:2, wide side north, 52 +- 2%; both grades hold 1.1's die | core 117.666 x 78.570 um, die 119.826 x 80.730 um, 52.1% | the same die, 51.8% |
| Die | narrower than 1018.656 um; both grades hold 1.1's | 998.352 x 194.400 um | 998.352 x 194.400 um |
| Top own cells | limit 28,000 | 27,165 synthesised with 32 macros, 31,196 routed (961 hold cells) | 26,753, 30,063 (903) |
| Block cells | first estimate about 206,000 | 314,027 logic cells (routed, taps and fill left out) | 310,718 |
| Channels between tiles | at most 10 um | 5.02 um | 5.02 um |
| SLVT share | at most 28% | tile 0.1%, top 1.2% | tile 0.2%, top 1.2% |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 a tile of 705 to 706, 4 of 1,708 to 1,709; shift simulation through all 68 chains passes | the same |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | up to 288.6 ps, mean 267.9 ps, skew 36.4 ps at SS, extracted | up to 293.1 ps, mean 273.7 ps, skew 39.3 ps |
| Block insertion and skew | 595 ps, 100 ps (target 560, 80) | up to 541.1 ps, skew 57.0 ps at SS; top pin to tile pin 234.3 to 252.5 ps | up to 549.3 ps, skew 66.0 ps; 229.5 to 256.2 ps |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 60.7 ps (est) at FF, 90.5 ps (est) at SS at worst | 50.8 ps (est), 75.3 ps (est) |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.257% (VDD), 0.257% (VSS); top 1.556%, 1.517%; summed 1.813%, 1.774% | tile 0.303%, 0.220%; top 1.653%, 1.615%; summed 1.956%, 1.834% |
| Tile views against flat timing | within 10 ps on their sides | 7.6 ps | 5.3 ps |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, in `make signoff` (R48) and in the release run (R48) | `SIGNOFF PASS` (`siso_tile_1000`), 28 checks, in `make signoff GRADE=1000` and in the release run |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks, in `make signoff` (R48); release run not made on R48's layouts | `SIGNOFF PASS` (`magnesite_siso_1000`), 30 checks, in `make signoff GRADE=1000`; release run not made yet |

Figures marked (est) are estimates on abstract, typical-only models,
since their memory paths use the memories' typical-only timing views at
every corner.

## Status

The 937.5 MHz layouts are those of R48, one `make signoff` from a clean
clone of `42ca3b5` with an empty build folder, on the RTL frozen at
`ee2e57d`. That RTL mends two faults of the configuration banks (R47):
a delayed data set could take its configuration from a bank that the
packet of data set `d + 2` had rewritten, and a data set that an early
marker ended at once could start before its packet reached the last
tiles. Each tile now holds four banks (bank `d mod 4`), takes the
configuration once at a data set's first slot, and the top holds that
slot until lane 0's packet has been on the last tile for 16 edges. The
directed cases `bank_ahead` and `packet_lead` fail before the mend and
pass after it. The tile's ports are unchanged. The tile keeps release
1.1's core, outline and pins, and the top its die and bump plan. The
tile's global-route repair now keeps a 35% slew margin, after R47's
first build left a 110-load net over the slew limit once routed.

R48's clone was moved twice while it ran, each time to a commit that
adds recorded figures and changes no file that a build step reads:
to `5d595c5` (the tile's figures) before the tile's sign-off began, and
to `d5fc294` (the top's) while the top was building. The RTL change moved
the tile's cell area, wire and the top's synthesised cells, cell area and
wire by more than the record check's 2%. The figures were measured on a
second clone of the same commits (R47), whose tile and top are byte-
identical to R48's, and R48's record check then compared its own figures
with them.

R48 ended `SIGNOFF PASS` at both levels (tile 28 checks, top 30, each
with the record check 17 of 17) in 2 h 56 min (largest process 23.4 GB).
Every project check passed in it but `check-reset-x`, which stopped at
elaboration: Icarus cannot take a part select after a variable index into
the packed window records. From `95679ea` on that line takes the bits by
a size cast; the top synthesises to a byte-identical netlist, and on R48's
build `check-reset-x` passes, as do the top's sign-off items that read
the RTL (`--only lock,design,bench,coverage,mutants,rtl,equiv,gatesim`)
and `make check-faults`. So `make signoff` exited 2, and the only failing
check passes on the same layouts at the frozen RTL. The tile's release
run on R48's build ends `SIGNOFF PASS`. The figures in this README and in
the documents are R48's, from commit `d5fc294` and its build.

The 1000 MHz grade's layouts and sign-off (R41 to R43, commit `dc648b2`)
are of the RTL of release 1.1 (`bbc70d9`), before both mends, so they
carry the three decoding faults of R44 and the two configuration faults
of R47. The grade has not been rebuilt, and release 1.2 stays open.

Still open:

- the 1000 MHz grade rebuilt from the mended RTL, with `make signoff
  GRADE=1000` from a clean checkout, and its release runs;
- the top's release run and `make handoff` on R48's layouts (both ran on
  R45's layouts, R46);
- one `make signoff` at `95679ea` or later from a clean checkout with
  every project check passing in the same invocation;
- the tile's repair round on a routed tile: run once in R47 to repair
  slew, its incremental detailed route crashed (`checkConnectivity
  break`, then a segmentation fault). The tile's timing repair relies on
  the stages before it; the round has never completed on a real tile.

Noticed and not changed:

- A data set's bank is rewritten by the packet of data set `d + 4`. Under
  rule S3 that comes long after the data set's first slot, but markers
  that break S3 can bring it sooner, and the data set is then decoded
  without its own configuration (specification, section 4).
- The packet wait compares 4-bit data-set counts inside the top. A first
  slot that comes 9 to 15 data sets after lane 0's last delivered packet
  also waits, for further packets; only many markers that break rule S3
  make that possible.
- The model has no block buffer, so `bank_ahead` stops after six rounds:
  a seventh is dropped whole by the full buffer, as specified.
- The directed cases run on the RTL alone, outside sign-off's bench, so
  they have no gate-level runs and count for neither coverage nor
  mutants. The top's control survivor 94 (packet wait of lane 2) is
  caught only by `packet_lead` (scratch run with the wait forced off).
- The tile's control survivor 97 is equivalent only on the slot order
  that the top keeps; the project's 300 s proof leaves it undecided.
- The `lengths` case now takes 4.6 s of the bench's 13 s, because a
  track of 257 windows needs 65,540 symbols a lane.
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

Release 1.1 (layouts of R40, commit `68fa421`, RTL `bbc70d9`) and release
1.0.1 (layouts of R32, rebuilt byte for byte by R33 from `ff3bad8` and by
R35 from `9438531`) build from those commits.

## Tool limits

| Limit of the sign-off command | Stand-in |
|---|---|
| tool: sign-off reads one Liberty view of a hardened block for each corner, and OpenSTA takes only the first of two parallel arcs, so the top times the tile's ports on SS hold, TT setup and FF setup with the view built for the other side. | `make check-flat-timing` times the whole block flat on all six sides. |
| tool: sign-off's prover stops each proof at 20 CPU seconds; one tile mutant (bit 0 of the forward track register) has needed 6 to 26 on this machine and survived in some runs (proved in time in the tile runs of R40, R45 and R48). The tile's draw passes either way since R38. | `make check-mutant-proof` proves it equivalent with 300 CPU seconds. |

## Build and test

The tools are the machine's OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, Python 3 with pytest, gcc, the ORFS asap7
platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and bound proof, case check, directed case, bench, coverage and mutants at both levels, tile through placement, early sign-off, floorplan check, and the last three for the 1000 MHz tile |
| `make views gds-top` | both levels to GDS (in R40 the tile 18 minutes on 8 threads, the top 56 minutes on 12) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both levels and the project's checks (2 h 56 min in R48, largest process 23.4 GB); `make signoff GRADE=1000` does the same for the 1000 MHz grade |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, the top's M6 tracks over the routed tile, flat timing, summed drop, mutant proof |
| `make test-directed` | the directed cases `bank_keep`, `bank_ahead` and `packet_lead` on the bench, beside the bench's twelve runs |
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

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

The picture is the routed top of R50, from M3 up:
the SRAM row at the north, the eight tiles, and the feeder band at the
south, under the M7 to M9 grid.

## Targets and results

The 937.5 MHz figures are those of R50, one `make signoff` from a clean
clone of `f07a423` with an empty build folder, on the RTL frozen at
`441cef8` (R49). That RTL tags the tiles' configuration banks with 10-bit
data-set counts and compares 10-bit counts in the packet wait, and keeps
the earlier mends of three decoding faults (R44) and two configuration-bank
faults (R47). R50's tile is byte-identical to R49's, and its top is R49's
with one buffer that the patch stage adds (see Status). Figures measured
on R49's layouts are marked (R49). Release 1.1 (R40, commit `68fa421`,
RTL `bbc70d9`) and release 1.0.1 (R32 and R35, commit `9438531`) build
from their own commits. The 1000 MHz grade's figures are those of R43,
one `make signoff GRADE=1000` from a clean clone of `dc648b2`. Its
layouts and sign-off are of the RTL of release 1.1 (`bbc70d9`), before
all three mends, so they carry the three decoding faults, the two
configuration-bank faults and the two early-marker faults. Records are in
`runs/`.

| Target | Limit | 937.5 MHz, RTL `441cef8` (R50) | 1000 MHz grade, RTL of release 1.1 (R43) |
|---|---|---|---|
| Clock | 937.5 MHz (1066.67 ps); 1000 MHz (1000 ps) | tile: setup +37.6 ps at SS, hold +8.0 ps at FF; top: +111.2 ps (est), +7.7 ps (est); whole block flat: +37.6 ps (est), +5.4 ps (est) | tile: +24.9 ps, +4.2 ps; top: +21.6 ps (est), +11.3 ps (est); whole block flat: +23.9 ps (est), +9.3 ps (est) |
| Throughput, latency | 7500 or 8000 Mb/s, 900 cycles | 7500 Mb/s, 841 cycles (900 at the gap limit) | 8000 Mb/s, 841 cycles |
| Tile cell area at synthesis | at least 3% below 1.0.1 (4,579.3 um2) | 4,487.7 um2, 2.0% below: missed (see Status) | 4,392.8 um2 (release 1.1's synthesis) |
| Tile power, TT, workload | 1.1: 5% below 12.22 mW; grade: at most 12.22 mW | 11.207 mW, 8.3% below | 11.82 mW |
| Tile cells | limit 48,000 | 34,522 synthesised, 35,929 routed (982 hold cells) | 33,807, 35,083 (827) |
| Tile outline | 3:2, wide side north, 52 +- 2%; both grades hold 1.1's die | core 117.666 x 78.570 um, die 119.826 x 80.730 um, 53.0% at floorplan | the same die, 51.8% |
| Die | narrower than 1018.656 um; both grades hold 1.1's | 998.352 x 194.400 um | 998.352 x 194.400 um |
| Top own cells | planned 28,000 (sign-off's size check allows 42,000) | 29,536 synthesised with 32 macros, 5.5% over the plan; 33,790 routed (926 hold cells, 1 slew buffer) | 26,753, 30,063 (903) |
| Block cells | first estimate about 206,000 | 321,214 logic cells (routed, taps and fill left out) | 310,718 |
| Channels between tiles | at most 10 um | 5.02 um | 5.02 um |
| SLVT share | at most 28% | tile 0.1%, top 1.1% | tile 0.2%, top 1.2% |
| Scan chains | 8 a tile, 4 at the top, within 10% | 8 a tile of 701 to 722, 4 of 1,780 to 1,826; shift simulation through all 68 chains passes | the same structure |
| Tile insertion and skew | 330 ps, 80 ps (target 290 within 15, 50) | up to 298.7 ps, mean 266.7 ps, skew 48.9 ps at SS, extracted | up to 293.1 ps, mean 273.7 ps, skew 39.3 ps |
| Block insertion and skew | 595 ps, 100 ps (target 560, 80) | up to 562.8 ps, skew 60.5 ps at SS: insertion 2.8 ps over its target; top pin to tile pin 252.5 to 264.1 ps | up to 549.3 ps, skew 66.0 ps; 229.5 to 256.2 ps |
| SRAM clock lead | at least 45 ps at FF, about 80 ps at SS | 50.6 ps (est) at FF, 69.7 ps (est) at SS at worst | 50.8 ps (est), 75.3 ps (est) |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.209% (VDD), 0.223% (VSS); top 1.557%, 1.521%; summed 1.766%, 1.743% | tile 0.303%, 0.220%; top 1.653%, 1.615%; summed 1.956%, 1.834% |
| Tile views against flat timing | within 10 ps on their sides | 5.9 ps | 5.3 ps |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 28 checks, in `make signoff` (R49 and R50) and in the release run (R49) | `SIGNOFF PASS` (`siso_tile_1000`), 28 checks, in `make signoff GRADE=1000` and in the release run |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks, in `make signoff` (R50) and in the release run (R50's layout) | `SIGNOFF PASS` (`magnesite_siso_1000`), 30 checks, in `make signoff GRADE=1000`; release run not made yet |

Figures marked (est) are estimates on abstract, typical-only models,
since their memory paths use the memories' typical-only timing views at
every corner.

## Status

The RTL is frozen at `441cef8` (R49). It mends two faults that lost
outputs when markers break sender rule S3:

- A later packet, dropped or good, could take the bank of a data set whose
  first slot still waited. Each tile's four banks are now taken in turn
  by good packets only, each tagged with its data set's count modulo
  1,024, and a first slot looks its bank up by that tag. A dropped packet
  writes no bank; every packet clears a bank whose tag equals its own
  count (specification, section 4).
- A first slot that waited behind nine or more early markers took its
  long-delivered packet for one still to come, and its lane stopped. The
  top now counts data sets in 10 bits and the packet wait takes only
  counts 1 to 511 ahead of the delivered count as undelivered
  (specification, section 5.4).

The tile's `cfg_in_set`, `cfg_out_set` and `slot_set` ports are now 10
bits wide. The directed cases `bank_hold`, `bank_lag` and `marker_burst`
fail on the RTL before the mend (`1a7bbcd`) and pass on it; `set_wrap`
guards the tag clear and `payload_noise` idle-cycle codes inside lane 0's
payloads. The tile keeps release 1.1's core, outline and pins (its count
pins are added on the same edges), and the top its die and bump plan.

`make test-banks` drives the tile through a lane of the top whose
configuration chain comes from a packet lane of its own, at `SM_WIDTH` 8
and 7. Up to three good packets of later data sets may reach the tile
before a data set's first slot and its outputs are unchanged, while a
fourth takes its bank. A tile fault that keeps only the last two good
packets (each good packet writing every bank but the next) fails it, and
no output at the block's ports can show that fault while the sender keeps
rules S1 and S2 (verification document, section 2.2).

R49, one `make signoff` from a clean clone of `441cef8`, ended
`SIGNOFF PASS` at the tile (28 checks) and every project check passed in
the same invocation, but the top's sign-off failed two checks:
electrical, on one pin (`place3548/A`, the end of a 184 um two-pin hop
in the feeder band, 369 ps at SS against the 320 ps limit), and record
(timed endpoints 57,025 against the recorded 54,209). The top's patch
stage now splits any hop whose load comes within 10% of its slew limit
with a buffer halfway (`f07a423`), and the timed endpoints were recorded
from R49's top. R50, one `make signoff` from a clean
clone of `f07a423` with an empty build folder, ended `SIGNOFF PASS` at
both levels (tile 28 checks, top 30, each with the record check 17 of
17), and every project check passed in the same invocation, in
2 h 36 min (largest process 24.0 GB). Its tile is byte-identical to R49's, and its top is
R49's with one buffer halfway along that hop; no pin is over its slew
limit. The clone was fast-forwarded once, during the tile's build, to
`4e8e648`, which changes `runs/signoff.csv` alone (the timed
endpoints).

The tile's release run on R49's build (byte-identical to R50's tile) ends
`SIGNOFF PASS`. A second build of `f07a423`, whose top is
byte-identical to R50's (`final.gds` `7f814a23327ccc82`, `final.odb`
`4930aa68ebe75ec2`, `final.v` `419b3e71d5473ab1`), gave the top's release
run, `SIGNOFF PASS` with 30 checks (1 h 7 min, 22.4 GB), and `make
handoff` of both levels, whose two checks pass. `make check-faults`
passes its 14 cases on R49's build.

The figures in this README and in the documents are R50's, or R49's where
marked, from commit `4e8e648` (R50's clone at its end) and its build.

The 1000 MHz grade's layouts and sign-off (R41 to R43, commit `dc648b2`)
are of the RTL of release 1.1 (`bbc70d9`), before all three mends, so
they carry the three decoding faults of R44, the two configuration faults
of R47 and the two early-marker faults of R49, with 2-bit set ports. The
grade has not been rebuilt, and release 1.2 stays open. CI still places
the grade's tile from the current RTL.

Still open:

- the 1000 MHz grade rebuilt from the frozen RTL, with `make signoff
  GRADE=1000` from a clean checkout, and its release runs;
- the tile's cell area at synthesis, 4,487.7 um2, is 2.0% below release
  1.0.1's 4,579.3 um2 against the target of at least 3%: the ten-bit tags
  and counts added 57.7 um2 to R48's 4,430.0 (3.3% below). No attempt to
  win it back has been made yet;
- the block's clock insertion, 562.8 ps at SS (R49, R50), is 2.8 ps over its
  560 ps target (limit 595 ps): the top pins of the tiles' clocks moved
  from 234.3 to 252.5 ps (R48) to 252.5 to 264.1 ps, and the tile's own
  insertion from 288.6 to 298.7 ps. Not yet traced;
- the top's own cells, 29,536 synthesised, are 5.5% over the block plan's
  28,000 (the specification plans 29,600); sign-off's size check allows
  42,000;
- the tile's repair round on a routed tile: run once in R47 to repair
  slew, its incremental detailed route crashed (`checkConnectivity
  break`, then a segmentation fault). The tile's timing repair relies on
  the stages before it; the round has never completed on a real tile.

Every ECO and metal patch of the current layouts runs inside the build
(`flow/eco.tcl`, `flow/top_eco.tcl`, `flow/top_patch.tcl`,
`flow/wire_patches.py`); no patch script stands outside it.

Noticed and not changed:

- The model has no block buffer, so `bank_ahead` stops after six rounds:
  a seventh is dropped whole by the full buffer, as specified.
- The directed cases and `make test-banks` run on the RTL alone, outside
  sign-off's bench, so they have no gate-level runs and count for neither coverage nor
  mutants. The top's survivors 28 and 95 (packet waits of lanes 3 and 2)
  are caught only by `packet_lead`, and the tile's survivor 8 (a bank
  kept valid at the tag clear) only by `set_wrap` (scratch runs).
- The tile's control survivors 97 and 109 and the top's 94 change no
  output on the slot order and descriptors that the top keeps; no proof
  covers them (verification document, section 3).
- The first slot's bound of 1,800 cycles after the lane 0 marker that ends
  its data set, on which the 10-bit counts rest, is derived from the
  block buffer's five windows (specification, section 4) and not
  measured; the directed cases reach about 750.
- The `lengths` case takes 4.6 s of the bench's 13 s, because a track of
  257 windows needs 65,540 symbols a lane.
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
| tool: sign-off's prover stops each proof at 20 CPU seconds; one tile mutant (bit 0 of the forward track register) has needed 6 to 26 on this machine and survived in some runs (proved in time in the tile runs of R40, R45, R48 and R49). The tile's draw passes either way since R38. | `make check-mutant-proof` proves it equivalent with 300 CPU seconds. |

## Build and test

The tools are the machine's OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, Python 3 with pytest, gcc, the ORFS asap7
platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and bound proof, case check, directed cases, tile banks, bench, coverage and mutants at both levels, tile through placement, early sign-off, floorplan check, and the last three for the 1000 MHz tile |
| `make views gds-top` | both levels to GDS (in R40 the tile 18 minutes on 8 threads, the top 56 minutes on 12) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both levels and the project's checks (2 h 36 min in R50, largest process 24.0 GB); `make signoff GRADE=1000` does the same for the 1000 MHz grade |
| `make checks` | the project's own checks: scan shift, four-state reset, targets, clock, the top's M6 tracks over the routed tile, flat timing, summed drop, mutant proof |
| `make test-banks` | the tile's configuration banks under packets of up to four later data sets before a first slot, at both metric widths |
| `make test-directed` | the eight directed cases (`bank_keep`, `bank_ahead`, `packet_lead`, `bank_hold`, `bank_lag`, `marker_burst`, `set_wrap`, `payload_noise`) on the bench, beside the bench's twelve runs |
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
| `tb/`, `tests/` | testbench, case generator, generated cases, tile bank bench, model tests, fault cases |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and view scripts, constraints, the project's checks (`flow/checks/`) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `runs/` | run table, run records and layout pictures |

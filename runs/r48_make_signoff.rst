.. ============================================================================
.. r48_make_signoff.rst    make signoff of the mended configuration banks
.. ============================================================================

R48 Configuration banks mended: one ``make signoff``
=====================================================

R48 is one ``make signoff`` (937.5 MHz) from a fresh clone of ``42ca3b5``
with an empty build folder, started at 08:34, on the RTL of ``ee2e57d``
(R47) and the tile's global-route slew margin of 35%. The tile core of
release 1.1 is held.

The clone was moved twice while it ran, each time by a fast-forward to a
commit that changes ``runs/signoff.csv`` alone, which no build step reads
and which the record check reads when it runs, at the end of each level's
sign-off:

- at 08:44, during the tile's detailed route, to ``5d595c5`` (the tile's
  figures);
- at 10:04, during the top's final stage, to ``d5fc294`` (the top's).

Both were measured on R47's clone of the same flow and RTL, whose tile
and top are byte-identical to R48's (first 16 digits of the SHA-256)::

    34ac9cd191faf93a  siso_tile/final.gds
    4b683dd9eec3fb6a  siso_tile/siso_tile_SS.lib
    9fff981bedb44675  siso_tile/siso_tile.lef
    898eabd68dbde6b1  magnesite_siso/final.gds
    6d75edbd37e01597  magnesite_siso/final.odb
    f734c4417107a0be  magnesite_siso/final.v

What ran
--------

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   08:34 to 08:51  built
Tile sign-off, whole               4 jobs      08:51 to 09:11  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  09:11 to 10:15  built, one repair round
Top sign-off, whole                8 jobs      10:15 to 11:20  ``SIGNOFF PASS``, 30 checks
``make checks-layout``, beside it  serial      within it       ``check-reset-x`` failed,
                                                               the rest passed
``make checks-signoff``            serial      11:20 to 11:32  pass
Whole invocation                   exit 2      2 h 56 min      largest process 23.4 GB
=================================  ==========  ==============  ===========================

R47's top build and its recording run shared the machine with R48's
tile, and the tile's release run (3 jobs) with R48's top build.

Sign-off
--------

The tile::

    PASS  gatesim      24 of 24 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1196 s
            note: survivor 97 (control): rtl/tile/slot_control.sv:184: 'running && step == 6'd63' inverted [...] u_control.done_last_position
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +25.7 ps at SS, hold +6.7 ps at FF, 11.119 mW, 33,988 synthesised
cells and 35,355 routed (940 hold cells), no pin over its slew limit.
Its draw caught 30 of 30 (13 and the clock-gate mutant 25 proved
equivalent) and 19 of 20 of the control group.

The top::

    PASS  drc          3 of 3 items passed, 3603 s
    PASS  routing      6 of 6 items passed, 3886 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +112.3 ps at SS and hold +11.8 ps at FF (estimates on the
memories' typical-only views), 295.59 mW, 27,165 synthesised cells and
31,196 routed (961 hold cells), 522,587 um of wire. The top's final
stage took its repair round (R46 took none), and the patch stage found
nothing to change. Its draw caught 30 of 30 and 18 of 20 of the control
group (survivors 94 and 96, see the verification document, section 3).

Project checks
--------------

``check-reset-x`` stopped at elaboration: Icarus cannot take a part
select after a variable index into the packed window records
(``slot_scheduler.sv:181``). That line takes the low bits by a size cast
from ``95679ea`` on, whose top synthesises to a byte-identical netlist
(compared on R47's clone). On R48's build and ``95679ea``:

- ``make check-reset-x`` passes (no unknown on any watched output in
  reset or after release);
- the top's sign-off items that read the RTL pass (``--only
  lock,design,bench,coverage,mutants,rtl,equiv,gatesim --out
  build/signoff/r48_frozen_rtl``, see below);
- ``make check-faults`` passes its 14 cases.

The frozen-RTL run of the top (8 jobs, 9 min)::

    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 532 s
    SIGNOFF PARTIAL magnesite_siso (not signed off): 8 passed; not run: [the layout checks]

with the same survivors, 94 and 96. The other layout checks passed within the invocation: scan shift of both
levels, targets of both levels, clock, tile tracks. ``make
checks-signoff``::

    PASS  setup flat worst  SS      0      25.7 ps at g_lane[0].u_tile/u_track.gen_track[0].word[69]$_DFF_P_/D
    PASS  setup slack       SS      7063   7.6 ps at g_lane[0].u_tile/cfg_in_data[4] (502.5 flat, 494.9 model)
    PASS  hold flat worst   FF      88     6.7 ps at g_lane[5].u_tile/forward_metric[191]$_DFF_P_/SI
    PASS  hold slack        FF      7063   2.7 ps at g_lane[5].u_tile/scan_in[6] (59.0 flat, 61.8 model)
    check-flat-timing: PASS
    PASS  VDD            0.257% of 0.5            1.556% of 2.5                 1.813%  3.0%
    PASS  VSS            0.257% of 0.5            1.517% of 2.5                 1.774%  3.0%
    check-ir: PASS
    PASS  13 rtl/tile/slot_control.sv:105: u_control.forward_track[0] inv  equivalent           9.1    equivalent
    check-mutant-proof: PASS
    checks-signoff: PASS

Release runs and hand-off
-------------------------

The tile's release run on R48's build (``--release --out
build/signoff/siso_tile_release``, 3 jobs) ended ``SIGNOFF PASS``, 28
checks, in 29 min 24 s (5.9 GB). The top's release run and ``make
handoff`` were not run on R48's build.

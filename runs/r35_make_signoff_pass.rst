.. ============================================================================
.. r35_make_signoff_pass.rst    one make signoff, SIGNOFF PASS at both levels
.. ============================================================================

R35 One ``make signoff`` invocation in the new order
====================================================

R34 changed the order of ``make signoff``: the tile's sign-off runs alone,
ahead of the top's build, the layout checks run beside the top's sign-off
and the checks that read both sign-off runs after it. No invocation in
that order had run whole. R35 is one ``make signoff`` from a fresh clone
of ``9438531`` with an empty build folder, started at 08:27 with nothing
else on the machine, and left alone to its end.

What ran
--------

========================================  ====================  ==============  =========================
Step of the invocation                    Settings              Wall time       Result
========================================  ====================  ==============  =========================
Tile, synthesis to views and GDS          8 threads             08:27 to 09:00  built, byte-identical
                                                                (33 minutes)    to R32
Tile sign-off, whole, alone               4 jobs                09:00 to 09:32  ``SIGNOFF PASS``,
                                                                (32 minutes)    28 checks
Top, synthesis to GDS                     12 threads            09:32 to 11:12  built, byte-identical
                                                                (1 h 40 min)    to R32
Top sign-off, whole                       8 jobs                11:12 to 12:42  ``SIGNOFF PASS``,
                                                                (1 h 30 min)    30 checks
``make checks-layout``, beside it         one check at a time   under 46 min    pass
``make checks-signoff``                   one check at a time   12:42 to 12:59  pass
                                                                (17 minutes)
Whole invocation                          exit status 0         4 h 32 min      largest process 22.0 GB
========================================  ====================  ==============  =========================

The tile's ``final.odb``, ``final.gds`` and its six Liberty files are
byte-identical to those of R32, R33 and R34. The top's ``final.odb``,
``final.gds`` and ``final.v`` are byte-identical to R32's as well, so
every figure of R32 and R33 stands for this build. The whole invocation
took 4 h 32 min against the 5 h 40 min that R34 estimated: the tile's
build took 33 minutes (R33: 43) and the top's 1 h 40 min (R33: 2 h 03
min) with nothing beside them, and the top's sign-off 1 h 30 min (R33:
1 h 46 min alone). The memory figure is the largest single process that
``/usr/bin/time`` saw, not the sum over processes.

Sign-off
--------

The tile, alone on the machine::

    PASS  mutants      2 of 2 items passed, 1931 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The prover settled mutant 14 in time: it is not among the survivors, and
the draw's survivors are the four column-tree mutants of R34 (2, 17, 23,
26) and two of the control group (96, 109), all of them under the
threshold of their groups. Sign-off notes that nothing fails under the
tool row ``siso_tile:mutants:all`` in this run. The row stays, because
the same proof has missed its 20 CPU seconds in other runs (R27, R33,
R34) and nothing in sign-off 1.6d has changed.

The top, with ``make checks-layout`` beside it::

    PASS  mutants      2 of 2 items passed, 552 s
    PASS  ir           2 of 2 items passed, 5316 s
    PASS  routing      6 of 6 items passed, 5372 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures line reads cell area 4,893.5 um2, power 303.34 mW,
setup slack +88.3 ps and hold slack +11.9 ps, as in R32. Its ``levels``
check read the tile run of this invocation.

Checks
------

``make checks-layout`` beside the top's sign-off: scan shift (the
tile's 8 chains alone, and all 4 top and 64 tile chains), the four-state
reset, the targets of both levels and the clock check all pass.

``make checks-signoff`` after it::

    PASS  setup flat worst  SS      0      29.7 ps at g_lane[0].u_tile/u_track.gen_track[1].word[88]$_DFF_P_/D
    PASS  setup slack       SS      7063   4.3 ps at g_lane[3].u_tile/fmem_wdata[210] (505.3 flat, 509.6 model)
    PASS  hold flat worst   SS      0      25.5 ps at g_lane[0].u_tile/u_history.gen_bank[1].bits[219]$_DFF_P_/SI
    PASS  setup flat worst  TT      0      225.2 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[214]$_DFF_P_/SI
    PASS  hold flat worst   TT      0      15.8 ps at g_lane[1].u_tile/stored_metric[38]$_DFF_P_/SI
    PASS  hold slack        TT      7063   2.3 ps at g_lane[2].u_tile/scan_in[1] (94.2 flat, 96.5 model)
    PASS  setup flat worst  FF      0      297.6 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[214]$_DFF_P_/SI
    PASS  hold flat worst   FF      40     7.5 ps at g_lane[0].u_tile/u_combiner.second_tag[7]$_DFF_P_/D
    PASS  hold slack        FF      7063   2.2 ps at g_lane[2].u_tile/fmem_wdata[119] (55.6 flat, 53.3 model)
    check-flat-timing: PASS
    PASS  VDD   0.241% of 0.5  1.661% of 2.5   1.901%  3.0%
    PASS  VSS   0.251% of 0.5  1.588% of 2.5   1.839%  3.0%
    check-ir: PASS
    PASS  14 rtl/tile/slot_control.sv:98: u_control.forward_track[0] inve  equivalent           25.7   equivalent
    check-mutant-proof: PASS
    checks-signoff: PASS

Every figure is R33's to the tenth. The mutant proof ran on this run's
own proof model with nothing else on the machine and took 25.7 CPU
seconds (R34: 14.8 on a quiet machine), while sign-off's prover had
settled the same mutant in under 20 inside the tile's run. The proof's
CPU time thus varies by more than the margin to the limit even on a quiet
machine, and the order of runs cannot make the tile's draw certain.
The other fault cases of ``make check-faults`` were not run on this
build; the ``flat_arc`` case failed the flat timing check in R31 and R34.

What it shows
-------------

- Issue of the release: one ``make signoff`` from a clean checkout with
  an empty build folder ends ``SIGNOFF PASS`` at both levels, and every
  project check that it runs passes (the seven of ``make checks``). The
  release runs (``signoff run --release``) and ``make handoff`` were not
  run again on this build; they passed on the same bytes in R32 and R33.
- The tile's verdict still rests on the prover settling mutant 14 within
  20 CPU seconds. It did here, with the tile's sign-off alone on a quiet
  machine. It did not in R33's and R34's invocations and in one of two
  runs alone. The tool row ``siso_tile:mutants:all`` stays in
  ``signoff/pending`` for that reason, although sign-off notes that
  nothing fails under it in this run; without it, a run that misses
  would read ``FAIL`` and CI's tile mutant step would fail.
- No design file changed. The flow order of R34 costs no time: the
  invocation was about an hour shorter than R33's, mostly because no
  other run shared the machine.

CI
--

A dry run of ``.ci/run`` from a clean clone of ``586d209`` (this
record's first commit) with an empty HOME passed 12 of 12 steps in 1,025
s; its tile mutant step passed, and the mutant proof step passed in 14 s.

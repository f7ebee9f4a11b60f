.. ============================================================================
.. r50_make_signoff.rst    make signoff with the top's slew pass
.. ============================================================================

R50 Early markers mended: one ``make signoff``
===============================================

R50 is one ``make signoff`` (937.5 MHz) from a fresh clone of ``f07a423``
with an empty build folder, started at 16:02, on the RTL frozen at
``441cef8`` (R49). ``f07a423`` adds to R49's flow only the slew pass of
the top's patch stage (R49, "Mends for R50"). The clone was fast-forwarded
once, at 16:09, during the tile's routing, to ``4e8e648``, which changes
``runs/signoff.csv`` alone: the top's timed endpoints, recorded from R49's
top. No other figure was renewed: R49's tile and top figures stand, and
R50's differ from them by one buffer.

What ran
--------

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   16:02 to 16:20  built, no repair round
Tile sign-off, whole               4 jobs      16:20 to 16:39  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  16:39 to 17:26  built; patch: 9 hold buffers,
                                                               1 slew buffer
Top sign-off, whole                8 jobs      17:26 to 18:31  ``SIGNOFF PASS``, 30 checks
``make checks-layout``, beside it  serial      within it       pass
``make checks-signoff``            serial      18:31 to 18:38  pass
Whole invocation                   exit 0      2 h 36 min      largest process 24.0 GB
=================================  ==========  ==============  ===========================

The machine also ran, beside R50, that copy's final and patch
stages, the top's release run and ``make handoff`` on it (below), a CI
dry run and ``make check-faults`` on R49's build.

R50's tile is byte-identical to R49's (``final.gds`` ``44468d88ac0d2b7d``,
``final.odb`` ``8f55aaa52bf5d20f``). Its top's patch stage added the 9
hold buffers that R49's did and one slew buffer, ``patch_slew_1``, on
``place3548/A`` (369.0 ps at SS on the final stage's extraction); the
final report reads setup +111.2 ps at SS, hold +8.2 ps at FF, 33,791
cells.

Sign-off
--------

The tile: ``SIGNOFF PASS``, 28 checks, record 17 of 17, with R49's
figures. The top::

    PASS  electrical   13 of 13 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 3875 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +111.2 ps and hold +7.7 ps (estimates), 296.89 mW, 542,050 um of
wire. Every project check passed in the invocation: scan shift of both
levels, four-state reset, targets, clock (unchanged from R49), tile
tracks, and after the top's run::

    PASS  setup flat worst  SS      0      37.6 ps at g_lane[4].u_tile/u_track.gen_track[3].word[71]$_DFF_P_/D
    PASS  setup slack       SS      7247   5.9 ps at g_lane[4].u_tile/fmem_wdata[22] (514.2 flat, 520.1 model)
    PASS  hold flat worst   FF      64     5.4 ps at g_lane[7].u_tile/u_combiner.fourth_tag[0]$_DFF_P_/SI
    PASS  hold slack        FF      7247   2.7 ps at g_lane[7].u_tile/rst_n (211.5 flat, 214.2 model)
    PASS  VDD            0.209% of 0.5            1.557% of 2.5                 1.766%  3.0%
    PASS  VSS            0.223% of 0.5            1.521% of 2.5                 1.743%  3.0%
    check-mutant-proof: PASS
    checks-signoff: PASS

Release runs and hand-off
-------------------------

A second build of ``f07a423`` (a copy of R49's build with the final and
patch stages run again) gave a top that is
byte-identical to R50's (first 16 digits of the SHA-256; the parasitics
differ only in the date of their header)::

    7f814a23327ccc82  magnesite_siso/final.gds
    4930aa68ebe75ec2  magnesite_siso/final.odb
    419b3e71d5473ab1  magnesite_siso/final.v

On it, while R50 built its levels:

- the top's release run (``--release``, 6 jobs) ended ``SIGNOFF PASS``,
  30 checks, in 1 h 7 min (22.4 GB), with ``electrical`` 13 of 13 and
  ``record`` 17 of 17: setup +111.2 ps and hold +7.7 ps (estimates),
  296.89 mW, 542,050 um of wire;
- ``make handoff`` wrote the views of both levels in 7 min 14 s, and both
  of its checks pass (``check-handoff-liberty``: the top's Liberty within
  6.7 ps of its routed timing on every port group of each view's side;
  ``check-lef-gds``).

The tile's release run was made on R49's build (R49 record), and
``make check-faults`` passes its 14 cases on R49's build (7 min 52 s).

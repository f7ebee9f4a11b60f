.. ============================================================================
.. r46_unchanged_signoff.rst    make signoff from an unchanged checkout
.. ============================================================================

R46 The mended RTL: ``make signoff`` from an unchanged checkout
===============================================================

R46 is one ``make signoff`` (937.5 MHz) from a fresh clone of ``a073361``
with an empty build folder, started at 01:57 and left on that commit to
the end. It repeats R45, whose clone was moved to a commit with more
recorded figures while its top was building. The flow, RTL and recorded
figures are those of R45, so the run checks that the layouts and the
record rebuild from one checkout.

The built files equal R45's byte for byte, the tile's database aside,
whose bytes differ with the same GDS as noted for R43 and R45 (first 16
digits of the SHA-256)::

    8605f8a8db175dd1  siso_tile/final.gds
    02be3e179972d97a  siso_tile/siso_tile_SS.lib
    350e48d31d8c7944  siso_tile/siso_tile_TT.lib
    360a8a7ea3fc0e47  siso_tile/siso_tile_FF.lib
    0deea27b780f61fd  siso_tile/siso_tile.lef
    bef2b536b9805db3  magnesite_siso/final.gds
    5e625839d2182a3a  magnesite_siso/final.odb
    d0584821c0664880  magnesite_siso/final.v

Every figure of R45 therefore holds for R46, and the documents keep
naming R45 for them.

What ran
--------

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   01:57 to 02:15  built
Tile sign-off, whole               4 jobs      02:15 to 02:34  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  02:35 to 03:39  built, patch stage by make
Top sign-off, whole                8 jobs      03:40 to 04:43  ``SIGNOFF PASS``, 30 checks
``make checks-layout``, beside it  serial      within it       pass
``make checks-signoff``            serial      04:43 to 04:52  pass
Whole invocation                   exit 0      2 h 55 min      largest process 21.9 GB
=================================  ==========  ==============  ===========================

On the same build, each in a folder of its own: the tile's release run
on 3 jobs beside the top's build (02:35 to 03:03, 5.8 GB), ``make handoff
THREADS=2`` beside the top's sign-off (10 min), and after the invocation
the top's release run on 8 jobs (04:52 to 05:52) with ``make
check-faults`` beside it. A
CI dry run of a later commit shared the machine with the top's build for
14 minutes.

Sign-off
--------

The tile::

    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1135 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its draw caught 29 of 30 mutants, with mutant 13 (bit 0 of the forward
track register) proved equivalent, and 19 of 20 of the control group
(survivor 96). The clock-gate mutant 26, which R45's prover settled as
equivalent, survived here on the prover's 20 CPU seconds. The tile's
release run on the same build settled both as equivalent (30 of 30).

The top::

    PASS  lvs          7 of 7 items passed, 1085 s
    PASS  ir           2 of 2 items passed, 3131 s
    PASS  slack        36 of 36 items passed, 3425 s
    PASS  drc          3 of 3 items passed, 3474 s
    PASS  routing      6 of 6 items passed, 3868 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its draw caught 30 of 30 and 19 of 20 of the control group (survivor 95,
as in R40 and R45). Setup is +90.3 ps at SS and hold +11.7 ps at FF, and
the block draws 293.88 mW, as in R45.

Project checks
--------------

``make checks-layout`` passed beside the top's sign-off (scan shift of
both levels, four-state reset, targets of both levels, clock, tile
tracks), and ``make checks-signoff`` passed after it::

    PASS  setup flat worst  SS      0      41.7 ps at g_lane[5].u_tile/u_track.gen_track[2].word[96]$_DFF_P_/D
    PASS  setup slack       SS      7063   5.0 ps at g_lane[4].u_tile/fmem_wdata[19] (484.8 flat, 489.8 model)
    NOTE  hold slack        SS      7063   22.9 ps at g_lane[3].u_tile/cfg_out_valid (221.1 flat, 243.9 model)
    PASS  hold flat worst   FF      168    7.0 ps at g_lane[3].u_tile/u_combiner.third_one[39]$_DFF_P_/SI
    PASS  hold slack        FF      7063   2.1 ps at g_lane[5].u_tile/slot_fwd_steps[4] (27.5 flat, 29.6 model)
    check-flat-timing: PASS
    PASS  VDD            0.229% of 0.5            1.552% of 2.5                 1.781%  3.0%
    PASS  VSS            0.190% of 0.5            1.514% of 2.5                 1.704%  3.0%
    check-ir: PASS
    PASS  13 rtl/tile/slot_control.sv:106: u_control.forward_track[0] inv  equivalent           8.7    equivalent
    check-mutant-proof: PASS
    checks-signoff: PASS

Hand-off views
--------------

``make handoff THREADS=2`` wrote every view of both levels, and both of
its checks passed with reports equal line for line to R45's
(``check-handoff-liberty: PASS``, ``check-lef-gds: PASS``).

Release runs
------------

Both release runs read R46's build, each with a folder of its own
(``--out build/signoff/siso_tile_release`` and
``build/signoff/magnesite_siso_release``). The tile's, on 3 jobs in
27 min 54 s (5.8 GB)::

    PASS  mutants      2 of 2 items passed, 1669 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its draw caught 30 of 30, with mutants 13 and 26 proved equivalent, and
19 of 20 of the control group (survivor 96). The top's, on 8 jobs in
59 min 57 s (23.5 GB), whose levels check read
``build/signoff/siso_tile_release/report.json says PASS``::

    PASS  mutants      2 of 2 items passed, 604 s
    PASS  ir           2 of 2 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 3212 s
    PASS  routing      6 of 6 items passed, 3584 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Fault cases
-----------

The first ``make check-faults`` on R46's build, from ``a073361``, passed
13 of its 14 cases. The reset case removes the reset of the feeder's
marker spacing counter and expected ``check-reset-x`` to fail on
``cfg_out_valid``. The check failed as it should, but on ``ldpc_valid``
and ``out_valid``: since the mend the feeder keeps the packet of an
early marker and marks it, so the unknown count no longer reaches the
configuration chain's valid bit, and reaches the tiles' output valid
instead::

    FAIL  ldpc_valid       0           1100             1071
    FAIL  out_valid        0           1100             1070
    PASS  cfg_out_valid    0           0
    check-reset-x: FAIL (ldpc_valid, out_valid, ldpc_valid high)

The case now expects ``ldpc_valid`` (``771a4fe``). Run again from that
commit on the same build, ``make check-faults`` passed all 14 cases in
7 min 49 s.

Not run
-------

The 1000 MHz grade was not rebuilt from the mended RTL, so its release
runs on that RTL were not made.

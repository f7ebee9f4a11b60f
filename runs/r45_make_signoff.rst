.. ============================================================================
.. r45_make_signoff.rst    make signoff of the mended RTL
.. ============================================================================

R45 The mended RTL: one ``make signoff``
========================================

R45 is one ``make signoff`` (937.5 MHz) from a fresh clone of ``41f9fd0``
with an empty build folder, on the RTL frozen at ``f32f8f9`` (R44) and
the tile core of release 1.1 held. It started at 22:16.

An earlier invocation from ``7945254`` ran from 21:22 with the same flow
and RTL. Its tile ended ``SIGNOFF FAIL`` on the record check alone: the
routed wire length, 175,786 um, was 2.9% over the 170,785 um recorded for
release 1.1, against the check's 2%. That figure was recorded with
``signoff --only routing --record`` on its tile and committed as
``41f9fd0``, from which R45 started. The earlier invocation was stopped
once its top was built. A partial run on that top (``--only
size,placement``) then read a cell area of 4,887.3 um2, 2.3% over the
4,777.6 um2 recorded for release 1.1, so the top's record check would have
failed too. Those figures were recorded and committed as ``38e2d9c``, and
R45's clone was moved from ``41f9fd0`` to ``38e2d9c`` at 23:42, while its
top was in the repair stage and before its top's sign-off run began. The
two commits differ only in ``runs/signoff.csv``, the verification
document and the tile's layout picture, none of which a build step
reads. Once R45's top was built, its GDS, database and netlist were
byte-identical to the earlier invocation's, as were the tile's GDS and
views, so the recorded figures are those of R45's own layouts::

    8605f8a8db175dd1  siso_tile/final.gds
    02be3e179972d97a  siso_tile/siso_tile_SS.lib
    bef2b536b9805db3  magnesite_siso/final.gds
    5e625839d2182a3a  magnesite_siso/final.odb
    d0584821c0664880  magnesite_siso/final.v

The tile's ``final.odb`` differs in its bytes between the two builds,
with the same GDS, as noted for R43.

What ran
--------

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   22:16 to 22:42  built
Tile sign-off, whole               4 jobs      22:42 to 23:03  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  23:03 to 00:10  built, patch stage by make
Top sign-off, whole                8 jobs      00:10 to 01:17  ``SIGNOFF PASS``, 30 checks
``make checks-layout``, beside it  serial      within it       pass
``make checks-signoff``            serial      01:17 to 01:26  pass
Whole invocation                   exit 0      3 h 10 min      largest process 22.1 GB
=================================  ==========  ==============  ===========================

The earlier invocation's top build and a CI dry run (niced) shared the
machine with R45's tile build and sign-off.

Figures
-------

The table below compares R45 with release 1.1 (R40).

================================  ======================  ======================
Figure                            Release 1.1 (R40)       Mended RTL (R45)
================================  ======================  ======================
Tile cells, synthesised, routed   33,807, 34,915          33,570, 34,799
Tile hold cells                   880                     830
Tile setup at SS, hold at FF      +30.6 ps, +7.9 ps       +41.7 ps, +7.0 ps
Tile power, TT, workload          11.086 mW               11.026 mW
Tile drop, VDD and VSS            0.204%, 0.198%          0.229%, 0.190%
Tile wire length                  170,785 um              175,786 um
Tile utilisation (stitched)       51.6%                   52.1%
Top cells, synthesised, routed    26,721, 30,018          26,648, 30,300
Top hold cells                    894                     924
Top cell area                     4,777.6 um2             4,887.3 um2
Top wire length                   503,940 um              509,468 um
Top setup at SS, hold at FF       +91.4 ps, +10.4 ps      +90.3 ps, +11.7 ps
Top power                         294.3 mW                293.9 mW
Tile clock, SS                    up to 291.1 ps, 36.9    up to 294.7 ps, 34.8
                                  ps skew                 ps skew
Block clock, SS                   up to 543.0 ps, 61.2    up to 540.1 ps, 66.5
                                  ps skew                 ps skew
Memory clock lead, FF and SS      60.9 ps, 88.1 ps        52.7 ps, 77.6 ps
Block cells                       308,591                 307,784
================================  ======================  ======================

Sign-off
--------

The tile::

    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1294 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its draw caught 30 of 30 mutants, with mutant 13 (bit 0 of the forward
track register) and mutant 26 (test enable of a clock gate) proved
equivalent within the prover's time, and 19 of 20 of the control group
(survivor 96).

The top::

    PASS  lvs          7 of 7 items passed, 1693 s
    PASS  slack        36 of 36 items passed, 2744 s
    PASS  ir           2 of 2 items passed, 3048 s
    PASS  drc          3 of 3 items passed, 3963 s
    PASS  routing      6 of 6 items passed, 4014 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's draw caught 30 of 30 and 19 of 20 of the control group
(survivor 95, as in R40), and its levels check read this invocation's
tile run. Setup is +90.3 ps at SS and hold +11.7 ps at FF, and the block
draws 293.9 mW with each tile at its own run's 11.03 mW.

Project checks
--------------

``make checks-layout`` ran beside the top's sign-off and passed: scan
shift through the tile's 8 chains alone and all 68 of the block,
four-state reset, floorplan and SLVT targets (tile utilisation 52.1%,
channels 5.02 um), clock, and the tile track check (598 M6 signal
shapes, none on the 421 reserved tracks). ``make checks-signoff`` then
passed. Its lines::

    PASS  setup flat worst  SS      0      41.7 ps at g_lane[5].u_tile/u_track.gen_track[2].word[96]$_DFF_P_/D
    PASS  setup slack       SS      7063   5.0 ps at g_lane[4].u_tile/fmem_wdata[19] (484.8 flat, 489.8 model)
    NOTE  hold slack        SS      7063   22.9 ps at g_lane[4].u_tile/cfg_in_valid (221.1 flat, 243.9 model)
    PASS  hold slack        TT      7063   2.7 ps at g_lane[4].u_tile/scan_in[1] (88.5 flat, 91.2 model)
    PASS  hold flat worst   FF      168    7.0 ps at g_lane[3].u_tile/u_combiner.third_one[39]$_DFF_P_/SI
    PASS  hold slack        FF      7063   2.1 ps at g_lane[5].u_tile/slot_fwd_steps[4] (27.5 flat, 29.6 model)
    check-flat-timing: PASS
    PASS  VDD            0.229% of 0.5            1.552% of 2.5                 1.781%  3.0%
    PASS  VSS            0.190% of 0.5            1.514% of 2.5                 1.704%  3.0%
    check-ir: PASS
    PASS  13 rtl/tile/slot_control.sv:106: u_control.forward_track[0] inv  equivalent           11.5   equivalent
    check-mutant-proof: PASS
    checks-signoff: PASS

The views agree with flat timing within 5.0 ps on the sides they are
built for (R40: 6.6 ps). On the other sides (``NOTE`` rows, the tool
limit on one Liberty view a corner) they are up to 22.9 ps optimistic.

Hand-off views and datasheet figures
------------------------------------

After the invocation, on R45's build, ``make handoff`` wrote every view
of both levels in 8 min 43 s, and both of its checks passed::

    PASS  setup det_valid      SS      8      6.7 ps at det_valid[2] (1151.5 routed, 1158.1 model)
    PASS  setup ldpc_valid     SS      8      0.1 ps at ldpc_valid[0] (394.1 routed, 393.9 model)
    PASS  hold scan_tile_out   FF      64     1.9 ps at scan_tile_out[47] (385.7 routed, 387.7 model)
    check-handoff-liberty: PASS
    PASS  outline               1         0           LEF 998.352 x 194.400 um, GDS 998.352 x 194.400 um
    check-lef-gds: PASS

Before it, ``python3 flow/datasheet_figures.py build`` derived the
datasheet's figures from the same build and its sign-off reports in
487 s.

Not run
-------

No release run (``signoff run --release``) was made at either level, and
``make check-faults`` did not run on R45. The 1000 MHz grade was not
rebuilt from the mended RTL.

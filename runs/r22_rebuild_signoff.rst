.. ============================================================================
.. r22_rebuild_signoff.rst    both levels rebuilt by make, whole sign-off runs
.. ============================================================================

R22 Both levels rebuilt from an empty build folder, whole sign-off runs
=======================================================================

Both levels were built by make from an empty build folder on a new
machine, at commit ``1ef700a`` (the patch stage of R21 in the top's final
step, and the GDS stage ordered by content and written without time
stamps): the tile with 8 threads (``make views``), the top with 11
(``make gds-top``). Then ``signoff run`` ran whole on each level
(``-j 4`` for the tile, beside the top's build, and ``-j 11`` for the top),
and the project's checks ran on the result.

Repeatability
-------------

Every stage repeated the figures of the runs that it had first been made
in, to the tenth of a picosecond:

==========================================  ========================  ==========
Stage                                       R22                       Earlier
==========================================  ========================  ==========
Tile placement, SS setup, cell area         +94.1 ps, 5,025.0 um2     R07
Tile clock tree, SS setup / FF hold         +55.4 / +9.7 ps           R09
Tile final, SS setup / FF hold, cells       +31.4 / +5.4 ps, 38,665   R13
Top clock tree, SS setup / FF hold          +15.1 / +10.7 ps          R18
Top global route, SS setup / FF hold        -38.6 / +8.0 ps           R18
Top final stage, SS setup / FF hold         +69.6 / -3.4 ps           R18
Top patch stage, FF / TT hold, cells added  +9.3 / +17.5 ps, 7        R21
==========================================  ========================  ==========

The tile's sign-off figures (``runs/signoff.csv``) came out equal to those
of R19, so the tile's row there is unchanged. The top's detailed route
took 1,548 s (R18: 1,779 s on 12 threads), its final stage 1,480 s and
the patch stage 1,155 s. Tile from synthesis to views: 43 minutes; top
from floorplan to GDS: 105 minutes.

Tile sign-off
-------------

``signoff run signoff/siso_tile.toml -j 4 --record``, 26 minutes:
``SIGNOFF OPEN``, 25 checks pass, and the one open check is the tile-level
mutant draw (24 of 30 caught against a bar of 26), the six survivors of
R13 and R19, in ``signoff/pending``.

Top sign-off
------------

``signoff run signoff/magnesite_siso.toml -j 11 --record``, 101 minutes
(DRC from 4,034 s to 4,849 s, routing last at 6,064 s), on the patched
layout, after the two hold rows of R18 were taken out of
``signoff/pending``: ``SIGNOFF OPEN``, 28 checks pass, and the one open
check is levels, which reads the tile's run (``SIGNOFF OPEN`` on its
mutant row):

=======================  ============================  =====================
Figure (R22)             Value                         R20 (R18 layout)
=======================  ============================  =====================
Setup slack, SS          +76.2 ps                      +76.2 ps
Hold slack, FF           +9.3 ps                       -3.4 ps (pending)
Slack items              36 of 36 pass                 open
DRC, LVS, routing        pass (DRC on 408 of 2,040     pass
                         windows, as the deck draws)
Static drop, VDD / VSS   1.662% / 1.591% (2.5%)        1.66% / 1.59%
Power (TT)               306.3 mW                      306.3 mW
Wire length              523,141 um                    523,139 um
Timed endpoints          47,356                        47,356
=======================  ============================  =====================

The last lines of the run:

::

    PASS  slack        36 of 36 items passed, 3145 s
    PASS  drc          3 of 3 items passed, 4849 s
    PASS  ir           2 of 2 items passed, 5314 s
    PASS  routing      6 of 6 items passed, 6064 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail siso_tile: build/signoff/siso_tile/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN magnesite_siso (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Power and drop count each tile with its own run's 12.3 mW, and the
memories only as far as their Liberty states, so both are estimates.

Project checks
--------------

``make check-clock check-targets check-scan-shift check-reset-x`` and
``make check-flat-timing`` (4 threads, beside the top's sign-off run; log
lines below from ``build/checks``):

=====================  ======  ============================================
Check                  Result  Figures
=====================  ======  ============================================
check-clock            pass    block insertion up to 538.3 ps (mean
                               505.9 ps), skew 67.7 ps at SS; 374.8 ps and
                               44.9 ps at FF; tile clock pins 229.0 to
                               245.2 ps at SS; memory lead 72.4 ps at SS
                               and 50.1 ps at FF (``g_lane[1].u_buffer``),
                               none of 24 short; tile 261.4 to 293.0 ps,
                               skew 31.6 ps at SS
check-targets          pass    floorplan targets of both levels; SLVT share
                               0.1% (tile), 1.0% (top), 0.2% (block)
check-scan-shift       pass    the tile's 8 chains alone, and all 4 top and
                               64 tile chains through the top
check-reset-x          pass    no control output unknown after reset
check-flat-timing      fail    the block's worst path, flat: setup +31.4 ps
                               at SS and hold +5.4 ps at FF, both inside a
                               tile; 7,063 tile port paths, 14 over 10 ps at
                               FF (12.0 ps worst) and 132 at SS (22.1 ps
                               worst), all on the tile-to-tile
                               configuration and scan chains, as in R18
check-ir               pass    VDD 1.897%, VSS 1.839% summed over both
                               levels against 3%
=====================  ======  ============================================

The block's worst hold path, flat, is now the tile's own (+5.4 ps at FF,
as in the tile's sign-off); in R18 it was the top's -3.4 ps miss.

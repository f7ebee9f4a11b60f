.. ============================================================================
.. r16_checks.rst    the project's own checks on both routed levels
.. ============================================================================

R16 Project checks on the routed levels
=======================================

``make checks`` ran on the tile of R13 and the top of R15 (final
databases, the tile's SPEF, the top's SPEF from its final stage, and the
sign-off runs' netlists and parasitics for flat timing).

===================  ======  ==================================================
Check                Result  Figures
===================  ======  ==================================================
check-scan-shift     pass    8 tile chains of 701 to 702 flops; 4 top chains
                             and 64 tile chains through the top
check-reset-x        pass    no control output unknown after reset
check-targets        pass    utilisation, outline, channels, SLVT share, scan
                             balance at both levels
check-clock          pass    see below
check-flat-timing    fail    see below
check-ir             see     run after both sign-off runs
                     README
===================  ======  ==================================================

Clock, extracted, at SS (FF in brackets):

=======================  =========================  ==========  ==========
Item                     Measured                   Limit       Target
=======================  =========================  ==========  ==========
Tile insertion           261.4 to 293.0 ps, mean    330 ps      290 within
                         273.3 ps (174.8 ps)                    15 ps
Tile skew                31.6 ps (23.2 ps)          80 ps       50 ps
All registers            up to 524.2 ps, mean       595 ps      560 ps
                         499.5 ps (364.0 ps)
Block skew               58.0 ps (36.1 ps)          100 ps      80 ps
Top pin to tile pin      224.1 to 231.1 ps          n/a         240 ps
                         (183.2 to 189.2 ps)
Memory lead (least)      63.6 ps (47.8 ps)          45 ps at    80 ps at
                                                    FF          SS
=======================  =========================  ==========  ==========

The placement estimates of R14 (registers up to 589.8 ps) used the M5
resistance for every clock wire, and the extracted insertion came out
65 ps lower; which layers the router gave the trunk was not examined.

Flat timing (both netlists with their SPEF in one sta session) against the
tile-model timing (the top with the tiles' Liberty views), on the 7,063
timed tile port paths:

=============  =========================================  =====================
Corner         Worst difference                           Ports over 10 ps
=============  =========================================  =====================
SS, setup      43.0 ps at ``g_lane[7].u_tile/rst_n``      4,655
               (flat 453.1, model 496.1)
FF, hold       24.5 ps at ``g_lane[0].u_tile/             4,546
               cfg_out_set[0]`` (flat 77.5, model 102.0)
=============  =========================================  =====================

The tile model misses the 10 ps bar on most port paths, pessimistic for
setup and optimistic for hold. Flat timing shows 25 tile ``scan_in``
ports with negative hold slack at FF (worst -7.4 ps at
``g_lane[5].u_tile/scan_in[7]``), where the model view gives at least
+4.0 ps, so the top's sign-off, which reads the model, does not see them.
The cause is not yet found; the views are written from an SDC without a
driving cell on the clock, so the known 25 ps driving-cell term is not
it. Both are open.

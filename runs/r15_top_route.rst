.. ============================================================================
.. r15_top_route.rst    the top routed with its own clock tree
.. ============================================================================

R15 Top route
=============

The top of R14 went through global routing, repair, detailed routing and
the final stage by make, with 8 threads.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Global route overflow                  0 on every layer (M4 fullest at
                                       9.6%), 607,386 um of wire
Setup WNS at SS, global route          -45.0 ps, one endpoint
                                       (``scan_out[3]``)
Hold WNS at FF, global route           +8.3 ps (8 ps margin)
Detailed route                         2,423 s; markers 11,432, 1,101,
                                       627, 8, 0
Setup WNS at SS, extracted             +115.8 ps
Hold WNS at FF, extracted              -13.2 ps, 7 endpoints, TNS
                                       -37.8 ps (TT: -1.9 ps)
Cells without fill                     35,806, 4,785 hold buffers
SLVT share                             1.1%
=====================================  ==================================

The one setup miss at global routing is the path from the last flip-flop
of scan chain 3, in lane 7, to ``scan_out[3]`` at the middle of the south
edge, 440 um away; it passes once extracted. The chains are stitched in
vertical stripes, so chains 0 and 3 end far from their ports; stitching
that ends each chain near its port is left for a later run.

The seven hold misses are scan paths from ``QN`` to ``SI`` (a
``g_lane[4].u_feeder`` counter bit is the worst), timed at sign-off in the
shift mode. Global routing estimated them 21 ps better than extraction
did. The final stage's repair round fixed them with three hold buffers,
but its detailed route in a fresh session grew to 1,194,525 markers within
its first pass, as the tile's did in R10, and was stopped. The top's
final stage therefore takes no repair round (``ECO_ROUNDS_magnesite_siso``
in the Makefile), and the seven misses go to sign-off as they are.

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

The flow's timing found seven hold misses at FF, all scan paths from
``QN`` to ``SI`` (a ``g_lane[4].u_feeder`` counter bit is the worst); the
sign-off counts six, in both modes. Global routing estimated them 21 ps better than extraction
did. The final stage's repair round fixed them with three hold buffers,
but its detailed route in a fresh session grew to 1,194,525 markers within
its first pass, as the tile's did in R10, and was stopped. The top's
final stage therefore takes no repair round (``ECO_ROUNDS_magnesite_siso``
in the Makefile), and the misses go to sign-off as they are.

The first whole run of ``signoff run signoff/magnesite_siso.toml`` (8
jobs, patience 3) passed lock, design, bench, coverage, size, structure,
equiv, gatesim, rtl, mutants, crossings, grid, electrical, parasitics,
corners, placement, macros, LVS, power, exceptions, constrained, clocks
and SDC, and failed slack on the six hold misses above (listed in
``signoff/pending`` while it ran). After 100 minutes it was still in its
DRC, which the sign-off cut into 408 windows of the 1 mm die, of which 93
were done, with the drop, routing, levels and record checks behind it.
At that rate the DRC alone needed about three more hours, so the run was
stopped and has no verdict. A second
run with ``--only`` on the remaining checks, started beside it, was
stopped too before it reported. The next top sign-off should run the DRC
on its own, apart from the other checks.

.. ============================================================================
.. r10_tile_route.rst    tile routing with reserved M6 tracks
.. ============================================================================

R10 Tile routing
================

Global routing reserves one M6 track in three (368 tracks) with
obstructions, and found no overflow, with M2 at 51% and M6 at 1.8% of
capacity. Detailed routing took 1,347 s on eight threads and ended with no
marker after four iterations (8,607, 923, 16, 0).

=================================  ============
Figure                             Value
=================================  ============
Setup WNS at SS, global route      +5.1 ps
Setup WNS at SS, extracted         +30.8 ps
Hold WNS at FF, extracted          +6.7 ps
Hold WNS at SS, extracted          +22.5 ps
Hold buffers                       3,879
Cells without fill                 38,637
SLVT share                         0.1%
=================================  ============

A port-buffer ECO on the routed database was tried and dropped. The
incremental detailed route in a fresh session grew to 433,097 markers and
then stopped with a segmentation fault in the router, so the routed
database of this run was kept.

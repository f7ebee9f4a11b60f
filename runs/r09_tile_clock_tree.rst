.. ============================================================================
.. r09_tile_clock_tree.rst    tile clock tree padded to its target
.. ============================================================================

R09 Tile clock tree
===================

The first tree of the tile (M5 wire RC, BUFx12 trunk) reached its
registers between 215.6 and 282.4 ps at SS, with 66.7 ps of skew. That is
inside the 330 ps and 80 ps limits but below the 290 ps target, which
exists so that every tile's insertion is predictable for the top. The
second run pads the root with two buffers toward the target.

===========================  ================  ================
Figure at SS                 First tree        Root padded
===========================  ================  ================
Register arrivals            215.6 to 282.4    273.9 to 304.8
Mean insertion               n/a               286.0 ps
Skew at one derate           66.7 ps           30.9 ps
Setup WNS                    +48.8 ps          +55.4 ps
Hold WNS at FF               +10.7 ps          +9.7 ps
Hold buffers                 3,855             3,824
===========================  ================  ================

Most hold buffers sit on scan paths from QN to SI, which are short
between neighbouring flops. After extraction of the routed tile the mean
insertion is 273.3 ps (263.3 to 295.1 ps), 17 ps under the target and well
inside the limit.

.. ============================================================================
.. r12_top_clock_tree.rst    first clock tree of the top
.. ============================================================================

R12 Top clock tree
==================

The first tree of the top balanced the tiles' clock pins against the
tile model's insertion and inserted 138 delay buffers to do so. Register
arrivals at SS spread from 630.6 to 851.8 ps (mean 728.9 ps), against a
limit of 595 ps and 100 ps of skew, and the memories' clock pins came as
late as 907 ps. Hold repair then stopped (RSZ-0060) with 9,164 endpoints
left at the 20% buffer cap.

The tree builder treats a tile's whole model insertion as a leaf delay
and balances the top's own registers up to it, so the top's registers are
pushed to the tile's 290 ps plus the trunk. The tile row, the feeder band
and the SRAM row are also far apart (the die is 1,019 um wide). This run
is the starting point of the top's clock work, which is open.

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

Three settings were tried on the tree: the stock one, wider clustering
with a BUFx24 root, and no insertion delay. None came close, and registers
spread over 220 ps or more in all three. The cause is the same in each:
the builder balances the 152 top clock gates against the tiles' model
insertion and ignores the gated trees below them, so the tile clock pins
arrive at about 400 ps instead of 240 ps.

=============================  ===================  ==============
Figure at SS                   Latest tree          Limit
=============================  ===================  ==============
Register arrivals              625.8 to 844.9 ps    595 ps
Mean arrival                   723.8 ps             560 ps target
Tile clock pins                about 400 ps         240 ps target
Hold WNS after repair          -181.8 ps (-179.6    0
                               at FF)
Hold buffers at the cap        9,535                n/a
=============================  ===================  ==============

Global routing of that tree found no overflow (the fullest layer, M4, at
9.7%), with setup at -116.3 ps before repair. Hold repair made no progress
in 40 minutes and was stopped, so the top has no routed database. The
next attempt must build the top's tree itself: gated branches balanced
below their gates and the tiles' insertion taken from the routed tile's
model, with the top's registers placed on a trunk of their own.


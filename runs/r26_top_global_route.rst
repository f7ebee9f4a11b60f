.. ============================================================================
.. r26_top_global_route.rst    top to global routing with the new flow
.. ============================================================================

R26 Top to global routing with the restitched chains and the R25 tile
=====================================================================

The top was built by make from synthesis to global routing, in the second
build folder that holds the tile of R25 (10 threads), with the flow of
commit ``6cdbdfd``: the lanes' chains restitched after the clock tree, hold
repair with the kit's delay cells, ``scan_en`` timed, and the 20% slew
margin at global routing. Its figures are listed below against R22.

===================================  ====================  ====================
Figure                               R22                   R26
===================================  ====================  ====================
Placement, SS setup WNS              n/a                   +63.0 ps
Clock tree, SS setup / FF hold       +15.1 / +10.7 ps      +14.2 / +10.4 ps
Clock tree, cells / hold cells       35,604 / 4,773        31,649 / 810
Global route, SS setup / FF hold     -38.6 / +8.0 ps       +13.4 / +8.4 ps
Global route, cells / hold cells     35,809 / 4,827        31,786 / 821
Global route, overflow               0                     0 on every layer
Global route, wire length            606,806 um            582,600 um
===================================  ====================  ====================

The restitch put 5,837 of 6,689 scan neighbours on one clock leaf, with
one lane crossing per chain and the last flop of each chain 59 to 193 um
from its ``scan_out`` pin. The SS setup slack at global routing, which
was -38.6 ps in R18 and R22 and recovered only once extracted, is now
positive.

Not run: detailed routing, the final and patch stages, GDS, views and
sign-off of this top.

.. ============================================================================
.. r07_placement.rst    placement of both levels at the real clock
.. ============================================================================

R07 and R08 Placement of both levels
====================================

Both levels were placed on their designed floorplans at 1066.67 ps with
scan flops and clock gates in, 5% OCV and 32 ps of setup uncertainty, at
SS in func mode with ideal clocks. The top was timed with the placed
tile's SS Liberty view.

=========================  ==================  ==================
Figure                     siso_tile (R07)     magnesite_siso (R08)
=========================  ==================  ==================
Synthesised cells          35,446              26,732 with macros
Placed cells               35,618              45,425
Scan flops, clock gates    5,615, 9            6,693, 152
Outline                    core 119.9 x 79.9   die 1018.7 x 190.1
Utilisation                52.4%               59.6% with macros
WNS, TNS                   +94.1 ps, 0         +181.6 ps, 0
SLVT share                 0%                  0%
Scan chains                8 of 701 to 702     4 of 1,673 to 1,674
=========================  ==================  ==================

The tile's worst path runs from the slot control's step counter into the
combiner's first column register, through two long buffered nets. The
top's worst path is the arming reset that crosses the die to every lane's
scheduler. Both have margin at this stage, which the clock tree will use.

The tile core is 120 x 80 um against the plan's 98 x 65 um, because the
tile has 35,400 cells instead of 24,000. The top die is therefore
1,019 um wide instead of about 870 um. Not checked yet: hold, the fast
corner, clock insertion and skew, routing, drop.

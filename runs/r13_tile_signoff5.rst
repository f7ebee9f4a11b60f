.. ============================================================================
.. r13_tile_signoff5.rst    tile rerouted with both electrical fixes
.. ============================================================================

R13 Tile rerouted and signed off whole
======================================

The tile was routed again from global routing with the two flow fixes of
R11: repair at global routing keeps a 10% slew margin, and a flip-flop
that drives an output port directly is now taken for logic by the port
buffer step, so ``scan_out[4]`` to ``[6]`` get a buffer between their
flip-flop and the port. The sign-off's electrical check had failed on
those three ports after the first fix alone. Detailed routing was run twice on the
same global route (8 threads), and the filled database after it was
byte-identical both times, so the stage repeats exactly.

The fifth whole run of ``signoff run signoff/siso_tile.toml`` ends
``SIGNOFF OPEN``: 26 checks pass and the only open one is the tile-level
mutant draw (24 of 30 caught, bar 26), whose six survivors are equivalent
mutants and stand in ``signoff/pending``.

=========================  ===================  =====================
Figure (R13, run 5)        Value                Limit or target
=========================  ===================  =====================
Setup slack, SS            +31.4 ps             0
Hold slack, FF             +5.4 ps              0
Electrical                 13 of 13 items       all
Routing, DRC, LVS          pass                 pass
Static drop                0.248%               0.5% (tile share)
Power at TT                12.30 mW             n/a
Clock insertion (SS)       261.4 to 293.0 ps,   330 ps; 290 within
                           mean 273.3 ps        15 ps
Clock skew (SS)            31.6 ps              80 ps; 50 ps
Cells after routing        38,665 (3,862 hold   n/a
                           buffers)
=========================  ===================  =====================

The views for the top (LEF, and Liberty at SS, TT and FF, one corner a
session) were written again from this database.

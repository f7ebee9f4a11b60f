.. ============================================================================
.. r33_release_signoff.rst    one make signoff invocation, release 1.0.1
.. ============================================================================

R33 One make signoff invocation, release runs, hand-off
========================================================

``make signoff`` ran once, to its end, from a fresh clone of ``ff3bad8``
with an empty build folder, started at 20:28. The flow files are those of
R32 (``f3fa528``); later commits change documents, records and checks
only. The top's release run ran on the build of R32, which R33 repeats
byte for byte, beside the invocation.

What ran
--------

=================================  ==============================  ==================
Step                               Settings                        Wall time
=================================  ==============================  ==================
Tile, synthesis to views and GDS   8 threads                       42.5 minutes
Tile sign-off, whole               4 jobs, beside the top's build  39 minutes
Top, synthesis to GDS              12 threads                      2 h 03 min
Top sign-off, whole                8 jobs                          1 h 46 min
``make checks``                    one check at a time             65 minutes    
Whole invocation                                                   5 h 35 min    
=================================  ==============================  ==================

Every database, netlist, view and GDS of both levels is identical to
R32's (``final.odb``, ``final.gds`` and ``final.v`` of both levels, the
tile's LEF and its six Liberty files compared by checksum). The flow's
SPEF files differ only in their date line.

Beside the invocation ran the top's release run on the R32 build (4 jobs,
from 20:29), a 2-thread session of the datasheet's figure script (until
22:10), then ``make handoff THREADS=2`` in the invocation's folder and a
CI dry run (from 23:41).

Sign-off
--------

::

    OPEN  mutants      1 of 2 items passed, 2330 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN siso_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 4837 s
    PASS  drc          3 of 3 items passed, 5902 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail siso_tile: build/signoff/siso_tile/report.json says OPEN [open: listed at the block's level]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN magnesite_siso (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The tile's run failed only the mutant draw, 25 of 30 against 26. Mutant 14
(bit 0 of the forward track register inverted) stayed a survivor because
sign-off's prover ran out of its 20 CPU seconds (its proof log is empty).
This is the tool row in ``signoff/pending``, so the verdict is
``SIGNOFF OPEN`` and not ``FAIL``. In R32 the same proof finished in time
in every run. Here the machine carried the top's build on 12 threads, the
top's release run on 4 jobs and a 2-thread session beside the tile's run,
and the CI dry run's tile draw ran out the same way. The project's longer
proof on the same model (``make check-mutant-proof``) finds the mutant
equivalent in 19.0 CPU seconds here and in 19.5 CPU seconds in the
CI dry run. The top's run passed every other check, its own mutant draw included
(29 of 30), and its levels check read the tile's run as open, so the top
is ``SIGNOFF OPEN`` on ``levels`` alone.

The record check passes at both levels against ``runs/signoff.csv`` of
R32, since the build repeats R32's.

Release runs
------------

Both release runs read the build of R32, identical to this one, each with
a folder of its own. The top's levels check read the tile's release run.

=======================  ==========================  ==========================
Run                      ``siso_tile``               ``magnesite_siso``
=======================  ==========================  ==========================
Verdict                  ``SIGNOFF PASS``, 28 pass   ``SIGNOFF PASS``, 30 pass
Jobs, wall time          4, 31 minutes (R32)         4, 3 h 10 min
Peak memory              n/a                         21.9 GB
=======================  ==========================  ==========================

::

    PASS  mutants      2 of 2 items passed, 1423 s
    PASS  drc          3 of 3 items passed, 11409 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off and checks
-------------------

``make handoff THREADS=2`` wrote every view of both levels from the
invocation's build in 18 minutes, and both of its checks pass:
``check-handoff-liberty`` (every port group within 3.3 ps on the side
each view is built for) and ``check-lef-gds`` (333 pin names, 493 pin
shapes, 331 signal pins on the south edge).

``make checks`` at the end of the invocation passed every check, listed
below. The invocation exited 0 after 5 h 35 min, with 23.8 GB of peak
memory in one process.

==========================  ======  ===============================================
Check                       Result  Figure
==========================  ======  ===============================================
``check-scan-shift``        pass    all 4 top and 64 tile chains, and the tile's 8
                                    alone
``check-reset-x``           pass
``check-targets``           pass    floorplan targets, SLVT 0.1% tile, 1.1% top
``check-clock``             pass    block insertion 538.4 ps and skew 54.6 ps at SS,
                                    memory lead 50.3 ps at FF and 74.3 ps at SS
``check-flat-timing``       pass    flat worst setup +29.7 ps at SS, hold +25.5 /
                                    +15.8 ps at SS / TT; views within 4.3 ps on
                                    their sides
``check-ir``                pass    VDD 1.901%, VSS 1.839% summed, against 3%
``check-mutant-proof``      pass    mutant 14 equivalent in 19.0 CPU seconds
==========================  ======  ===============================================

Figures
-------

The figures of R33 equal R32's, as listed below, since the layouts are the
same bytes.

=====================================  ====================  ====================
Figure                                 R32                   R33
=====================================  ====================  ====================
Tile cells / hold cells                36,397 / 751          36,397 / 751
Tile cell area                         5,215.1 um2           5,215.1 um2
Tile power                             12.22 mW              12.22 mW
Tile setup at SS, hold at FF           +29.7 ps, +7.4 ps     +29.7 ps, +7.4 ps
Top cells / hold cells                 30,405 / 928          30,405 / 928
Top cell area                          4,893.5 um2           4,893.5 um2
Top power                              303.3 mW              303.3 mW
Top setup at SS, hold at FF            +88.3 ps, +11.9 ps    +88.3 ps, +11.9 ps    
Top drop, VDD / VSS                    1.661% / 1.588%       1.661% / 1.588%       
=====================================  ====================  ====================

CI
--

A dry run of ``.ci/run`` from a clean clone of ``db3e0d2`` with an empty
HOME passed 12 of 12 steps in 1,274 s, beside the invocation's top
sign-off. Its tile mutant step read ``SIGNOFF PARTIAL`` with the draw
open on the tool row, as above, and the mutant proof passed.

Not run
-------

No second invocation was made to show both levels ``SIGNOFF PASS`` in one
``make signoff``: the tile's run can read ``SIGNOFF OPEN`` whenever the
prover runs out of time, and with it the top's levels check.

.. ============================================================================
.. r27_clean_build_signoff.rst    clean build with the new flow, sign-off
.. ============================================================================

R27 Both levels built from a clean checkout with the new flow, sign-off
=======================================================================

Both levels were built by make from a fresh clone with an empty build
folder, at commit ``e13045e``, whose flow files are those of ``6cdbdfd``:
chains restitched by clock leaf after the tree, hold repair with the kit's
delay cells, ``scan_en`` timed in shift mode behind a port buffer, and a
20% slew margin at global routing (R25, R26). The tile took 40 minutes
from synthesis to its views (``make THREADS=8 views``), and the top 120
minutes from synthesis to GDS (``make THREADS=12 gds-top``, detailed
route 1,718 s, final stage 1,976 s, patch stage 895 s). Every stage
repeated the figures of R25 and of the top built by make in the second
build folder after R26: the tile's database, views and GDS, and the top's
database, netlist and GDS, are byte-identical to those builds.

Sign-off runs
-------------

``signoff run`` ran whole on each level from the clone, the tile with
``-j 3`` beside the top's build and the top with ``-j 6``, both with
``--record``. Their verdicts are listed below.

=======================  ==========================  ==========================
Run                      ``siso_tile``               ``magnesite_siso``
=======================  ==========================  ==========================
First whole run          ``SIGNOFF OPEN``, 26 pass,  ``SIGNOFF PASS``, 29 pass
                         mutants open (tool row)
Second whole run         ``SIGNOFF PASS``, 28 pass   n/a
Wall time                50 and 47 minutes           146 minutes
=======================  ==========================  ==========================

The tile's first run lost one mutant to the prover's limit of 20 CPU
seconds (bit 0 of the forward track register, the tool row in
``signoff/pending``): 25 of 30 caught, open. In the second run the proof
finished in time and the draw read 26 of 30 with one mutant proved
equivalent, so every check passed. The top's levels check read the
tile's release run of R28, which also passed.

::

    PASS  mutants      2 of 2 items passed, 2845 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 8748 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

The sign-off figures of R27 are listed below against those of R23 (the
R22 layouts, the old flow). Power is at TT with the ``workload`` activity.

=====================================  ====================  ====================
Figure                                 R23                   R27
=====================================  ====================  ====================
Tile cells / hold cells (final)        38,665 / 3,862        35,845 / 810
Tile cell area                         5,349.4 um2           5,166.8 um2
Tile wire length                       182,011 um            174,832 um
Tile setup, SS / hold, FF              +31.4 / +5.4 ps       +28.7 / +6.3 ps
Tile power                             12.30 mW              12.07 mW
Tile timed endpoints, exceptions       23,090, 2             28,714, 1
Tile ``scan_en`` setup, shift SS       not timed             +2,381.4 ps
Top cells / hold cells (final)         35,997 / 5,016        31,831 / 867
Top cell area                          5,352.7 um2           5,063.9 um2
Top wire length                        523,141 um            505,911 um
Top setup, SS / hold, FF               +76.2 / +9.3 ps       +97.1 / +11.4 ps
Top power                              306.3 mW              304.3 mW
Top timed endpoints, exceptions        47,356, 2             54,209, 1
Top ``scan_en`` setup, shift SS        not timed             +5,609.5 ps
=====================================  ====================  ====================

The hold cells fall to a fifth in the tile and a sixth in the top. In the
tile only 118 of the 810 now feed a scan input, and most sit on
functional paths, where the delay cells on the memory read paths cost
about 3 ps of SS setup. The one exception left in each level is the case
analysis that holds ``scan_en`` at 0 in func mode. ``scan_en`` is now timed
in shift mode to every SE and clock-gate test pin of both levels, and its
trees meet the slew and capacitance limits.

Project checks
--------------

The project's checks ran one by one through make on the clone, in the
order of ``make checks``, since flat timing started while the top's
sign-off run was still going. Their results are listed below.

==========================  ======  ===============================================
Check                       Result  Figure
==========================  ======  ===============================================
``check-scan-shift``        pass    all 4 top and 64 tile chains, and the tile's 8
                                    alone
``check-reset-x``           pass    after the memory model fix of ``ea86397``
``check-targets``           pass    SLVT 0.1% (tile), 1.1% (top); floorplan targets
``check-clock``             pass    block insertion 530.6 ps and skew 55.6 ps at SS,
                                    memory lead 50.7 ps at FF
``check-flat-timing``       fail    R28
``check-ir``                pass    VDD 1.886%, VSS 1.835% summed, against 3%
``check-mutant-proof``      pass    mutant 14 equivalent in 14.8 CPU seconds
==========================  ======  ===============================================

The four-state reset check failed to build at ``e13045e``: Icarus refused
a ternary between a string and a formatted string in the access-order
messages of the forward-metric memory model, which R23 had added and
Verilator accepts. The messages were rewritten as plain branches in
``ea86397``, which changes no synthesised file, and the check passed on
the same layouts. The bench was run again under sign-off with the fixed
model (``--only bench`` at the top, 15 of 15 items) and passed.

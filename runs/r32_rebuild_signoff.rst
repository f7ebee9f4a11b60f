.. ============================================================================
.. r32_rebuild_signoff.rst    both levels rebuilt with R29 to R31, sign-off
.. ============================================================================

R32 Both levels rebuilt from a clean checkout, sign-off, checks, hand-off
=========================================================================

Commit ``f3fa528`` holds the changes of R29 (a buffer of its own at every
tile port), R30 (top scan ports beside their chains) and R31 (flat timing
judged by side), and fixes each level's thread count in the Makefile
(``THREADS_siso_tile := 8``, ``THREADS_magnesite_siso := 12``; sign-off
jobs 4 and 8). ``make signoff`` now runs the tile's sign-off while the top
is built.

What ran
--------

- ``make signoff``, one invocation, from a fresh clone of ``f3fa528``
  with an empty build folder, started at 14:38. It built the tile from
  synthesis to its views in 38 minutes on 8 threads, ran the tile's
  whole sign-off beside the top's build (29 minutes on 4 jobs), and
  built the top to the middle of its final stage. There a script meant
  to replace the invocation's top run by one with ``--record`` matched
  the invocation's own command line and stopped it, 1 h 59 min in. No
  file of the flow was changed; ``make gds-top`` in the same folder
  then ran the top's final and patch stages again from its filled
  database (54 minutes on 12 threads). So the build is make's from a
  clean checkout, but it is not one invocation, and the invocation's
  verdicts are not those of a finished ``make signoff``.
- The tile's sign-off in that invocation ended ``SIGNOFF FAIL`` on one
  check: ``record``, whose wire length moved by 3.5% against R27's
  figures (limit 2%) because of the port buffers of R29. Every other
  check passed, mutants included (26 of 30, the prover in time).
- Whole runs with ``--record``, which write ``runs/signoff.csv`` instead
  of comparing with it: the tile (29 minutes, 4 jobs) and the top
  (97 minutes, 8 jobs, beside ``make handoff`` and the project's checks).
- The project's checks one by one through make, as ``make checks`` runs
  them, on this build: scan shift, four-state reset, targets, clock and
  the mutant proof while the top's run went on; flat timing once the
  top's run had written its netlist and parasitics; the summed drop after
  it.
- ``make handoff THREADS=2``: every view of both levels in 24 minutes,
  both checks passing (R30).

- ``signoff run --release`` on the tile (``--out
  build/signoff/siso_tile_release``, 4 jobs, 31 minutes, beside a CI dry
  run): ``SIGNOFF PASS siso_tile: 28 passed``, the ``record`` check
  17 of 17 against the renewed figures.

Not run: a ``make signoff`` invocation to its end, and ``signoff run
--release`` on the top. With the renewed ``runs/signoff.csv`` a new
invocation should compare within 2%, since the flow repeats its
databases exactly (R27), but that has not been shown.

Sign-off
--------

::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.8096e+05, recorded as 1.7483e+05 (within 3.5e+03)
    SIGNOFF FAIL siso_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1730 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 5174 s
    PASS  ir           2 of 2 items passed, 5315 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS magnesite_siso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first block is the tile's run in the ``make signoff`` invocation, the
second the tile's run with ``--record``, the third the top's run with
``--record``, whose levels check read the tile's ``--record`` run. Top
mutants: 29 of 30, control logic 19 of 20.

Before and after
----------------

Sign-off figures of R27 (the R23/R27 record of ``runs/signoff.csv`` and
the R27 rebuild's ``--only slack,power`` run for the tile's corners)
against R32. Power is at TT with the ``workload`` activity. Slack is
sign-off's, func mode.

=====================================  ====================  ====================
Figure                                 R27                   R32
=====================================  ====================  ====================
Tile cells / hold cells (final)        35,845 / 810          36,397 / 751
Tile port buffers                      277                   885
Tile cell area                         5,166.8 um2           5,215.1 um2
Tile wire length                       174,832 um            180,957 um
Tile power                             12.07 mW              12.22 mW
Tile setup, SS / TT / FF               +28.7 / +167.0 /      +29.7 / +172.1 /
                                       +227.1 ps             +230.7 ps
Tile hold, SS / TT / FF                +26.9 / +15.9 /       +25.5 / +15.8 /
                                       +6.3 ps               +7.4 ps
Top cells / hold cells (final)         31,831 / 867          30,405 / 928
Top cell area                          5,063.9 um2           4,893.5 um2
Top wire length                        505,911 um            501,127 um
Top power                              304.3 mW              303.3 mW
Top setup, SS / TT / FF                +97.1 ps at SS        +88.3 / +224.0 /
                                                             +296.5 ps
Top hold, SS / TT / FF                 +11.4 ps at FF        +31.2 / +19.2 /
                                                             +11.9 ps
Top drop, VDD / VSS                    1.660% / 1.588%       1.661% / 1.588%
Drop summed with the tile's            1.886% / 1.835%       1.901% / 1.839%
=====================================  ====================  ====================

Project checks
--------------

==========================  ======  ===============================================
Check                       Result  Figure
==========================  ======  ===============================================
``check-scan-shift``        pass    all 4 top and 64 tile chains, and the tile's 8
                                    alone
``check-reset-x``           pass
``check-targets``           pass    floorplan targets and SLVT shares
``check-clock``             pass    block insertion 538.4 ps and skew 54.6 ps at SS,
                                    tile 294.8 ps and 33.0 ps, memory lead 50.3 ps
                                    at FF and 74.3 ps at SS
``check-flat-timing``       pass    R31
``check-ir``                pass    VDD 1.901%, VSS 1.839% summed, against 3%
``check-mutant-proof``      pass    mutant 14 equivalent in 12.6 CPU seconds
==========================  ======  ===============================================

CI
--

A dry run of ``.ci/run`` from a clean clone of ``c88f04f`` with an empty
HOME: 12 of 12 steps passed in 1,083 s.

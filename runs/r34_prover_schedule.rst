.. ============================================================================
.. r34_prover_schedule.rst    the tile's mutant proof and make signoff's order
.. ============================================================================

R34 The tile's mutant proof against sign-off's time limit
=========================================================

R33's ``make signoff`` ran to its end with every check passing but the
tile's mutant draw: sign-off's prover ran out of its 20 CPU seconds on
tile mutant 14, so the tile read ``SIGNOFF OPEN`` on the tool row and the
top's levels check read the tile as open. R33 put that down to the load
of other runs beside the invocation. R34 ran the invocation again on a
machine with nothing else on it, then the tile's sign-off alone, and looked
at the tile's other survivors for a test that could carry the draw
without the prover.

What ran
--------

================================================  ===================  ==========  ==================
Run                                               Settings             Wall time   Verdict
================================================  ===================  ==========  ==================
``make signoff``, fresh clone of ``37a2322``,     8 threads            43 minutes  views and GDS
empty build folder: tile to views and GDS
The same invocation: tile sign-off, whole,        4 jobs               36 minutes  ``SIGNOFF OPEN``,
beside the top's build                                                             27 pass
The same invocation: top, synthesis to            12 threads           stopped     n/a
detailed routing
Tile sign-off, whole, alone on the machine        4 jobs, 4.4 GB peak  34 minutes  ``SIGNOFF OPEN``,
(same build)                                                                       27 pass
The same again, later, alone                      4 jobs               32 minutes  ``SIGNOFF PASS``,
                                                                                   28 pass
================================================  ===================  ==========  ==================

The invocation started at 02:39 with nothing else on the machine. Its
tile (``final.odb``, ``final.gds`` and the six Liberty files) is
byte-identical to R32's and R33's. Its tile sign-off ended at 03:58
``SIGNOFF OPEN``, with the draw at 25 of 30. From then on the top's levels
check could only read the tile as open. So the invocation was stopped at
04:11, while the top's detailed routing ran, so that the tile's sign-off
could run alone.

Sign-off
--------

Beside the top's build (the invocation)::

    OPEN  mutants      1 of 2 items passed, 2178 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN siso_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Alone::

    OPEN  mutants      1 of 2 items passed, 2010 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN siso_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

In both runs every other check passed, ``record`` included (17 of 17
against R32's figures). A second run alone, at the end of R34, proved
mutant 14 equivalent in time, drew a replacement that the bench caught,
and ended ``SIGNOFF PASS`` with 28 checks (mutants 1,889 s). Mutant 14's proof log is empty in the run alone.
In the invocation's run it stops after the bounded part
(``No output failed in 7 frames``), about 19 seconds of wall time after
its start.

The proof's CPU time
--------------------

``make check-mutant-proof`` runs the same proof script on sign-off's own
proof model of the run, with a limit of 300 CPU seconds:

==============================================  ===========
Machine state                                   CPU seconds
==============================================  ===========
Nothing else running (R34)                      14.8
Three bench simulations beside it (R34)         17.0
``make checks`` at the end of R33's invocation  19.0
CI dry run beside a top sign-off (R33)          19.5
R32, end of ``make checks``                     12.6
==============================================  ===========

Inside a sign-off run the proof shares the machine with the run's other
jobs. Sign-off's scheduler starts the survivors' proofs one after another
in its job pool, so two proofs often run side by side (mutants 14 and 17
overlapped in the invocation's run). In R32 the prover finished in time in
the tile's run beside the top's build and in both runs alone. In R34 it
missed beside the top's build and in one of two runs alone. The outcome is
not set by the project's order of runs. It
depends on how close the proof runs to the limit, and 15 of 20 CPU seconds
on a quiet machine leaves little room.

The other survivors
-------------------

Mutant 14 is the only tile survivor that the prover settles. A test that
catches one of the other four would bring the draw to 26 of 30 without the
prover. Each was therefore traced to its cell in sign-off's mutated
netlist and tried:

=======  ==============================================  ================================================
Mutant   Cell                                            Change
=======  ==============================================  ================================================
2        column tree 0, ``second_left[1]``               upper half taken whenever entries 4 or 5 are
                                                         valid
17       column tree 0, ``first_left[1]``, the           entry 2 taken over entry 3 only when entry 3
         ``~valid[3]`` term                              is valid; otherwise the compare decides
23       column tree 0, the compare of entries 0 and 3   its sign inverted; used only when entries 2 and
         in ``second_left[0]``                           3 are both invalid
26       column tree 3, ``second_left[1]``               entries 6 and 7 taken over 4 and 5 whenever all
                                                         are valid
=======  ==============================================  ================================================

The backward recursion keeps two facts, which the model asserts on every
step of every case: a backward metric never increases with run length,
and a column's entries are all valid or all invalid (a state of run length
r is valid when r + 1 of its column is, or when the reset source of the
column is). Under these, entry 0 of a column is its maximum, mutants 2 and
26 only change which of two smaller entries the lower level keeps, mutant
17 needs entry 2 valid and entry 3 invalid, and mutant 23's compare is
used only when its column half is masked. None of them can change an
output.

Two checks agree with this:

- An RTL copy of the tile with a probe in the combiner counted, in the
  runs ``workload``, ``seven_zeros``, ``lengths`` and ``witness``, no step
  where a valid entry beat a valid entry of lower run length and none
  where validity broke inside a column.
- New stimulus, soft LLRs rich in runs of six and seven zeros (magnitudes
  1 to 31, 5% to 10% of signs flipped), did not catch any of the four
  with sign-off's own mutant bench.

The bench does see the column trees where a change matters. The same
inversion on the neighbouring cell, the compare of entries 0 and 2 (not
drawn), makes column 0's maximum entry 2 whenever entry 0 is larger. Run
through the model, it changes 45 outputs of ``workload`` and 1,227 of
``seven_zeros``, so a test would catch it.

The project's prover check with 300 CPU seconds did not settle mutants 2,
17, 23 or 26: each ran out of time. Their equivalence rests on the two
facts above, which only hold over reachable states; a proof by
induction would have to find them first. So the draw cannot be raised by
a test, and the tile's verdict in any run rests on mutant 14's proof
finishing in 20 CPU seconds. That is the tool row ``siso_tile:mutants:all``.

Changes
-------

- ``make signoff`` runs the tile's sign-off alone, ahead of the top's
  build, so that the prover shares the machine only with the tile's own
  jobs. This lowers the chance of the miss and does not remove it.
- To keep the invocation's length, the project's checks run in two
  groups: ``make checks-layout`` (scan shift, four-state reset, targets,
  clock), which reads only the built levels, beside the top's sign-off;
  ``make checks-signoff`` (flat timing, summed drop, mutant proof), which
  reads both sign-off runs, after it. ``make checks`` still runs all
  seven.
- The flat timing check runs two corner and analysis pairs at a time
  (four timer sessions) instead of one. Its rows come out in the same
  order.

The new order, tried on the R32 build
-------------------------------------

The second half of the new ``make signoff`` was run by hand on the R32
build (the same bytes as this build), in a clone with the new Makefile,
from 04:58: the top's whole sign-off on 8 jobs with ``make checks-layout``
beside it, then ``make checks-signoff``. A CI dry run ran beside the top's
sign-off from 06:48.

==========================  =============  ==========================================
Step                        Wall time      Result
==========================  =============  ==========================================
Top sign-off, whole         2 h 17 min     ``SIGNOFF PASS``, 30 checks, levels reading
                                           R32's tile run, record 17 of 17
``make checks-layout``      36 minutes,    pass: scan shift (68 chains), four-state
                            beside it      reset, targets, clock
``make checks-signoff``     16 minutes     pass: flat timing, summed drop (1.901% /
                                           1.839%), mutant proof (14.5 CPU s)
Whole, peak memory          2 h 33 min     23.9 GB
==========================  =============  ==========================================

The flat timing check gave every figure of R33 to the tenth of a
picosecond (worst flat setup +29.7 ps at SS, hold +7.5 ps at FF, views
within 4.3 ps on their sides) in 16 minutes with its stitched parasitics
(R33: 41). The ``flat_arc`` fault case (one arc moved by 15 ps) still
fails it on ``setup slack`` (14.8 ps).

The top's sign-off took 31 minutes longer than in R33 with the checks and
the CI dry run beside it, so the new order should take about as long as
R33's: 43 minutes for the tile, 34 for its sign-off, about 2 hours for the
top, about 2 h 05 min for its sign-off with the layout checks and 16
minutes for the rest, 5 h 40 min in all. No invocation in this order has
run whole yet.

CI
--

A dry run of ``.ci/run`` from a clean clone of ``b5ce16e`` with an empty
HOME passed 12 of 12 steps in 1,256 s. Its tile mutant step read the draw
open on the tool row again (the top's DRC ran beside it), and the mutant
proof found mutant 14 equivalent in 27.8 CPU seconds.

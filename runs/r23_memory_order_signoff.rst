.. ============================================================================
.. r23_memory_order_signoff.rst    memory access order check, whole sign-off
.. ============================================================================

R23 Memory access order in the bench, whole sign-off runs on the R22 layouts
============================================================================

The tile-level mutant draw of R22 caught 24 of 30 against a bar of 26. Two
of the six survivors were not in the combiner's column trees:

::

    14,all,survived,,"rtl/tile/slot_control.sv:98: u_control.forward_track[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)"
    25,all,survived,,"rtl/tile/siso_tile.sv:282: fmem0_addr[5] inverted (Yosys's $dff, pin Q, bit 5 of 6)"

Cause and fix
-------------

Mutant 25 inverts one address bit of bank 0 on every write and every read,
so the bank holds the same data at other addresses and no output changes.
The specification fixes the address order at the tile's memory ports
(section 5.2), and nothing checked it. The simulation model of the
forward-metric memories now checks it in every run: a write run must store
addresses 0 to 63 in order and a read run must take 63 down to 0. The check
arms after 16 idle cycles, so that state from before the first reset,
which the gate-level runs start at random, is not judged. The model is not
part of the design, and the RTL is unchanged.

Mutant 14 inverts the Q pin of a flip-flop with a hold multiplexer, so the
bit toggles in every cycle after a load. Its readers sample it only at step
63, 64 edges after the load, and see the true value. In this run
sign-off's own proof found it equivalent and drew another mutant in its
place, which the bench catches. In R22 it was listed as a survivor. The
prover runs under a fixed limit of 20 CPU seconds, and this proof took
17.7, 20.1 and 22.2 CPU seconds in three runs by hand on the same model
at different loads, so on a busy machine it runs out and the mutant
survives. That is the likely cause of the R22 verdict. Four trial runs
of the CI steps and one run by hand that held the tile's bench, coverage
and mutants together gave 25 of 30 for this reason, even on an otherwise
quiet machine, while every run of the mutants alone (``signoff run
signoff/siso_tile.toml -j 1 --only mutants``, 26 of 30 in 830 s) or
beside the gate-level runs proved it. CI now runs the tile's mutants by
themselves. The description of the check speaks of about a minute.

Runs
----

``signoff run signoff/siso_tile.toml -j 4 --record`` (60 minutes, beside
the other work of the session) and then
``signoff run signoff/magnesite_siso.toml -j 10 --record``, both on the
databases and GDS of R22, at commit ``bb7d119``:

==========================  ==========================  ==========================
Figure                      R22                         R23
==========================  ==========================  ==========================
Tile mutants, all modules   24 of 30 (bar 26)           26 of 30
Tile mutants, control       17 of 20 (bar 14)           18 of 20
Top mutants, all modules    29 of 30                    29 of 30
Top mutants, control        19 of 20                    19 of 20
Tile verdict                ``SIGNOFF OPEN``            ``SIGNOFF PASS``, 27 checks
Top verdict                 ``SIGNOFF OPEN`` (levels)   see below
==========================  ==========================  ==========================

The check also catches the control mutant that holds the read enable of
bank 1 high (``siso_tile.sv:292``), a survivor of R22. Every other figure
of the tile equals R22's, so ``runs/signoff.csv`` is unchanged for it. The
four survivors of the draw sit in the combiner's backward column trees
(the verification document, section 3).

The last lines of the tile's run:

::

    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The new outline goal of the tile's limits (die area at most 10,100 um2)
passes at 10,021 um2.

The top's run took 124 minutes (DRC ended at 7,366 s, routing last at
7,422 s) and gave ``SIGNOFF PASS``: every figure equals R22's (setup
+76.2 ps at SS, hold +9.3 ps at FF, drop 1.662% and 1.591%, 306.3 mW), and
levels now passes, since the tile's own run says ``PASS`` on the same GDS
and RTL:

::

    PASS  slack        36 of 36 items passed, 4872 s
    PASS  drc          3 of 3 items passed, 7366 s
    PASS  routing      6 of 6 items passed, 7422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are therefore signed off by the sign-off command on the
layouts of R22. The project's own checks are unchanged from R22 (the
layouts are the same), and flat timing still fails (R24).

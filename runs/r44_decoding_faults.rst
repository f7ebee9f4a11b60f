.. ============================================================================
.. r44_decoding_faults.rst    three decoding faults, mend and first runs
.. ============================================================================

R44 Three decoding faults: mend, bench cases and development runs
=================================================================

Three bench scenarios showed wrong or missing ``ldpc_`` outputs on the
release 1.1 RTL (``bbc70d9``). The RTL was mended at ``f32f8f9``, and the
tile's repair round was made to keep the top's M6 tracks free. This record
gives the causes, the bench before and after, and the development runs on
the mended RTL. R45 is the ``make signoff`` of the result.

Causes and mends
----------------

*Long data sets.* The slot scheduler found a data set's first window from
its 8-bit window number, which wraps at 256. Window 256 of every track
was taken as a first window, so its forward recursion restarted from the
data set's start vector and codeword position 0, and its slot ran without
a backward stream. Track 3's window 255 then had no backward pass, and the
backward unpacker stayed one window behind for every later data set. The
scheduler now keeps a first-window flag of its own, set at a data set's
start and cleared after its window 0. The window number is left to tag
the outputs, which is its only other use in either level.

*Stale bank after early markers.* The feeder sent neither an early marker
nor its payload down the configuration chain, so bank ``d mod 2`` kept
the configuration of data set ``d - 4``, whose tag equals ``d mod 4``.
The data set of the third early marker in a row was sent with data set
``d - 4``'s length and pattern. The feeder now sends the packet with bit
5 set in its payload, so every tile drops it. A dropped packet clears its
bank only where the bank holds the dropped data set's tag, so that data
set ``d - 2``, which can still be decoding, keeps its bank.

*Bank rewritten under a delayed data set.* Short flush gaps delay a data
set by up to the block buffer's five windows, so the packet of data set
``d + 2`` could rewrite bank ``d mod 2`` before data set ``d``'s last
forward slot, which the tile checked against the bank at every slot. The
tile now takes the configuration at the slots of a data set's first
window and keeps it to the data set's last slot.

*M6 reservation in the tile's repair round.* ``flow/eco.tcl`` rerouted
touched nets without the M6 obstructions of ``flow/tile_tracks.tcl``. It
now places them before the incremental reroute and removes them after, as
``flow/detail_route.tcl`` does. ``make check-tile-tracks`` reads the
routed tile's M6 signal shapes against the tracks that the abstract opens
to the top, and is one of the layout checks.

Bench
-----

Each scenario was appended to an existing case, whose earlier data sets
are unchanged, and run through sign-off's bench on both RTL versions.

================  ====================================  ====================  ==========
Case              Scenario                              ``bbc70d9``           ``f32f8f9``
================  ====================================  ====================  ==========
``lengths``       65,540 to 65,575 symbols a lane       BENCH FAIL, 357       BENCH PASS
                  (257 windows a track), then 700       errors
``early_packet``  three early marker groups 426         BENCH FAIL, 6,280     BENCH PASS
                  cycles apart, 100 symbols each        errors
``short_gap``     gaps of 190, 0 and 26 cycles, the     BENCH FAIL, 1,334     BENCH PASS
                  third data set dropped by overflow    errors
================  ====================================  ====================  ==========

First failing lines on ``bbc70d9``::

    ERROR lane 0 cycle 75367: epoch 1 set 7 window 255 track 3 step 16381 in_cycle 74832 expected llr 0 track 3 window 255, seen llr -4 track 3 window 255
    ERROR lane 2 cycle 9357: epoch 1 set 9 window 0 track 0 step 63 in_cycle 9816 expected llr 0 track 0 window 0, seen llr 4 track 0 window 0
    ERROR lane 0 cycle 22287: epoch 1 set 12 window 4 track 2 step 256 in_cycle 20331 expected llr 0 track 2 window 4, seen llr 0 track 0 window 0

Three scratch versions of the RTL, each with all mends but one, fail
only the case of the missing mend. The twelve runs take 13.0 s together
(11.9 s before), of which ``lengths`` takes 4.6 s.

One part of the mend is not reached by any case. A dropped packet that
arrives before the first slot of data set ``d - 2`` needs an early marker
and a short flush gap together. A decoder that clears the bank on every
dropped packet fails ``early_packet`` only with the old slot control.

Development runs
----------------

The tile was built from the mended RTL with the flow of release 1.1 and
signed off in full (4 jobs, with ``--record``):

================================  ===================  ===================
Figure                            Release 1.1 (R40)    Mended RTL, R44
================================  ===================  ===================
Synthesised cells                 33,807               33,570
Routed cells (hold cells)         34,915 (880)         34,650 (884)
Die                               119.826 x 80.730 um  119.394 x 80.190 um
Setup at SS, hold at FF           +30.6 ps, +7.9 ps    +31.9 ps, +7.4 ps
Power, TT, workload               11.086 mW            11.028 mW
Mutants, all and control          30 of 30, 18 of 20   30 of 30, 19 of 20
================================  ===================  ===================

::

    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The sizing rule of the floorplan took the tile core from the smaller
synthesis, which shrank the die to 119.394 x 80.190 um and the top's die
to 994.896 x 192.240 um, off the bump plan that both grades share. The
top's build was stopped, the recorded figures were not kept, and the tile
core of release 1.1 (2,179 sites by 291 rows) is held from ``dcb1753``
on, at 51.6% utilisation at the floorplan. The outline, pins and
abstract of the tile, the die of the top and the bump plan are therefore
those of release 1.1.

The top's bench, coverage and mutants on the new cases passed (30 of 30,
19 of 20, survivor 95 as in R40). ``make check-tile-tracks`` on the
development tile read 433 M6 signal shapes and no overlap with the 418
reserved tracks. No repair round ran in that build, so the changed
repair round itself has not run on a tile yet. The proof of tile mutant
13, which moved to line 106 of ``rtl/tile/slot_control.sv``, took 12.5
CPU s.

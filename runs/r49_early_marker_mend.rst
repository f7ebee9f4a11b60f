.. ============================================================================
.. r49_early_marker_mend.rst    RTL mend for early markers, one make signoff
.. ============================================================================

R49 Early markers: RTL mend and one ``make signoff``
=====================================================

Reason for the RTL change
-------------------------

Two faults lost outputs at the ``ldpc_`` ports when markers broke sender
rule S3, against the outcomes that the specification (section 2.4), the
interface (section 4) and the datasheet's broken-rules section state
("every output of the earlier data sets is sent", "the block does not
stop"). Each is shown by a directed case that fails on the RTL of
``1a7bbcd`` and passes after the mend:

- A later packet could take the bank of a data set whose first slot
  still waited. Banks were indexed by the count modulo 4 and written by
  every packet, so the dropped packet of data set ``d + 4`` (four early
  markers right after ``d``'s packet) cleared ``d``'s bank, and under a
  lagging schedule the good packet of ``d + 4`` replaced it.
  ``bank_hold`` fails with 2,550 errors (data set 1 decoded without its
  configuration) and ``bank_lag`` with 104 (data set 10 decoded with data
  set 14's pattern).
- A first slot waiting behind nine or more early markers took its
  delivered packet for one still to come: the wait compared 4-bit counts
  and held the slot while the difference was 1 to 7 modulo 16. The lane
  then waited for further packets and, without them, stopped.
  ``marker_burst`` loses 3,900 outputs a lane.

The mend (``441cef8``):

- Each tile's four banks are taken in turn by good packets only, each
  tagged with its data set's count modulo 1,024. A first slot takes the
  valid bank whose tag equals its count. A dropped packet writes no bank,
  and every packet clears a valid bank whose tag equals its own count.
- The top counts data sets in 10 bits in the feeders, the window records,
  the configuration chain, the delivered count and ``slot_set``, and the
  packet wait takes counts 1 to 511 ahead of the delivered count as
  undelivered.
- The tile's ``cfg_in_set``, ``cfg_out_set`` and ``slot_set`` widen from
  2 to 10 bits; the pin script places the new pins on the same edges.

Both rest on the first slot of a data set starting less than 1,800 cycles
after the lane 0 marker that ends it (the skew, and four slots and a
flush slot for each of the five buffer windows ahead of it), against
3,072 cycles for 512 markers and 6,138 for 1,023. The bound is derived,
not measured; in ``bank_hold`` the first slot starts about 750 edges
after its packet.

Each of ``bank_hold`` and ``bank_lag`` also fails with the top's 10-bit
wait and banks indexed modulo 4 as before, and ``marker_burst`` with the
tagged banks and the old 4-bit wait. ``set_wrap`` (a count that returns
after 1,024 early markers to that of a good packet with no data) fails
with 15,518 errors on a scratch copy without the tag clear, and passes on
``1a7bbcd``. ``payload_noise`` puts random codes on every idle cycle and
gaps inside lane 0's payloads.

Sizes
-----

=============================  ==============  ==============
Quantity                       R48             R49
=============================  ==============  ==============
Tile cells at synthesis        33,988          34,522
Tile cell area at synthesis    4,430.0 um2     4,487.7 um2
Tile utilisation at floorplan  52.4%           53.0%
Top cells at synthesis         27,165          29,536
Top registers                  6,833           7,205
=============================  ==============  ==============

Of the top's 2,400 extra cells, a generic synthesis of one lane's modules
gives about 130 to the scheduler (ten-bit subtract, compare and the
five-way set select) and 80 to the feeder. The tile's cell area is now
2.0% below release 1.0.1's 4,579.3 um2, against the target of 3%.

``make signoff``
----------------

One ``make signoff`` from a fresh clone of ``441cef8`` with an empty
build folder, 13:16 to 15:38 (2 h 22 min, largest process 22.6 GB). The
clone was fast-forwarded twice to commits that change ``runs/signoff.csv``
alone: at 13:32 to ``c6e92ca`` (tile figures, measured on a second build
of the same commit whose tile is byte-identical: ``final.gds``
``44468d88ac0d2b7d``, ``final.odb`` ``8f55aaa52bf5d20f``), and at 15:16 to
``844ddec`` (top figures, measured on R49's own build while its top
sign-off ran).

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   13:16 to 13:32  built, no repair round
Tile sign-off, whole               4 jobs      13:32 to 13:50  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  13:50 to 14:36  built; patch: 9 hold buffers
Top sign-off, whole                8 jobs      14:36 to 15:31  ``SIGNOFF FAIL``: electrical,
                                                               record
``make checks-layout``, beside it  serial      within it       pass
``make checks-signoff``            serial      15:31 to 15:38  pass
=================================  ==========  ==============  ===========================

The tile: setup +37.6 ps at SS, hold +8.0 ps at FF, 11.207 mW, 35,929
cells (982 hold cells), record 17 of 17. Its draws caught 29 of 30 (13 and
25 proved equivalent) and 18 of 20. The tile's release run on the same
build (3 jobs) ends ``SIGNOFF PASS``, 28 checks, in 23 min 45 s (5.9 GB).

The top::

    FAIL  electrical   9 of 13 items passed, 2362 s
            fail slew/func/SS: 1 pins over; worst place3548/A 0.369 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst place3548/A 0.3351 ns (at most 0.32)
    FAIL  record       16 of 17 items passed, 0 s
            fail timed_endpoints: 57025, recorded as 54209 (within 1.08e+03)
    SIGNOFF FAIL magnesite_siso (not signed off): 28 passed; failed: electrical, record

Setup +111.2 ps and hold +7.7 ps (estimates), 296.89 mW, 29,536
synthesised cells, 33,789 routed (926 hold cells), 542,043 um of wire.
Its draws caught 29 of 30 and 17 of 20 (survivors in the verification
document, section 3).

``place3548/A`` is the end of a two-pin hop of 184 um in the feeder band,
from ``place3549`` (a ``BUFx3`` that placement's repair put at x = 377 um)
to ``place3548`` at x = 193 um, on a path from an inverter at x = 389 um
to a gate of lane 0 at x = 71 um. The top's global-route repair keeps a
20% slew margin, which the extracted wire exceeded, and neither the
repair round nor the patch looked at slew. The record's timed endpoints
grew with the ten-bit set ports and registers by 5.2%, more than the
record's 2%, and had not been recorded because only the size, placement,
routing, power and slack figures were renewed.

Project checks (all passed in the invocation)::

    PASS  setup flat worst  SS      0      37.6 ps at g_lane[4].u_tile/u_track.gen_track[3].word[71]$_DFF_P_/D
    PASS  setup slack       SS      7247   5.9 ps at g_lane[4].u_tile/fmem_wdata[22] (514.2 flat, 520.1 model)
    PASS  hold flat worst   FF      64     5.5 ps at g_lane[7].u_tile/u_combiner.fourth_tag[0]$_DFF_P_/SI
    PASS  hold slack        FF      7247   2.7 ps at g_lane[7].u_tile/rst_n (211.5 flat, 214.2 model)
    PASS  VDD            0.209% of 0.5            1.557% of 2.5                 1.766%  3.0%
    PASS  VSS            0.223% of 0.5            1.521% of 2.5                 1.743%  3.0%
    PASS  block insertion        SS      562.8 ps, mean 524.0           595 ps      560 ps at SS
    PASS  tile clk pins          SS      252.5 to 264.1 ps                          about 240 ps

The block's insertion is 2.8 ps over its 560 ps target (R48: 541.1 ps,
tile clock pins 234.3 to 252.5 ps). Its cause has not been traced.

Mends for R50
-------------

- ``5b1b36e`` and ``f07a423``: the top's patch stage lists every
  standard-cell input within 10% of its slew limit on the final stage's
  extraction (memory pins, which have no limit, and tie-driven constants
  left out) and splits its hop with a ``BUFx4f`` halfway, routed with the
  patch's other nets. Run on a copy of R49's routed top, it took
  ``place3548/A`` alone (1 cell, 2 nets), and the re-extracted top has no
  pin over its slew limit; the first form also took the register files'
  tie-driven write-mask pins, which is why the second leaves them out.
- ``4e8e648``: the top's timed endpoints recorded from R49's top
  (``--only constrained --record``, 57,025).

.. ============================================================================
.. r21_top_patch.rst    the top's patch stage on the routed database
.. ============================================================================

R21 Patch stage on the routed top
=================================

The R18 top missed hold by 3.4 ps at FF on one scan SI endpoint, and the
register file of lane 3 led its launching registers by only 41.9 ps at FF
(45 ps due). Both came from the final stage's detailed route of the whole
top, which follows its repair round and moves every wire a little.
``flow/top_patch.tcl`` is a new last stage of the top's final step (run by
make after ``flow/top_eco.tcl``, in a session of its own) that changes only
what it must and routes only the nets that it changed:

- **Memory lead.** Each register file whose lead at FF is under 50 ps
  (45 ps and 5 ps of margin), counted against every register in its
  inputs' fan-in, loses the last delay buffer of its clock branch. Lane 3
  had 41.8 ps; ``memory_file_4_delay_0`` (BUFx4) was taken out.
- **Hold.** Each endpoint under 8 ps at any corner gets a BUFx2 at its own
  pin, and a second where the analysis still shows it short.
- **Routing.** Every other net's guides are cleared, so that the detailed
  router keeps their wires; the changed nets are routed from their new
  guides.

Trial with repair_timing
------------------------

The first version used ``repair_timing -hold -hold_margin 8`` for the hold
step (4 threads, 2,866 s). It found 6 endpoints under 8 ps, added 5 cells,
and after routing and extraction left hold at FF at -8.5 ps on three
endpoints, two of which had passed before:

===================================================  ================  =======  =======
Endpoint (SI)                                        From              R18      Trial
===================================================  ================  =======  =======
``g_lane[4].u_buffer.write_data[3]``                 ``reset_top_n``   -3.4     -8.5
``g_lane[4].u_reader.u_acq.g_entry[1].word[3]``      lane 3 reader     +0.8     -5.5
``g_lane[0].u_feeder.g_record[1].count[1]``          ``cfg_data[53]``  +7.1     -4.1
===================================================  ================  =======  =======

On each of them the driver's own delay fell (``cfg_data[53]`` QN from
38.3 to 28.0 ps, ``reset_top_n`` QN from 40.3 to 30.6 ps): the repair had
moved loads off the drivers, which sped the paths up. The stage's hold
step was therefore rewritten as above.

Result
------

8 threads, 1,677 s: 7 buffers added (6 endpoints, the reset hop twice), 1
taken out, 14 nets routed. The detailed router's iterations 0 and 1 still
sweep the whole die (about 12 minutes each), and the 41 iterations ended
with 0 markers.

==========  =============  =============  =============
Corner      Setup (ps)     Hold R18 (ps)  Hold (ps)
==========  =============  =============  =============
SS          +69.6          +30.8          +30.8
TT          +137.6         +12.0          +17.5
FF          +176.2         -3.4           +9.3
==========  =============  =============  =============

The stage's own lead measure after extraction: 50.1 ps at FF at worst
(``g_lane[1].u_buffer``, unchanged), lane 3 above it.

The patch ran on the R18 database outside make (its result copied into
the build folder and the final stage's stamp brought up to date with the
same inputs); make runs the same two sessions from ``fill.odb``.

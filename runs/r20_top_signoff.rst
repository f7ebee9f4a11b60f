.. ============================================================================
.. r20_top_signoff.rst    whole sign-off run of the rebuilt top (R18 layout)
.. ============================================================================

R20 Whole sign-off run of the rebuilt top
=========================================

``signoff run signoff/magnesite_siso.toml -j 11 --record`` ran whole on
the top of R18 (commit ``d2e499c``: tile of R19, the views of R17, the
M8 and M9 straps of 2 um) and ended after 108 minutes:

.. code-block:: text

   SIGNOFF OPEN magnesite_siso (not signed off): 27 passed; open: slack,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

No check failed. DRC passed (the deck on 408 of the die's 2,040 windows
of 10 um; 0 markers outside the 15 rules that stock blocks break, whose
286,619 markers are not judged), and so did LVS (metal and vias traced
to the cells' pins; the tile traced to its pins), routing, the grid,
equivalence, gate-level simulation (24 items), the bench, coverage,
mutants (top-level draw), crossings, electrical, clocks, SDC and
exceptions.

=================  ======  ===================================================
Check              Result  Figures
=================  ======  ===================================================
slack              open    hold -3.4 ps at FF on 1 of 23,474 endpoints
                           (``reset_top_n`` QN to
                           ``g_lane[4].u_buffer.write_data[3]`` SI), in func
                           and shift, pending; setup +76.2 ps at SS
                           (``ldpc_window[63]`` to ``scan_out[3]``); hold
                           +30.8 ps at SS and +12.0 ps at TT
ir                 pass    VDD 1.66% (11.6 mV at ``g_lane[4].u_buffer``),
                           VSS 1.59% (11.1 mV at ``g_lane[3].u_buffer``),
                           limit 2.5%; 672 and 640 source points
power              pass    306.3 mW at TT on the workload, of which
                           296.2 mW in the tiles and memories
levels             open    the tile's own run (R19) is ``SIGNOFF OPEN`` on
                           its mutant row; the tile GDS matches that run
=================  ======  ===================================================

The figures went to ``runs/signoff.csv``. LVS ended 3,144 s and DRC
4,694 s into the run, the drop analysis 6,315 s.

This is the first whole run on the rebuilt top and the one that the
status in the README reports until a later whole run replaces it.

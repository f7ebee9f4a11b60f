.. ============================================================================
.. r19_top_signoff.rst    the top's first whole sign-off run to its verdict
.. ============================================================================

R19 Whole sign-off runs of both levels
======================================

``signoff run signoff/magnesite_siso.toml -j 11 --record`` ran whole on
the top of R15 (commit ``96c0f4a``, tile views of R13) and ended after
8,133 s:

.. code-block:: text

   SIGNOFF FAIL magnesite_siso (not signed off): 26 passed; failed: ir,
   levels; open: slack; not applicable: frozen, antenna, rebuilt, faults,
   record

Every other check passed, DRC among them (408 of the die's 2,040 windows
of 10 um, no marker outside the rules that stock blocks break), as did
LVS, routing (no marker, open or short), electrical, clocks and SDC.

=================  ======  ===================================================
Check              Result  Figures
=================  ======  ===================================================
slack              open    hold at FF -13.2 ps on 6 scan SI endpoints, at TT
                           -1.9 ps on 1, in both modes (pending since R15);
                           setup +115.8 ps at SS
ir                 fail    VDD 4.27% (29.9 mV), VSS 5.03% (35.2 mV), limit
                           2.5%, worst at the block LLR buffers
                           (``g_lane[6].u_buffer.u_ram``,
                           ``g_lane[7].u_buffer.u_ram``); 207.9 mW
levels             fail    the tile's own run (R13) had judged the GDS
                           before the final stage renamed nets, so no tile
                           run matched this GDS
power              pass    207.9 mW, of which 197.8 mW in the tiles and
                           memories
=================  ======  ===================================================

Causes of the two new misses:

- **ir.** On VDD the median cell sees 13.6 mV and the worst cell 20.8 mV,
  nearly uniform over the die, and the memories 30 mV. An estimate layer by
  layer puts about 6 mV in the spread from each bump along its 1.6 um M9
  strap (0.25 ohm/um), about 2 mV each in M7 and M8, and well under 1 mV in
  every layer below. The sign-off feeds each bump as one 1.6 um square.
  On this database (R18), feeding each bump over 16 um of its strap gave
  3.43% on VDD, and 4 um M8 and M9 straps on top of that 2.11%.
- **levels.** The tile was signed off in R13 on the GDS before the final
  stage began to rename nets that share an instance's name (commit
  ``d3321f2``); that change rebuilt the tile's final database and GDS.

``make check-ir`` on the two reports adds the levels' drops: VDD 0.235%
and 4.266% (4.50% against 3%), VSS 0.248% and 5.029% (5.28%), fail.

The tile was then signed off again, whole, on its current GDS
(``signoff run signoff/siso_tile.toml -j 4 --record``, 35 minutes):

.. code-block:: text

   SIGNOFF OPEN siso_tile (not signed off): 25 passed; open: mutants;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

Its figures equal those of R13 (setup +31.4 ps at SS, hold +5.4 ps at FF,
12.30 mW, drop 0.235% and 0.248%). Both runs wrote their figures to
``runs/signoff.csv``.

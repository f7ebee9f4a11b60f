.. ============================================================================
.. r24_flat_timing.rst    tile views against flat timing, cause of the misses
.. ============================================================================

R24 Tile views against flat timing: the flat reference and the views
=====================================================================

``make check-flat-timing`` failed on R22 with 132 tile port paths over
10 ps at SS (setup, 22.1 ps worst) and 14 at FF (hold, 12.0 ps worst), all
on the tile-to-tile configuration and scan chains. The worst path,
``g_lane[3].u_tile/cfg_out_set[0]`` to ``g_lane[4].u_tile/cfg_in_set[0]``,
was taken apart stage by stage in both sessions.

Side by side
------------

The table below follows the worst path in both sessions (ps, fF).

=================================  ==========  ==========  ==========  ==========
Stage                              SS setup,   SS setup,   FF hold,    FF hold,
                                   flat        model       flat        model
=================================  ==========  ==========  ==========  ==========
Clock at g_lane[3] ``clk`` pin     232.06      231.94      143.16      143.12
Clock-to-output, tile pin          390.45      419.74      193.97      215.16
Load on the output driver          11.82 (pi)  19.69       11.72 (pi)  19.84
Output slew                        54.6        83.4        21.9        33.4
Arrival at the next tile's pin     634.02      651.94      346.52      358.53
Required, at that pin              1315.77     1311.63     315.19      315.16
Slack                              681.74      659.68      31.33       43.37
=================================  ==========  ==========  ==========  ==========

Timed alone, as in the tile's sign-off and in the view writer, the output
buffer sees 18.38 fF (9.08 to ground, 8.78 coupling, 3.81 on the port
node), and the view gives it as the pin's capacitance. In the flat
session, where each tile's parasitics were read with ``read_spef -path``,
the same driver saw 11.82 fF: the port node, a hierarchical pin there, and
the top's and the next tile's pieces of the net dropped out of the
driver's network. The flat reference therefore launched early, optimistic
for setup and pessimistic for hold, which accounts for 17.9 of the
22.1 ps at SS and all of the 12.0 ps at FF. The check arcs, the clock
arrivals at the tile pins (within 0.1 ps), the clock slew index and the
writer's driving cell were ruled out.

A second part of the SS misses (64 of 132) came from the reference of the
top's port budgets: ``at_mean_arrival`` averaged the top's port registers
in the model session (487.72 ps) but tile registers in the flat session
(509.56 ps) on paths from a top port to a tile port, a 21.8 ps offset in
the budget alone.

Fix of the check
----------------

The flat session now reads one stitched parasitic network
(``flow/checks/flat_spef.py``): each net that crosses a tile boundary is
one net with the top's and the tile's resistors and capacitors, joined at
the port node, with coupling kept. Both sessions read the parasitics
before the constraints, and the flat session takes the reference register
that the model session chose, so that both count the port budgets from
the same clock pin. The check compares setup and hold at SS, TT and FF.
With the stitched network the driver above sees 19.41 to 19.69 fF, and
the block's worst internal paths keep their slack (+31.4 ps setup at SS,
+5.4 ps hold at FF). Given the SS view as the FF view, the check fails
(197.9 ps at ``fmem_wdata[250]``, all 7,063 ports over 10 ps).

Result on R22
-------------

The run on the R22 layouts and views (7,080 ports in both views, 7,063
with paths in both, none in one view only) gave the figures below.

==========  ================================  =================  ==========
Corner,     Worst difference at               Slack, flat /      Over 10 ps
side                                          model (ps)
==========  ================================  =================  ==========
SS setup    19.6 ps, ``g_lane[4]``            270.0 / 289.6      25
            ``scan_out[7]``
SS hold     15.6 ps, ``g_lane[4]``            173.7 / 189.3      2,344
            ``cfg_in_data[2]``
TT setup    31.8 ps, ``g_lane[5]``            309.7 / 341.6      1,147
            ``scan_out[0]``
TT hold     12.0 ps, ``g_lane[5]``            153.7 / 141.7      16
            ``scan_out[7]``
FF setup    26.4 ps, ``g_lane[5]``            346.0 / 372.4      212
            ``scan_out[0]``
FF hold     9.7 ps, ``g_lane[5]``             124.1 / 114.3      0
            ``scan_out[7]``
==========  ================================  =================  ==========

The chain paths of R22 now agree within 10 ps on the sides that the views
are built for. Two causes remain, both in the views:

* The tile's ``scan_out`` ports are fed by long resistive nets in R22,
  because each chain ends at the far end of its stripe (84 to 140 um from
  its pin). On ``g_lane[4]`` ``scan_out[7]`` the flat path has 30.0 ps of
  wire and a 91.8 ps slew at the top's port buffer, while the view lumps
  the wire into the pin's 15.93 fF and gives 0.1 ps and 21.6 ps. The
  restitch by clock leaf (R25) ends every chain 3 to 65 um from its pin.
* Each corner has one Liberty view, with one clock-to-output arc per
  output. The SS view carries the latest arrival, for setup, and the TT
  and FF views the earliest, for hold, so SS hold, TT setup and FF setup
  differ from flat by up to 32 ps on the model's optimistic side. A view
  that holds both arcs was tried: OpenSTA then used the first arc for both
  sides, so a single file cannot carry them. These misses stay listed in
  ``signoff/pending``.

Not run: the check on a rebuilt tile with the restitched chains.

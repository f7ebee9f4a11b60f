.. ============================================================================
.. r18_top_rebuild.rst    the top rebuilt on the new views, grid and ECO
.. ============================================================================

R18 Top rebuilt on the new tile views, grid and final stage
===========================================================

The top was rebuilt by make from its floorplan with 12 threads, on the
tile views of R17, with three changes:

- **Grid.** M8 and M9 straps of 2 um (the layers' widest, PDN-0107 refused
  4 um) every 12.5 um per rail, in place of 1.6 um every 25 um, and each
  bump fed over 16 um of its M9 strap.
- **Final stage.** ``flow/top_eco.tcl`` runs the repair round of
  ``flow/eco.tcl`` with 12 ps of hold margin and a detailed route of the
  whole top from its guides.
- **Views.** The tile's SS, TT and FF views of R17.

Drop experiments
----------------

Before the rebuild, the sign-off's own drop script (VDD, 207.9 mW) was
run on the R15 database with changed feeds and straps:

=========================================  ========  ========
Case                                       VDD       VSS
=========================================  ========  ========
R15 as signed off (R19)                    4.27%     5.03%
each bump fed over 16 um of its strap      3.43%     n/a
and M8, M9 straps drawn 4 um wide          2.11%     2.57%
=========================================  ========  ========

The 4 um straps were drawn over the old ones for this estimate only. With
them, the cells' drop on VSS was 7.2 mV at worst (1.0%), and the worst
points were the block LLR buffers (``fakeregfile_128x64``, up to 18.0 mV),
whose current climbs the two memory-grid M7 straps over each buffer to
the next M8 strap: 1.5 mA in each, up to 12 um. M8 straps at 12.5 um halve
that climb.

Final stage on the R15 top
--------------------------

``flow/top_eco.tcl`` was tried first on the routed R15 top with the first
version of the R17 views (4 ps of hold margin): the round found 71 hold
endpoints and inserted 5 buffers, and the detailed route from guides
ended with no marker after five iterations (11,225, 997, ..., 4, 0) in
66 minutes on 6 threads. Extracted, setup was +114.8 ps at SS and hold
-5.9 ps at FF on the same scan SI path as in R15, which the route had
moved by 10 ps; hence the 12 ps margin of the rebuild.

Rebuild
-------

The stages, with the R15 figures beside them:

==================================  =============================  =============
Stage                               R18                            R15
==================================  =============================  =============
Clock tree, SS setup / FF hold      +15.1 / +10.7 ps               +16.1 / +10.8
Global route overflow               0 on every layer               0
Global route, SS setup / FF hold    -38.6 / +8.0 ps                -45.0 / +8.3
Detailed route                      1,779 s, 0 markers             2,423 s, 0
Extracted, SS setup / FF hold       +105.5 / -27.4 ps              +115.8 /
                                                                   -13.2
Repair round                        162 endpoints under 12 ps,     none
                                    24 buffers, full route 0
                                    markers, 2,215 s in all
Final, SS setup / FF / TT hold      +69.6 / -3.4 / +12.0 ps        n/a
Cells, hold buffers                 35,991, 5,009                  35,806, 4,785
==================================  =============================  =============

Extracted before the round, hold at FF was 14 ps worse than in R15: the FF
view now carries each tile output's earliest arrival and its check arcs
the tile's variation, which the old view hid (R17). The worst endpoints
were scan SI pins (``g_lane[4].u_buffer.write_data[3]`` at -27.4 ps). One
endpoint is left after the round: the scan hop from
``g_lane[3].u_reader.u_fwd.g_entry[1].word[11]`` to
``g_lane[4].u_reader.u_acq.g_entry[1].word[3]``, -3.4 ps at FF, again a
scan hop from lane 3 to lane 4, as in R15. Setup
fell to +69.6 ps at the input ``acq_llr`` of tile 7, which the slow view
now times at the wire's slew.

Sign-off checks
---------------

The rebuilt top was judged by three ``signoff run --only`` runs side by
side (timing with 5 jobs, power and drop with 4, layout with 4), and by
the project's flat timing, drop, clock, target, scan shift and reset
checks. DRC, LVS, equivalence, gate-level simulation and the rest of a
whole run were not run on it.

=====================================  ======  ==================================
Check                                  Result  Figures
=====================================  ======  ==================================
slack                                  fail    hold at FF -3.4 ps, 1 of 23,474
                                               endpoints, both modes; TT and SS
                                               hold and all setup pass; the run
                                               failed on the R15 pending rows,
                                               which are now replaced by this
                                               miss
electrical, parasitics, corners,       pass
clocks, SDC, constrained, exceptions
power                                  pass    306.3 mW (each tile at its own
                                               run's 12.3 mW)
ir                                     pass    VDD 1.66% (11.6 mV), VSS 1.59%
                                               (11.1 mV), limit 2.5%, worst at
                                               the block LLR buffers
placement, grid, routing               pass    no router marker, open or short
levels                                 open    the tile's own run is OPEN
check-ir                               pass    VDD 1.90%, VSS 1.84% in all,
                                               limit 3%
check-targets                          pass    SLVT 1.0% of the top's cells
check-scan-shift, check-reset-x        pass    all 4 top and 64 tile chains
check-clock                            fail    SRAM lead at FF 41.9 ps at
                                               ``g_lane[3].u_buffer`` (45 ps,
                                               1 of 24 short), 59.0 ps at SS;
                                               registers up to 538.3 ps, skew
                                               67.8 ps, tile pins 229.0 to
                                               245.2 ps at SS
check-flat-timing                      fail    block's worst path, flat: hold
                                               -3.4 ps at the same SI pin, setup
                                               +31.4 ps inside a tile; views
                                               within 10 ps but 14 ports at FF
                                               (12.0 ps worst) and 132 at SS
                                               (22.1 ps), all on the tile-to-tile
                                               configuration and scan chains
=====================================  ======  ==================================

The drop analysis now counts each tile at its own run's power, because the
tile's run (R19) judged the GDS that the top merges; R19's top run did not
find such a run and read 207.9 mW in all.

Two flow faults were found on the way. The stage that writes the GDS is
ordered by file dates, and KLayout writes the time into the GDS, so a
checkout with newer script dates streamed the tile again with other bytes,
and the top's levels check no longer found the tile's run; the tile GDS
that R19 judged was copied back for these runs. And the first version of
the flat check read its worst path before the parasitics were loaded, so
the -23.4 ps that it gave in R17 is void.

The layout picture ``runs/magnesite_siso_routed.png`` shows this top.

.. ============================================================================
.. r17_tile_model.rst    the tile's timing views against flat timing
.. ============================================================================

R17 Tile timing views against flat timing
=========================================

R16 found the tile's Liberty views up to 43 ps off flat timing. This run
found the causes on the routed tile of R13 and the routed top of R15, and
rebuilt the views (``flow/abstract.tcl``, ``flow/merge_model.py``).

Causes
------

Path reports through single tile ports, flat and with the views, at SS
and FF, showed three causes, each confirmed by figures:

1. ``write_timing_model`` sets the SDC's derates aside while it times the
   tile, so its setup and hold arcs hold the tile's clock and data delays
   without on-chip variation, and the top does not derate a check arc.
   At ``slot_window[0]`` (FF, hold), flat timing needs the data 112.3 ps
   after the tile's clock pin (late clock 162.9 ps, early data 56.2 ps,
   hold 5.6 ps); the view held 97.1 ps. The clock-to-output arcs are
   cell delays, which the top derates, and matched.
2. The writer's arcs are scalars: a check arc holds the margin at one
   input slew, where the top drives tile inputs with 10 to 100 ps, and a
   clock-to-output arc holds the latest path, which the hold views then
   use too (up to 10.6 ps later than the earliest, on ``scan_out``).
3. The check itself: with clock reconvergence pessimism removal on, the
   slack property of a pin inside a path took more common clock path than
   the path's own report (745.4 ps against 721.3 ps at
   ``g_lane[0].u_tile/hold4894/A``, SS); without it the two agree
   (671.9 ps). The flat view judges inputs at such pins.

Changes
-------

- A second session per corner (``VIEW=checks``) finds each data input's
  setup and hold margin with the derates in place, from the clock's ideal
  edge without uncertainty, at input slews of 5 to 160 ps, and each
  output's earliest and latest arrival without derates.
- ``flow/merge_model.py`` writes them into the writer's view: check arcs
  become tables over the input's slew, and the TT and FF views take the
  earliest clock-to-output arcs (the SS view keeps the latest).
- The clock pin gets an input slew of 18 ps when the views are written
  (``flow/constraints/model_ports.sdc``), the slew that the top's tree
  delivers at the tile pins (17.4 ps at SS, 17.9 ps at FF in R15).
- ``check-flat-timing`` compares the views without clock reconvergence
  pessimism removal, and reports the whole block's worst path, flat, with
  it.
- The Makefile's clock tree stage now waits for the tile views that its
  stamp reads; a new model had reached the top's tree stage only for SS.

Result
------

``check-flat-timing`` on the R15 top (its final netlist and SPEF), the
R13 tile (sign-off netlist and SPEF) and the new views, 7,063 timed tile
port paths:

==========  ==========================  ==========================  =============
Corner      Before (R16)                After                       Over 10 ps
==========  ==========================  ==========================  =============
FF, hold    24.5 ps worst, 4,546 over   12.0 ps worst                14
SS, setup   43.0 ps worst, 4,655 over   34.5 ps worst                156
==========  ==========================  ==========================  =============

All port paths between a tile and the top's own logic or memories now
agree within 4 ps at FF and 5.4 ps at SS. The ports over 10 ps are all on
paths from one tile to the next: the configuration chain (``cfg_out_*``
to ``cfg_in_*``, up to 12.0 ps at FF and 21.9 ps at SS) and the tile scan
chains through the top (``scan_out`` at SS, 18.2 to 34.5 ps, model
optimistic; ``scan_in`` at SS, 15.2 to 16.2 ps, model pessimistic). On
these paths both ends are views, and the slew that one view's output
table hands the other's check table differs from the wire's; this is
open.

The check now also reports the block's worst path between registers,
flat, with every credit; its first version read that path before the
parasitics and is corrected in R18. The R15 top was repaired against the
old views, whose FF view held the latest clock-to-output arcs; the top is
rebuilt on the new views in R18.

The final stage's repair round (R15: 1.19 million markers) was also run
again on the R15 top with the first version of these views: its detailed
route in a fresh session assigned tracks to all 300,000 wires, so it was
laying the whole top over its old wiring. The top's final stage
(``flow/top_eco.tcl``) now removes every signal wire before the round's
detailed route, which then routes the top from its guides; see R18.

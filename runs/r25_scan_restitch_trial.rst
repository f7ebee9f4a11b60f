.. ============================================================================
.. r25_scan_restitch_trial.rst    chains by clock leaf, delay cells, scan_en
.. ============================================================================

R25 Trials: scan chains by clock leaf, delay cells for hold, scan_en timed
==========================================================================

Hold buffers are 3,862 of the tile's 38,665 cells and 5,016 of the top's
cells in R22. The chains are stitched by location after placement, before
the clock tree, so that scan neighbours often sit under different clock
leaves, and hold repair strings BUFx2 cells on those QN-to-SI paths. Of
the tile's 3,862, 2,140 sat on the 2,686 neighbour pairs that cross
leaves, 38 at ``scan_in`` ports, none between flops on one leaf, and 1,684
on functional paths. The changes below are in make's flow from the commit
that follows R23. The tile's figures come from a build of that flow by
make in a second build folder, and the top's from its clock tree and
global routing run on copies of the R22 databases.

Changes tried
-------------

* Chains restitched in the clock tree session, after the tree and before
  any timing repair: flops are grouped by the net on their clock pin,
  whole leaves are dealt to the chains (tile: vertical stripes, top: two
  lanes a chain, one lane crossing), and leaves and flops are ordered by
  nearest neighbour and 2-opt from the ``scan_in`` pin to the ``scan_out``
  pin.
* Hold repair may use the kit's delay cells (``HB*xp67``), which the
  platform's ``*xp*`` pattern bars. The cells keep their pins at the cell
  edges, as BUFx2 does, and detailed routing found no access problem.
* ``scan_en`` left free in shift mode at sign-off, a buffer at its port,
  and the flow's exception on it reduced to setup, so that hold repair
  sees it.

Tile
----

The tile was rebuilt with all three changes from synthesis to views by
make in a second build folder. Its figures are below, against R22.

=====================================  ====================  ====================
Figure                                 R22                   Trial
=====================================  ====================  ====================
Hold cells (final)                     3,862 BUFx2           810 (HB4xp67)
Cells (final)                          38,665                35,845
Neighbours on one clock leaf           2,920 of 5,607        5,373 of 5,607
Chain lengths                          701 to 702            692 to 720
Last flop to ``scan_out`` pin          84 to 140 um          3 to 65 um
Setup WNS, SS / TT / FF (final)        +31.4 / +220.9 /      +28.7 / +169.8 /
                                       +262.4 ps             +229.0 ps
Hold WNS, SS / TT / FF (final)         +23.6 / +11.0 /       +26.9 / +15.9 /
                                       +5.4 ps               +4.5 ps
Power at TT, sign-off activity         12.295 mW             12.054 mW (estimate)
=====================================  ====================  ====================

The power was read on the first build of the trial with the sign-off's
activity file and the trial's own parasitics, and the new cells' pins took
propagated activity, so it is an estimate. The lower TT and FF setup slack
comes from the delay cells on memory read paths (97 ps each at TT), and SS
is nearly unchanged.

A sign-off run of the first build passed every slack item, shift mode
with ``scan_en`` free included, but failed the slew limit on 10 pins at SS
and 29 at FF (338.5 ps against 320 ps at FF), on the 72 loads of one
placement buffer. Global routing's repair had met the limit with its 10%
margin on estimated parasitics. A repair round in the final stage on slew
violations was tried first: its incremental detailed route stopped with
``checkConnectivity break, net fmem0_rdata[187]`` and a segmentation
fault. The margin of global routing's repair was then raised to 20%, and
the tile was built again from global routing (the figures above, 8
threads).

Top
---

The top's clock tree and global routing were run on a copy of the R22
stitched database with the R22 tile views, with the lanes' chains
restitched (chain 0 walks lanes 0 and 3, chain 1 lanes 1 and 2, chain 2
lanes 7 and 4, chain 3 lanes 6 and 5) and the delay cells allowed. The
figures are listed below.

=====================================  ====================  ====================
Figure                                 R22                   Trial
=====================================  ====================  ====================
Hold cells, clock tree                 4,773                 860
Hold cells, global route               4,827                 868
Cells, global route                    35,809                31,740
Cell area, global route                5,339.0 um2           5,059.3 um2
Setup / hold WNS, clock tree           +15.1 / +10.7 ps      +16.7 / +11.1 ps
Setup / hold WNS, global route         -38.6 / +8.0 ps       +11.6 / +8.2 ps
Lane crossings per chain               38 to 58              1
Last flop to ``scan_out`` pin          243 to 500 um         6 to 190 um
Flop-to-flop SI wire                   30.1 mm               14.7 mm
=====================================  ====================  ====================

The delay cells alone, with the old chains, removed 718 hold cells and
added area. The restitch does almost all of the gain. The chains are within
1.6% of each other, and the scan shift simulation passes through all 4 top
and 64 tile chains on the trial's global-route database. All the top's
scan ports sit at the middle of the south edge, so a chain cannot both
start and end near its ports, and the chains start 304 to 450 um from
their ``scan_in`` pins.

scan_en
-------

``signoff run --only timing`` on the R22 tile with ``scan_en`` free in
shift mode failed on two items:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.03185 ns (at least 0), scan_en to out_track[1]$_SDFF_PN0_/SE; 11 of 16863 endpoints miss

The port drove ten SE pins directly, which the flow's port check allowed
because it took a scan flop for a register input, and the flow declared
every ``scan_en`` path false, so hold repair never saw them. In the
trial's tile the port has its buffer and every shift-mode slack item
passes.

Not run: the top's detailed route and final stage with the restitched
chains, a sign-off run of the second tile build, and the top with
``scan_en`` free.

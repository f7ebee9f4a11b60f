.. ============================================================================
.. r39_top_outline.rst    release 1.1 top on the smaller tile, sign-off
.. ============================================================================

R39 Top on the 1.1 tile, and sign-off of both levels
====================================================

The 1.1 tile (R38) is 119.826 x 80.730 um against 122.094 x 82.080 um,
since its core is sized from its synthesised area at 52% by the same
floorplan script. The top's floorplan script derives the tile pitch, the
side margins and the die from the tile's abstract, so the top was built
again by make with no change to its bands, grid or bump pitch. The top's
RTL and synthesis are unchanged (26,753 cells with the 32 macros).

Floorplan
---------

==================  ==================  ==================
Quantity            1.0.1 (R32)         1.1 (R39)
==================  ==================  ==================
Die                 1018.656 x 194.400  998.352 x 194.400
Tile pitch          127.440 um          124.848 um
Channel             5.346 um            5.022 um
Routing band        10.800 um           12.150 um
Feeder band         49.680 um           49.680 um
Memory pin channel  33.000 um           33.000 um
==================  ==================  ==================

The die is 20.3 um narrower (2.0%). Its height stays: the SRAM row is
placed on the 2.16 um row grid above the tile row, and the 1.35 um shorter
tile widens the routing band instead. The SRAM pair and its pin channel
(99.5 um) fit within the pitch, and the channel stays under 10 um.

Two flow faults showed on the way, each fixed at its cause:

* The grid stopped on ``[ERROR PDN-0179] Unable to repair all channels``
  with ``Remaining channel (995.9140, 51.1290) - (996.1920, 137.8170) on
  M6 for nets: VSS``. The die width is rounded up to the 0.432 um grid,
  and with the 1.1 tile the rounding left a 0.27 um strip between the
  last tile and the core's east edge, too narrow for an M6 strap. The core
  now ends at the last tile's east edge, mirroring the west side
  (``flow/top_floorplan.tcl``, ``ce34983``).
* The clock tree stage stopped in the scan restitch on ``leaf net
  clknet_1_0__leaf_g_lane\[1\].u_feeder.g_record\[0\].count_clk reaches no
  lane root``. After ``clock_tree_synthesis`` the clock pin of that
  feeder's clock gate was unconnected, and its nine registers had no
  clock arrival (``registers -inf`` in the stage's report). The stage now
  hangs any clock pin that the tree builder leaves unconnected on the
  nearest leaf net of its own lane and reports it (``flow/top_cts.tcl``)::

      top_cts: g_lane\[1\].u_feeder.g_record\[0\].u_count_gate.u_cell/CLK hung on clknet_leaf_0_lane_clock_1, 1.5 um away
      top_cts: 1 clock pins left off the tree and hung on a lane leaf
      top_cts: lane trees: registers 418.5 to 521.6 ps, mean 494.0 ps at SS

Build
-----

The top was built on 12 threads in a checkout of the release 1.1 commits,
in the build folder of the R38 tile. Its stage reports at SS:

==============  ============  ============  ============
Stage           1.0.1 (R35)   1.1 (R39)     Hold cells 1.1
==============  ============  ============  ============
Clock tree      +18.2 ps        +55.2 ps      846
Global route    -18.7 ps      +15.2 ps      865
Final           +99.1 ps        +91.4 ps        894
==============  ============  ============  ============

Detailed routing ended with 0 violations in 2,008 s.

The final stage's patch session stopped on ``[ERROR DRT-0626] Guide
loading failed``: it had found nothing to patch (``0 cells added, 0 delay
buffers taken out, 0 nets to route``), and the router then had no guide
at all. The patch stage now routes only when it touched a net
(``flow/top_patch.tcl``, ``9ca653e``). Because make deletes the stage's
database on the error, and the repair round before it takes about half an
hour, this top was finished by hand in the same folder: the repair
round's ``final.def`` (written before the patch session started) was
read into a database, the fixed patch script was run on it, and the
wire patches and the GDS were written with the Makefile's commands. The
next build by make runs the stage whole. The final report after the
patch::

    setup_wns_SS                   91.4 ps
    hold_wns_FF                    10.4 ps
    cells                         30018
    hold_buffers                    894
    patch_cells                       0

Reading the repair round's DEF into a fresh database lost the grid
script's global connection rules, so the patch session's
``global_connect`` left the fillers that it placed again on no supply net.
Sign-off's grid check found them (below). A session on the finished
database added the two rules of ``flow/top_grid.tcl`` again and ran
``global_connect`` (``fix_supply: 0 supply pins on no net``), and the grid
check alone was run again on that database. A top built by make keeps the
rules in its database and does not meet this.

Project checks
--------------

``make checks-layout`` ran beside the top's sign-off and passed: scan
shift through all 68 chains and the tile's 8 alone, the four-state reset,
the floorplan and SLVT targets, and the clock check:

========================  ============================  ======  ===========
Item at SS                1.1 (R39)                     Limit   Target
========================  ============================  ======  ===========
Tile insertion            291.1 ps, mean 268.4 ps       330 ps  290 +- 15
Tile skew                 36.9 ps                       80 ps   50 ps
Block insertion           543.0 ps, mean 509.8 ps       595 ps  560 ps
Block skew                61.2 ps                       100 ps  80 ps
Top pin to tile pin       231.5 to 251.9 ps             none    about 240
SRAM clock lead           88.1 ps (60.9 ps at FF)       45 ps   about 80
========================  ============================  ======  ===========

``check-targets`` counts 308,591 logic cells in the block (eight tiles and
the top, with taps, fill and decap left out), 0.2% of them SLVT,
against 321,572 in release 1.0.1 (R35, same check).

Top sign-off
------------

The top was signed off whole on 11 jobs with ``--record``, with the
layout checks beside it::

    FAIL  grid         6 of 7 items passed, 2355 s
            fail pins: 4557454 supply pins are on no net of their kind ...
    ERROR ir           1 of 2 items passed, 3750 s
            error drop/VDD: power.sources: ['M9', 1010.76, 15.2] lies on no wire of VDD
    PASS  slack        36 of 36 items passed, 4290 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL magnesite_siso (not signed off): 27 passed; failed: grid, ir; not applicable: frozen, antenna, rebuilt, faults, record

The grid failure is the fillers of the hand-finished database (above);
``signoff run --only grid`` on the repaired database passed (7 of 7
items). The drop failure is the bump list in ``signoff/magnesite_siso.toml``,
which ``flow/bump_sources.py`` wrote for the 1018.656 um die: its east
column lies beyond the 998.352 um die. The list is written again from the
1.1 grid (one column fewer for each rail); the drop of the 1.1 top has
not been computed yet. Every other check passed, among them the mutant
draw (30 of 30, control 19 of 20), and ``levels`` read the tile's R38 run.
The figures against R35, made by ``flow/compare_signoff.py``:

=======================  ===========  ===========
Figure                   R35 (PASS)   R39 (FAIL)
=======================  ===========  ===========
placed_cells             30,405       30,018
cell_area_um2            4,893.515    4,777.545
die_area_um2             198,026.726  194,079.629
wire_length_um           501,127.491  503,939.571
setup_slack_func_SS_ns   88.3 ps      91.4 ps
hold_slack_func_FF_ns    11.9 ps      10.4 ps
hold_slack_func_TT_ns    19.2 ps      19.1 ps
power_mw                 303.340      294.256
mutants_percent          96.667       100
control_mutants_percent  95           95
=======================  ===========  ===========

Not run
-------

``make checks-signoff`` (flat timing, summed drop, mutant proof) was
started after the top's run and its result is not recorded here. The top's
drop, ``make check-faults``, the release runs and ``make handoff`` were
not run on this build.

.. ============================================================================
.. integration.rst    datasheet of the hardened block for chip integration
.. ============================================================================

=======================================
magnesite-SISO integration datasheet
=======================================

1 Design
========

``magnesite_siso`` is the soft-input decoder of a 32-track tape read
channel. It takes eight lanes of 6-bit channel LLRs from the detectors and
hands eight lanes of 6-bit extrinsic LLRs to the LDPC decoder at 7.5 Gb/s.
It is built in ASAP7 for one clock, ``clk``, at 937.5 MHz (1066.67 ps),
as eight copies of the hardened tile ``siso_tile`` under a top level that
holds the feeders, 8 block LLR buffers (``fakeregfile_128x64``) and 16
forward-metric memories (``fakeram7_64x256``). Its function, formats and
cycle behaviour are defined in the specification and the interface
document. This datasheet gives what the chip needs to place, supply,
clock, time and test the block. A second speed grade runs the design at
1000 MHz (1000 ps) in the same outline (the specification, section 8.4),
and its figures are given beside those of the 937.5 MHz grade. Its
layouts are of release 1.1's RTL (``bbc70d9``), from before all three
mends described below (the decoding faults of R44, the configuration-bank
faults of R47 and the early-marker faults of R49). They therefore carry
all of those faults, and the grade's tile keeps release 1.1's 2-bit set
ports.

Figures name the run that produced them, as (R49). R49 is one
``make signoff`` from a clean clone of commit ``441cef8`` with an empty
build folder, and the RTL is frozen at that commit. That RTL mends three
decoding faults of release 1.1, two faults of its configuration banks and
two faults with early markers (the specification, sections 4, 5.4 and
10). Each tile holds four configuration banks. Good packets take them in
turn and tag each with the count of its data set modulo 1,024. A dropped
packet writes no bank, and every packet clears a bank whose tag equals
its own count. The top holds the first slot of a data set until lane 0's
packet for it has reached every tile, and the slot then takes the bank
tagged with the data set's count. The top counts data sets in 10 bits and
its packet wait compares 10-bit counts. The tile's ``cfg_in_set``,
``cfg_out_set`` and ``slot_set`` ports are therefore 10 bits wide. The
tile's core and outline and the top's die are held at release 1.1's. The
mends change the cells, timing, clock and power figures and leave the
outlines and grids as they were. The wider set ports add 24 signal pins
to the tile (section 3.2), and the top's pins are unchanged. Figures
marked "derived" were computed for this datasheet from R49's own build,
its databases and the reports of its sign-off runs, by the methods of
``flow/datasheet_figures.py`` that section 11 states. Release 1.1 (R40,
commit ``68fa421``, RTL ``bbc70d9``) and release 1.0.1 (R32, commit
``9438531``) remain buildable from their commits. The 1000 MHz grade is
built by ``make GRADE=1000`` into release 1.1's outlines. Its tile is
that of R41 and its top that of R42, which R43 rebuilt to the same bytes,
and its derived figures were computed from the databases and reports of
R42 and R41 in the same way.

The 24 memories are abstract models. They have a typical-only timing view,
which sign-off derates by 10% at every corner, their power is what their
Liberty and the sign-off's per-instance allowance state, and their cells
are empty in the GDS. Every figure that depends on them is an estimate.


2 Status
========

R50 builds both levels from the RTL frozen at ``441cef8`` by one
``make signoff`` from a clean checkout of ``f07a423``. Its sign-off runs
end ``SIGNOFF PASS`` at the tile (28 checks) and at the top (30 checks),
each with the record check, and every project check passes in the same
invocation: scan shift through the tile's 8 chains alone and all 68
chains of the block, four-state reset, floorplan and SLVT targets,
clock, the tile track check, flat timing, summed drop and the mutant
proof. R50's tile is byte-identical to R49's, and its top is R49's with
one buffer that the top's patch stage puts halfway along a 184 um hop of
the feeder band, whose end R49's electrical check found at 369 ps at SS
against the 320 ps limit (section 11). Figures marked (R49) were measured
on R49's layouts.

The tile's release run (``signoff run --release``) on R49's build ends
``SIGNOFF PASS`` with 28 checks. The top's release run ends ``SIGNOFF
PASS`` with 30 checks, and ``make handoff`` writes the views of both
levels and passes both of its checks, each on a second build of
``f07a423`` whose top is byte-identical to R50's.

The two checks that judge the hierarchical views are listed below.

===============================  ==============  ==============================================
Item                             Result          Figure
===============================  ==============  ==============================================
Project check, flat timing       pass (R49)      The whole block flat has no negative slack on
                                                 any side (worst +37.6 ps setup at SS, +5.5 ps
                                                 hold at FF). On the side each tile view is
                                                 built for, every tile port path agrees with
                                                 flat timing within 5.9 ps. On SS hold, TT
                                                 setup and FF setup the views are up to
                                                 22.0 ps optimistic, a limit of the sign-off
                                                 command (one view a corner, one
                                                 clock-to-output arc a view). There the flat
                                                 slack stands in.
Hand-off Liberty of the top      pass (R50)      ``make handoff``: the top's Liberty agrees with
                                                 its routed timing within 6.7 ps on every port
                                                 group of the side each view is built for.
===============================  ==============  ==============================================

R49's tile holds 35,929 cells with 982 hold cells and draws 11.21 mW,
against 34,915 cells, 880 hold cells and 11.09 mW in release 1.1 (R40)
and 36,397 cells, 751 hold cells and 12.22 mW in release 1.0.1 (R32).

The 1000 MHz grade is the tile of R41 and the top of R42, signed off as
``siso_tile_1000`` and ``magnesite_siso_1000`` at a func period of
1000 ps. Both runs end ``SIGNOFF PASS``, the tile's with 27 checks and
the top's with 29. Every project check of the grade passes on these
layouts (``make GRADE=1000 checks-layout``, flat timing with the views
within 5.3 ps on their sides, summed drop 1.956% and 1.834%, mutant
proof), and the grade's clock figures (section 4) are from its clock
check. The grade's tile holds 35,083 cells with 827 hold cells and draws
11.82 mW of its 12.22 mW limit (R41). These layouts are of release 1.1's
RTL (``bbc70d9``) and carry none of the three mends, so the three
decoding faults, the two configuration-bank faults and the two
early-marker faults remain in them. R43 rebuilt both
levels of the grade to the same bytes by one ``make GRADE=1000 signoff``
(``SIGNOFF PASS`` with 28 and 30 checks). The grade's tile release run
passes and its hand-off views pass both checks (R43), and its top release
run is not made yet.


3 Physical data
===============

3.1 Outline
-----------

The block is a rectangle of three bands, from south to north the feeder
band with every signal pin, the row of eight tiles and the memory row.
Its sizes are listed below.

=============================  ==========================  =====
Quantity                       Value                       Run
=============================  ==========================  =====
Die                            998.352 x 194.400 um        R49
Die area                       194,079.6 um2               R49
Core                           993.762 x 190.080 um        R49
Tile die                       119.826 x 80.730 um         R49
Tile pitch, channel            124.848 um, 5.022 um        R49
Placed standard cells, top     33,790                      R49
Placed standard cells, tile    35,929                      R49
Macros                         8 tiles, 24 memories        R49
=============================  ==========================  =====

The core is inset 2.16 um from the south and north edges, and 2.16 um and
2.43 um from the two side edges (R49, derived).

3.2 Pins
--------

Every signal pin of the top is on the south edge, at the die boundary
(y = 0), and alternates between M3 (0.018 x 0.24 um) and M5
(0.024 x 0.24 um) tracks. The ports of lane ``j`` lie under tile ``j`` in
a span of 19.22 um that starts at x = 52.46 + 124.85 j um. Top scan chain
``c`` serves lanes ``2c`` and ``2c+1``: its ``scan_in`` pin ends the span
of lane ``2c`` and its ``scan_out`` pin starts the span of lane ``2c+1``.
The clock, reset and scan enable form one group at the middle of the
edge. The pins are summarised by group below (R49, derived).

=====================  =====  =====  ==============  =================  =============================
Port                   Dir    Pins   Edge            Layers             Position
=====================  =====  =====  ==============  =================  =============================
``clk``                in     1      south           M5                 x = 499.02 um
``rst_n``              in     1      south           M3                 x = 498.57 um
``scan_en``            in     1      south           M3                 x = 499.51 um
``scan_in``            in     4      south           M3                 x = 71.69, 321.38, 571.08,
                                                                        820.77 um
``scan_out``           out    4      south           M3                 x = 177.31, 427.00, 676.70,
                                                                        926.40 um
``det_valid``          in     8      south           M3 (4), M5 (4)     one in each lane span
``det_llr``            in     48     south           M3 (24), M5 (24)   six in each lane span
``ldpc_valid``         out    8      south           M3 (4), M5 (4)     one in each lane span
``ldpc_llr``           out    48     south           M3 (24), M5 (24)   six in each lane span
``ldpc_track``         out    16     south           M3 (8), M5 (8)     two in each lane span
``ldpc_window``        out    64     south           M3 (32), M5 (32)   eight in each lane span
``scan_tile_in``       in     64     south           M3 (32), M5 (32)   eight in each lane span
``scan_tile_out``      out    64     south           M3 (32), M5 (32)   eight in each lane span
``VDD``                inout  79     over the die    M9                 full-height straps
``VSS``                inout  80     over the die    M9                 full-height straps
=====================  =====  =====  ==============  =================  =============================

The top has 331 signal pins. The tile's 910 signal pins are internal to
the block and are placed as the specification's section 9.1 lists, with 784
memory pins on the north edge (M3, M5), 92 pins on the south edge (M3,
M5), and the configuration chain on M4 at the west (17) and east (17)
edges. Its supply pins are its M6 straps (15 for each rail). These
counts are from R49 (derived).

3.3 Routing layers
------------------

The routing layers of both levels are listed below (R49, derived).

=========  =======================================  ===================================
Layer      Top                                      Tile
=========  =======================================  ===================================
M1         rails                                    rails
M2         rails, signal wires                      rails, signal wires
M3, M4     signal wires                             signal wires
M5         signal wires, grid straps                signal wires, grid straps
M6         signal wires, grid straps                signal wires, grid straps and supply
                                                    pins, one track in three left free
M7         signal wires (10,888 um), grid straps    not used
M8         grid straps only                         not used
M9         grid straps, supply pins, bump sites     not used
=========  =======================================  ===================================

No layer up to M9 is left free for chip wiring over the die. The M8 and M9
straps cover the whole die at a 12.5 um pitch per rail, and M7 carries the
top's own straps and signal wires. The chip meets the block at the south
edge pins and at the bump sites.

3.4 Power grid and bump sites
-----------------------------

The top's grid is listed below (R49, derived). Over the tiles, M7 straps
reach down to the tiles' M6 straps. Over the memories, M5 to M7 straps at
a finer pitch (M5 2.7 um, M7 5.4 um) reach down to their M4 supply pins.

=======  ==========  ===========  ===================  ====================
Layer    Direction   Width (um)   Pitch per rail (um)  Spacing to the other
                                                       rail (um)
=======  ==========  ===========  ===================  ====================
M1, M2   horizontal  0.018        0.54 (cell rows)     n/a
M5       vertical    0.12         5.4                  0.072
M6       horizontal  0.288        5.4                  0.096
M7       vertical    0.544        10.8                 0.544
M8       horizontal  2.0 (two     12.5                 1.6
                     straps 1.0)
M9       vertical    2.0          12.5                 1.6
=======  ==========  ===========  ===================  ====================

The VDD rail has 79 M9 straps at x = 10.76 + 12.5 k um (k = 0 to 78),
and the VSS rail 80 at x = 7.16 + 12.5 k um (k = 0 to 79). The bump sites
are 50 um apart in x and y on each rail, and the VSS columns sit between
the VDD columns. Each bump lands on 16 um of an M9 strap of its own rail,
and sign-off feeds each site over that length (8 points of 2 um). The sites
are listed below (R49, derived).

======  =====  =============================  ===============================
Rail    Sites  Columns, x (um)                Rows, bump centre y (um)
======  =====  =============================  ===============================
VDD     80     20, at 10.76 + 50 k (k 0..19)  4, at 22.2, 72.2, 122.2, 172.2
VSS     80     20, at 32.16 + 50 k (k 0..19)  4, at 22.2, 72.2, 122.2, 172.2
======  =====  =============================  ===============================


4 Clock
=======

4.1 Insertion and skew
----------------------

``clk`` enters at the south edge (section 3.2). The top's tree drives the
top's registers, each tile's ``clk`` pin and the memories' clock pins, and
each tile has its own tree from its pin. The memories are clocked ahead of
the registers that drive them, by at least 45 ps at FF, so that their hold
need is met without hold buffers. Insertion is measured from the ``clk``
pin of the top on the extracted layout. The figures are listed below (SS
and FF from the clock check run on R49's final databases and parasitics,
TT derived from R49).

===================================  ===========================  ===========================  ===========================
Segment                              SS                           TT                           FF
===================================  ===========================  ===========================  ===========================
Top pin to tile ``clk`` pins         252.5 to 264.1 ps            217.9 to 228.8 ps            204.0 to 214.2 ps
Tile pin to tile registers           249.8 to 298.7 ps,           183.1 to 218.8 ps,           145.6 to 173.3 ps,
                                     mean 266.7 ps                mean 195.4 ps                mean 155.2 ps
Tile skew                            48.9 ps                      35.7 ps                      27.8 ps
Top pin to every register            502.3 to 562.8 ps,           401.0 to 447.6 ps,           349.6 to 387.5 ps,
                                     mean 524.0 ps                mean 418.2 ps                mean 364.1 ps
Block skew                           60.5 ps                      46.6 ps                      38.0 ps
Forward-metric memory clock pins     347.8 to 357.3 ps            293.7 to 302.8 ps            269.4 to 278.0 ps
Block buffer clock pins              435.2 to 448.1 ps            348.3 to 359.9 ps            304.5 to 315.1 ps
Memory clock lead, least of 24       69.7 ps                      57.4 ps                      50.6 ps
                                     (``g_lane[2].u_buffer``)     (``g_lane[2].u_buffer``)     (``g_lane[2].u_buffer``)
===================================  ===========================  ===========================  ===========================

The 1000 MHz grade's top has a tree of its own, built by the same flow
around the grade's tile. Its figures are listed below (SS and FF from the
clock check on the layouts of R42, TT derived from R42).

===================================  ===========================  ===========================  ===========================
Segment, 1000 MHz grade              SS                           TT                           FF
===================================  ===========================  ===========================  ===========================
Top pin to tile ``clk`` pins         229.5 to 256.2 ps            198.2 to 223.0 ps            186.2 to 208.8 ps
Tile pin to tile registers           253.8 to 293.1 ps,           187.5 to 217.7 ps,           149.4 to 174.6 ps,
                                     mean 273.7 ps                mean 202.9 ps                mean 162.7 ps
Tile skew                            39.3 ps                      30.2 ps                      25.3 ps
Top pin to every register            483.3 to 549.3 ps,           385.7 to 440.7 ps,           335.6 to 383.5 ps,
                                     mean 516.5 ps                mean 413.6 ps                mean 360.5 ps
Block skew                           66.0 ps                      55.0 ps                      47.9 ps
Forward-metric memory clock pins     329.5 to 350.8 ps            278.2 to 297.3 ps            255.5 to 272.3 ps
Block buffer clock pins              395.2 to 434.5 ps            318.8 to 350.5 ps            281.0 to 307.2 ps
Memory clock lead, least of 24       75.3 ps                      59.8 ps                      50.8 ps
                                     (``g_lane[1].u_buffer``)     (``g_lane[1].u_buffer``)     (``g_lane[1].u_buffer``)
===================================  ===========================  ===========================  ===========================

The limits are 595 ps of insertion and 100 ps of skew over every register
of the block, and 45 ps of memory clock lead at FF, in both speed grades
(the specification, section 8.1). R49's block insertion of 562.8 ps at
SS is within that limit and 2.8 ps over the specification's target of
560 ps.
The arrival at each tile's ``clk`` pin and at each memory's clock pin in
R49 is listed below, with the later of a block buffer's two clock pins
(SS and FF from the clock check, TT derived).

=====  =====================  =====================  =====================  =====================
Lane   Tile ``clk`` pin       ``u_fmem0``            ``u_fmem1``            ``u_buffer``
       SS / TT / FF (ps)      SS / TT / FF (ps)      SS / TT / FF (ps)      SS / TT / FF (ps)
=====  =====================  =====================  =====================  =====================
0      252.5 / 218.3 / 204.7  349.1 / 295.1 / 270.7  348.4 / 294.3 / 270.0  435.2 / 348.3 / 304.5
1      253.4 / 219.2 / 205.4  348.8 / 294.8 / 270.5  347.9 / 293.9 / 269.6  435.5 / 348.8 / 305.1
2      254.4 / 220.0 / 206.2  347.9 / 293.9 / 269.6  347.8 / 293.8 / 269.5  438.3 / 350.9 / 306.9
3      252.5 / 217.9 / 204.0  348.5 / 294.5 / 270.1  347.8 / 293.7 / 269.4  436.3 / 348.9 / 304.8
4      263.5 / 228.0 / 213.3  357.3 / 302.8 / 278.0  356.5 / 302.0 / 277.2  447.2 / 358.8 / 313.9
5      264.1 / 228.8 / 214.2  357.0 / 302.6 / 277.8  356.3 / 301.8 / 277.0  448.1 / 359.9 / 315.1
6      256.2 / 221.9 / 208.0  351.3 / 297.4 / 273.0  350.6 / 296.7 / 272.3  438.6 / 351.7 / 307.7
7      257.4 / 222.7 / 208.6  350.8 / 296.9 / 272.5  350.0 / 296.1 / 271.7  441.0 / 353.5 / 309.0
=====  =====================  =====================  =====================  =====================

4.2 Reference of the port budgets
---------------------------------

The port budgets of section 5 count from the mean clock arrival at the
top's own registers (7,205 in R49), and not from the ``clk`` pin. The chip
must therefore know that arrival at each corner. If the chip's own
interface registers are clocked at that arrival, the budgets of section 5
hold as stated. Any difference between the two arrivals comes out of them.
The arrival, and the largest distance from it of the registers at the
ports (200 in R49, 197 in R42), are listed below for both grades
(derived).

================================  =====  ==========  ==========  ==========
Figure                            Run    SS          TT          FF
================================  =====  ==========  ==========  ==========
Mean arrival, top registers       R49    479.5 ps    384.3 ps    335.1 ps
Largest distance, port registers  R49    21.8 ps     16.7 ps     13.5 ps
Mean arrival, 1000 MHz grade      R42    460.0 ps    368.9 ps    322.0 ps
Largest distance, 1000 MHz grade  R42    25.9 ps     20.8 ps     16.8 ps
================================  =====  ==========  ==========  ==========

The sign-off limit on that distance is 5% of the period in func mode,
53.3 ps in the 937.5 MHz grade and 50.0 ps in the 1000 MHz grade. The
tile's own port budgets count from its own mean in the same way
(247.6 ps at SS, 181.8 ps at TT and 144.8 ps at FF from its ``clk`` pin
in R49, and 254.7 ps, 189.2 ps and 151.9 ps in the 1000 MHz grade, R41).


5 Port timing
=============

5.1 Budgets
-----------

The same budgets apply in both modes, func at 1066.67 ps and shift at
10 ns. The 1000 MHz grade times func at 1000 ps against the same budgets
in picoseconds, so its port paths lose the whole 66.7 ps of the shorter
period (the specification, section 8.4). Each input is driven by a
``BUFx2_ASAP7_75t_L`` (the clock too) and each output drives 4 fF. An
input delay is the time, after the reference edge of section 4.2, at
which the chip's data reaches the pin, and an output delay is the time
that the chip needs after the pin before the next reference edge. The
budgets are listed below.

======================================  ========  ===========  ===========
Ports                                   Dir       Max (ps)     Min (ps)
======================================  ========  ===========  ===========
``det_valid``, ``det_llr``              in        480          0
``rst_n``, ``scan_en``, ``scan_in``,    in        480          0
``scan_tile_in``
``ldpc_valid``, ``ldpc_llr``,           out       530          0
``ldpc_track``, ``ldpc_window``
``scan_out``, ``scan_tile_out``         out       530          0
======================================  ========  ===========  ===========

The SDC gives ``scan_en`` its budget. Func mode holds it constant, and
shift mode times it (section 7). Sign-off times both modes at
SS, TT and FF, with 5% variation on cells and nets, 32 ps of setup and
8 ps of hold uncertainty (the specification, section 8.3).

5.2 Slack at the ports
----------------------

The worst slack of each port group against these budgets is listed below
(R49, derived by grouping sign-off's path slacks by port). Hold slack in
shift mode equals that of func mode for every group that func mode times,
since the tree and the minimum budgets are the same. ``scan_en`` is timed
in shift mode only, with +24.4 ps of hold at FF.

=================================  ===============  ==============  ===============
Ports                              Setup, func SS   Hold, func FF   Setup, shift SS
=================================  ===============  ==============  ===============
``det_valid``, ``det_llr``         +158.5 ps        +7.8 ps         +9091.9 ps
``rst_n``                          +126.4 ps        +39.8 ps        +9059.7 ps
``scan_en``                        not timed        not timed       +5265.2 ps
``scan_in``                        +178.8 ps        +14.2 ps        +9112.1 ps
``scan_tile_in``                   +141.9 ps        +7.7 ps         +9075.3 ps
``ldpc_*``                         +319.8 ps        +38.0 ps        +9253.1 ps
``scan_out``                       +366.3 ps        +39.0 ps        +9299.6 ps
``scan_tile_out``                  +297.8 ps        +60.8 ps        +9231.1 ps
=================================  ===============  ==============  ===============

The worst setup slack at a port is on ``rst_n`` (+126.4 ps). On paths
that neither start nor end at a port, the worst setup slack is +111.2 ps
at SS in func mode, which is the top's worst, and the worst hold slack at
FF is +8.6 ps in both modes (R49, derived).

In the 1000 MHz grade the budgets are the same at a period of 1000 ps.
The worst slack of each port group is listed below (R42, derived), and
every group keeps positive slack.

=================================  ===============  ==============  ===============
Ports, 1000 MHz grade              Setup, func SS   Hold, func FF   Setup, shift SS
=================================  ===============  ==============  ===============
``det_valid``, ``det_llr``         +55.5 ps         +16.5 ps        +9055.5 ps
``rst_n``                          +53.5 ps         +51.0 ps        +9053.5 ps
``scan_en``                        not timed        not timed       +5079.6 ps
``scan_in``                        +49.7 ps         +20.1 ps        +9049.7 ps
``scan_tile_in``                   +21.6 ps         +13.1 ps        +9021.6 ps
``ldpc_*``                         +241.3 ps        +30.4 ps        +9241.3 ps
``scan_out``                       +291.6 ps        +27.2 ps        +9291.6 ps
``scan_tile_out``                  +181.1 ps        +60.6 ps        +9181.1 ps
=================================  ===============  ==============  ===============

The grade's worst setup slack at a port is on ``scan_tile_in[25]``
(+21.6 ps), and ``scan_en`` has +20.2 ps of hold at FF in shift mode. On
paths that neither start nor end at a port, the worst setup slack is
+96.2 ps at SS in func mode, and the worst hold slack at FF is +11.3 ps
in both modes (R42, derived).


6 Operation
===========

6.1 Reset and arming
--------------------

``rst_n`` is synchronous and active low, and must be driven from the
``clk`` domain. Every register is reset within three cycles of ``rst_n``
going low and leaves reset within three cycles of it going high. The
memories are not reset. Detector symbols sampled before edge
``c0 + 3`` are dropped, where ``c0`` is the first edge that samples
``rst_n`` high. From then on the block counts edges at which no lane shows
a valid marker and is armed after 128 such edges in a row. Until it is
armed every marker is ignored. Each lane then starts data set 0 at its
next marker (the specification, section 6).

6.2 Configuration
-----------------

Configuration travels in-band on detector lane 0. A marker (the code
``100000``) on lane 0 is followed by a packet of the next five valid
symbols, which carry a codeword length of 16 to 255 bits and a 16-bit
parity-group pattern. A packet configures the data set that its marker
opens, and a data set is decoded with output only if its packet was
complete and well formed (the specification, sections 2.2 and 4). The
block has no other registers visible to software.

6.3 Sender rules
----------------

The detectors must keep the rules below (the specification, section 2.4).
S1 to S3 are needed for correct data and S4 and S5 for the latency bound
of 900 cycles.

====  ==================================================================
Rule  Requirement
====  ==================================================================
S1    LLRs saturate at -31 and +31, so a data symbol is never ``100000``.
S2    The markers that end one data set arrive on all eight lanes within
      128 cycles of each other.
S3    Markers on one lane are at least 1,024 cycles apart.
S4    From a data set's first data symbol to the marker that ends it, a
      lane has at most 59 invalid cycles in any span of 900 cycles.
S5    After each marker (after the payload on lane 0) a lane is idle for
      the flush gap of 320 cycles before its next data symbol. On lane 0
      the last payload symbol comes at most 682 cycles after the marker.
====  ==================================================================

6.4 Broken rules
----------------

The block does not stop or need a reset when a rule is broken. Its
outcomes are summarised below, and the interface document, section 4,
lists every case.

=====================================  ==============================================
Case                                   Outcome
=====================================  ==============================================
Marker early on lane 0 (S3)            The marker still ends the data set. Its packet
                                       is dropped, so the data set that it opens is
                                       decoded without output. Every earlier data set
                                       keeps its configuration, however many packets
                                       follow before its first slot.
Malformed packet                       The data set has no output. The packet writes no
                                       bank, so every other data set keeps its own.
Data set ended at once by an early     Its first slot waits until lane 0's packet for
marker, or payload later than S5       it has reached every tile, and every output is
allows                                 sent. Later packets never hold the slot.
Flush gap short (S5)                   Data stays correct, but the next data set's
                                       latency grows by the missing cycles, and the
                                       delay adds up over data sets.
Flush gap short enough to reach a      The lane stops writing and its data set ends
window not yet freed                   there. The rest is dropped until the next
                                       marker (the specification, section 5.4).
Markers straddling the end of reset    All are ignored, and the next marker group
                                       starts data set 0 on every lane.
=====================================  ==============================================


7 Scan
======

Every register is a scan register. The top's own registers form 4 chains
and each tile's registers 8, each chain with its own ports, so the chip
sees 68 chains. Clock gates are held open in shift by their test enable,
which is ``scan_en``. Shift runs at 100 MHz (10 ns). The chains are
stitched by clock leaf after the clock tree, and their lengths differ by
up to 2.6% among the top's chains and 3.0% among a tile's. They are
listed below (R49, from the scan shift check). A chain marked inverted
returns the complement of the shifted data.

================================  ======  ===================  ===========================
Chains                            Count   Flops each           Inverted
================================  ======  ===================  ===========================
``scan_in[c]`` to                 4       1,816 (c = 0),       c = 2
``scan_out[c]``                           1,826 (c = 1),
                                          1,783 (c = 2),
                                          1,780 (c = 3)
``scan_tile_in[8t+c]`` to         64      713 (c = 0),         c = 0, 1, 4, 5 of
``scan_tile_out[8t+c]``                   717 (c = 1, 5),      every tile
                                          722 (c = 2, 7),
                                          708 (c = 3, 6),
                                          701 (c = 4)
================================  ======  ===================  ===========================

The block holds 52,869 scan flops (7,205 in the top, 5,708 in each tile).
The scan shift check of R49's final netlists shifts through all 68
chains and passes. When the top's chains are restitched after the clock
tree, each starts 6 to 13 um from its ``scan_in`` pin and ends 4 to 11 um
from its ``scan_out`` pin (R45). Each ``scan_out`` pin is driven by a
``BUFx4_ASAP7_75t_L`` of its own (R45). Shift timing is in section 5.2.

``scan_en`` drives the SE pin of every scan flop (5,708 in each tile and
7,205 in the top), the test enable of every clock gate (19 in each tile
and 152 in the top) and, at the top, the ``scan_en`` pin of each tile. Its
tree has 356 cells in each tile and 475 in the top. In a tile it starts
with the port's own ``BUFx2_ASAP7_75t_L``, a delay cell and a
``BUFx2_ASAP7_75t_L``, and in the top with a delay cell and a
``BUFx2_ASAP7_75t_L``, before it fans out (R49, derived). The depth of
R49's trees was not derived, and R45's were up to 33 levels deep in a
tile and 54 in the top. Func mode holds ``scan_en`` at 0 by case
analysis. Shift mode leaves it free and times it from its port budget to
every SE and clock-gate test pin against the 10 ns clock (the
specification, section 8). The flow repairs
its hold and leaves its setup to sign-off. Inside a tile its worst shift
setup slack is +2,343.8 ps at SS and its hold slack +27.1 ps at FF (R49),
and the tile's trees meet the slew and capacitance limits (R49). From the
top's port the worst shift setup slack is +5,265.2 ps at SS and the hold
slack +24.4 ps at FF (R49). The equivalence proofs compare the layout with
the RTL for ``scan_en = 0`` only.


8 Power
=======

8.1 Rails and static drop
-------------------------

The block has one supply domain with the rails VDD and VSS. Drop
percentages are of the TT supply, 0.7 V.
The static drop limit of 3% per rail is split between the levels, 0.5% to
the tile and 2.5% to the top (the specification, section 9.3). Sign-off
computes the drop at TT with the power of section 8.2 and ideal supplies
at the bump sites. The results are listed below (R49, derived).

===========  ==================  ==================  =======  =====
Level        VDD                 VSS                 Limit    Run
===========  ==================  ==================  =======  =====
Tile         0.209% (1.46 mV)    0.223% (1.56 mV)    0.5%     R49
Top          1.557% (10.9 mV)    1.521% (10.6 mV)    2.5%     R49
Sum          1.766%              1.743%              3%       R49
===========  ==================  ==================  =======  =====

The worst points of the top are the block LLR buffers (``g_lane[6]`` on
VDD, ``g_lane[5]`` on VSS), and of the block's 3%, 1.234% on VDD and
1.257% on VSS are unused there (R49). The drop from the chip's supply
to the bump sites is outside these figures and is left to the chip,
which must hold the rails at every one of the 160 sites.
Dynamic drop and current density were not measured.

8.2 Power by part
-----------------

Power is computed at TT on the ``workload`` bench run in func mode, with
the activity of the final netlist and extracted parasitics. Each tile is
counted at its own run's 11.21 mW, measured on the tile of lane 0 on the
same bench run. The memories are counted at their Liberty power plus the
allowance of the sign-off limits (6.0 mW for each forward-metric memory,
2.0 mW for each block buffer), so their rows are estimates on abstract,
typical-only models. The split is listed below (R49, derived).

================================  ============  ============  ============
Part                              Top (mW)      Tiles, 8      Block (mW)
                                                (mW)
================================  ============  ============  ============
Logic                             4.53          69.24         73.77
Clock tree                        4.75          19.71         24.46
Hold buffers                      0.03          0.70          0.73
Forward-metric memories, 16       140.47 (est)  n/a           140.47 (est)
Block LLR buffers, 8              57.46 (est)   n/a           57.46 (est)
Total                             207.23        89.65         296.89
================================  ============  ============  ============

The sign-off total is 296.9 mW, about 0.42 A at 0.7 V (R49, derived),
against 294.3 mW in release 1.1 (R40). Leakage is 3.15 mW in the top,
most of it in the memories' views, and 0.045 mW in each tile (R49).
Glitch power is not counted, since the activity comes from a simulation
without cell delays. Each tile draws 8.66 mW in logic, 2.46 mW in its
clock tree and 0.09 mW in hold buffers. The hold buffers are the 926 of
the top, which are 923 ``HB4xp67_ASAP7_75t_L`` delay cells and three
``BUFx2_ASAP7_75t_L``, and the 982 of each tile, which are 981
``HB4xp67_ASAP7_75t_L`` delay cells and one ``BUFx2_ASAP7_75t_L`` (R49,
derived).

In the 1000 MHz grade the workload runs at the grade's period of 1000 ps,
each tile is counted at its own run's 11.82 mW (R41), and the memory
allowances are 6.4 mW for each forward-metric memory and 2.14 mW for each
block buffer. The grade's split is listed below (R42, derived).

================================  ============  ============  ============
Part, 1000 MHz grade              Top (mW)      Tiles, 8      Block (mW)
                                                (mW)
================================  ============  ============  ============
Logic                             4.25          73.18         77.43
Clock tree                        3.96          20.80         24.76
Hold buffers                      0.04          0.58          0.61
Forward-metric memories, 16       149.62 (est)  n/a           149.62 (est)
Block LLR buffers, 8              61.25 (est)   n/a           61.25 (est)
Total                             219.11        94.56         313.67
================================  ============  ============  ============

The grade's sign-off total is 313.7 mW, about 0.45 A at 0.7 V (R42,
derived). Leakage is 3.14 mW in the top and 0.04 mW in each tile, as in
release 1.1 (R42, R41).


9 Hand-off views
================

The views are written by ``make handoff`` into the hand-off folder of the
build, from the routed databases that sign-off judged. ``make handoff``
has not been run on R49's build, so the views of the current layouts
have not been written, and the two checks of the views themselves (the
top's LEF against its GDS and the top's Liberty against its routed
timing) have no result for them. Their last results are of R45's and
R46's builds, whose layouts are of the RTL before the configuration-bank
and early-marker mends. Each view is listed below with the check that
judges it or its source. Every check on a source ran on R49's build.

===========================  ======  ==============  ======================================  ========
View                         Level   Corners, modes  Check on the view or its source         Result
===========================  ======  ==============  ======================================  ========
GDS                          top     n/a             DRC on 400 of 2,000 windows of 10 um,   pass
                                                     LVS by tracing metal to cell pins. The
                                                     tile is merged in and the memory cells
                                                     are empty.
GDS                          tile    n/a             DRC on 36 of 108 windows, LVS by        pass
                                                     tracing
LEF abstract                 top     n/a             LEF against GDS                         not run
LEF abstract                 tile    n/a             macro check, no difference from the     pass
                                                     layout
Liberty                      top     SS, TT, FF      Liberty against the routed top          not run
Liberty                      tile    SS, TT, FF      flat timing check: within 5.9 ps        pass
                                                     on the side each view is built for;
                                                     the other sides are a limit of the
                                                     sign-off command (section 2)
Verilog, with and without    both    n/a             equivalence to the synthesised          pass
supply pins                                          netlist and the RTL with
                                                     ``scan_en = 0``, scan shift simulation
SPEF                         both    SS, TT, FF      none (sign-off extracts its own, and    n/a
                                                     the clock check reads the flow's)
SDC                          both    func, shift     read by sign-off in both modes at       pass
                                                     three corners
===========================  ======  ==============  ======================================  ========

ASAP7 has one set of extraction rules, so the three SPEF corners hold the
same parasitics, and sign-off's own extraction finds 88.32 pF of wire
capacitance in the top at every corner (R49). The committed top SDC finds
its reference register through a procedure of the sign-off tool
(section 4.2).
A handed-off SDC must carry the resolved reference instead, because the
chip's tools do not have that procedure.


10 Not checked
==============

The items below were not checked in R49 or in the runs of the 1000 MHz
grade (R41, R42, R43), and no figure of this datasheet covers them.

* Real memories, with their layout, timing at SS and FF, power and drop.
* DRC outside the sampled windows, and 16 rules that stock blocks break
  (276,114 markers at the top in R49, not judged).
* LVS with device extraction, since ASAP7 has no LVS deck.
* Antenna rules, since the kit has none.
* Dynamic drop, current density and electromigration.
* Crosstalk and noise.
* ATPG patterns and fault coverage.
* Glitch power.
* The top's release run and the hand-off views of R49's layouts.


11 Derived figures
==================

Figures marked "derived" were computed for this datasheet by
``flow/datasheet_figures.py``, which reads the databases and reports of a
build folder and of its sign-off runs without changing them
(``python3 flow/datasheet_figures.py build``). The figures of the
1000 MHz grade were derived by
``python3 flow/datasheet_figures.py build --grade 1000``, which reads the
grade's build folders, sign-off runs and clock check results and the
grade's top configuration with the files it includes, and gives every
session it starts the grade. The script stops with a message when an
input or a report section is missing or cannot be read, and when a
sign-off run or a clock check result belongs to the other grade by its
name or its func period. Its methods are stated below, and are the same in
both grades.

* Outline and cells. The final database of each level was read for the
  die and core outlines, the tile placements and the standard cells,
  counted without taps, fill and decap as the flow's stage reports count
  them. Hold cells are the cells that hold repair named as such.
* Pins and grid. The top's final database was read for each pin's edge,
  layer and position, and for the straps of each rail. A layer's pitch is
  the distance between neighbouring straps of one rail, and its spacing
  the gap to the nearest strap of the other rail beside it. The bump
  sites are those of the top's sign-off configuration, read with the
  files it includes as sign-off reads them, and every one of their points
  was found on an M9 strap of its own rail.
* Wire length. The routed segments of every signal net in the final DEF
  were summed by layer, as sign-off sums them. The sums equal sign-off's
  routing figures.
* Scan enable tree. The final database of each level was traced from the
  ``scan_en`` port through every cell with one input and one output to
  every pin it drives.
* Clock figures. The project's clock check session was run at TT on the
  final databases and parasitics of both levels, with the tile's TT view.
  Its results, and those that the clock check of the same run left at SS
  and FF, were reduced as the check reduces them. A block buffer counts
  with the later of its two clock pins.
* Reference of the port budgets. The mean arrival and the largest distance
  of the port registers are those of the sign-off's clock check in func
  mode.
* Port slack. The sign-off's path slacks of each mode and corner, one for
  each endpoint, were grouped by the port that starts or ends the path.
  Paths that neither start nor end at a port give the slack inside the
  top.
* Power by part. The sign-off's instance power table of each level was
  summed by part. Hold buffers are the instances that the repair and patch
  stages named as such, the clock tree is the cells of the sign-off's
  clock group, whose sum is its clock figure, and logic is the rest of the
  standard cells. The memory allowances were added as sign-off adds them.
  The parts add up to the sign-off total.
* Static drop. The sign-off's drop of each rail at each level was summed
  as ``make check-ir`` sums it.

The script needs a sign-off run of each level that ends ``SIGNOFF PASS``.
R49's tile run ends ``SIGNOFF PASS`` with 28 checks, and its top run ends
``SIGNOFF FAIL`` on two checks. The electrical check finds one pin
(``place3548/A``), at the end of a 184 um two-pin hop in the feeder band,
with a slew of 369 ps at SS against the limit of 320 ps. The record check
finds 57,025 timed endpoints against the 54,209 recorded. The figures of
R49 were therefore derived by one run of a copy of the script without
that condition, on R49's build folder. The clock check results it read
are those that ``make checks-layout`` left in that build during R49's
``make signoff``, in which every project check passed.

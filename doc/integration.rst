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
clock, time and test the block.

Figures name the run that produced them, as (R22). R22 built both levels
by make from an empty build folder at commit ``1ef700a``, with the top's
patch stage of R21, and R23 signed the same layouts off at commit
``bb7d119``. Figures marked "derived"
were computed for this datasheet from the R22 databases and reports, in
the way that section 11 states.

The 24 memories are abstract models. They have a typical-only timing view,
which sign-off derates by 10% at every corner, their power is what their
Liberty and the sign-off's per-instance allowance state, and their cells
are empty in the GDS. Every figure that depends on them is an estimate.


2 Status
========

Both levels are signed off by the sign-off command on the layouts of R22:
the whole runs of R23 end ``SIGNOFF PASS`` at the tile (27 checks) and at
the top (29 checks, including the check that the tile passed on the same
GDS and RTL). The block is not yet signed off as a whole, because one of
the project's own checks fails and two findings of the review of the
routed design are open. They are listed below.

==========================  ==============  ==============================================
Item                        Result          Cause
==========================  ==============  ==============================================
Project check, flat timing  fail (R24)      With a stitched flat network, the tile views
                                            agree within 10 ps at FF hold. They differ by
                                            up to 19.6 ps at SS setup and 12.0 ps at TT
                                            hold on the tile's ``scan_out`` ports, whose
                                            long output nets the views lump into the pin.
                                            One view per corner carries one
                                            clock-to-output arc, so SS hold, TT setup and
                                            FF setup differ by up to 31.8 ps, with the
                                            model optimistic.
Scan enable timing          not timed       ``scan_en`` is held constant in both sign-off
                                            modes, so its distribution is not timed
                                            (section 7).
Hold buffers                open            3,862 in each tile and 5,016 in the top,
                                            mostly on scan paths between clock leaves
                                            (section 8.2).
==========================  ==============  ==============================================

Every other project check passes in R22 (clock, targets, scan shift,
reset, summed drop). Timed flat, the block's worst paths are inside a
tile (setup +31.4 ps at SS, hold +5.4 ps at FF, R24).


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
Die                            1018.656 x 194.400 um       R22
Die area                       198,026.7 um2               R22
Core (inset 2.16 um)           1014.336 x 190.080 um       R22
Tile die                       122.094 x 82.080 um         R22
Tile pitch, channel            127.4 um, 5.35 um           R22
Placed standard cells, top     35,997                      R22
Macros                         8 tiles, 24 memories        R22
=============================  ==========================  =====

3.2 Pins
--------

Every signal pin of the top is on the south edge, at the die boundary
(y = 0), and alternates between M3 (0.018 x 0.24 um) and M5
(0.024 x 0.24 um) tracks. The ports of lane ``j`` lie under tile ``j`` in
a span of 18.8 um that starts at x = 53.83 + 127.44 j um. The clock,
reset and top scan ports form one group at the middle of the edge. The
pins are summarised by group below (R22, derived).

=====================  =====  =====  ==============  =================  =============================
Port                   Dir    Pins   Edge            Layers             Position
=====================  =====  =====  ==============  =================  =============================
``clk``                in     1      south           M5                 x = 509.24 um
``rst_n``              in     1      south           M3                 x = 506.85 um
``scan_en``            in     1      south           M5                 x = 507.32 um
``scan_in``            in     4      south           M3 (3), M5 (1)     x = 507.79 to 509.73 um
``scan_out``           out    4      south           M3 (2), M5 (2)     x = 510.20 to 511.64 um
``det_valid``          in     8      south           M3                 one in each lane span
``det_llr``            in     48     south           M3 (24), M5 (24)   six in each lane span
``ldpc_valid``         out    8      south           M5                 one in each lane span
``ldpc_llr``           out    48     south           M3 (24), M5 (24)   six in each lane span
``ldpc_track``         out    16     south           M3 (8), M5 (8)     two in each lane span
``ldpc_window``        out    64     south           M3 (32), M5 (32)   eight in each lane span
``scan_tile_in``       in     64     south           M3 (32), M5 (32)   eight in each lane span
``scan_tile_out``      out    64     south           M3 (32), M5 (32)   eight in each lane span
``VDD``                inout  81     over the die    M9                 full-height straps
``VSS``                inout  81     over the die    M9                 full-height straps
=====================  =====  =====  ==============  =================  =============================

The top has 331 signal pins. The tile's 886 signal pins are internal to
the block and are placed as the specification's section 9.1 lists, with 784
memory pins on the north edge (M3, M5), 84 pins on the south edge (M3,
M5), and the configuration chain on M4 at the west (9) and east (9)
edges. Its supply pins are its M6 straps (15 for each rail).

3.3 Routing layers
------------------

The routing layers of both levels are listed below (R22).

=========  =======================================  ===================================
Layer      Top                                      Tile
=========  =======================================  ===================================
M1, M2     rails, signal wires                      rails, signal wires
M3, M4     signal wires                             signal wires
M5         signal wires, grid straps                signal wires, grid straps
M6         signal wires, grid straps                signal wires, grid straps and supply
                                                    pins, one track in three left free
M7         signal wires (7,089 um), grid straps     not used
M8         grid straps only                         not used
M9         grid straps, supply pins, bump sites     not used
=========  =======================================  ===================================

No layer up to M9 is left free for chip wiring over the die. The M8 and M9
straps cover the whole die at a 12.5 um pitch per rail, and M7 carries the
top's own straps and signal wires. The chip meets the block at the south
edge pins and at the bump sites.

3.4 Power grid and bump sites
-----------------------------

The top's grid is listed below (R18, built unchanged in R22). Over the
tiles, M7 straps reach down to the tiles' M6 straps. Over the memories,
M5 to M7 straps at a finer pitch (M5 2.7 um, M7 5.4 um) reach down to
their M4 supply pins.

=======  ==========  ===========  ===================  ====================
Layer    Direction   Width (um)   Pitch per rail (um)  Spacing to the other
                                                       rail (um)
=======  ==========  ===========  ===================  ====================
M1, M2   horizontal  0.018        0.54 (cell rows)     n/a
M5       vertical    0.12         5.4                  0.072
M6       horizontal  0.288        5.4                  0.096
M7       vertical    0.544        10.8                 0.544
M8       horizontal  2.0          12.5                 1.6
M9       vertical    2.0          12.5                 1.6
=======  ==========  ===========  ===================  ====================

Each rail has 81 M9 straps. The VDD straps stand at x = 10.76 + 12.5 k um
and the VSS straps at x = 7.16 + 12.5 k um (k = 0 to 80). The bump sites
are 50 um apart in x and y on each rail, and the VSS columns sit between
the VDD columns. Each bump lands on 16 um of an M9 strap of its own rail,
and sign-off feeds each site over that length (8 points of 2 um). The sites
are listed below (R22).

======  =====  =============================  ===============================
Rail    Sites  Columns, x (um)                Rows, bump centre y (um)
======  =====  =============================  ===============================
VDD     84     21, at 10.76 + 50 k (k 0..20)  4, at 22.2, 72.2, 122.2, 172.2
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
and FF from the clock check of R22, TT derived from R22).

===================================  ===========================  ===========================  ===========================
Segment                              SS                           TT                           FF
===================================  ===========================  ===========================  ===========================
Top pin to tile ``clk`` pins         229.0 to 245.2 ps            198.3 to 212.9 ps            186.7 to 199.9 ps
Tile pin to tile registers           261.4 to 293.0 ps,           191.2 to 215.1 ps,           151.6 to 174.8 ps,
                                     mean 273.3 ps                mean 201.8 ps                mean 161.4 ps
Tile skew                            31.6 ps                      24.0 ps                      23.2 ps
Top pin to every register            470.6 to 538.3 ps,           377.3 to 428.0 ps,           329.9 to 374.8 ps,
                                     mean 505.9 ps                mean 403.5 ps                mean 351.2 ps
Block skew                           67.7 ps                      50.7 ps                      44.9 ps
Forward-metric memory clock pins     325.9 to 342.0 ps            275.4 to 289.4 ps            253.2 to 265.7 ps
Block buffer clock pins              386.3 to 425.6 ps            310.5 to 341.9 ps            273.3 to 299.8 ps
Memory clock lead, least of 24       72.4 ps                      58.4 ps                      50.1 ps
                                     (``g_lane[1].u_buffer``)     (``g_lane[1].u_buffer``)     (``g_lane[1].u_buffer``)
===================================  ===========================  ===========================  ===========================

The limits are 595 ps of insertion and 100 ps of skew over every register
of the block, and 45 ps of memory clock lead at FF (the specification,
section 8.1). The arrival at each tile's ``clk`` pin and at each memory's
clock pin is listed below, with the later of a block buffer's two clock
pins (SS and FF from R22, TT derived).

=====  =====================  =====================  =====================  =====================
Lane   Tile ``clk`` pin       ``u_fmem0``            ``u_fmem1``            ``u_buffer``
       SS / TT / FF (ps)      SS / TT / FF (ps)      SS / TT / FF (ps)      SS / TT / FF (ps)
=====  =====================  =====================  =====================  =====================
0      229.0 / 198.3 / 186.7  327.5 / 276.9 / 254.7  326.5 / 275.8 / 253.6  408.9 / 326.8 / 286.1
1      230.5 / 199.5 / 187.7  326.5 / 276.1 / 253.9  325.9 / 275.4 / 253.2  409.4 / 327.4 / 286.5
2      232.0 / 200.9 / 189.0  332.2 / 280.9 / 258.1  331.4 / 280.0 / 257.3  412.9 / 330.3 / 289.2
3      231.9 / 200.7 / 188.8  332.3 / 280.9 / 258.1  331.2 / 279.8 / 257.0  386.3 / 310.5 / 273.3
4      241.5 / 208.9 / 196.0  342.0 / 289.4 / 265.7  340.9 / 288.3 / 264.6  422.1 / 338.0 / 295.8
5      245.2 / 212.9 / 199.9  341.7 / 289.2 / 265.5  340.7 / 288.1 / 264.4  425.6 / 341.9 / 299.8
6      231.1 / 199.8 / 187.8  331.6 / 280.4 / 257.7  330.9 / 279.7 / 256.9  410.3 / 328.0 / 286.8
7      230.6 / 199.5 / 187.6  331.6 / 280.5 / 257.7  330.8 / 279.6 / 256.8  409.2 / 327.1 / 286.1
=====  =====================  =====================  =====================  =====================

4.2 Reference of the port budgets
---------------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's 195 port registers, and not from the ``clk`` pin. The chip must
therefore know that arrival at each corner. If the chip's own interface
registers are clocked at that arrival, the budgets of section 5 hold as
stated. Any difference between the two arrivals comes out of them. The
arrival is listed below (R22).

================================  ==========  ==========  ==========
Figure                            SS          TT          FF
================================  ==========  ==========  ==========
Mean arrival at port registers    450.2 ps    360.2 ps    314.1 ps
Largest distance from the mean    21.5 ps     16.2 ps     13.4 ps
================================  ==========  ==========  ==========

The sign-off limit on that distance is 53.3 ps (5% of the period) in func
mode. The tile's own port budgets count from its own mean in the same way
(254.5 ps at SS, 188.2 ps at TT and 150.8 ps at FF from its ``clk`` pin,
R22).


5 Port timing
=============

5.1 Budgets
-----------

The same budgets apply in both modes, func at 1066.67 ps and shift at
10 ns. Each input is driven by a ``BUFx2_ASAP7_75t_L`` (the clock too) and
each output drives 4 fF. An input delay is the time, after the reference
edge of section 4.2, at which the chip's data reaches the pin, and an
output delay is the time that the chip needs after the pin before the next
reference edge. The budgets are listed below.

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

The SDC gives ``scan_en`` its budget, but both modes hold it constant, so
it is not timed (section 7). Sign-off times both modes at SS, TT and FF,
with 5% variation on cells and nets, 32 ps of setup and 8 ps of hold
uncertainty (the specification, section 8.3).

5.2 Slack at the ports
----------------------

The worst slack of each port group against these budgets is listed below
(R22, derived by grouping sign-off's path slacks by port). Hold slack in
shift mode equals that of func mode, since the tree and the minimum
budgets are the same.

=================================  ===============  ==============  ===============
Ports                              Setup, func SS   Hold, func FF   Setup, shift SS
=================================  ===============  ==============  ===============
``det_valid``, ``det_llr``         +200.4 ps        +17.6 ps        +9133.7 ps
``rst_n``                          +183.3 ps        +42.7 ps        +9116.6 ps
``scan_in``                        +189.1 ps        +18.9 ps        +9122.4 ps
``scan_tile_in``                   +203.6 ps        +16.2 ps        +9136.9 ps
``ldpc_*``                         +282.8 ps        +30.5 ps        +9216.2 ps
``scan_out``                       +76.2 ps         +107.2 ps       +9009.5 ps
``scan_tile_out``                  +248.5 ps        +84.5 ps        +9181.8 ps
=================================  ===============  ==============  ===============

The block's worst setup slack is on ``scan_out[3]`` (+76.2 ps). Its worst
hold slack inside the top is +9.3 ps at FF (R22).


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
S4    Within a data set a lane has at most 59 invalid cycles in any
      900 cycles.
S5    After each marker (after the payload on lane 0) a lane is idle for
      the flush gap of 320 cycles before its next data symbol.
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
                                       is dropped, so the next data set is decoded
                                       without output.
Malformed packet                       The bank is rewritten and left invalid. The
                                       data set has no output.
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
which is ``scan_en``. Shift runs at 100 MHz (10 ns). The chains are listed
below (R22). A chain marked inverted returns the complement of the shifted
data.

================================  ======  ===================  ===========================
Chains                            Count   Flops each           Inverted
================================  ======  ===================  ===========================
``scan_in[c]`` to                 4       1,673 (c = 0 to 2),  c = 0, 1, 2
``scan_out[c]``                           1,674 (c = 3)
``scan_tile_in[8t+c]`` to         64      701 (c = 0),         c = 0 of every tile
``scan_tile_out[8t+c]``                   702 (c = 1 to 7)
================================  ======  ===================  ===========================

The block holds 51,613 scan flops (6,693 in the top, 5,615 in each tile).
The scan shift check of R22 shifts through all 68 chains on the final
netlists and passes. Shift timing is in section 5.2.

``scan_en`` drives the SE pin of every scan flop (5,615 in each tile and
6,693 in the top) and the test enable of every clock gate, through a tree
that the flow buffers (R02, R22). In R22 both sign-off modes hold it constant by case
analysis (0 in func, 1 in shift), and the flow declares its paths false.
The delay and slew of its tree, and its change between capture and shift,
are therefore not timed. This is an open item. The equivalence proofs of
R22 compare the layout with the RTL for ``scan_en = 0`` only.


8 Power
=======

8.1 Rails and static drop
-------------------------

The block has one supply domain with the rails VDD and VSS. Drop
percentages are of the TT supply, 0.7 V.
The static drop limit of 3% per rail is split between the levels, 0.5% to
the tile and 2.5% to the top (the specification, section 9.3). Sign-off
computes the drop at TT with the power of section 8.2 and ideal supplies
at the bump sites. The results are listed below.

===========  ==================  ==================  =======  =====
Level        VDD                 VSS                 Limit    Run
===========  ==================  ==================  =======  =====
Tile         0.235% (1.65 mV)    0.248% (1.74 mV)    0.5%     R22
Top          1.662% (11.6 mV)    1.591% (11.1 mV)    2.5%     R22
Sum          1.897%              1.839%              3%       R22
===========  ==================  ==================  =======  =====

The worst points of the top are the block LLR buffers (``g_lane[4]`` on
VDD, ``g_lane[3]`` on VSS). Of the block's 3%, 1.103% on VDD and 1.161% on
VSS are unused. The drop from the chip's supply to the bump sites is
outside these figures and is left to the chip, which must hold the rails
at every one of the 164 sites. Dynamic drop and current density were not
measured.

8.2 Power by part
-----------------

Power is computed at TT on the ``workload`` bench run in func mode, with
the activity of the final netlist and extracted parasitics. Each tile is
counted at its own run's 12.30 mW, measured on the tile of lane 0 on the
same bench run. The memories are counted at their Liberty power plus the
allowance of the sign-off limits (6.0 mW for each forward-metric memory,
2.0 mW for each block buffer), so their rows are estimates on abstract,
typical-only models. The split is listed below (R22, derived).

================================  ============  ============  ============
Part                              Top (mW)      Tiles, 8      Block (mW)
                                                (mW)
================================  ============  ============  ============
Logic                             6.31          75.02         81.32
Clock tree                        3.69          20.80         24.49
Hold buffers                      0.17          2.57          2.74
Forward-metric memories, 16       140.34 (est)  n/a           140.34 (est)
Block LLR buffers, 8              57.46 (est)   n/a           57.46 (est)
Total                             207.96        98.39         306.35
================================  ============  ============  ============

The sign-off total is 306.3 mW, about 0.44 A at 0.7 V (derived). Leakage
is 3.15 mW in the top, most of it in the memories' views, and 0.05 mW in
each tile (R22). Glitch power is not counted, since the activity
comes from a simulation without cell delays. The hold buffers are the
5,016 of the top (5,009 from repair and 7 from the patch stage) and the
3,862 of each tile.


9 Hand-off views
================

The views are written by ``make handoff`` into the hand-off folder of the
build. Each is listed below with the sign-off check that judged its source
in R22. The scripts of ``make handoff`` were run one by one on the R22
databases, not yet through make. Two checks read the written views: the
top's LEF against its GDS passes (333 pin names, 493 pin shapes in layer
and position, the outline), and the top's Liberty against its routed
timing at its ports fails on ``scan_out`` (20.5 ps at SS setup, 15.7 ps at
FF hold, model optimistic), whose long wires its arcs leave out. Every
other port group agrees within 6.6 ps. The status column stays open until
``make handoff`` has run whole.

===========================  ======  ==============  ======================================  ========
View                         Level   Corners, modes  Source judged in R22                    Status
===========================  ======  ==============  ======================================  ========
GDS                          top     n/a             DRC on 408 of 2,040 windows of 10 um,   open
                                                     LVS by tracing metal to cell pins. The
                                                     tile is merged in and the memory cells
                                                     are empty.
GDS                          tile    n/a             DRC on 36 of 117 windows, LVS by        open
                                                     tracing
LEF abstract                 top     n/a             none                                    open
LEF abstract                 tile    n/a             macro check, no difference from the     open
                                                     layout
Liberty                      top     SS, TT, FF      none                                    open
Liberty                      tile    SS, TT, FF      flat timing check, which fails on the   open
                                                     tile-to-tile chain ports (section 2)
Verilog, with and without    both    n/a             equivalence to the synthesised          open
supply pins                                          netlist and the RTL with
                                                     ``scan_en = 0``, scan shift simulation
SPEF                         both    SS, TT, FF      none (sign-off extracts its own, and    open
                                                     the clock check reads the flow's)
SDC                          top     func, shift     read by sign-off in both modes at       open
                                                     three corners
===========================  ======  ==============  ======================================  ========

ASAP7 has one set of extraction rules, so the three SPEF corners hold the
same parasitics (83.86 pF of wire capacitance at every corner, R22). The
committed top SDC finds its reference register through a procedure of the
sign-off tool (section 4.2). A handed-off SDC must carry the resolved
reference instead, because the chip's tools do not have that procedure.


10 Not checked
==============

The items below were not checked in R22, and no figure of this datasheet
covers them.

* The timing of the ``scan_en`` tree (section 7).
* Timing with the tile views on tile-to-tile paths (section 2).
* Real memories, with their layout, timing at SS and FF, power and drop.
* DRC outside the sampled windows, and 15 rules that stock blocks break
  (286,621 markers at the top, not judged).
* LVS with device extraction, since ASAP7 has no LVS deck.
* Antenna rules, since the kit has none.
* Dynamic drop, current density and electromigration.
* Crosstalk and noise.
* ATPG patterns and fault coverage.
* Glitch power.


11 Derived figures
==================

Figures marked "derived" were computed for this datasheet by read-only
queries on the R22 databases and reports, as stated below.

* Pins and grid. The top's final database and DEF were read for each pin's
  edge, layer and position, and for the straps of each rail. The bump
  sites are those of the top's sign-off configuration.
* TT clock figures. The project's clock check session was run at TT on the
  final databases and parasitics of both levels, with the tile's TT view,
  and its results were reduced as the check reduces them at SS and FF.
* Port slack. The sign-off's path slacks of each mode and corner were
  grouped by port.
* Power by part. The sign-off's instance power table of each level was
  summed by part. Hold buffers are the instances that the repair and patch
  stages named as such, the clock tree is the sign-off's clock figure, and
  logic is the rest of the standard cells. The memory allowances were
  added as sign-off adds them. The parts add up to the sign-off total.

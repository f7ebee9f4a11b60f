.. ============================================================================
.. r36_unit_breakdown.rst    cells, area and power by unit, release 1.0.1
.. ============================================================================

R36 Cells, area and power by unit of release 1.0.1
==================================================

Flat synthesis names 29,822 of the tile's 35,446 cells without a unit
prefix (counted in R35's ``synth.v``), so the signed-off netlist of
release 1.0.1 cannot be split by unit as it stands. R36 splits it at both
levels. Cells and area come from a second synthesis of the 1.0.1 RTL
(``c854f5d``) that keeps the units as modules. Power comes from sign-off's
per-instance table of the routed netlists of the R35 build (byte-identical
to R32), at TT on the workload with extracted parasitics, as sign-off
computes it. Each routed cell is given to a unit, and the unit's power is
the sum over its cells. No design or flow file of the release changed.

Method
------

``flow/unit_breakdown.tcl`` runs the reads, Liberty files, cell
restrictions, register mapping, ABC script and ABC constraints of
``flow/synth.tcl`` without ``-flatten``, so ABC maps each module on its
own. Two steps differ from the flat flow. ``read_slang`` is given
``--keep-hierarchy``, because it flattens the design at read time
otherwise, and it then keeps one module for each instance. ``opt_hier``
carries constants and unused outputs across the module boundaries, as
flattening does (the acquisition array's tied start vector, for one).
Port buffers go on the top's ports only. At the top, ``siso_tile`` is a
black box, as in the real flow.

Every register is tagged with the variable it drives as soon as the RTL
is read, and the tag follows it through slicing and merging. The same
script runs the steps of ``flow/synth.tcl`` up to the register names a
second time, so every register of the routed netlist finds its variable
and bit. All 5,615 registers of the tile and 6,693 of the top did, and the
generator stops on any that does not. A register belongs to the unit of
its variable.

``flow/unit_breakdown.py`` reads the routed ``final.odb`` of sign-off's
layout export and gives every other cell a unit as follows.

- Clock tree: every buffer and inverter reached from ``clk`` ahead of a
  register, gate or macro clock pin (tree buffers, root delay, balance
  and memory clock buffers).
- Clock gates: the ``ICGx1`` cells.
- Port buffers and hold cells: the names that ``flow/port_buffers.tcl``
  (``port_in_*``, ``port_out_*``, ``port_buffer_*``) and hold repair
  (``hold*``) give them.
- Logic, including repair buffers: each cell's signature is the set of
  units whose registers its outputs reach (fan-out) and the set whose
  registers feed it (fan-in). The reporting netlist, where most cells
  sit in a module of their own, gives for each signature the share of
  each unit by area, and a routed cell of that signature is split by
  those shares. A signature that the reporting netlist lacks falls back
  to the fan-out units. The combiner's stages have no module of their
  own, so its logic goes to the stage whose registers it loads. Inside
  the two minimum-tree cones, a cell whose inputs hold exactly one state
  of one operand vector (``second_forward``, ``second_backward``,
  ``third_one``) is a transition sum.
- Scan: cells whose outputs reach only scan-enable and scan-in pins are
  scan-enable buffers. The scan flop overhead is the area of a
  ``SDFHx1_ASAP7_75t_L`` over a ``DFFHQNx1_ASAP7_75t_L`` for every
  register. Its power comes from a run of OpenSTA on sign-off's inputs
  (libraries, database, TT parasitics, port constraints, activity) with
  every scan flop replaced by the plain flop. The same run without the
  swap reproduces sign-off's table for every instance exactly. The unit
  rows carry their registers at plain-flop area and power, and the scan
  row carries the difference.
- Macros: a memory counts with its Liberty power and the power that the
  top's sign-off limits add (6.0 mW a ``fakeram7_64x256``, 2.0 mW a
  ``fakeregfile_128x64``), a tile with the 12.22 mW of its own run, as
  sign-off counts them. The rows then add up to sign-off's total at both
  levels, 12.221 mW and 303.340 mW.

Reconciliation and tolerance
----------------------------

The reporting synthesis holds more cells than the flat one, as the
table below gives (standard cells only, R36 against R35's synthesis
reports).

=========  ===================  ===================  ==========================
Level      Flat synthesis       Kept by unit         Difference
=========  ===================  ===================  ==========================
Tile       35,446 cells,        39,879 cells,        +12.5 % cells, +8.8 % area
           4,579.30 um2         4,984.07 um2
Top        26,721 cells,        29,921 cells,        +12.0 % cells, +8.3 % area
           3,832.48 um2         4,152.22 um2
=========  ===================  ===================  ==========================

Before mapping the two differ by far less. Yosys's gate count after
generic synthesis is 32,105 flat against 32,709 kept for the tile
(+1.9 %), and 30,235 against 31,328 for the top (+3.6 %). Most of the
difference is thus ABC mapping each module alone, with the flow's port
constraints (a ``BUFx2`` driver and 3.898 fF) on every module port and
no path across a boundary. A second run from scratch gave the same
cell counts and tables to the last digit.

The flat synthesis can be split with the same rule as the routed netlist,
since its cells keep their names through layout (2,373 of the tile's and
1,326 of the top's, 183.14 and 100.65 um2, are gone from the routed
netlist and stay unassigned). The table below compares the two syntheses
by unit for the tile. Units above 100 um2 differ by -0.9 % (combiner
pipeline registers) to +34.4 % (backward array). The last two columns hold
the logic of the units that are modules of their own, as the reporting
netlist has it and as the plain fan-out rule would give it. That rule puts
only 85.9 % of the tile's module logic in the right unit (90.6 % at the
top), mainly because the track state's start-vector multiplexer feeds
forward-array registers only. The shares by signature correct this. In the
reporting netlist 95.9 % of the tile's logic area (96.2 % at the top) lies
with the main unit of its signature, so the split of the logic is good to
about 4 % of the logic area and power. The area columns of the unit tables
are the reporting synthesis as it stands and are not scaled to the flat
totals.

=================================  ==========  ==========  ================  ==============  ==================  ==============
Unit                               Flat (um2)  Kept (um2)  Difference (um2)  Difference (%)  Module logic (um2)  By cones (um2)
=================================  ==========  ==========  ================  ==============  ==================  ==============
Branch metrics                            8.6        12.7              +4.0           +46.6                 4.9             3.3
Forward array                           670.4       725.0             +54.7            +8.2               625.9           822.5
Acquisition array                       321.8       409.0             +87.2           +27.1               324.8           304.1
Backward array                          319.8       429.7            +109.9           +34.4               317.6           350.3
Combiner backward column trees          181.9       236.3             +54.4           +29.9               236.3           237.9
Combiner references and distances       310.4       353.2             +42.8           +13.8                   -               -
Combiner transition sums                143.2       149.8              +6.6            +4.6                   -               -
Combiner S0 minimum tree                208.6       214.5              +5.9            +2.8                   -               -
Combiner S1 minimum tree                243.3       256.7             +13.3            +5.5                   -               -
Combiner scaled difference                8.3         8.7              +0.4            +4.6                   -               -
Combiner pipeline registers             339.2       336.1              -3.1            -0.9                   -               -
Forward-mask history                    643.8       690.1             +46.3            +7.2               316.2           336.3
Packet decoder                           50.4        59.5              +9.1           +18.1                28.6            26.5
Slot control                            162.5       190.9             +28.5           +17.5               118.9            98.0
Track state                             552.5       642.8             +90.3           +16.3               254.3            42.9
Port registers                           14.4        14.5              +0.1            +0.5                   -               -
Forward-metric memory port              214.6       251.6             +37.0           +17.2                   -               -
Clock gates                               2.4         2.4              +0.0            +0.0                   -               -
Feed-through and ties                     0.0         0.7              +0.6               -                   -               -
=================================  ==========  ==========  ================  ==============  ==================  ==============

The same comparison for the top follows.

=========================  ==========  ==========  ================  ==============  ==================  ==============
Unit                       Flat (um2)  Kept (um2)  Difference (um2)  Difference (%)  Module logic (um2)  By cones (um2)
=========================  ==========  ==========  ================  ==============  ==================  ==============
Feeders                         428.9       512.6             +83.7           +19.5               281.7           263.5
Slot schedulers                 551.3       605.9             +54.7            +9.9               426.3           469.6
Stream unpackers               2529.4      2776.9            +247.5            +9.8              1279.3          1404.9
Buffer readers                  127.0       156.3             +29.3           +23.0               156.3             0.0
Output registers                 46.9        47.7              +0.8            +1.7                   -               -
Reset pipeline and arming         8.5        12.2              +3.7           +44.0                 8.0             7.9
Clock gates                      39.9        39.9              +0.0            +0.0                   -               -
Feed-through and ties             0.0         0.7              +0.7               -                 0.3             5.9
=========================  ==========  ==========  ================  ==============  ==================  ==============

Tile
----

The tile's breakdown follows. Cells and area are the reporting
synthesis, routed cells and area the R35 layout, and power sign-off's
table split by unit (R36).

=================================  =====  ==========  ============  =================  ==========  =========
Unit                               Cells  Area (um2)  Routed cells  Routed area (um2)  Power (mW)  Power (%)
=================================  =====  ==========  ============  =================  ==========  =========
Branch metrics                       106       12.67            62               9.23      0.0578        0.5
Forward array                       6766      725.05          6075             704.04      1.8138       14.8
Acquisition array                   3784      409.03          2841             329.42      0.7691        6.3
Backward array                      3831      429.75          2795             330.32      0.8171        6.7
Combiner backward column trees      2436      236.25          1737             183.07      0.0705        0.6
Combiner references and distances   3188      353.19          2642             318.49      0.3513        2.9
Combiner transition sums            1354      149.79          1279             143.23      0.1391        1.1
Combiner S0 minimum tree            2172      214.54          2140             210.08      0.2354        1.9
Combiner S1 minimum tree            2682      256.65          2569             245.22      0.3077        2.5
Combiner scaled difference           102        8.68            95               8.37      0.0024        0.0
Combiner pipeline registers         1242      336.06          1313             339.20      1.4869       12.2
Forward-mask history                4539      690.12          4391             650.94      1.2662       10.4
Packet decoder                       435       59.47           330              50.88      0.0670        0.5
Slot control                        1589      190.93          1298             168.89      0.3551        2.9
Track state                         3901      642.77          3090             558.95      0.1791        1.5
Port registers                        52       14.49            52              14.51      0.0633        0.5
Forward-metric memory port          1681      251.59          1365             217.26      0.9555        7.8
Clock gates                            9        2.36             9               2.36      0.0057        0.0
Clock tree                             0        0.00           328              72.68      2.5966       21.2
Scan flop overhead                     0        0.00             0             409.33      0.3056        2.5
Scan-enable buffers                    0        0.00           349              98.59      0.0030        0.0
Port buffers                           0        0.00           885              73.44      0.3002        2.5
Hold cells                             0        0.00           751              76.62      0.0721        0.6
Feed-through and ties                 10        0.67             0               0.02      0.0003        0.0
Fill and tap cells                     0        0.00        155533            4369.98      0.0000        0.0
Total                              39879     4984.07        191930            9585.13     12.2207      100.0
=================================  =====  ==========  ============  =================  ==========  =========

By area the five largest units are the forward array (725.05 um2), the
forward-mask history (690.12), the track state (642.77), the backward
array (429.75) and the acquisition array (409.03). Taken as one, the
combiner is larger than any of them, with 13,176 cells and 1,555.16 um2,
close to the 13,300 cells that the Specification, section 1, gives it.
By power the five largest rows are the clock tree (2.597 mW, 21.2 %),
the forward array (1.814 mW), the combiner's pipeline registers
(1.487 mW), the forward-mask history (1.266 mW) and the forward-metric
memory port (0.956 mW), and the combiner as a whole draws 2.593 mW. The
track state is the third largest unit by area but draws 0.179 mW,
because its 1,296 word registers are gated and clocked in 0.39 % of the
cycles.

Top
---

The top's breakdown follows, on the same terms. The SRAM and tile rows
carry no synthesis area, since their cells are macros.

=========================  =====  ==========  ============  =================  ==========  =========
Unit                       Cells  Area (um2)  Routed cells  Routed area (um2)  Power (mW)  Power (%)
=========================  =====  ==========  ============  =================  ==========  =========
Feeders                     4135      512.60          3388             445.70      0.8745        0.3
Slot schedulers             5224      605.94          4637             555.71      0.1541        0.1
Stream unpackers           18168     2776.92         16388            2589.72      2.3411        0.8
Buffer readers              1832      156.30          1560             131.22      0.2619        0.1
Output registers             296       47.71           292              47.27      0.1568        0.1
Reset pipeline and arming    101       12.17            94              10.83      0.0202        0.0
LLR buffer SRAMs               8           -             8            2247.17     57.4584       18.9
Forward-metric SRAMs          16           -            16           24897.60    140.4089       46.3
Tiles                          8           -             8           80171.80     97.7660       32.2
Clock gates                  152       39.89           152              39.89      0.0753        0.0
Clock tree                     0        0.00          2428             360.91      3.6463        1.2
Scan flop overhead             0        0.00             0             487.92      0.1384        0.0
Scan-enable buffers            0        0.00           442             122.52      0.0037        0.0
Port buffers                   0        0.00            96               7.12      0.0003        0.0
Hold cells                     0        0.00           928              94.71      0.0345        0.0
Feed-through and ties         13        0.69             0               0.00      0.0000        0.0
Fill and tap cells             0        0.00       2326542           67608.04      0.0000        0.0
Total                      29953     4152.22       2356979          179818.13    303.3404      100.0
=========================  =====  ==========  ============  =================  ==========  =========

The top's own standard cells draw 7.71 mW of its 303.34 mW. The stream
unpackers are its largest unit (2,776.92 um2, 2.341 mW) and the clock
tree its largest power row among the standard cells (3.646 mW).

Clock gates
-----------

At the tile 2,594 of 5,615 registers (46.2 %) sit behind a clock gate,
at the top 5,856 of 6,693 (87.5 %). The tables below give each group of
gates with the share of cycles its enable is high, from sign-off's
activity of the workload (duty of the ``ENA`` pin), and the share of
cycles its gated clock pulses. Both levels are R36 on R35's activity.

============================  ====================  =====  =========  ===============  ================  ===================
Gate group                    Unit                  Gates  Registers  Enable high (%)  Clock pulses (%)  Register power (mW)
============================  ====================  =====  =========  ===============  ================  ===================
u_track.gen_track[*].u_gate   Track state               4       1296             0.38              0.39                0.133
u_history.gen_bank[*].u_gate  Forward-mask history      2       1208            74.23             74.24                1.137
u_packet.gen_bank[*].u_gate   Packet decoder            2         54             0.12              0.12                0.002
u_track.u_held_gate           Track state               1         36             1.30              1.30                0.001
============================  ====================  =====  =========  ===============  ================  ===================

===========================================  ================  =====  =========  ===============  ================  ===================
Gate group                                   Unit              Gates  Registers  Enable high (%)  Clock pulses (%)  Register power (mW)
===========================================  ================  =====  =========  ===============  ================  ===================
g_lane[*].u_reader.u_acq.g_entry[*].u_gate   Stream unpackers     24       1440             2.88              2.89                0.171
g_lane[*].u_reader.u_bwd.g_entry[*].u_gate   Stream unpackers     24       1440             2.87              2.87                0.171
g_lane[*].u_reader.u_fwd.g_entry[*].u_gate   Stream unpackers     24       1440             2.87              2.87                0.171
g_lane[*].u_scheduler.u_start_gate           Slot schedulers       8        552             1.30              1.30                0.012
g_lane[*].u_feeder.g_record[*].u_count_gate  Feeders              40        360             0.10              0.11                0.031
g_lane[*].u_feeder.u_position_gate           Feeders               8        192            69.67             69.68                0.193
g_lane[*].u_reader.u_acq.u_fetch_gate        Stream unpackers      8        144             8.46              8.46                0.021
g_lane[*].u_reader.u_bwd.u_fetch_gate        Stream unpackers      8        144             8.42              8.43                0.020
g_lane[*].u_reader.u_fwd.u_fetch_gate        Stream unpackers      8        144             8.42              8.43                0.020
===========================================  ================  =====  =========  ===============  ================  ===================

Every gate group but the forward-mask history's banks (74.2 %) and the
feeders' position registers (69.7 %) is enabled in under 9 % of the
cycles.

Ungated registers
-----------------

The tile's largest ungated register groups are listed below. Bit
changes are the mean share of cycles in which a bit's output toggles,
from sign-off's gate-level activity. Word changes, the enable's share
of cycles and the changes made while the enable was low come from the
RTL bench (``+test=workload``, 11,049 cycles, lane 0) with
``flow/unit_activity.sv`` bound into every tile. The forward, acquisition
and backward words include their 32 mask bits.

==============================  ====  ==========  ===============  ===============  ================  ===============  ======================================  =========================
Register group                  Bits  Power (mW)  Bit changes (%)  Busiest bit (%)  Word changes (%)  Enable high (%)  Enable                                  Changes with enable low
==============================  ====  ==========  ===============  ===============  ================  ===============  ======================================  =========================
u_backward.metric_now            256       0.391             13.3             35.2              66.8             69.6  backward_load|~backward_identity        0
fmem_wdata                       256       0.392             21.9             35.4              69.7             74.1  write_enable                            5 (first in cycle 4379)
u_forward.metric_now             256       0.450             21.9             35.4              69.8             69.8  forward_load|~forward_identity          0
stored_metric                    256       0.455             22.8             37.0              72.6             77.0  u_control.second_running                5 (first in cycle 4445)
u_acquisition.metric_now         256       0.346             11.0             29.9              55.5             58.2  acquisition_load|~acquisition_identity  0
u_combiner.second_forward        256       0.427             18.7             37.1              72.6             69.5  u_combiner.first_valid                  344 (first in cycle 1055)
u_combiner.first_backward        256       0.346             13.3             35.2              66.7             69.5  step_valid                              29 (first in cycle 4189)
u_combiner.second_backward       256       0.322              4.1             29.2              54.4             69.5  u_combiner.first_valid                  27 (first in cycle 4190)
u_combiner.third_zero             80       0.107              8.8             31.7              62.9             69.5  u_combiner.second_valid                 376 (first in cycle 1)
u_combiner.third_one              36       0.044              2.4              8.2              16.8             69.5  u_combiner.second_valid                 244 (first in cycle 1)
u_backward.mask_now               32       0.038              1.6              5.3                 -                -  -                                       -
u_forward.mask_now                32       0.039              4.2              5.6                 -                -  -                                       -
u_mask.mask                       32       0.038              4.5              6.1                 -                -  -                                       -
u_acquisition.mask_now            32       0.037              1.4              4.4                 -                -  -                                       -
u_combiner.first_backward_mask    32       0.038              2.6              5.3                 -                -  -                                       -
u_combiner.first_column           32       0.044             11.3             19.8              37.4             69.5  step_valid                              27 (first in cycle 4189)
==============================  ====  ==========  ===============  ===============  ================  ===============  ======================================  =========================

The three ACS arrays change their words in exactly the cycles of their
step enable (``load | ~identity``), which is high in 58 % to 70 % of the
cycles, so a clock gate on that enable would stop 864 registers in 30 %
to 42 % of the cycles without changing any value. ``fmem_wdata`` changes
in 69.7 % of the cycles and ``write_enable`` is high in 74.1 %. The five
changes with it low load data that no write uses, since ``fmem*_we``
loads from the same enable. The combiner's stage registers follow the
valid bit of the stage before them (``step_valid`` high in 69.5 % of the
cycles). Their changes with the valid low are data that the output
stage discards, because ``out_llr`` is forced to zero unless
``fourth_valid`` is set. ``stored_metric`` against
``u_control.second_running`` was not traced further. In all, the eight
256-bit groups (2,048 registers, 0.32 to 0.46 mW each) load in every
cycle while their words change in 54 % to 73 % of the cycles.

At the top the largest ungated groups are small, and several barely
change. Only the per-bit rates from sign-off's activity were taken
there.

====================================  ====  ==========  ===============  ===============
Register group                        Bits  Power (mW)  Bit changes (%)  Busiest bit (%)
====================================  ====  ==========  ===============  ===============
g_lane[*].u_feeder.window_set           80       0.088              0.0              0.0
g_lane[*].ldpc_window_reg               64       0.074              0.1              0.4
g_lane[*].u_feeder.in_llr               48       0.094             34.8             35.6
g_lane[*].u_scheduler.step              48       0.078             25.3             77.0
g_lane[*].ldpc_llr_reg                  48       0.060              3.1              5.6
g_lane[*].u_feeder.window_last          40       0.046              0.0              0.0
g_lane[*].u_reader.u_acq.field          32       0.061             33.3             74.1
g_lane[*].u_reader.u_acq.words_left     32       0.038              3.8              7.5
g_lane[*].u_reader.u_bwd.field          32       0.062             33.4             74.1
g_lane[*].u_reader.u_bwd.words_left     32       0.038              3.7              7.5
g_lane[*].u_reader.u_fwd.field          32       0.065             33.3             74.1
g_lane[*].u_reader.u_fwd.words_left     32       0.038              3.7              7.5
g_lane[*].u_feeder.set_count            16       0.017              0.0              0.0
g_lane[*].u_reader.u_acq.filled         16       0.020              8.1             15.8
g_lane[*].u_reader.u_acq.read_index     16       0.020              5.6              5.6
g_lane[*].u_reader.u_acq.write_index    16       0.019              5.6              5.6
====================================  ====  ==========  ===============  ===============

Hold cells
----------

The tile's 751 hold cells and the top's 928 are listed below by where
their path starts or ends and by the unit that their cone gives them.
"Scan path" covers cells whose outputs reach only scan-in pins or that
start at a scan input port.

==============================  ===========================  =====  ==========  ==========
Kind                            Unit                         Cells  Area (um2)  Power (mW)
==============================  ===========================  =====  ==========  ==========
Internal                        Forward-metric memory port     217       22.15      0.0307
Internal                        Track state                   46.9        4.79      0.0000
Internal                        Packet decoder                  20        2.04      0.0000
Internal                        Forward-mask history           4.7        0.48      0.0000
Internal                        Slot control                     4        0.41      0.0000
Internal                        Combiner pipeline registers      2        0.20      0.0000
Internal                        Forward array                  0.3        0.04      0.0000
Port input                      Port registers                  69        7.04      0.0061
Port input                      Packet decoder                   9        0.92      0.0015
Port input                      Scan chains                      2        0.17      0.0000
Port input from SRAM read data  Forward-metric memory port     267       27.25      0.0321
Scan path                       Scan chains                    109       11.12      0.0017
Total                                                          751       76.62      0.0721
==============================  ===========================  =====  ==========  ==========

===========  =========================  =====  ==========  ==========
Kind         Unit                       Cells  Area (um2)  Power (mW)
===========  =========================  =====  ==========  ==========
Internal     Feeders                      8.5        0.86      0.0000
Internal     Slot schedulers              1.5        0.16      0.0000
Internal     Reset pipeline and arming      1        0.10      0.0000
Port input   Feeders                    183.1       18.69      0.0298
Port input   Stream unpackers            14.9        1.52      0.0000
Port input   Reset pipeline and arming      4        0.41      0.0000
Port input   Scan chains                    4        0.41      0.0000
Port input   Buffer readers               0.7        0.07      0.0000
Port input   Slot schedulers              0.2        0.02      0.0000
Scan path    Scan chains                  707       72.16      0.0047
Tile input   Reset pipeline and arming      1        0.10      0.0000
Tile output  Output registers               2        0.20      0.0000
Total                                     928       94.71      0.0345
===========  =========================  =====  ==========  ==========

At the tile, 484 hold cells sit on the SRAM read path into
``stored_metric``, 267 at the read-data ports and 217 between the read
multiplexer and the registers. At the top,
707 of 928 are on the scan chains and 183 on the detector inputs.

Key report lines
----------------

The generator's summary, tile first::

    siso_tile: cone rule on the reporting netlist: 85.9 % of 2227.5 um2 of module logic in its own unit
    siso_tile: 136 cone signatures; 95.9 % of the logic area lies with the main unit of its signature
    siso_tile: power 12.221 mW, sign-off 12.221 mW
    siso_tile: scan flop overhead 0.306 mW from the swapped run
    siso_tile: routed logic by method: calibrated 57.9 %, fan-out 37.7 %, scan 3.3 %, calibrated by fan-out 0.8 %, split 0.2 %, fan-in 0.1 %
    siso_tile: standard cells: flat synthesis 35446 cells 4579.30 um2; reporting synthesis 39879 cells 4984.07 um2 (12.5 % cells, 8.8 % area)
    siso_tile: 2373 flat-synthesis cells are gone from the routed netlist (183.14 um2)
    siso_tile: 2594 of 5615 registers behind a clock gate (46.2 %)
    magnesite_siso: cone rule on the reporting netlist: 90.6 % of 2151.8 um2 of module logic in its own unit
    magnesite_siso: 59 cone signatures; 96.2 % of the logic area lies with the main unit of its signature
    magnesite_siso: power 303.340 mW, sign-off 303.340 mW
    magnesite_siso: scan flop overhead 0.138 mW from the swapped run
    magnesite_siso: routed logic by method: calibrated 90.7 %, scan 6.3 %, calibrated by fan-out 2.7 %, split 0.2 %, fan-in 0.0 %
    magnesite_siso: standard cells: flat synthesis 26721 cells 3832.48 um2; reporting synthesis 29921 cells 4152.22 um2 (12.0 % cells, 8.3 % area)
    magnesite_siso: 1326 flat-synthesis cells are gone from the routed netlist (100.65 um2)
    magnesite_siso: 5856 of 6693 registers behind a clock gate (87.5 %)

Reproduction
------------

The tables come from a folder of their own, with the 1.0.1 sources
extracted there. The two syntheses (side by side) and the tables took
5 min 24 s and 3.9 GB at most, and the bench builds in 35 s on four
jobs::

    B=/var/cache/mag-breakdown
    git -C /work/main archive c854f5d rtl designs flow tb tests | tar -x -C $B/src
    cd $B/src
    export FLOW_HOME=/opt/orfs/flow
    P=$(python3 flow/design_files.py designs/siso_tile.json period_ps)
    DESIGN=siso_tile OUT=$B/report/siso_tile CLOCK_PERIOD_PS=$P BLACKBOXES="" \
        SYNTH_FILES="$(python3 flow/design_files.py designs/siso_tile.json files)" \
        yosys -c /work/main/flow/unit_breakdown.tcl > $B/report/siso_tile/unit_breakdown.log
    DESIGN=magnesite_siso OUT=$B/report/magnesite_siso CLOCK_PERIOD_PS=$P BLACKBOXES="siso_tile" \
        SYNTH_FILES="$(python3 flow/design_files.py designs/magnesite_siso.json files)" \
        yosys -c /work/main/flow/unit_breakdown.tcl > $B/report/magnesite_siso/unit_breakdown.log
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $B/bench/obj --cc --main \
        --exe --prefix Vbench --top-module magnesite_siso_tb -o bench --x-initial unique \
        --x-assign unique -Irtl/top -Itb -Irtl/common -Irtl/tile rtl/models/*.sv \
        rtl/common/clock_gate.sv rtl/tile/*.sv rtl/top/*.sv tb/magnesite_siso_tb.sv \
        /work/main/flow/unit_activity.sv
    make -s -C $B/bench/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
    $B/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=1.06667 > $B/bench/workload.log
    cd $B
    openroad -no_init -no_splash -python -exit /work/main/flow/unit_breakdown.py \
        /var/cache/mag-rel103 /var/cache/mag-rel103/signoff report tables \
        --scan-power --activity bench/workload.log

The same commands on the release 1.1 build and its sign-off folder give
the after figures. A variable, register name or clock path that the unit
rules do not cover stops the generator with its name.

Not done
--------

- The first estimate (about 206,000 cells in all) gives no figure by
  unit in the documents, so the growth to the built size is shown here
  by unit against the built netlists only, not against the estimate.
- The word change rates and the enables were simulated on the RTL for
  the tile's lane 0 only. The top's groups have per-bit rates only.
- No proposed gate was checked for equivalence. The claim that the
  changes with an enable low are never used rests on the RTL as read,
  and was not checked at all for ``stored_metric``.
- Glitch power is not in the figures, because sign-off's activity comes
  from a run without cell delays.
- The scan overhead power is an OpenSTA what-if on sign-off's setup, not
  a sign-off figure.
- The top's hold cells on detector inputs are split between feeders and
  unpackers by signature share, and 14.9 of them land with the unpackers
  although the detector inputs feed the feeders only.

.. ============================================================================
.. r41_grade_first_run.rst    1000 MHz tile with the 1.1 settings
.. ============================================================================

R41 The 1000 MHz tile with the release 1.1 settings
===================================================

The 1000 MHz grade is built from the frozen RTL (``bbc70d9``) into the
release 1.1 outline. This run builds the tile with ``make GRADE=1000
gds-tile`` and nothing else changed: the functional SDC takes 1000 ps from
``GRADE``, and every stage script, margin and cell list is release 1.1's.
It was built on 8 threads in ``build/siso_tile_1000``. The plan expected
about -36 ps at SS from scaling the 1.1 layout, and warned that the flow's
setup repair stops at a margin of 2 to 10 ps, so that the 1.1 slack says
little about how far the tile can go. This run sets the size of the job.

Synthesis is byte-identical to release 1.1 (33,807 cells, 4,392.8 um2),
since ABC's delay target stays at the design's 1066.67 ps. The floorplan,
pins and LEF outline are therefore release 1.1's too. The LEF differs from
release 1.1's only in its routing obstructions.

Stage results
-------------

The stage reports at SS, against the release 1.1 tile (R40) at its own
period, are below. Placement is timed with ideal clocks, the later stages
with the built tree.

========================  ======================  ======================
Stage                     1000 MHz (R41)          937.5 MHz (R40)
========================  ======================  ======================
Placement, WNS            +56.2 ps                +84.3 ps
Placement, cells          34,120                  33,929
Placement, cell area      4,785.9 um2             4,768.9 um2
Placement, utilisation    51.8%                   51.6%
Clock tree, WNS / TNS     -9.2 / -41.4 ps         -27.9 / -1,242.5 ps
Clock tree, hold at FF    +10.2 ps                +9.7 ps
Global route, WNS         +5.1 ps                 +6.7 ps
Extracted, setup SS       +24.9 ps                +30.6 ps
Extracted, setup TT / FF  +145.8 / +198.6 ps      +163.3 / +221.6 ps
Extracted, hold SS / FF   +20.8 / +8.2 ps         +28.7 / +7.1 ps
Hold cells                827                     880
SLVT share                0.2%                    0.1%
Routing violations        0                       0
========================  ======================  ======================

Placement grows the cell area by 17.0 um2 over release 1.1, well inside
the growth budget of about 150 um2, and the 191 extra cells are repair
buffers. The extracted tile meets 1000 ps with 24.9 ps in hand at SS, so
the flow's own repair closes the grade with the 1.1 settings.

Path classes
------------

``flow/path_classes.tcl`` times a database at one corner and sorts every
endpoint under a slack bound by the class of its path. After the clock
tree, on placement parasitics, only the track state misses::

    path classes at SS, period 1000.00 ps, endpoints with slack under 30 ps
    class                   worst_ps    tns_ps      <0     <10     <20     <30  worst path
    backward ACS                27.5       0.0       0       0       0       9  backward_position[1]$_DFFE_PP_/QN -> backward_metric[28]$_DFFE_PP_/D
    combiner max trees          25.9       0.0       0       0       0       1  u_combiner.second_forward[167]$_DFF_P_/QN -> u_combiner.third_one[0]$_DFF_P_/D
    forward ACS                 17.0       0.0       0       0       2       5  forward_metric[189]$_DFF_P_/QN -> forward_metric[8]$_DFF_P_/D
    track state                 -9.2     -41.4       8      25      50      80  forward_metric[189]$_DFF_P_/QN -> u_track.gen_track[1].word[80]$_DFF_P_/D

The same report on the release 1.1 tree, at 1066.67 ps, reads worse
(track state -27.9 ps over 64 endpoints, forward ACS -4.0 ps), because
placement repair at 1000 ps had already shortened these paths. No port,
SRAM bus or combiner path is within 25 ps of the limit at 1000 ps. After
routing and extraction only three endpoints lie under 30 ps, all in the
track state::

    path classes at SS, period 1000.00 ps, endpoints with slack under 30 ps
    class                   worst_ps    tns_ps      <0     <10     <20     <30  worst path
    track state                 24.9       0.0       0       0       0       3  forward_metric[189]$_DFF_P_/QN -> u_track.gen_track[1].word[79]$_DFF_P_/D

The worst path runs from a forward metric register through the track
state's compare and select logic, 26 cells deep. Two things cost it time
that no sizing returns. Hold repair put a delay cell directly behind the
launching register, which feeds a short path as well (``hold3074``,
HB4xp67, 89.1 ps), and the capturing register's clock arrives 42.0 ps
before the launching one's::

    276.8  276.8   clock network delay (propagated)
     72.6  349.4 v forward_metric[189]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     89.1  438.5 v hold3074/Y (HB4xp67_ASAP7_75t_L)
     ...
     53.1  948.5 ^ place1207/Y (BUFx24_ASAP7_75t_L)
     ...
    234.8 1234.8   clock network delay (propagated)
     11.8 1214.5   clock reconvergence pessimism
          24.9     slack (MET)

Both are levers held in reserve. Nothing below 25 ps justified an SLVT
swap or timing-driven sizing, so the planned SLVT share of about 15% was
not spent, and the tile keeps 0.2%.

Tile setup at TT and FF
-----------------------

Release 1.1 signed off with 11 ps less setup slack at TT and FF than
release 1.0.1 (R32: +172.1 and +230.7 ps; R40: +160.4 and +219.6 ps),
while SS gained 0.9 ps. At TT and FF the worst setup path is not a register path but the
SRAM read bus into the stored forward vector, which release 1.1 gates.
The 1000 MHz tile shows the same path at both corners::

    path classes at TT, period 1000.00 ps, endpoints with slack under 250 ps
    class                   worst_ps    tns_ps      <0     <10     <20     <30  worst path
    SRAM bus out               221.4       0.0       0       0       0       0  fmem_wdata[97]$_DFF_P_/QN -> fmem_wdata[97]
    SRAM read bus in           145.8       0.0       0       0       0       0  fmem1_rdata[86] -> stored_metric[86]$_DFF_P_/D
    port in                    188.0       0.0       0       0       0       0  acq_llr[4] -> acq_llr_reg[4]$_DFF_P_/D
    port out                   201.6       0.0       0       0       0       0  cfg_out_data[1]$_DFF_P_/QN -> cfg_out_data[1]

In release 1.1 (``final.odb`` of R40 at TT, from the flow's timing) this path carries two hold
cells (52.8 and 91.6 ps) behind the port buffer, and its register is
clocked 13.1 ps ahead of the tile's mean arrival, from which the port
budget counts::

    194.1  194.1   clock network delay (propagated)
    640.0  834.1 v input external delay
     52.8  907.6 v hold2724/Y (HB4xp67_ASAP7_75t_L)
     91.6 1034.1 v hold2725/Y (HB4xp67_ASAP7_75t_L)
    181.0 1247.7   clock network delay (propagated)
          163.3    slack (MET)

The release 1.0.1 tile was built again from ``9438531`` on 8 threads for
this comparison (``make eco-tile``, final report as R32: +29.7 ps at SS,
+176.7 ps at TT in the flow's report). Its worst TT path is the same
class, with less delay in its hold cells::

    path classes at TT, period 1066.67 ps, endpoints with slack under 250 ps
    class                   worst_ps    tns_ps      <0     <10     <20     <30  worst path
    SRAM read bus in           174.4       0.0       0       0       0       0  fmem1_rdata[64] -> stored_metric[64]$_DFF_P_/D

    199.3  199.3   clock network delay (propagated)
    640.0  839.3 v input external delay
     55.2  913.9 v hold2428/Y (HB4xp67_ASAP7_75t_L)
     78.3 1023.1 v hold2429/Y (HB4xp67_ASAP7_75t_L)
    180.8 1247.5   clock network delay (propagated)
          174.4    slack (MET)

The path inside the tile is 17.3 ps longer in release 1.1 (hold cells
+10.9 ps, the AND-OR gate between them +4.1 ps), and its register is
clocked 5.4 ps later against the mean, which gives back part of it. The
hold cells are sized at FF, where the earliest input arrival is the
tile's mean clock arrival. There the gates moved the mean and left the
stored vector's registers where they were (``flow/register_arrivals.tcl``
on the final databases and SPEF of 1.0.1, 1.1 and this run)::

    1.0.1  FF all               5615 registers  min  152.1  mean  160.8  max  171.6 ps
    1.0.1  FF stored_metric*     256 registers  min  157.8  mean  165.2  max  171.1 ps
    1.0.1  hold cells on stored_metric* inputs: 217
    1.1    FF all               5579 registers  min  146.5  mean  156.4  max  170.0 ps
    1.1    FF stored_metric*     256 registers  min  161.8  mean  165.5  max  170.0 ps
    1.1    hold cells on stored_metric* inputs: 260
    R41    FF all               5579 registers  min  149.4  mean  162.7  max  174.6 ps
    R41    FF stored_metric*     256 registers  min  158.6  mean  162.2  max  166.7 ps
    R41    hold cells on stored_metric* inputs: 201

The stored vector's registers sit 9.1 ps after the mean at FF in release
1.1 against 4.4 ps in 1.0.1, so hold repair put 260 hold cells on their D
pins against 217, and the longest of these paths loses at TT and FF
setup what it gained in hold. In this run the stored vector's registers
lie at the mean, and 201 hold cells serve them. SS, which sets the clock, is not affected,
because its worst paths lie inside the tile. The tightest hold in
sign-off is the same bus at FF (``hold/func/FF 0.004177 ns,
fmem1_rdata[28] to stored_metric[28]``). At the top these inputs come
from an SRAM's clock-to-output, so the tile's budget, which counts from
the mean, is the stricter side.

Clock and hold cells
--------------------

The tree is release 1.1's. Register arrivals at SS run from 253.8 to
293.1 ps with a mean of 273.7 ps (R40: 254.2 to 291.1, mean 268.4).
``flow/hold_cells.py`` follows each chain of hold cells to the registers
it serves and asks whether their clocks come through a gate. Of 778
chains in this tile, 676 feed gated registers and 84 only free ones, and
release 1.1 reads the same way (727 and 98 of 829)::

    hold cells 827 in 778 chains
    launch   capture         chains
    none     gated              450
    gated    gated              185
    none     free                60
    free     gated               40

Of the 5,579 registers, 4,793 are gated. Their clocks spread over 39.3 ps
at SS and 25.2 ps at FF, against 14.8 and 13.5 ps for the 786 free
registers, because the tree builder balances the gated branches
coarsely::

    SS gated             4793 registers  min  253.8  mean  272.9  max  293.1 ps
    SS free               786 registers  min  271.2  mean  278.8  max  286.0 ps
    FF gated             4793 registers  min  149.4  mean  161.9  max  174.6 ps
    FF free               786 registers  min  160.1  mean  167.0  max  173.6 ps

That spread, not the gate delay, is what the hold cells pay for. Tighter balancing of the gated branches was not tried.

Sign-off
--------

The first sign-off run of ``siso_tile_1000`` passed every timing,
layout and function check, with setup +24.85 ps and hold +4.18 ps, and
failed ``power`` and ``ir`` on the bench's period::

    FAIL  power        2 of 3 items passed, 572 s
        fail period/clk: the workload test=workload runs clk at 1.066 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

The bench clocks every run at the design's first clock, 1.06667 ns, so
both grade configurations now run the workload with ``+period_ns=1.0``
under ``[power]``. The goals check then lacked ``power_mw``, and the
record check had no row for the new name.

A second whole run on the same build, on 3 jobs with ``--record``, passed
every check, and its figures are the grade's rows in ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 406 s
    PASS  power        3 of 3 items passed, 729 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siso_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    power total 11.82 mW on the run test=workload +period_ns=1.0, mode func, corner TT
    ir drop/VDD 0.30286 % (at most 0.5), 2.12 mV at clkbuf_1_0__f_u_history.gen_bank[1].gated_clk (37.044, 14.85)
    ir drop/VSS 0.21971 % (at most 0.5), 1.54 mV at clkbuf_leaf_8_clk_regs (24.786, 76.14)

=======================  ====================  ====================
Sign-off figure          1000 MHz (R41)        937.5 MHz (R40)
=======================  ====================  ====================
Setup, worst             +24.9 ps              +30.6 ps
Hold, worst              +4.2 ps               +7.9 ps
Power at TT              11.82 mW              11.09 mW
Drop, VDD / VSS          0.303% / 0.220%       0.204% / 0.198%
Cell area                4,997.7 um2           4,986.0 um2
Wire length              170,451 um            170,785 um
=======================  ====================  ====================

Power is 6.6% above release 1.1's, against 6.7% for the clock alone, and
0.40 mW under the grade's 12.22 mW. The tightest hold is the SRAM read
bus into the stored forward vector at FF (``fmem1_rdata[28]``), a port
path whose earliest input arrival is the tile's mean clock arrival. At
the top the same path starts at an SRAM's clock-to-output, and the flat
timing check judges it there.

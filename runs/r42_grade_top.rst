.. ============================================================================
.. r42_grade_top.rst    1000 MHz top on the grade's tile, sign-off
.. ============================================================================

R42 The 1000 MHz top on the grade's tile
========================================

The top was built with ``make GRADE=1000 views gds-top`` on 12 threads
from the R41 tile's views, with no change to its floorplan, grid, clock
structure or settings. Its synthesis, die, tile pitch and bands are
release 1.1's (floorplan report: die 998.352 x 194.400 um, tile pitch
124.848 um, channel 5.022 um). The tile's LEF equals release 1.1's in
outline and pins, and differs only in the routing obstructions.

Stage results
-------------

The top's stage reports at SS, against release 1.1 (R39 and R40, the same
layout), are below.

========================  ======================  ======================
Stage                     1000 MHz (R42)          937.5 MHz (R40)
========================  ======================  ======================
Placement, WNS            +25.5 ps                +125.5 ps
Clock tree, WNS           +23.7 ps                +55.2 ps
Global route, WNS         +40.2 ps                +15.2 ps
Extracted, setup SS       +25.0 ps                +91.4 ps
Extracted, setup TT / FF  +164.9 / +237.9 ps      +250.5 / +318.9 ps
Extracted, hold SS / FF   +32.6 / +11.1 ps        +31.5 / +10.4 ps
Cells / hold cells        30,063 / 903            30,018 / 894
SLVT share                1.2%                    1.1%
Routing violations        0                       0
========================  ======================  ======================

The top loses nearly the whole 66.7 ps at SS, as the plan expected, since
its worst paths start at a port whose budget stays at 480 ps. The patch
stage took one delay buffer out of two register files' clock branches,
whose lead at FF had fallen to 49.4 and 49.9 ps (50 ps due), and added no
hold buffer::

    top_patch: g_lane[0].u_buffer.u_ram leads by 49.4 ps at FF: memory_file_1_delay_0 (BUFx4_ASAP7_75t_L) taken out
    top_patch: g_lane[4].u_buffer.u_ram leads by 49.9 ps at FF: memory_file_5_delay_0 (BUFx4_ASAP7_75t_L) taken out
    top_patch: 0 hold buffers; 0 endpoints still under 8.0 ps before routing

Sign-off
--------

``signoff run signoff/magnesite_siso_1000.toml -j 6 --record`` on this
build, beside the grade's checks, took 72 minutes::

    PASS  slack        36 of 36 items passed, 2786 s
    PASS  power        3 of 3 items passed, 2164 s
    PASS  ir           2 of 2 items passed, 3428 s
    PASS  drc          3 of 3 items passed, 4292 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS magnesite_siso_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS 0.021594 ns (at least 0), scan_tile_in[25] to g_lane[3].u_tile/scan_in[1]
    hold/func/FF 0.011348 ns (at least 0), g_lane[4].u_feeder.g_record[4].count[5]$_DFF_P_/QN to g_lane[4].u_feeder.g_record[2].count[0]$_DFF_P_/SI
    goals throughput_1000_mbps 8000 (at least 8000)
    goals bench_latency_cycles 840 (at most 900)
    levels siso_tile build/signoff/siso_tile_1000/report.json says PASS
    power total 313.7 mW on the run test=workload +period_ns=1.0, mode func, corner TT
    ir drop/VDD 1.6534 % (at most 2.5), 11.6 mV at g_lane[6].u_buffer.u_ram (824.98, 27.12)
    ir drop/VSS 1.6146 % (at most 2.5), 11.3 mV at g_lane[5].u_buffer.u_ram (700.132, 26.736)

The worst setup path is a tile scan input (``scan_tile_in``) into a tile's
scan input pin, at +21.6 ps at SS. The memories draw the grade's 6.4 and
2.14 mW in the drop, which rises from 1.550% to 1.653% on VDD.

Project checks
--------------

``make GRADE=1000 checks-layout`` (scan shift through all 68 chains,
four-state reset, floorplan with the die of release 1.1, SLVT share,
clock) passed on this build, and so did ``check-flat-timing``,
``check-ir`` and ``check-mutant-proof``. The lines of the clock, flat
timing and drop checks::

    PASS  siso_tile period       SS      1000.00 ps                     1000.00 ps, siso_tile_1000.limits       func clock of the limits
    PASS  siso_tile insertion    SS      293.1 ps, mean 273.7           330 ps                                  290 +- 15 ps at SS
    PASS  siso_tile skew         SS      39.3 ps                        80 ps                                   50 ps
    PASS  block insertion        SS      549.3 ps, mean 516.5           595 ps                                  560 ps at SS
    PASS  block skew             SS      66.0 ps                        100 ps                                  80 ps
    PASS  tile clk pins          SS      229.5 to 256.2 ps                                                      about 240 ps
    PASS  memory lead            SS      75.3 ps at g_lane[1].u_buffer  45 ps, 0 of 24 short                    about 80 ps at SS
    PASS  memory lead            FF      50.8 ps at g_lane[1].u_buffer  45 ps, 0 of 24 short                    about 80 ps at SS

    PASS  setup flat worst  SS      0      23.9 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[186]$_DFF_P_/SI   the block's worst path, flat; 0 endpoints under 10 ps
    PASS  setup slack       SS      7063   5.3 ps at g_lane[5].u_tile/fmem_wdata[218] (414.2 flat, 419.4 model)      0 over 10 ps
    PASS  hold flat worst   FF      8      9.3 ps at g_lane[0].u_tile/u_acquisition.metric_now[215]$_SDFF_PP0_/SI    the block's worst path, flat; 8 endpoints under 10 ps
    PASS  hold slack        FF      7063   2.7 ps at g_lane[5].u_tile/scan_in[7] (52.0 flat, 54.7 model)             0 over 10 ps
    check-flat-timing: PASS

    PASS  sign-off runs  siso_tile_1000 at 1000.00 ps  magnesite_siso_1000 at 1000.00 ps
    PASS  VDD            0.303% of 0.5                 1.653% of 2.5                      1.956%  3.0%
    PASS  VSS            0.220% of 0.5                 1.615% of 2.5                      1.834%  3.0%
    check-ir: PASS

The whole block, flat, has no negative slack on any of the six sides:
+23.9 ps setup at SS and +9.3 ps hold at FF, both inside a tile. The tile
views lie within 5.3 ps of flat timing on the sides they are built for.
The tile's insertion, up to 293.1 ps, is within its target of 290 ps
+- 15 ps. The memory lead at FF is 50.8 ps, 5.8 ps
above its limit, after the patch stage's two changes. The mutant proof
took 9.2 CPU s.

Against release 1.1
-------------------

Slack and power are sign-off's, func mode, power at TT on the workload.

=====================================  ===================  ===================
Quantity                               937.5 MHz (R40)      1000 MHz (R41, R42)
=====================================  ===================  ===================
Tile cells, routed / hold cells        34,915 / 880         35,083 / 827
Tile cell area                         4,986.0 um2          4,997.7 um2
Tile SLVT share                        0.1%                 0.2%
Tile utilisation, stitched             51.6%                51.8%
Tile setup, sign-off                   +30.6 ps             +24.9 ps
Tile hold, sign-off                    +7.9 ps              +4.2 ps
Tile insertion / skew at SS            291.1 / 36.9 ps      293.1 / 39.3 ps
Tile power                             11.09 mW             11.82 mW
Tile drop, VDD / VSS                   0.204% / 0.198%      0.303% / 0.220%
Top cells, routed / hold cells         30,018 / 894         30,063 / 903
Top SLVT share                         1.1%                 1.2%
Top setup, sign-off                    +91.4 ps             +21.6 ps
Top hold, sign-off                     +10.4 ps             +11.3 ps
Block insertion / skew at SS           543.0 / 61.2 ps      549.3 / 66.0 ps
SRAM clock lead, SS / FF               88.1 / 60.9 ps       75.3 / 50.8 ps
Top power                              294.3 mW             313.7 mW
Top drop, VDD / VSS                    1.550% / 1.515%      1.653% / 1.615%
Drop summed, VDD / VSS                 1.754% / 1.713%      1.956% / 1.834%
Flat worst, setup SS / hold FF         +30.6 / +7.9 ps      +23.9 / +9.3 ps
Throughput                             7,500 Mb/s           8,000 Mb/s
=====================================  ===================  ===================

Both levels of the grade are signed off on this development build. The
release invocation (``make signoff GRADE=1000`` from a clean checkout)
follows in R43.

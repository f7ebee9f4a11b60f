.. ============================================================================
.. r38_vector_clock_gates.rst    tile vector registers behind clock gates
.. ============================================================================

R38 Vector registers behind clock gates
=======================================

In R35 the tile's 5,615 registers drew 5.63 of its 12.22 mW at TT on the
workload, and its clock tree another 2.56 mW. Only the step history, the
track states and the packet banks sat behind clock gates (9 gates). The
largest ungated groups were the vector registers, from sign-off's power
table of R35 (``power/instances.tsv``):

==================================  =========  =========
Register group                      Flops      Power
==================================  =========  =========
``stored_metric``                   256        0.455 mW
``u_forward.metric_now``            256        0.450 mW
``u_backward.metric_now``           256        0.391 mW
``u_acquisition.metric_now``        256        0.346 mW
``u_combiner.first_backward``       256        0.346 mW
``u_combiner.second_backward``      256        0.322 mW
``u_combiner.second_forward``       192        0.319 mW
``u_combiner`` third and fourth     about 270  0.27 mW
==================================  =========  =========

``fmem_wdata`` (256 flops, 0.392 mW) is a tile output, so it stays as it
is. Each of the groups above already had an enable that says when its
value is needed. An identity step (padding, or no window running) keeps
the trellis vector, so its registers reload the same value. The stored
forward vector and the combiner's stages are read only on steps that
carry an output, and every output is forced to zero without its valid.

Change
------

Commit ``bbc70d9`` puts each group behind a clock gate of its own:

==========================  ==========================  =================
Gate                        Enable                      Enable high (R38)
==========================  ==========================  =================
``u_forward.u_gate``        ``load | ~identity``        69.8%
``u_acquisition.u_gate``    ``load | ~identity``        58.2%
``u_backward.u_gate``       ``load | ~identity``        69.6%
``u_stored_gate``           ``output_valid``            69.5%
``u_combiner`` stage 1      ``step_valid``              69.5%
``u_combiner`` stages 2-4   valid of the stage before   69.5%
==========================  ==========================  =================

The enable figures are the duty of each gate's ``ENA`` pin in sign-off's
activity of the workload (``activity/activity.tcl``), in the tile of
lane 0. The registers have no reset, so the enables leave the local reset
out (specification, section 8). The bench (12 runs), coverage and
``make check-reset-x`` pass on this RTL.

Tile sign-off
-------------

The tile was built to views and GDS with the flow of 1.0.1 and signed
off whole (``signoff run signoff/siso_tile.toml -j 4 --record``) beside
the top's build::

    PASS  mutants      2 of 2 items passed, 2236 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The table below gives sign-off's figures against R35, made by
``flow/compare_signoff.py`` from both runs' ``report.json``.

=======================  ===========  ===========
Figure                   R35 (PASS)   R38 (PASS)
=======================  ===========  ===========
synth_cells              35,446       33,807
registers                5,615        5,579
placed_cells             36,397       34,915
cell_area_um2            5,215.149    4,985.995
core_area_um2            9,585.125    9,245.018
die_area_um2             10,021.476   9,673.553
wire_length_um           180,957.328  170,784.954
setup_slack_func_SS_ns   29.7 ps      30.6 ps
setup_slack_func_TT_ns   172.1 ps     160.4 ps
setup_slack_func_FF_ns   230.7 ps     219.6 ps
hold_slack_func_SS_ns    25.5 ps      31.2 ps
hold_slack_func_TT_ns    15.8 ps      17.1 ps
hold_slack_func_FF_ns    7.4 ps       7.9 ps
clock_latency_ns         253.6 ps     249.3 ps
clock_skew_ns            31.1 ps      35.6 ps
power_mw                 12.221       11.086
clock_power_mw           2.602        2.443
sequential_power_mw      5.629        4.786
combinational_power_mw   3.990        3.857
ir_drop_pct              0.251        0.204
mutants_percent          86.667       93.333
control_mutants_percent  90           90
=======================  ===========  ===========

The split of power by part, from the same power tables by
``flow/compare_builds.py`` (slack rows from the flow's final report):

===========================  ================  ================
Quantity                     1.0.1 (R35)       R38
===========================  ================  ================
Synthesised cells            35,446            33,807
Synthesised cell area (um2)  4,579.3           4,392.8
Core (um)                    119.934 x 79.920  117.666 x 78.570
Die (um)                     122.094 x 82.080  119.826 x 80.730
Routed cells                 36,397            34,915
Hold cells                   751               880
Setup slack SS (ps)          29.7              30.6
Setup slack TT (ps)          176.7             163.3
Setup slack FF (ps)          233.4             221.6
Hold slack SS (ps)           25.5              28.7
Hold slack TT (ps)           15.8              16.9
Hold slack FF (ps)           5.2               7.1
Power, registers (mW)        5.629             4.786
Power, clock tree (mW)       2.559             2.327
Power, clock gates (mW)      0.006             0.017
Power, logic (mW)            2.992             2.927
Power, repair buffers (mW)   0.662             0.640
Power, port buffers (mW)     0.300             0.301
Power, hold cells (mW)       0.072             0.087
Power, total (mW)            12.221            11.086
===========================  ================  ================

With R37, the tile draws 11.086 mW, 9.3% below 1.0.1 (the target is 5%),
and its synthesised cell area is 4.1% below (target 3%). The registers
account for 0.84 mW of the saving and the clock tree for 0.16 mW. The
gated registers still clock on about 70% of the cycles of the workload,
which runs the tile near its full rate, so the saving is the idle share.

The gates cost 189 hold cells against R37 (880 against 691). They sit on
short paths from free-running registers (``stored_mask``,
``output_track``) into the combiner's gated stages, whose clock arrives
later behind its gate. Together they draw 0.087 mW. A tree that balanced
the gated branches more closely could remove them; it was not tried.

Breakdown by unit against 1.0.1
-------------------------------

The breakdown by unit of R36 was repeated on the release 1.1 tile
(``30099ee``). Cells and area come from the reporting synthesis of the
1.1 RTL, routed area and power from the routed ``final.odb`` and
per-instance power table of the tile's 1.1 sign-off run, at TT on the
workload. The rows add up to sign-off's 11.086 mW. The generator now
takes the release, leaves out the combiner's column trees in 1.1, and
stops on any clock gate group that the release does not list. A re-run
of the 1.0.1 tile with the same generator gave the reporting netlist and
every R36 table of the tile byte for byte, and the bench the same counts.
The top's 1.0.1 tables also came out unchanged, from R36's own reporting
synthesis of the top. The 1.1 top was not broken down, because it is not
built yet.

The reporting synthesis of 1.1 holds 37,489 cells (4,736.09 um2) against
33,807 cells (4,392.82 um2) in the flat synthesis, +10.9 % cells and
+7.8 % area (R36 gave +12.5 % and +8.8 % for 1.0.1). The cone rule puts
84.2 % of the module logic in its own unit, and 95.6 % of the logic area
lies with the main unit of its signature, so the split of the logic is
good to about 4 %, as in R36.

The cells and area of the reporting synthesis by unit follow, 1.0.1
from R36 and 1.1 from R38.

=================================  ===========  =========  ======  ================  ==============  ============  ==========
Unit                               Cells 1.0.1  Cells 1.1  Change  Area 1.0.1 (um2)  Area 1.1 (um2)  Change (um2)  Change (%)
=================================  ===========  =========  ======  ================  ==============  ============  ==========
Branch metrics                             106        106      +0             12.67           12.67         +0.00        +0.0
Forward array                             6766       6781     +15            725.05          726.81         +1.76        +0.2
Acquisition array                         3784       3753     -31            409.03          404.58         -4.45        -1.1
Backward array                            3831       3800     -31            429.75          424.57         -5.18        -1.2
Combiner backward column trees            2436          -       -            236.25               -             -           -
Combiner references and distances         3188       3185      -3            353.19          348.13         -5.06        -1.4
Combiner transition sums                  1354       1378     +24            149.79          150.68         +0.89        +0.6
Combiner S0 minimum tree                  2172       2226     +54            214.54          218.30         +3.76        +1.8
Combiner S1 minimum tree                  2682       2720     +38            256.65          260.64         +3.99        +1.6
Combiner scaled difference                 102        102      +0              8.68            8.78         +0.10        +1.2
Combiner pipeline registers               1242       1208     -34            336.06          325.70        -10.36        -3.1
Forward-mask history                      4539       4539      +0            690.12          690.12         +0.00        +0.0
Packet decoder                             435        440      +5             59.47           60.20         +0.73        +1.2
Slot control                              1589       1589      +0            190.93          190.93         +0.00        +0.0
Track state                               3901       3901      +0            642.77          642.77         +0.00        +0.0
Port registers                              52         52      +0             14.49           14.49         +0.00        +0.0
Forward-metric memory port                1681       1681      +0            251.59          251.59         +0.00        +0.0
Clock gates                                  9         17      +8              2.36            4.46         +2.10       +89.0
Feed-through and ties                       10         10      +0              0.67            0.67         +0.00        +0.0
Total                                    39879      37489   -2390           4984.07         4736.09       -247.98        -5.0
=================================  ===========  =========  ======  ================  ==============  ============  ==========

The column trees (2,436 cells, 236.25 um2) are gone, and the 36 stage-1
column registers with them (the tile holds 5,579 registers against
5,615). The other logic units are within 2 % of their 1.0.1 area, and
eight clock gates were added. Taken
as one, the combiner falls from 13,176 cells and 1,555.16 um2 to 10,819
cells and 1,312.23 um2.

Routed area and power by unit follow, 1.0.1 from R36 on the R35 layout
and 1.1 from R38 on the 1.1 sign-off run.

=================================  =======================  =====================  ============  ================  ==============  ===========  ==========
Unit                               Routed area 1.0.1 (um2)  Routed area 1.1 (um2)  Change (um2)  Power 1.0.1 (mW)  Power 1.1 (mW)  Change (mW)  Change (%)
=================================  =======================  =====================  ============  ================  ==============  ===========  ==========
Branch metrics                                        9.23                   9.30         +0.07            0.0578          0.0603      +0.0025        +4.3
Forward array                                       704.04                 700.57         -3.47            1.8138          1.7096      -0.1042        -5.7
Acquisition array                                   329.42                 333.87         +4.45            0.7691          0.6418      -0.1273       -16.6
Backward array                                      330.32                 326.40         -3.92            0.8171          0.6708      -0.1463       -17.9
Combiner backward column trees                      183.07                      -             -            0.0705               -            -           -
Combiner references and distances                   318.49                 328.49        +10.00            0.3513          0.3507      -0.0006        -0.2
Combiner transition sums                            143.23                 145.55         +2.32            0.1391          0.1273      -0.0118        -8.5
Combiner S0 minimum tree                            210.08                 191.25        -18.83            0.2354          0.1981      -0.0373       -15.8
Combiner S1 minimum tree                            245.22                 279.12        +33.90            0.3077          0.3339      +0.0262        +8.5
Combiner scaled difference                            8.37                   8.55         +0.18            0.0024          0.0024      +0.0000        +0.0
Combiner pipeline registers                         339.20                 329.22         -9.98            1.4869          1.0857      -0.4012       -27.0
Forward-mask history                                650.94                 650.68         -0.26            1.2662          1.2656      -0.0006        -0.0
Packet decoder                                       50.88                  51.07         +0.19            0.0670          0.0658      -0.0012        -1.8
Slot control                                        168.89                 166.79         -2.10            0.3551          0.3503      -0.0048        -1.4
Track state                                         558.95                 559.66         +0.71            0.1791          0.1806      +0.0015        +0.8
Port registers                                       14.51                  14.51         +0.00            0.0633          0.0637      +0.0004        +0.6
Forward-metric memory port                          217.26                 217.76         +0.50            0.9555          0.8687      -0.0868        -9.1
Clock gates                                           2.36                   4.46         +2.10            0.0057          0.0170      +0.0113      +198.2
Clock tree                                           72.68                  84.14        +11.46            2.5966          2.4255      -0.1711        -6.6
Scan flop overhead                                  409.33                 406.71         -2.62            0.3056          0.2790      -0.0266        -8.7
Scan-enable buffers                                  98.59                  14.61        -83.98            0.0030          0.0004      -0.0026       -86.7
Port buffers                                         73.44                  73.44         +0.00            0.3002          0.3009      +0.0007        +0.2
Hold cells                                           76.62                  89.81        +13.19            0.0721          0.0873      +0.0152       +21.1
Feed-through and ties                                 0.02                   0.03         +0.01            0.0003          0.0003      +0.0000        +0.0
Fill and tap cells                                 4369.98                4259.02       -110.96            0.0000          0.0000      +0.0000           -
Total                                              9585.13                9245.02       -340.11           12.2207         11.0857      -1.1350        -9.3
=================================  =======================  =====================  ============  ================  ==============  ===========  ==========

The tile draws 1.135 mW (9.3 %) less. The largest savings are in the
combiner's pipeline registers (-0.401 mW), the clock tree (-0.171 mW),
the backward and acquisition arrays (-0.146 and -0.127 mW), the forward
array (-0.104 mW) and the forward-metric memory port (-0.087 mW), whose
``stored_metric`` is now gated. The column trees took 0.071 mW. The
combiner as a whole falls from 2.593 mW to 2.098 mW, not counting its
four gates, which sit in the clock gate row. The S0 and S1 minimum trees
moved by -18.83 and +33.90 um2 of routed area in opposite directions,
while their synthesis areas rose by under 2 % each. That shift comes from
the cone split of the routed netlist and was not traced further.

The tile's clock gate groups in 1.1 follow (R38). "Enable high" is the
duty of the ``ENA`` pin in sign-off's activity of the workload and
"Clock pulses" the share of cycles in which the gated clock pulses. The
bench columns come from the RTL bench (``+test=workload``, 11,049 cycles,
lane 0) with ``flow/unit_activity.sv`` bound into every tile. They give
the share of cycles in which the enable is high and the share in which
the gated word changes.

============================  ===========================  =====  =========  ===============  ================  ===================  =====================  ======================
Gate group                    Unit                         Gates  Registers  Enable high (%)  Clock pulses (%)  Register power (mW)  Bench enable high (%)  Bench word changes (%)
============================  ===========================  =====  =========  ===============  ================  ===================  =====================  ======================
u_track.gen_track[*].u_gate   Track state                      4       1296             0.38              0.39                0.133                      -                       -
u_history.gen_bank[*].u_gate  Forward-mask history             2       1208            74.23             74.24                1.137                      -                       -
u_combiner.u_second_gate      Combiner pipeline registers      1        587            69.53             69.53                0.637                   69.5                    69.5
u_combiner.u_first_gate       Combiner pipeline registers      1        299            69.53             69.53                0.303                   69.5                    66.6
u_backward.u_gate             Backward array                   1        288            69.62             69.62                0.306                   69.6                    66.8
u_forward.u_gate              Forward array                    1        288            69.76             69.76                0.389                   69.8                    69.8
u_acquisition.u_gate          Acquisition array                1        288            58.17             58.17                0.254                   58.2                    55.5
u_stored_gate                 Forward-metric memory port       1        256            69.53             69.53                0.372                   69.5                    69.5
u_combiner.u_third_gate       Combiner pipeline registers      1        163            69.53             69.53                0.150                   69.5                    59.6
u_packet.gen_bank[*].u_gate   Packet decoder                   2         54             0.12              0.12                0.002                      -                       -
u_track.u_held_gate           Track state                      1         36             1.30              1.30                0.001                      -                       -
u_combiner.u_fourth_gate      Combiner pipeline registers      1         30            69.53             69.53                0.025                   69.5                     8.7
============================  ===========================  =====  =========  ===============  ================  ===================  =====================  ======================

The eight new gates are enabled in 58.2 % (acquisition array) to 69.8 %
(forward array) of the cycles. For the three arrays and the combiner's
stages this is the enable that R36 measured for the same groups while
they were ungated. The stored forward vector is now gated on
``output_valid`` (69.5 %), where R36 held it against
``u_control.second_running`` (77.0 %). Their registers
draw 2.436 mW. With them, 4,793 of the tile's 5,579 registers (85.9 %)
sit behind a clock gate, against 2,594 of 5,615 (46.2 %) in 1.0.1. The
fourth stage's 30 registers are clocked in 69.5 % of the cycles but
change in 8.7 % only, which is worth 0.025 mW at most. No value changed
while its gate's enable was low.

The generator's summary for the 1.1 tile reads::

    siso_tile: cone rule on the reporting netlist: 84.2 % of 1984.1 um2 of module logic in its own unit
    siso_tile: 134 cone signatures; 95.6 % of the logic area lies with the main unit of its signature
    siso_tile: power 11.086 mW, sign-off 11.086 mW
    siso_tile: scan flop overhead 0.279 mW from the swapped run
    siso_tile: routed logic by method: calibrated 63.0 %, fan-out 35.4 %, calibrated by fan-out 0.8 %, scan 0.5 %, split 0.2 %, fan-in 0.0 %
    siso_tile: standard cells: flat synthesis 33807 cells 4392.82 um2; reporting synthesis 37489 cells 4736.09 um2 (10.9 % cells, 7.8 % area)
    siso_tile: 2119 flat-synthesis cells are gone from the routed netlist (160.92 um2)
    siso_tile: 4793 of 5579 registers behind a clock gate (85.9 %)

The 1.1 tables are made in a folder of their own, with the 1.1 sources
extracted there and the build and sign-off folders linked in for reading.
The synthesis took 1 min 30 s and 0.24 GB, the tables 1 min 9 s and
1.1 GB, and the bench builds on two jobs::

    B=/var/cache/mag-breakdown
    A=$B/after
    mkdir -p $A/src $A/report/siso_tile $A/build $A/signoff $A/bench $A/tables
    git -C /work/main archive 30099ee rtl designs flow tb tests | tar -x -C $A/src
    ln -sfn /var/cache/mag-dev12/siso_tile $A/build/siso_tile
    ln -sfn /var/cache/mag-dev12/signoff_tile_run1 $A/signoff/siso_tile
    cd $A/src
    export FLOW_HOME=/opt/orfs/flow
    P=$(python3 flow/design_files.py designs/siso_tile.json period_ps)
    DESIGN=siso_tile OUT=$A/report/siso_tile CLOCK_PERIOD_PS=$P BLACKBOXES="" \
        SYNTH_FILES="$(python3 flow/design_files.py designs/siso_tile.json files)" \
        yosys -c /work/main/flow/unit_breakdown.tcl > $A/report/siso_tile/unit_breakdown.log
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DGATED_VECTORS --Mdir $A/bench/obj \
        --cc --main --exe --prefix Vbench --top-module magnesite_siso_tb -o bench --x-initial unique \
        --x-assign unique -Irtl/top -Itb -Irtl/common -Irtl/tile rtl/models/*.sv \
        rtl/common/clock_gate.sv rtl/tile/*.sv rtl/top/*.sv tb/magnesite_siso_tb.sv \
        /work/main/flow/unit_activity.sv
    make -s -C $A/bench/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    $A/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=1.06667 > $A/bench/workload.log
    cd $A
    openroad -no_init -no_splash -threads 1 -python -exit /work/main/flow/unit_breakdown.py \
        build signoff report tables --release 1.1 --level siso_tile --scan-power \
        --activity bench/workload.log --against $B/tables

The 1.0.1 tables need ``--release 1.0.1``, the default, and the bench of
1.0.1 must be built without ``GATED_VECTORS``. A bench log of the wrong
release stops the generator, as does a row with no cells, or a clock gate
group that is missing or that the release does not list.

The following were not done:

- The 1.1 top was not broken down, because it is still being built.
- The routed area of the minimum trees (and so part of their power) moved
  by more than their synthesis area. That shift was not traced.
- The scan-enable buffers fell from 98.59 to 14.61 um2 of routed area.
  The cause was not traced.
- The bench enables were measured on the RTL of lane 0 only, as in R36.
- No gate was checked for equivalence in this run.

Mutant draw
-----------

The draw is 28 of 30 (93.3%, at least 85) and 18 of 20 in the control
group (90%, at least 70), against 26 of 30 in R35. The four column-tree
survivors are gone. The survivors are:

* 13, ``u_control.forward_track[0]`` inverted (the former mutant 14 of
  the tool row): sign-off's prover ran out of its 20 CPU seconds;
  ``flow/checks/mutant_proof.py`` proves it equivalent in 20.1 CPU s.
* 25, the test enable of the combiner's stage-1 gate stuck at 1, so the
  stage-1 registers load in every cycle. They are read only when stage 1
  is valid, and then both designs loaded them on the same step, so no
  output changes on any reachable state. The project's proof, which does
  not assume a reachable start, finds the two designs apart in frame 0.
  No test can catch it.
* 96 and 109, the two control survivors of R34.

The draw passes with mutant 13 a survivor, so the tool row
``siso_tile:mutants:all`` no longer decides the tile's verdict; sign-off
notes that nothing fails under it.

Second run
----------

The ``runs/signoff.csv`` rows written by the first run were lost when the
checkout was reset, so the tile was signed off whole a second time on the
same layout with ``--record`` (4 jobs, beside the top's routing)::

    PASS  mutants      2 of 2 items passed, 2091 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. This time the prover settled mutant 13
in time and the draw read 29 of 30, with survivors 25, 96 and 109.

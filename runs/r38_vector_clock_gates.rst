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

Not run
-------

The ``runs/signoff.csv`` rows written by this run were lost when the
checkout was reset; a second whole tile run with ``--record`` renews
them (R40).

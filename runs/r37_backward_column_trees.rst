.. ============================================================================
.. r37_backward_column_trees.rst    tile without the backward column trees
.. ============================================================================

R37 Backward column trees removed
=================================

The combiner found the maximum of each backward column with a masked
balanced tree, four trees in all, and registered the four results beside
the whole backward vector. Within a column a backward metric never rises
with run length and validity is a prefix from run length 0 (specification,
section 3.8), so each tree always returns the value of entry ``(0, q)``
and its mask bit. The trees could not change an output, and the four tile
mutants that no test could catch (2, 17, 23 and 26 in R34) lived in them.

Change
------

Commit ``37ea020`` takes ``C(q)`` from entry ``(0, q)`` of the backward
vector and reads the four column values of stage 2 from the stage-1
vector register, which already held them. ``column_tree.sv`` goes. A
simulation-only check in the combiner stops the bench when, on a step
with ``step_valid`` high, a valid entry ``(r, q)`` has a masked entry
``(r - 1, q)`` or leads ``(0, q)`` by the sign of the ``SM_WIDTH``-bit
difference. It is armed only after the first reset (design review R1).
The reference model also checks the modulo order on every backward and
acquisition step.

Checks run on the RTL
---------------------

* Bench, 12 runs, and coverage at the tile through sign-off 1.6d
  (``--only lock,design,bench,coverage``): pass, lines and branches 100%.
* ``make check-reset-x``: pass, with the check compiled in.
* Bench with random initial values (``+verilator+rand+reset+2``), seeds 1
  to 8, test ``witness``: 8 of 8 pass. Before the check was armed by the
  reset, 8 of 8 stopped at the first edge.
* Fault case ``column_order`` of ``make check-faults``: backward state
  ``(3, 1)`` raised by 4 on its way to the combiner. The bench stops::

      %Fatal: combiner.sv:70: Assertion failed in magnesite_siso_tb.dut.g_lane[0].u_tile.u_combiner...:
      combiner: backward state (3, 1) is ahead of (0, 1)

* Model tests (33) and ``tests/gen_cases.py --check``: pass; the new
  model test feeds a vector whose order holds in exact metrics but not in
  the 8-bit compare, and the model stops on it.

Tile build
----------

The tile was built to views and GDS with the flow of 1.0.1 (8 threads)
and its power computed by sign-off's power check alone
(``--only power``). The table below is made by ``flow/compare_builds.py``.
Slack figures are the flow's final report at each corner, not sign-off's.

===========================  ================  ================
Quantity                     1.0.1 (R35)       R37
===========================  ================  ================
Synthesised cells            35,446            33,723
Synthesised cell area (um2)  4,579.3           4,383.3
Core (um)                    119.934 x 79.920  117.558 x 78.300
Die (um)                     122.094 x 82.080  119.718 x 80.460
Routed cells                 36,397            34,784
Hold cells                   751               691
Setup slack SS (ps)          29.7              41.7
Setup slack TT (ps)          176.7             161.5
Setup slack FF (ps)          233.4             220.7
Hold slack SS (ps)           25.5              31.7
Hold slack TT (ps)           15.8              17.3
Hold slack FF (ps)           5.2               8.5
Power, registers (mW)        5.629             5.560
Power, clock tree (mW)       2.559             2.505
Power, clock gates (mW)      0.006             0.006
Power, logic (mW)            2.992             2.959
Power, repair buffers (mW)   0.662             0.620
Power, port buffers (mW)     0.300             0.302
Power, hold cells (mW)       0.072             0.075
Power, total (mW)            12.221            12.026
===========================  ================  ================

The change removes 1,723 cells (4.3% of the synthesised area) and 1,613
routed cells, and the outline shrinks with the synthesised area at 52%
utilisation. Power falls by 0.195 mW (1.6%), spread over the registers (0.069 mW,
the 36 column registers among them), the clock tree (0.054 mW), the repair
buffers (0.042 mW) and the logic (0.033 mW). The trees toggled little on
the workload. The tile target of 5% less power is therefore
not reached by this change alone (R38).

Not run
-------

No whole sign-off run was made on this tile, since R38 changes it again
before the release. The mutant draw on this RTL alone was not recorded.

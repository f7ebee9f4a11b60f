.. ============================================================================
.. r05_metric_width.rst    tile size at both metric widths
.. ============================================================================

R05 Tile size at both metric widths
===================================

The tile was synthesised at both widths (Yosys and ABC, ASAP7 LVT at SS,
flat, before scan and repair).

==========  ========  ======  ======================================
SM_WIDTH    Cells     Flops   Largest units
==========  ========  ======  ======================================
8           34,432    5,617   combiner 13,259, forward ACS 6,395
7           31,642    n/a     n/a
==========  ========  ======  ======================================

Both are well above the planned 24,000, mostly because the plan left out
the combiner's pipeline and the forward-mask history. The 7-bit width was
selected first as the nearer one. After R04 proved that 7 bits allow a
branch metric of at most 3, the width went back to 8 with B = 7, and the
planned tile size in the specification became 34,000 cells.

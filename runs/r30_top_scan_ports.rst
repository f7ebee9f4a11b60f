.. ============================================================================
.. r30_top_scan_ports.rst    top scan ports beside their chains
.. ============================================================================

R30 Top scan ports beside their chains
======================================

In R27 all four pairs of top scan pins sat at the middle of the south
edge (x = 507.8 to 511.6 um of a 1,018.7 um die), beside the clock and
reset. A chain of 1,664 to 1,690 flops over two lanes could then neither
start nor end near its pins: the chains started 304 to 450 um from
``scan_in`` and ended 5 to 193 um from ``scan_out``, and the top's
hand-off Liberty lumped the last wire into the pin, 10.3 ps optimistic on
``scan_out[3]`` at SS setup against a limit of 10 ps (R28).

Change
------

Built by make at commit ``f3fa528`` (flow files as there), as part of the
build of R32.

- Pins (``flow/top_macros.py``): chain ``k`` serves lanes ``2k`` and
  ``2k+1``. Its ``scan_in`` pin sits at the east end of lane ``2k``'s
  port group and its ``scan_out`` pin at the west end of lane
  ``2k+1``'s, on the south edge like every signal pin.
- Chains (``flow/top_scan_restitch.tcl``, in the top's clock tree stage):
  each lane goes to the chain with the pin nearest to it in x, and a
  chain walks its lanes from the one nearest ``scan_in`` to the one
  nearest ``scan_out``, whole clock leaves at a time, as before. The
  flow stops if the chains differ by more than 10%.
- Each ``scan_out`` is driven by a ``BUFx4_ASAP7_75t_L`` of its own
  beside its pin, placed at the pin before any repair, with buffer and
  port net ``dont_touch`` (``buffer_every_port`` in
  ``flow/port_buffers.tcl``, the rule of R29 for the tile).

Chains
------

The restitch lines of the clock tree stage (``build/magnesite_siso/cts.log``):

::

    top_scan_restitch: chain 0 walks lanes 0 then 1
    top_scan_restitch: chain 1 walks lanes 2 then 3
    top_scan_restitch: chain 2 walks lanes 4 then 5
    top_scan_restitch: chain 3 walks lanes 6 then 7
    top_scan_restitch: 4 chains of 1664 to 1688 flops over 8 lanes and 856 leaves, 0 cells removed
    top_scan_restitch: restitched chain 0: 1688 flops, 1468 of 1687 neighbours share a leaf,   1 lane crossings,  3270 um SI wire, first flop  10 um from scan_in, last  10 um from scan_out
    top_scan_restitch: restitched chain 1: 1666 flops, 1454 of 1665 neighbours share a leaf,   1 lane crossings,  3402 um SI wire, first flop  11 um from scan_in, last  16 um from scan_out
    top_scan_restitch: restitched chain 2: 1675 flops, 1463 of 1674 neighbours share a leaf,   1 lane crossings,  3519 um SI wire, first flop  10 um from scan_in, last  11 um from scan_out
    top_scan_restitch: restitched chain 3: 1664 flops, 1452 of 1663 neighbours share a leaf,   1 lane crossings,  3533 um SI wire, first flop  10 um from scan_in, last  12 um from scan_out
    port_buffers: 4 ports with a buffer of their own

=====================================  ======================  ======================
Figure                                 R27                     R32
=====================================  ======================  ======================
Chain lengths                          1,664 to 1,690 flops    1,664 to 1,688 flops
First flop to ``scan_in`` pin          304 to 450 um           10 to 11 um
Last flop to ``scan_out`` pin          5 to 193 um             10 to 16 um
Flop-to-flop SI wire                   14,592 um               13,724 um
Lane crossings per chain               1                       1
=====================================  ======================  ======================

The chains stay within 1.5% of each other (limit 10%).

Hand-off Liberty
----------------

``make handoff THREADS=2`` built every view of both levels from the R32
layouts in 24 minutes, beside the top's sign-off run, and ran its two
checks, both of which pass:

::

    PASS  setup scan_out       SS      4      0.1 ps at scan_out[2] (420.6 routed, 420.5 model)         0           0 timed in one view only
    PASS  hold scan_out        TT      4      4.4 ps at scan_out[2] (385.2 routed, 389.6 model)         0           0 timed in one view only
    PASS  hold scan_out        FF      4      3.1 ps at scan_out[2] (326.8 routed, 329.9 model)         0           0 timed in one view only
    check-handoff-liberty: PASS
    check-lef-gds: PASS

On the side each view is built for, every port group of the top agrees
with the routed top within 6.6 ps (``det_llr``, ``det_valid``, ``rst_n``,
``scan_in`` and ``scan_tile_in`` at SS setup, model pessimistic);
``scan_out`` went from 10.3 ps (R28) to 0.1 ps at SS setup. On the other
sides, which the check lists and does not judge, the top's outputs
differ by 32.7 to 50.0 ps with the model optimistic, for the reason of
R31: one clock-to-output arc a view. The LEF matches the GDS in 333 pin
names, 493 pin shapes, the M8 and M9 supply pins and the outline.

Scan shift
----------

``make check-scan-shift`` on the R32 layouts shifts through all 4 top and
64 tile chains, and the tile's 8 alone, and passes.

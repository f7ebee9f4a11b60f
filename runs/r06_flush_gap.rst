.. ============================================================================
.. r06_flush_gap.rst    bench latency with the first flush gap
.. ============================================================================

R06 Flush gap
=============

With the first value of the flush gap (128 idle cycles after a marker)
every output value was right, but seven bench runs broke the 900-cycle
bound. The worst was 1,260 cycles in ``bad_payload``, lane 0, window 0,
track 3, step 0. A data set whose last window row is short needs more
slots than its arrival time, and a tile that runs exactly at the input rate
never catches up.

A data set of ``M`` symbols has ``W`` windows per track and ``4W + 1``
slots with the flush slot. The next data set is not delayed when
``G >= 63 + 256W - M``, and the worst case ``M = 256(W - 1) + 1`` gives 318
cycles (313 after lane 0's payload). The specification now requires 320.

=====================  ============  ============
Figure                 G = 128       G = 320
=====================  ============  ============
Worst latency, bench   1,260         840
Runs over the bound    7 of 12       0 of 12
=====================  ============  ============

.. ============================================================================
.. r04_bound_search.rst    metric spread bounds and the column-tree case
.. ============================================================================

R04 Metric spread bounds
========================

A first search of normalised metric vectors in Python stopped at three
million forward states at B = 1 without finishing, so it gave only lower
bounds, and a difference-bound abstraction did not converge. The search
was rewritten as an exhaustive path-exchange search in C
(``model/exchange.c``, run by ``python3 -m model.bounds``), which explores
4,347,803 forward and 42,345 backward states in about 25 s and proves every
bound as a multiple of B.

The search found a legal case that the plan's 8B bound misses::

    Forward pair compared in a column tree     10B   150/128 FAILS at 8 bits, B = 15
    8-bit counterexample, divisor 2: Format(8): modulo compare of 120 and
    226 disagrees with exact 120 and -30

With codeword length 17 and pattern ``0x0001``, run lengths 0 and 7 of one
column differ by 10B at step 34, and the tree's root compare picks the
wrong one. Every balanced tree shape has such a node. The branch divisor
became ``2^(10 - SM_WIDTH)``, which keeps every compare inside its range.

=========================================  ===========  ===========
Quantity at 8 bits                         B = 15       B = 7
=========================================  ===========  ===========
Forward pair in a column tree (10B)        150 / 128    70 / 128
Forward valid spread (13B)                 195 / 256    91 / 256
Backward pair in one update (6B)           90 / 128     42 / 128
=========================================  ===========  ===========

.. ============================================================================
.. r28_release_handoff.rst    release runs, views against flat timing, hand-off
.. ============================================================================

R28 Release runs, tile views against flat timing, hand-off views
================================================================

On the layouts of R27 (commit ``e13045e``, built from a clean checkout),
``signoff run --release`` ran at both levels, ``make handoff`` wrote the
hand-off views, and ``make check-flat-timing`` compared the tile's views
with flat timing of the whole block.

Release runs
------------

Each release run wrote to a folder of its own, so that the whole runs of
R27 stayed in place. The top's levels check of both top runs read the
tile's release run. The tile's release run ran
with ``-j 3`` beside the top's sign-off, and the top's with ``-j 5``
beside the top's whole run of R27. The verdicts are listed below.

=======================  ==========================  ==========================
Run                      ``siso_tile``               ``magnesite_siso``
=======================  ==========================  ==========================
Verdict                  ``SIGNOFF PASS``, 28 pass   ``SIGNOFF PASS``, 30 pass
Wall time                42 minutes                  154 minutes
=======================  ==========================  ==========================

The last lines of the two runs:

::

    PASS  mutants      2 of 2 items passed, 2504 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 9203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Tile views against flat timing
------------------------------

The check times the block twice in OpenSTA at each corner: once flat, with
both netlists and one stitched parasitic network, and once with the tile's
view of that corner. Both sessions count the port budgets from the same
clock pin. Every one of the 7,063 tile port paths was compared at SS, TT
and FF for setup and hold. The other 17 tile ports have no path in either
session. The worst difference of each port group is listed below in ps,
as the model's slack less the flat slack, so that a positive figure is
optimistic. The groups with no path over 10 ps on any side are folded into
the row of other ports.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Ports                        SS setup    TT hold     FF hold     SS hold     TT setup    FF setup
===========================  ==========  ==========  ==========  ==========  ==========  ==========
``cfg_in_*``, ``cfg_out_*``  +16.6       -15.1       -15.0       +13.2       +34.5       +29.5
``scan_out``                 +4.4        -4.0        -4.0        +15.5       +14.1       +11.1
``out_*``                    +5.8        -1.9        -2.3        +14.6       +14.7       +11.8
``fmem*``, ``fmem_wdata``    +6.4        -3.4        -2.8        +14.3       +14.7       +12.2
Other inputs and outputs     -2.0        +3.2        +2.6        +7.6        -1.1        -1.3
Paths over 10 ps             69          84          84          2,380       1,102       182
===========================  ==========  ==========  ==========  ==========  ==========  ==========

The first three columns are the sides that each view is built for: the SS
view carries the latest clock-to-output arcs, for setup, and the TT and FF
views the earliest, for hold. On them every group now agrees within 10 ps
except the configuration chain, which runs from one tile's ``cfg_out``
pins to the next tile's ``cfg_in`` pins across a 5.35 um channel. The
tile's ``scan_out`` ports, which differed by up to 19.6 ps at SS setup in
R24, end 3 to 65 um from their last flop in the restitched tile and agree
within 4.4 ps. The configuration chain was within 10 ps at FF hold in R24.
In the R27 tile each ``cfg_in`` pin drives a hold delay cell
(``HB4xp67_ASAP7_75t_L``) directly, and the model is 15 ps pessimistic for
hold there and 16.6 ps optimistic for setup at SS. The cause was not taken
apart in this run.

The last three columns are the sides that a single view per corner cannot
carry, where the model is optimistic by up to 34.5 ps. Sign-off reads one
Liberty view of a hardened block for each corner, and OpenSTA takes only
the first of two parallel arcs (R24), so neither the views nor the top's
sign-off can hold both an earliest and a latest arc. The block's flat
timing itself passes with margin on these sides: the flat sessions find
the worst paths inside a tile (setup +28.7 ps at SS, hold +7.4 ps at FF,
both in tile ``g_lane[0]``).

Three attempts are behind this figure: check arcs with the tile's
variation over a range of input slews (R17), the stitched flat network
with one clock reference and the trial of parallel arcs (R24), and the
chains restitched so that they end near their ports (R25, R27). The row
stays in ``signoff/pending`` with the figures above.

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff`` in 20 minutes
with 2 threads, and ran its two checks:

::

    check-lef-gds: PASS
    FAIL  setup scan_out       SS      4      10.3 ps at scan_out[3] (355.4 routed, 365.8 model)        2           0 timed in one view only
    check-handoff-liberty: FAIL (setup scan_out)

The top's LEF matches its GDS in 333 pin names, 493 pin shapes, the M8
and M9 supply pins and the outline. The top's Liberty agrees with the
routed top's own port timing within 9.3 ps on every port group of the side
that each view is built for, except ``scan_out`` at SS setup, which is
10.3 ps optimistic on two of its four ports. The top's chains end 59 to
193 um from their ``scan_out`` pins, and the view lumps that wire into the
pin (R22: 20.5 ps). The row ``check-handoff-liberty`` in
``signoff/pending`` lists it.

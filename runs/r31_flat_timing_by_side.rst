.. ============================================================================
.. r31_flat_timing_by_side.rst    flat timing judged by side
.. ============================================================================

R31 Flat timing judged by side
==============================

The specification asks for timing across the hierarchy, flat. Until R28
``make check-flat-timing`` failed wherever a tile view and flat timing
differed by more than 10 ps at a tile port, on all six sides, and it
checked the block's flat slack only between registers. Three of those
sides cannot agree by construction, which is a limit of the sign-off
command, not of the views.

What the check does now
-----------------------

``flow/checks/flat_timing.py`` and ``flow/checks/flat_timing.tcl``, from
commit ``f3fa528``:

(a) The whole block flat (both netlists, one stitched parasitic network)
    at SS, TT and FF, setup and hold, with the sign-off's uncertainty
    (32 ps setup, 8 ps hold) and 5% OCV from the func SDC, clock
    reconvergence pessimism removal on: the worst path of all endpoints,
    ports included, must not be negative. The row gives the worst path
    and the number of endpoints with under 10 ps of margin.
(b) On the side each tile view is built for (SS setup with the SS view;
    TT and FF hold with the TT and FF views), every tile port path is
    compared with flat timing and must agree within 10 ps; a port timed
    in one view only fails the ``paths`` row.
(c) On SS hold, TT setup and FF setup the differences are printed as
    ``NOTE`` rows, which neither pass nor fail. There the top's sign-off
    times the tile's ports with the view built for the other side: it
    reads one Liberty view of a hardened block for each corner, and
    OpenSTA takes only the first of two parallel arcs (R24), so one view
    cannot hold both the earliest clock-to-output (for hold) and the
    latest (for setup). This is a limit of the sign-off command, listed
    among the README's tool limits with the differences it leaves; the
    flat slack of (a) on those sides stands in for the model's.

The check passes when (a) and (b) pass. ``--report-through PIN`` writes
the worst path through one tile pin in full beside each session's result
(used for R29).

Before: the R27 layouts
-----------------------

The check ran on a rebuild of the R27 layouts at ``dbf3151`` (tile
byte-identical to R27; the top routed and extracted at the start of its
final stage). It repeats R28's port figures to the tenth of a picosecond:

::

    FAIL  setup slack       SS      7063   16.6 ps at g_lane[5].u_tile/cfg_in_valid (583.1 flat, 599.7 model)     69 over 10 ps
    NOTE  hold slack        SS      7063   15.5 ps at g_lane[0].u_tile/scan_out[6] (127.9 flat, 143.4 model)      view built for the other side (tool row); 2382 over 10 ps
    NOTE  setup slack       TT      7063   34.5 ps at g_lane[2].u_tile/cfg_out_valid (698.0 flat, 732.5 model)    view built for the other side (tool row); 1109 over 10 ps
    FAIL  hold slack        TT      7063   15.1 ps at g_lane[3].u_tile/cfg_in_data[5] (96.6 flat, 81.4 model)     84 over 10 ps
    NOTE  setup slack       FF      7063   29.5 ps at g_lane[2].u_tile/cfg_out_valid (763.9 flat, 793.4 model)    view built for the other side (tool row); 182 over 10 ps
    FAIL  hold flat worst   FF      59     -6.3 ps at g_lane[2].u_tile/out_llr[3]$_SDFF_PP0_/SI                   the block's worst path, flat; 59 endpoints under 10 ps
    FAIL  hold slack        FF      7063   15.0 ps at g_lane[3].u_tile/cfg_in_data[5] (63.9 flat, 48.8 model)     84 over 10 ps

The flat FF hold miss of that rebuild is on a tile chain's first flop,
fed from the top, whose final stage (which repairs the top's hold) had
not run; on the signed-off R27 top the block's flat worst hold was
+7.4 ps (R28).

After: the R32 layouts
----------------------

On the R32 layouts (commit ``f3fa528``; the check as at ``c88f04f``,
which adds only ``--report-through``), after both sign-off runs had
written their netlists and parasitics (build/checks/flat):

::

    PASS  setup flat worst  SS      0      29.7 ps at g_lane[0].u_tile/u_track.gen_track[1].word[88]$_DFF_P_/D       the block's worst path, flat; 0 endpoints under 10 ps
    PASS  setup slack       SS      7063   4.3 ps at g_lane[3].u_tile/fmem_wdata[210] (505.3 flat, 509.6 model)      0 over 10 ps
    PASS  hold flat worst   SS      0      25.5 ps at g_lane[0].u_tile/u_history.gen_bank[1].bits[219]$_DFF_P_/SI    the block's worst path, flat; 0 endpoints under 10 ps
    NOTE  hold slack        SS      7063   23.6 ps at g_lane[1].u_tile/cfg_out_valid (234.2 flat, 257.7 model)       view built for the other side (tool row); 2502 over 10 ps
    PASS  setup flat worst  TT      0      225.2 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[214]$_DFF_P_/SI  the block's worst path, flat; 0 endpoints under 10 ps
    NOTE  setup slack       TT      7063   18.0 ps at g_lane[5].u_tile/cfg_out_valid (648.8 flat, 666.8 model)       view built for the other side (tool row); 2477 over 10 ps
    PASS  hold flat worst   TT      0      15.8 ps at g_lane[1].u_tile/stored_metric[38]$_DFF_P_/SI                  the block's worst path, flat; 0 endpoints under 10 ps
    PASS  hold slack        TT      7063   2.3 ps at g_lane[2].u_tile/scan_in[1] (94.2 flat, 96.5 model)             0 over 10 ps
    PASS  setup flat worst  FF      0      297.6 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[214]$_DFF_P_/SI  the block's worst path, flat; 0 endpoints under 10 ps
    NOTE  setup slack       FF      7063   13.1 ps at g_lane[5].u_tile/cfg_out_valid (726.3 flat, 739.4 model)       view built for the other side (tool row); 195 over 10 ps
    PASS  hold flat worst   FF      40     7.5 ps at g_lane[0].u_tile/u_combiner.second_tag[7]$_DFF_P_/D             the block's worst path, flat; 40 endpoints under 10 ps
    PASS  hold slack        FF      7063   2.2 ps at g_lane[2].u_tile/fmem_wdata[119] (55.6 flat, 53.3 model)        0 over 10 ps
    check-flat-timing: PASS

(The ``ports``, ``paths``, ``reference`` and ``view`` rows, all passing,
are left out here. The notes' words "tool row" were changed to "tool
limit" after this run, since the limit is listed in the README and not in
``signoff/pending``; nothing else in the check changed.)

=========  ====================================  ===========  ====================================
Side       (a) flat worst path                   Under 10 ps  (b) or (c): worst port difference
=========  ====================================  ===========  ====================================
SS setup   +29.7 ps, inside tile 0               0            (b) 4.3 ps, ``fmem_wdata``
TT hold    +15.8 ps, inside tile 1               0            (b) 2.3 ps, ``scan_in``
FF hold    +7.5 ps, inside tile 0                40           (b) 2.2 ps, ``fmem_wdata``
SS hold    +25.5 ps, inside tile 0               0            (c) 23.6 ps, configuration chain
TT setup   +225.2 ps, inside tile 3              0            (c) 18.0 ps, configuration chain
FF setup   +297.6 ps, inside tile 3              0            (c) 13.1 ps, configuration chain
=========  ====================================  ===========  ====================================

The whole block is met flat on all six sides, and every tile view agrees
with flat timing within 4.3 ps on the side it is built for. On the other
three sides the model is optimistic by up to 23.6 ps (R28: 34.5 ps), on
2,502, 2,477 and 195 port paths; there the flat slack of (a), at least
+25.5, +225.2 and +297.6 ps, stands in. Per port group the largest
differences on those sides are the configuration chain (23.6 / 18.0 /
13.1 ps), ``scan_out`` (17.8 / 13.7 / 9.9 ps), ``out_*`` (16.2 / 13.9 /
10.3 ps) and the memory outputs (15.1 / 14.1 / 11.1 ps); every input
group is within 4.6 ps.

At FF hold 40 endpoints have under 10 ps of margin; the worst, +7.5 ps,
is inside tile 0, whose own sign-off reads +7.4 ps for its worst hold.

Fault
-----

``python3 tests/faults/run_faults.py flat_arc`` (part of ``make
check-faults``) copies the SS view, moves the ``setup_rising`` arc of
``cfg_in_valid`` by +15 ps (``tests/faults/shift_arc.py``) and runs the
check at SS setup on the signed-off netlists and parasitics with that
view. The check must exit 1 with a failing ``setup slack`` row:

::

    shift_arc: 2 value lines of the setup_rising arc at cfg_in_valid moved by +15.0 ps
    FAIL  setup slack       SS      7063   14.8 ps at g_lane[0].u_tile/cfg_in_valid (557.7 flat, 542.9 model)   15 over 10 ps
    check-flat-timing: FAIL (setup slack)
    PASS  one arc moved by 15 ps  check-flat-timing  1     setup slack   yes
    check-faults: PASS

The moved arc makes the model 15 ps pessimistic at ``cfg_in_valid`` of
every tile, and the check fails on 15 port paths, all on ``cfg_in_valid``
pins and the ``cfg_out_valid`` pins that feed them. Only the
``flat_arc`` case of ``make check-faults`` was run in R31.

.. ============================================================================
.. r43_grade_release_signoff.rst    make signoff GRADE=1000, release runs
.. ============================================================================

R43 The 1000 MHz grade by one make signoff
==========================================

Release 1.2 signs off both grades from one commit, because the grade's
locked limits make an older commit fail the lock check. This run is the
grade's half: one ``make signoff GRADE=1000`` from a fresh clone of
``dc648b2`` with an empty build folder, started at 05:00 beside a CI dry
run of the same commit.

Invocation
----------

The tile was built on 8 threads and signed off alone on 4 jobs::

    PASS  slack        30 of 30 items passed, 396 s
    PASS  power        3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its GDS, DEF, netlist, LEF and the three timing views are byte-identical
to those of R41 (GDS SHA-256 prefix ``d756a67cdf7bd97e``), and so are its
stage reports. Its database files differ from R41's from global routing
on, with the same DEF, so the difference lies in what the database keeps
beside the layout.

The tile's release run (``signoff run signoff/siso_tile_1000.toml
--release -j 3 --out build/signoff/siso_tile_1000_release``) ran on the
invocation's build beside the top's layout::

    PASS  slack        30 of 30 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was built on 12 threads. Its GDS, DEF, netlist and clock tree
report are byte-identical to R42's (GDS SHA-256 prefix
``daa56c2439801a27``); its final report differs only in the patch
stage's run time (534 s against 494 s).

The top's sign-off run on 8 jobs, with ``make checks-layout`` beside it,
read the invocation's own tile run in its levels check::

    PASS  mutants      2 of 2 items passed, 439 s
    PASS  power        3 of 3 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1939 s
    PASS  slack        36 of 36 items passed, 2439 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS magnesite_siso_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    levels siso_tile build/signoff/siso_tile_1000/report.json says PASS

Its figures equal R42's: setup +21.6 ps, hold +11.3 ps, 313.7 mW, drop
1.653% and 1.615%, 8000 Mb/s. ``make checks-layout`` passed.

``make checks-signoff`` then passed with R42's figures::

    PASS  setup flat worst  SS      0      23.9 ps at g_lane[3].u_tile/u_history.gen_bank[1].state[186]$_DFF_P_/SI
    PASS  setup slack       SS      7063   5.3 ps at g_lane[5].u_tile/fmem_wdata[218] (414.2 flat, 419.4 model)
    PASS  hold flat worst   FF      8      9.3 ps at g_lane[0].u_tile/u_acquisition.metric_now[215]$_SDFF_PP0_/SI
    PASS  hold slack        FF      7063   2.7 ps at g_lane[5].u_tile/scan_in[7] (52.0 flat, 54.7 model)
    check-flat-timing: PASS
    PASS  VDD            0.303% of 0.5                 1.653% of 2.5                      1.956%  3.0%
    PASS  VSS            0.220% of 0.5                 1.615% of 2.5                      1.834%  3.0%
    check-ir: PASS
    PASS  13 rtl/tile/slot_control.sv:98: u_control.forward_track[0] inve  equivalent           6.9    equivalent
    check-mutant-proof: PASS

The invocation exited with status 0 after 2 h 53 min, with a largest
process of 23.2 GB.

Hand-off
--------

``make GRADE=1000 THREADS=2 handoff`` on the invocation's build, beside
the top's sign-off run, wrote the views into ``build/handoff_1000``, and
both of its checks passed::

    PASS  setup det_llr        SS      48     6.7 ps at det_llr[25] (1045.5 routed, 1052.2 model)       0           0 timed in one view only
    check-handoff-liberty: PASS
    PASS  outline               1         0           LEF 998.352 x 194.400 um, GDS 998.352 x 194.400 um
    check-lef-gds: PASS

The top's Liberty lies within 6.7 ps of the routed top on every port path
(release 1.1: 6.7 ps), and every period row reads 1000.00 ps against the
grade's limits. ``flow/lef_outline.py`` compares the grade's hand-off
abstracts with release 1.1's (R40), outline and pin shapes, obstructions
left out::

    PASS  magnesite_siso: size 998.352 x 194.4 and 998.352 x 194.4 um, 333 and 333 pins, 1204 and 1204 pin lines, digests 8b6c2179532e3a39 8b6c2179532e3a39
    PASS  siso_tile: size 119.826 x 80.73 and 119.826 x 80.73 um, 888 and 888 pins, 2692 and 2692 pin lines, digests 90165b7ab40c411a 90165b7ab40c411a

The same comparison fails on a copy of the tile's LEF with one pin shape
moved by 10 nm.

``make GRADE=1000 THREADS=2 check-faults`` on the invocation's build then
passed 13 of 13 cases, among them the three that guard the grade::

    PASS  die 1 um wider                check-floorplan     1     die                            yes
    PASS  runs of the other grade       check-ir            1     sign-off runs                  yes
    PASS  other grade's period          check-clock         1     siso_tile period               yes
    check-faults: PASS

Not run
-------

The top's release run of the grade, and the 937.5 MHz grade's ``make
signoff`` and release runs from ``dc648b2``, did not fit in this session
after the invocation. A top release run beside the invocation's top
sign-off would have needed about 44 GB of the machine's 47 GB. Release
1.2 is signed off only once they pass.

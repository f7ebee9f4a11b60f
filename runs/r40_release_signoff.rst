.. ============================================================================
.. r40_release_signoff.rst    release 1.1, make signoff and release runs
.. ============================================================================

R40 Release 1.1: one ``make signoff``, release runs and hand-off
================================================================

R40 is one ``make signoff`` from a fresh clone of ``68fa421`` with an
empty build folder, on the RTL frozen at ``bbc70d9`` and the flow of
R37 to R39, started at 21:59. A CI dry run of ``68fa421`` shared the
machine with the tile's build for its first 13 minutes, and nothing else
ran beside the tile's sign-off. The top is
built by make whole, patch stage included, so none of R39's hand work
remains. The release runs, ``make handoff`` and ``make check-faults`` ran
on the same build afterwards, each in a folder of its own.

What ran
--------

=================================  ==========  ==============  ===========================
Step                               Settings    Wall time       Result
=================================  ==========  ==============  ===========================
Tile, synthesis to views and GDS   8 threads   21:59 to 22:16  built
Tile sign-off, whole, alone        4 jobs      22:16 to 22:34  ``SIGNOFF PASS``, 28 checks
Top, synthesis to GDS              12 threads  22:34 to 23:30  built, patch stage by make
Top sign-off, whole                8 jobs      23:30 to 00:29  ``SIGNOFF PASS``, 30 checks
``make checks-layout``, beside it  serial      within it       pass
``make checks-signoff``            serial      00:29 to 00:36  pass
Whole invocation                   exit 0      2 h 37 min      largest process 22.7 GB
=================================  ==========  ==============  ===========================

Beside it, on the same build: the tile's release run on 3 jobs beside the
top's build (23 minutes, 5.8 GB) and ``make handoff THREADS=2`` beside the
top's sign-off (8 minutes). After the invocation the top's release run ran
on 8 jobs (54 minutes), with ``make check-faults`` and a CI dry run beside
it.

The invocation took 2 h 37 min against R35's 4 h 32 min for the larger
1.0.1 layouts, on a machine that was replaced between the two runs. The
tile's figures equal R38's and the top's equal R39's to the last digit
that sign-off reports, so the record check passed 17 of 17 items at both
levels against ``runs/signoff.csv``. The SHA-256 of the built files, for
the next rebuild to compare (first 16 digits)::

    92593ddc24384412  siso_tile/final.gds
    96b31a8ddd777880  siso_tile/final.odb
    fa1109ae63eba995  siso_tile/siso_tile_SS.lib
    07bbdd83254caab2  siso_tile/siso_tile_TT.lib
    1dccfa17247a4dd0  siso_tile/siso_tile_FF.lib
    de6f564a6a1a0b56  magnesite_siso/final.gds
    5e5a73fcb46670be  magnesite_siso/final.odb
    df4b5fee9700f333  magnesite_siso/final.v

Sign-off
--------

The tile, alone on the machine::

    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its draw caught 30 of 30 mutants, with mutants 13 (bit 0 of the forward
track register) and 25 (test enable of the combiner's stage-1 clock gate
stuck at 1) proved equivalent within the prover's time, and 18 of 20 of
the control group (survivors 96 and 109, as in R38).

The top, with ``make checks-layout`` beside it::

    PASS  mutants      2 of 2 items passed, 436 s
    PASS  grid         7 of 7 items passed, 485 s
    PASS  lvs          7 of 7 items passed, 1622 s
    PASS  slack        36 of 36 items passed, 2135 s
    PASS  power        3 of 3 items passed, 2724 s
    PASS  ir           2 of 2 items passed, 3337 s
    PASS  drc          3 of 3 items passed, 3442 s
    PASS  routing      6 of 6 items passed, 3538 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grid check, which failed on R39's hand-finished database, passes on
the database that make built, and the drop is computed on the bump list of
the 998.352 um die: 1.550% on VDD and 1.515% on VSS. The top's draw caught
30 of 30 and 19 of 20 of the control group (survivor 95, as in R39). Its levels
check read the tile's release run of the same build
(``build/signoff/siso_tile_release/report.json says PASS``), which had
ended before the top's run began, rather than the invocation's own tile
run; both read ``SIGNOFF PASS`` on the same GDS and RTL.

Project checks
--------------

``make checks-layout`` (scan shift through the tile's 8 chains alone and
all 68 of the block, four-state reset, floorplan and SLVT targets, clock)
and ``make checks-signoff`` passed. The lines of the second::

    PASS  setup flat worst  SS      0      30.6 ps at g_lane[0].u_tile/u_track.gen_track[2].word[79]$_DFF_P_/D
    PASS  setup slack       SS      7063   6.6 ps at g_lane[5].u_tile/fmem_wdata[218] (486.1 flat, 492.8 model)
    PASS  hold flat worst   SS      0      31.5 ps at g_lane[3].u_reader.u_fwd.pending$_SDFF_PN0_/SI
    PASS  setup flat worst  TT      0      245.3 ps at g_lane[0].u_tile/u_acquisition.metric_now[123]$_SDFF_PP0_/SI
    PASS  hold flat worst   TT      0      17.1 ps at g_lane[0].u_tile/u_combiner.third_tag[6]$_DFF_P_/D
    PASS  hold slack        TT      7063   4.0 ps at g_lane[7].u_tile/rst_n (321.2 flat, 325.1 model)
    PASS  setup flat worst  FF      0      314.9 ps at g_lane[0].u_tile/u_acquisition.metric_now[123]$_SDFF_PP0_/SI
    PASS  hold flat worst   FF      32     7.9 ps at g_lane[0].u_tile/u_combiner.third_entry_valid[2]$_DFF_P_/D
    PASS  hold slack        FF      7063   2.9 ps at g_lane[7].u_tile/rst_n (248.3 flat, 251.2 model)
    check-flat-timing: PASS
    PASS  VDD   0.204% of 0.5  1.550% of 2.5   1.754%  3.0%
    PASS  VSS   0.198% of 0.5  1.515% of 2.5   1.713%  3.0%
    check-ir: PASS
    PASS  13 rtl/tile/slot_control.sv:98: u_control.forward_track[0] inve  equivalent           6.1    equivalent
    check-mutant-proof: PASS
    checks-signoff: PASS

Views within 6.6 ps of flat timing on the sides they are built for (R32:
4.3 ps). On the other sides (``NOTE`` rows, the tool limit on one Liberty
view a corner) the model is up to 21.3 ps optimistic (R32: 23.6 ps). The
clock check reads tile insertion 291.1 ps with 36.9 ps of skew, block
insertion 543.0 ps with 61.2 ps, top pin to tile pin 231.5 to 251.9 ps and
an SRAM clock lead of 88.1 ps at SS and 60.9 ps at FF, all as in R39.

Release runs
------------

Both release runs read the invocation's build, each with a folder of its
own (``--out build/signoff/siso_tile_release`` and
``build/signoff/magnesite_siso_release``)::

    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run, on 8 jobs alone after the invocation, read
``build/signoff/siso_tile_release/report.json says PASS`` in its levels
check (54 minutes, 22.3 GB)::

    PASS  mutants      2 of 2 items passed, 526 s
    PASS  drc          3 of 3 items passed, 2787 s
    PASS  ir           2 of 2 items passed, 3108 s
    PASS  routing      6 of 6 items passed, 3258 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS magnesite_siso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off and fault cases
------------------------

``make handoff THREADS=2`` wrote every view of both levels in 8 minutes,
and both of its checks pass: ``check-handoff-liberty`` (every port group
within 6.7 ps on the side each view is built for) and ``check-lef-gds``
(333 pin names, 490 pin shapes, 331 signal pins on the south edge, outline
998.352 x 194.400 um in LEF and GDS).

``make check-faults`` on this build (6 minutes) saw every project check
fail on its broken input, the new case of the combiner's order check
included::

    PASS  SE tied low                   check-scan-shift    1     scan_in[3]                     yes
    PASS  counter without reset         check-reset-x       1     cfg_out_valid                  yes
    PASS  SLVT share                    check-targets       1     siso_tile cells                yes
    PASS  registers off the tree        check-clock         1     siso_tile skew                 yes
    PASS  tile netlist without tree     check-flat-timing   1     setup slack, setup flat worst  yes
    PASS  one arc moved by 15 ps        check-flat-timing   1     setup slack                    yes
    PASS  backward state (3, 1) raised  bench, workload     1     combiner column order          yes
    PASS  caught mutant                 check-mutant-proof  1     0                              yes
    PASS  drops over 3% together        check-ir            1     VDD                            yes
    PASS  no ir figures                 check-ir            1     siso_tile                      yes
    check-faults: PASS

The integration datasheet was refreshed from this build by
``flow/datasheet_figures.py`` (6 minutes on 2 threads).

Against release 1.0.1
---------------------

The table gives release 1.0.1 (R32 and R35, the same bytes) against this
build. Slack and power are sign-off's, func mode, power at TT on the
workload. The tile's power split comes from sign-off's power table by
``flow/compare_builds.py`` (R38 for 1.0.1). At the top a memory counts
with its Liberty power and the power that the top's limits add, and a tile
with the power of its own run (R36 for 1.0.1).

=====================================  ===================  ===================
Quantity                               1.0.1 (R32, R35)     1.1 (R40)
=====================================  ===================  ===================
Tile cells, synthesis                  35,446               33,807
Tile cell area, synthesis              4,579.3 um2          4,392.8 um2
Tile core                              119.934 x 79.920 um  117.666 x 78.570 um
Tile die                               122.094 x 82.080 um  119.826 x 80.730 um
Tile cells, routed / hold cells        36,397 / 751         34,915 / 880
Tile setup, SS / TT / FF               +29.7 / +172.1 /     +30.6 / +160.4 /
                                       +230.7 ps            +219.6 ps
Tile hold, SS / TT / FF                +25.5 / +15.8 /      +31.2 / +17.1 /
                                       +7.4 ps              +7.9 ps
Tile power, registers                  5.629 mW             4.786 mW
Tile power, clock tree and gates       2.565 mW             2.344 mW
Tile power, logic                      2.992 mW             2.927 mW
Tile power, repair, port, hold cells   1.034 mW             1.028 mW
Tile power, total                      12.221 mW            11.086 mW
Tile drop, VDD / VSS                   0.241% / 0.251%      0.204% / 0.198%
Top cells, synthesis                   26,721               26,721
Top cells, routed / hold cells         30,405 / 928         30,018 / 894
Top core                               1014.336 x 190.080   993.762 x 190.080
                                       um                   um
Top die                                1018.656 x 194.400   998.352 x 194.400
                                       um                   um
Top die area                           198,026.7 um2        194,079.6 um2
Top setup, SS / TT / FF                +88.3 / +224.0 /     +91.4 / +245.2 /
                                       +296.5 ps            +314.9 ps
Top hold, SS / TT / FF                 +31.2 / +19.2 /      +31.5 / +19.1 /
                                       +11.9 ps             +10.4 ps
Top power, memories                    197.867 mW           197.893 mW
Top power, tiles                       97.766 mW            88.686 mW
Top power, own standard cells          7.707 mW             7.677 mW
Top power, total                       303.340 mW           294.256 mW
Top drop, VDD / VSS                    1.661% / 1.588%      1.550% / 1.515%
Drop summed, VDD / VSS                 1.901% / 1.839%      1.754% / 1.713%
Block logic cells                      321,572              308,591
=====================================  ===================  ===================

The top's own standard cells of 1.1 split into registers 1.945 mW, clock
tree 2.009 mW, clock gates 0.075 mW, logic 2.805 mW, repair buffers
0.811 mW and hold cells 0.032 mW (``flow/compare_builds.py``, which now
counts tile instances as a part of their own).

What it shows
-------------

- Both release runs end ``SIGNOFF PASS`` with nothing pending, and
  ``make handoff`` and ``make check-faults`` pass on the same build.
- Release 1.1 meets its four targets: tile cell area at synthesis 4.1%
  below 1.0.1 (target 3%), tile power 9.3% below (target 5%), a smaller
  tile outline at 52% and a die 20.3 um narrower, with every 1.0.1
  target met again and ``SIGNOFF PASS`` at both levels in one
  ``make signoff`` from a clean checkout.
- The top's drop fell by 0.11 points with the tiles' lower power, on a
  bump list that follows the narrower die.
- Tile setup at TT and FF is 11 ps lower than in 1.0.1, while the SS
  side, which sets the clock, gained 0.9 ps. The cause of the TT and FF
  change was not traced.

CI
--

A dry run of ``.ci/run`` from a clean clone of ``68fa421`` with an empty
HOME passed 12 of 12 steps in 784 s before the invocation, and one of
``a6c2d5e`` (the refreshed datasheet) 12 of 12 in 738 s beside the top's
release run.

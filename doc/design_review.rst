.. ============================================================================
.. design_review.rst    findings against the plan and their cover
.. ============================================================================

=====================================
magnesite-SISO design review findings
=====================================

1 Scope
=======

The plan was checked against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the
change made to the specification, and the test or run that covers it.
Runs named in the last column are bench runs (``+test=NAME``) of the
top-level testbench, model tests under ``tests/model``, or flow runs
recorded in ``runs/``. A cover marked open has not been run yet.

2 First review
==============

The findings of the first review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The last window of every track has its backward pass in the slot
       after the data set, which never starts while the lane is idle, so
       up to 64 outputs a track are never sent.
     - serious
     - Flush slots start without waiting at a data-set end, and one more
       slot after the last one runs the final backward pass (section 5).
     - bench ``flush_idle``
   * - L2
     - A reset in mid-traffic restarts a lane at an arbitrary track and
       codeword position, and can swallow lane 0's packet.
     - serious
     - Each lane drops its symbols until its first accepted marker after
       arming, and outputs need a configuration from a packet received
       since reset (sections 4 and 6).
     - bench ``reset_mid``, ``reset_packet``
   * - L3
     - Two short data sets in a row let a third packet overwrite a bank
       that the first data set still uses.
     - serious
     - Markers on a lane are at least 1,024 cycles apart (rule S3). An
       early packet is dropped and its data set has no output. Banks are
       tagged with 10-bit data-set counts and only good packets take
       them, so no later packet removes the configuration of a data set
       whose first slot is still to come (section 4).
     - bench ``early_packet``; directed ``bank_keep``, ``bank_ahead``,
       ``bank_hold``, ``bank_lag``, ``set_wrap``
   * - L4
     - A detector that saturates at -32 sends the marker code inside
       data, and a payload can contain the marker code.
     - serious
     - Detectors saturate at +-31 (rule S1). Payload symbols carry five
       bits with bit 5 at 0 and are counted, not parsed (section 2.2).
     - bench ``bad_payload``
   * - L5
     - Starting the backward pass of a partial last window from the
       boundary set at a padded step masks (7,0), although a codeword
       may legally end on seven zeros.
     - moderate
     - Padded steps are identity steps and the boundary is applied at the
       last real step (section 3.4).
     - model test, bench ``seven_zeros``
   * - L6
     - A masked state chosen as the combiner's reference flips the sign
       of the output.
     - moderate
     - The reference is the valid maximum of each vector, found from the
       masks (section 3.7).
     - model test, bench ``witness``
   * - L7
     - Gated registers miss the pipelined reset and keep a stale valid
       bit, so ``ldpc_valid`` pulses after reset.
     - moderate
     - Every clock-gate enable includes the local reset (section 8).
     - bench ``reset_mid``; four-state reset simulation
       (``make check-reset-x``, R22): no control output unknown after
       reset
   * - B1
     - 1,040 memory nets do not fit a 33 um stretch of the tile's north
       edge or the SRAM channel.
     - serious
     - One shared write bus, two read buses, 784 pins spread over the
       middle 80 um of the north edge, and a routing band under the SRAM
       row.
     - tile pin placement (R07); the top's global route of R15, R18 and
       R22 has no overflow on any layer
   * - B2
     - The tile may use 80 of the block's 100 ps of skew and 330 of its
       595 ps of insertion, which leaves nothing for the top.
     - serious
     - Tile targets of 290 ps within 15 ps and 50 ps of skew, top pin to
       tile pin about 240 ps, block target 560 ps and 80 ps.
     - ``make check-clock`` on both routed levels (R13, R15): tile
       261.4 to 293.0 ps, 31.6 ps of skew; all registers up to 524.2 ps
       with 58.0 ps of skew; top pin to tile pin 224.1 to 231.1 ps, all at
       SS, extracted. Rebuilt top (R21, and again from an empty build
       folder in R22): all registers up to 538.3 ps (mean 505.9 ps) with
       67.7 ps of skew, top pin to tile pin 229.0 to 245.2 ps at SS
   * - B3
     - A 60-cycle input gap before the last LLR of a window pushes its
       output past 900 cycles.
     - serious
     - The bound is stated for at most 59 invalid cycles in any 900-cycle
       span (rule S4).
     - bench ``workload``, ``gaps``
   * - B4
     - An SRAM clock offset of 60 ps at SS shrinks to about 35 ps at FF,
       under the macros' hold need.
     - moderate
     - SRAMs clocked at least 45 ps early at FF and about 80 ps at SS;
       address and write paths pay in setup.
     - ``make check-clock`` (R16): least memory lead 47.8 ps at FF and
       63.6 ps at SS; top sign-off hold at FF (R15): every SRAM pin passes,
       the least at +34.7 ps (a register file's ``wdata_in``). On the
       rebuilt top the lead fell to 41.9 ps at FF at lane 3's register
       file (R18); the patch stage took one delay buffer out of its clock
       branch, and ``make check-clock`` then gave 50.1 ps at FF and
       72.4 ps at SS at worst, none of 24 short (R21, R22); the top's
       whole sign-off run of R22 meets hold at every corner (+9.3 ps at
       FF), closed
   * - B5
     - A 2% share of the static drop is too small for the SRAM row's
       current density.
     - moderate
     - 0.5% to the tile and 2.5% to the top, bumps at 50 um or less per
       rail, straps over the SRAMs.
     - tile sign-off drop 0.235% and 0.248% (R13, R19); the top's drop
       with the bump sites as sources failed at 4.27% and 5.03% (R19),
       and passes at 1.66% and 1.59% with 2 um M8 and M9 straps every
       12.5 um and each bump fed over 16 um (R18; R22 in the top's whole
       run, 1.662% and 1.591%), 1.90% and 1.84% in all against 3%, closed
   * - O1
     - From a codeword start, LLRs +31, -31 x4, +31 x7 spread one column
       over 150, beyond an 8-bit signed difference, so the output
       saturates whatever the channel says.
     - serious
     - Column maxima as balanced trees in run-length order, a valid
       maximum as reference, unsigned distances, rescaling by the branch
       scale (sections 3.3 to 3.7), with the bounds derived by the model.
     - model bounds search and test, bench ``witness``
   * - O2
     - At 7 bits with halving the witness makes a wrong modulo compare.
     - moderate
     - Each width is its own format with its own branch scale (section
       3.2); vectors are generated for the selected width.
     - model test at both widths

3 Second review
===============

The cases of a second review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - ``ldpc_`` outputs would keep only 25 ps of their budget if the
       530 ps output delay counted from the clock pin while the registers
       are clocked 480 ps or more after it.
     - none
     - Port delays count from the mean clock arrival at the port
       registers, so insertion delay does not come out of the budget and
       only the spread of those registers does.
     - top sign-off (R15): port budgets from the mean arrival in both
       modes, clocks check on the port registers
   * - R2
     - Markers that straddle the end of a reset make lanes count data sets
       differently, so windows use another data set's configuration.
     - serious
     - Markers of one data-set end arrive within 128 cycles on all lanes
       (rule S2), and after reset every marker is ignored until 128 cycles
       have passed without one (section 6).
     - bench ``reset_packet``
   * - R3
     - A block-buffer word is read and written in one cycle when an input
       gap delays the write of the last LLRs of a window.
     - moderate
     - A read that meets the write address is delayed one cycle. The
       buffer's simulation model corrupts a colliding read.
     - bench ``gaps``
   * - R4
     - A reset that ends inside a packet can make a payload symbol of
       ``100000`` look like a marker.
     - serious
     - Payload symbols carry five bits with bit 5 at 0, so a payload
       symbol never equals the marker (section 2.2).
     - bench ``reset_packet``, ``bad_payload``
   * - R5
     - A pattern that leaves one bit value without a valid path leaves
       the combiner's minimum undefined.
     - moderate
     - The output is -31 when no bit-1 transition is valid, +31 when no
       bit-0 transition is valid (section 3.7).
     - model test, bench ``lengths``
   * - R6
     - At 7 bits a divisor of ``2^(SM_WIDTH-7)`` gives B = 31, and
       rounding 31/4 to 8 puts a compared pair at the modulo limit.
     - serious
     - Truncation toward zero at both widths, with the divisor of finding
       V1, ``2^(10-SM_WIDTH)`` (section 3.2).
     - model test at both widths

4 Findings during implementation
================================

The finding below came from the model's bound search and changed the
number formats, so it was checked in the same way as the plan's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - Codeword length 17, pattern ``0x0001``, LLRs +31 at steps 7, 9,
       17, 25, 30 to 33 and -31 elsewhere: at step 34 the root compare of
       column 0 meets 120 and -30, a difference of 10B = 150 against 128
       at 8 bits with halved metrics (70 against 64 at 7 bits with
       quartered ones). The wrong run length wins. The plan's 8B bound for
       compared pairs does not hold, and no balanced tree shape avoids a
       10B node.
     - serious
     - The branch divisor becomes ``2^(10 - SM_WIDTH)`` (B = 7 at 8 bits,
       B = 3 at 7 bits). Every compare and distance is then inside its
       range by proof (section 3.6). The width is set to 8, because 7 bits
       would keep only two magnitude bits of each LLR.
     - ``python3 -m model.bounds``; model test
       ``test_column_tree_counterexample``; bench ``witness``

5 Findings on the routed design
===============================

The routed and signed-off design of R22 was reviewed against the
requirements once more. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - D1
     - The tile's memory port order (address t for step t, section 5.2)
       was not checked, so a mutant that inverts one address bit on
       every access survived.
     - moderate
     - The memory model checks the order of every write and read run.
     - tile mutants, 26 of 30 (R23, R27)
   * - D2
     - Tile port paths from one tile to the next differ from flat timing
       by up to 22.1 ps, and the model is optimistic for hold at FF.
     - moderate
     - The flat reference dropped the port node's load and counted the
       budgets from another register; the check now times a stitched
       network from one reference. The restitched tile ends its chains
       near ``scan_out``, which now agrees within 4.4 ps. The
       configuration chain between tiles (up to 16.6 ps) and the sides
       that one view per corner cannot carry (up to 34.5 ps) remain.
     - ``make check-flat-timing`` (R24, R28); closed by E1 and E3: every
       tile port path within 4.3 ps on the side each view is built for
       (R29, R31, on the R32 layouts)
   * - D3
     - Hold buffers are a tenth of the cells, mostly on scan paths
       between clock leaves, and cost area and power in functional mode.
     - moderate
     - Chains restitched by clock leaf after the tree, and the kit's
       delay cells for hold.
     - R27: 810 hold cells in the tile (3,862 before) and 867 in the top
       (5,016), both levels signed off
   * - D4
     - ``scan_en`` is held constant in both sign-off modes, so its tree
       to every SE and clock-gate test pin is never timed.
     - moderate
     - Timed in shift mode from its port budget, with a buffer at its
       port and hold repair on its paths in the flow.
     - R27: every shift-mode slack and electrical item passes at both
       levels
   * - D5
     - The top's hand-off Liberty is optimistic on ``scan_out`` at SS
       setup, since the view lumps the chains' last wires into the pins.
     - minor
     - The restitched top ends its chains 59 to 193 um from their
       ``scan_out`` pins (R22: up to 500 um), which took the error from
       20.5 to 10.3 ps. The scan ports were then moved under their
       chains' lanes (E2).
     - ``make handoff`` (R28: 10.3 ps against 10 ps); closed by E2:
       0.1 ps (R30, on the R32 layouts)

6 Findings on the released design
=================================

Release 1.0 (R27, R28) was reviewed against the requirements once more.
The findings are listed below. E1 to E3 were fixed at their cause,
rebuilt (R32) and released in 1.0.1 (R33, R35). E4 came from the
release's sign-off invocations (R33, R34): it changes the order of the
sign-off runs, and the tool row under it stays.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - On the configuration chain between tiles the views differ from
       flat timing by 16.6 ps at SS setup and 15.1 ps at TT hold. Each
       ``cfg_out`` pin is driven through 107 um of wire from a buffer on
       the far side of the tile, and each ``cfg_in`` pin drives a hold
       delay cell directly, so the slew lost across one driver's wire
       is in neither view.
     - moderate
     - Every tile port gets a buffer of its own beside its pin before any
       repair, with buffer and port net ``dont_touch``, so hold repair
       works behind it; global routing checks the rule.
     - R29: the chain within 2.0 ps, every port path within 4.3 ps on
       the side each view is built for; tile ``SIGNOFF PASS`` (R32)
   * - E2
     - The top's scan ports sit together at the middle of the south
       edge, so its chains start 304 to 450 um from ``scan_in`` and the
       hand-off Liberty is 10.3 ps optimistic on ``scan_out``.
     - minor
     - Each chain's pins sit under the two lanes it serves, the lanes
       go to the chain with the nearest pin and are walked from
       ``scan_in`` to ``scan_out``, and each ``scan_out`` has its own
       buffer at the pin.
     - R30: chains start and end 10 to 16 um from their pins, within
       1.5% of each other; ``check-handoff-liberty`` passes (0.1 ps);
       scan shift through all 68 chains passes
   * - E3
     - The flat timing check failed on three sides where the model cannot
       agree by construction (one clock-to-output arc a view, one view
       a corner in sign-off), and judged flat slack only between
       registers.
     - minor
     - The check judges (a) the whole block flat on all six sides, ports
       included, with the count under 10 ps, and (b) each view on the
       side it is built for; (c) the other sides are notes, and the
       sign-off command's limit is listed in the README. A view with one
       arc moved by 15 ps fails it.
     - R31: ``make check-flat-timing`` passes; fault case ``flat_arc``
   * - E4
     - ``make signoff`` ran the tile's sign-off beside the top's build,
       and the tile's mutant draw passes only when sign-off's prover
       settles one mutant within its fixed 20 CPU seconds (about 15 on
       a quiet machine). The four other tile survivors are equivalent
       over reachable states only, so no test can carry the draw.
     - minor
     - The tile's sign-off runs alone in ``make signoff``, ahead of the
       top's build; the checks that read only the built levels run
       beside the top's sign-off, so the invocation keeps its length.
       The miss stays a tool row with ``make check-mutant-proof`` as
       stand-in.
     - R34: the tile's run missed beside the top's build and in one of
       two runs alone. R35: one ``make signoff`` in the new order,
       ``SIGNOFF PASS`` at both levels (the prover settled mutant 14 in
       time). The tool row stays, since the prover's limit is unchanged


7 Findings for release 1.1
==========================

Release 1.0.1 was reviewed as a production block (G1 to G4), the plan of
its area and power recovery was reviewed (V1 to V3), and one reviewer
given only the requirements and the combiner change tried to break that
change with concrete cases (R1 to R4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The README is 16 KB and tells the prover's history three times.
     - minor
     - The README is rewritten short: the design, one layout picture,
       the targets with their runs and commit, status, one row for each
       tool limit, and how to build and test. History stays in the run
       records.
     - README of release 1.1
   * - G2
     - The combiner's four backward column trees cannot change an output,
       so their cells serve no function.
     - moderate
     - Each backward column maximum is taken from run length 0
       (section 3.8 of the specification proves the order), and the
       stage-1 column registers that duplicated four backward metrics go.
     - R37: tile synthesis 4.3% smaller; bench, coverage and the
       four-state reset simulation pass; fault case ``column_order``,
       again on the release build (R40)
   * - G3
     - There is no breakdown of cells, area and power by unit at either
       level.
     - moderate
     - A reporting synthesis keeps the units as hierarchy and is
       reconciled with the flat synthesis; the sign-off power of each
       instance is mapped to its unit.
     - R36
   * - G4
     - The tile's clock tree is about 21% of its power, and the share of
       flops behind a clock gate is not measured.
     - moderate
     - The breakdown measures the gated share and enable activity; the
       vector registers are gated with enables that exist (R38).
     - R36, R38
   * - V1
     - The planned RTL check fires on cycles that carry no output: the
       backward arrays have no reset, an unsigned compare fires at the
       first wrap, and validity is a prefix rather than all or nothing.
     - moderate
     - The check runs only with ``step_valid`` high, compares by the sign
       of the ``SM_WIDTH``-bit difference, and asserts that a valid entry
       ``r`` has a valid entry ``r - 1``.
     - bench (12 runs), ``make check-reset-x``, fault case
       ``column_order``
   * - V2
     - The unit breakdown cannot be read from the 1.0.1 netlist, since
       synthesis flattens and renames most cells.
     - moderate
     - Reporting synthesis with the units kept as hierarchy, reconciled
       with the flat totals within a stated tolerance.
     - R36
   * - V3
     - The plan's baseline die (1018.7 x 190.1 um, R08) was stale; 1.0.1
       is 1018.656 x 194.400 um (R32).
     - moderate
     - Baseline and target restated as die width, from the R32 layout.
     - R39, R40
   * - R1
     - Before the first reset edge, ``step_valid`` is a random start value
       in a two-state simulation with random initial values, and the
       check stopped 8 of 8 seeds at the first edge.
     - moderate
     - The check is armed only after the simulation has seen the local
       reset.
     - bench with ``+verilator+rand+reset+2``, seeds 1 to 8, test
       ``witness``: 8 of 8 pass (R37)
   * - R2
     - The specification did not state the bound that the modulo part of
       the order needs (entry 0 against any entry of its column), and the
       model checked the order only in exact metrics.
     - minor
     - Section 3.8 bounds it by the backward valid spread (6B, 42 of 128
       at 8 bits and 18 of 64 at 7 bits); the model checks the modulo
       order on every backward and acquisition step.
     - model test ``test_backward_monotone_check_fails_on_modulo_lead``;
       every case regenerated by ``tests/gen_cases.py --check``
   * - R3
     - The verification document called validity within a column all or
       nothing, but after an end flag a column keeps entries 0 to 6 only.
     - minor
     - The survivor analysis is rewritten for release 1.1 and states
       validity as a prefix.
     - verification document, section 3
   * - R4
     - Section 10 of the specification kept the trees in the frozen RTL,
       and the survivor table and the pending row describe them.
     - minor
     - Section 10 names the new freeze commit and its reason; the
       survivor table and the pending row follow the release 1.1 draw.
     - R37, R39


8 Findings for release 1.2
==========================

The plan of the 1000 MHz speed grade was reviewed by one reviewer given
only the requirements and that plan. No serious fault was shown. The
reviewer confirmed that the bench computes throughput from outputs a
cycle at a fixed 937.5 MHz, so the grade's rescaled goal gives exactly
8,000 Mb/s, and recomputed the top's port groups at 1000 ps (+47.0 ps on
``scan_in`` to +320.1 ps on ``scan_out``, scaled from the 1.1 layout).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Once the grade's limits are locked, every locked file needs its
       copy in the project, so a checkout of release 1.1 (``68fa421``)
       or 1.0.1 fails the lock check, and the 937.5 MHz grade's sign-off
       can no longer be repeated at any earlier commit.
     - moderate
     - Release 1.2 signs off both grades from its own commit, one
       ``make signoff`` each, and the README names that commit.
     - both ``make signoff`` invocations and both grades' release runs
   * - S2
     - The tile power target of the grade had no check, so sizing could
       spend the 0.34 mW left under 12.22 mW unseen.
     - moderate
     - A goal on ``power_mw`` of at most 12.22 in the grade's own tile
       configuration, outside the locked limits.
     - goals check of ``siso_tile_1000`` (R41: 11.82 mW)
   * - S3
     - A die-area bound does not hold the outline: ``die_area_um2 <=
       9700`` also passes a 118.0 x 82.2 um die, which changes the pitch
       and the SRAM fit.
     - moderate
     - The grade's limits hold the die width and height of release 1.1
       at both levels.
     - goals check at both levels of the grade (R41 tile: 119.83 x
       80.73 um)
   * - S4
     - Utilisation is judged on the stitched tile, 4,799.5 um2 of scan
       netlist in a 9,245.0 um2 core against a 54% ceiling, so placement
       can grow by only about 150 um2 while the grade was expected to
       start 36 ps short.
     - moderate
     - SLVT before any upsizing, a placement growth budget of about
       150 um2, and the floorplan check on the grade's stitched tile in
       CI.
     - CI steps for the grade's placement, early sign-off and floorplan
       check; R41: growth 17.0 um2, 51.8%, SLVT 0.2%

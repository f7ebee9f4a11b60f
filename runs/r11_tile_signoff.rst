.. ============================================================================
.. r11_tile_signoff.rst    first whole sign-off runs of the tile
.. ============================================================================

R11 Tile sign-off runs
======================

The first whole run of ``signoff run signoff/siso_tile.toml`` passed
timing in both modes at every corner (slack 30 of 30, clocks 10 of 10),
equivalence, the RTL comparison, coverage, the bench and the drop
(0.24% against the tile's 0.5%). It failed as below.

============  ==============================  =================================
Check         First run                       Second run, fixes in between
============  ==============================  =================================
gatesim       0 of 24, watchdog at 0 s        24 of 24
lvs           4 M2 wires missing from GDS     pass
routing       Min_Area and corner spacing     same; router patches lost
drc           V1.M2.EN.2, M2/M3.S.6, V1.S.3   6,468 V1.M2.EN.2 and the rest
electrical    12 ports unbuffered, FF slew    unchanged
============  ==============================  =================================

The gate-level failure was a testbench fault. The clock and watchdog
controls were initialised by the run block, which starts at the same time
as the clock and the watchdog, and gate-level runs start every variable
at a random value. They are now initialised where declared.

The 4 missing M2 wires were short stubs that KLayout's path joining
dropped from the GDS, and ``flow/wire_patches.py`` now draws them. The
routing markers come from writing the final database after
``extract_parasitics``, which drops the router's patches, so the
database is now written before each extraction. The 12 unbuffered ports
are ``fmem0_rdata`` bits that meet the read multiplexer directly, and the
same 12 gates see 0.3252 ns of slew at FF against a 0.32 ns limit.

The third run, on the database written before extraction and the
patched GDS, passed routing, DRC, LVS, slack (setup +30.8 ps at SS, hold
+7.3 ps at FF), power (12.294 mW) and drop, and recorded its figures in
``runs/signoff.csv``. Only the port buffers and the FF slew of those 12
gates failed. The tile was then routed again with buffers inserted on 33
ports at global routing, which removed the ``fmem0_rdata`` misses. Its
fourth run left three electrical items, listed in ``signoff/pending``: 24
loads of one internal net at 0.3298 ns of slew at FF, which repair at
global routing had seen under the limit, and four ``scan_out`` ports that
share a net with an inverter, which the buffer step took for a buffer.

=============  =========  =========  =========  =========
Check          Run 1      Run 2      Run 3      Run 4
=============  =========  =========  =========  =========
slack          pass       pass       pass       pass
gatesim        fail       pass       pass       pass
lvs            fail       pass       pass       pass
routing        fail       fail       pass       pass
drc            fail       fail       pass       pass
electrical     fail       fail       fail       fail
ir             pass       pass       pass       pass
mutants        n/a        open       open       open
=============  =========  =========  =========  =========


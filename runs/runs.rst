.. ============================================================================
.. runs.rst    table of implementation and verification runs
.. ============================================================================

==========================
magnesite-SISO run records
==========================

1 Run table
===========

Every run that decided something is listed below, failed ones too. Timing
is at SS (0.63 V, 100 C), mode func, 5% OCV and 32 ps setup uncertainty.
Until the clock tree is built, clocks are ideal and hold is not judged.
Hold is the worst slack at FF. The DRC column counts the router's markers
unless it names the deck.
Area is the standard-cell area without taps.

====  ===============================  ===========  ========  =======  ======  ========  ======  ==========
Run   Level and change                 Stage        WNS (ps)  TNS      Hold    Overflow  DRC     Area (um2)
====  ===============================  ===========  ========  =======  ======  ========  ======  ==========
R01   tile, first netlist              placement    +8.6      0        n/a     n/a       n/a     4,805
R02   tile, scan_en buffered           placement    +68.0     0        n/a     n/a       n/a     4,805
R03   top, tiles not black-boxed       synthesis    n/a       n/a      n/a     n/a       n/a     381k cells
R04   model, bound search              model        n/a       n/a      n/a     n/a       n/a     n/a
R05   tile, SM_WIDTH 8 and 7           synthesis    n/a       n/a      n/a     n/a       n/a     4,579
R06   bench, flush gap 128             simulation   n/a       n/a      n/a     n/a       n/a     n/a
R07   tile, B = 7 at 8 bits            placement    +94.1     0        n/a     n/a       n/a     5,025
R08   top, B = 7 at 8 bits             placement    +181.6    0        n/a     n/a       n/a     5,005
R09   tile, clock tree                 clock tree   +55.4     0        +9.7    n/a       n/a     n/a
R10   tile, route                      extracted    +30.8     0        +6.7    0         0       n/a
R11   tile, sign-off runs 1 to 4       sign-off     +30.8     0        +7.3    0         pass    n/a
R12   top, tree builder alone          global rt.   -116.3    n/a      -179.6  0         n/a     n/a
R13   tile, rerouted, sign-off run 5   sign-off     +31.4     0        +5.4    0         pass    5,349
R14   top, own clock tree              clock tree   +16.1     0        +10.8   n/a       n/a     n/a
R15   top, routed, first sign-off      extracted    +115.8    0        -13.2   0         0       n/a
R16   both, project checks             checks       n/a       n/a      n/a     n/a       n/a     n/a
R17   tile views against flat timing   views        n/a       n/a      n/a     n/a       n/a     n/a
R18   top rebuilt: views, grid, ECO    extracted    +69.6     0        -3.4    0         0       n/a
R19   both, whole sign-off runs        sign-off     +115.8    0        -13.2   0         pass    n/a
R20   top (R18), whole sign-off run    sign-off     +76.2     0        -3.4    0         pass    n/a
R21   top, patch stage on R18          extracted    +69.6     0        +9.3    0         0       n/a
R22   both rebuilt, whole sign-off     sign-off     +76.2     0        +9.3    0         pass    n/a
R23   both (R22), whole sign-off       sign-off     +76.2     0        +9.3    0         pass    n/a
R24   tile views against flat timing   checks       n/a       n/a      n/a     n/a       n/a     n/a
R25   tile: restitch, delay cells      final        +28.7     0        +4.5    0         0       n/a
R26   top: restitch, delay cells       global rt.   +13.4     0        +8.4    0         n/a     n/a
R27   both, clean build, sign-off      sign-off     +97.1     0        +11.4   0         pass    5,064
R28   both, release runs, views        release      +97.1     0        +11.4   0         pass    n/a
R29   tile, a buffer at every port     sign-off     +29.7     0        +7.4    0         pass    5,215
R30   top, scan ports by their chains  hand-off     n/a       n/a      n/a     n/a       n/a     n/a
R31   flat timing judged by side       checks       +29.7     0        +7.5    n/a       n/a     n/a
R32   both rebuilt, sign-off, checks   sign-off     +88.3     0        +11.9   0         pass    4,894
R33   make signoff, release runs       release      +88.3     0        +11.9   0         pass    4,894
R34   tile mutant proof, run order     sign-off     +29.7     0        +7.4    0         pass    5,215
R35   make signoff, new order          sign-off     +88.3     0        +11.9   0         pass    4,894
R36   1.0.1 breakdown by unit          report       n/a       n/a      n/a     n/a       n/a     n/a
R37   tile without backward trees      final        +41.7     0        +8.5    0         n/a     n/a
R38   tile vector clock gates          sign-off     +30.6     0        +7.9    0         pass    4,986
R39   top on the 1.1 tile              sign-off     +91.4     0        +10.4   0         pass    4,778
R40   make signoff, release 1.1        release      +91.4     0        +10.4   0         pass    4,778
R41   1000 MHz tile, 1.1 settings      sign-off     +24.9     0        +4.2    0         pass    4,998
R42   1000 MHz top on its tile         sign-off     +21.6     0        +11.3   0         pass    4,785
R43   make signoff GRADE=1000          sign-off     +21.6     0        +11.3   0         pass    4,785
R44   tile on the mended RTL           sign-off     +31.9     0        +7.4    0         pass    4,951
R45   make signoff, mended RTL         sign-off     +90.3     0        +11.7   0         pass    4,887
R46   make signoff, unchanged clone    release      +90.3     0        +11.7   0         pass    4,887
R47   tile, banks mended, slew fix     sign-off     +25.7     0        +6.7    0         pass    5,120
R48   make signoff, banks mended       sign-off     +112.3    0        +11.8   0         pass    5,019
R49   make signoff, top fails two      sign-off     +111.2    0        +7.7    0         pass    5,358
R50   make signoff, top slew pass      sign-off     +111.2    0        +7.7    0         pass    5,358
====  ===============================  ===========  ========  =======  ======  ========  ======  ==========

2 Records
=========

The records are in the files ``rNN_*.rst`` of this folder. Figures in the
documents name the run that made them.

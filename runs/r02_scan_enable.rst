.. ============================================================================
.. r02_scan_enable.rst    tile placement with an unbuffered scan enable
.. ============================================================================

R02 Scan enable buffering in the tile
=====================================

The first placement of the tile (R01) met setup by 8.6 ps, but left
``scan_en`` unbuffered. It drives about 5,600 scan-enable pins and the
clock-gate test enables, and its slew reached 46 ns. Case analysis held it
at 0, so repair never saw it. Timing it as ordinary data then showed
-71.7 ps on scan-enable paths, which do not exist in functional mode.

The flow now lifts the case analysis inside its own sessions and declares
the scan-enable paths false there, so ``repair_design`` buffers the net
while setup repair ignores it. Sign-off still reads the SDC with
``scan_en`` constant in each mode.

=======================  ========  =========
Figure                   R01       R02
=======================  ========  =========
WNS at SS                +8.6 ps   +68.0 ps
scan_en slew             46 ns     repaired
slew and cap violations  present   0
=======================  ========  =========

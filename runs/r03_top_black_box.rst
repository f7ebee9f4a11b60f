.. ============================================================================
.. r03_top_black_box.rst    top synthesis that flattened the tiles
.. ============================================================================

R03 Tiles flattened into the top
================================

The first synthesis of ``magnesite_siso`` gave 381,000 cells. Yosys's
``blackbox siso_tile`` matched nothing, because ``read_slang`` had already
elaborated and flattened the tile into the top. The top was therefore
synthesised with all eight tiles inside it.

The synthesis script now passes ``--blackboxed-module siso_tile`` to
``read_slang``, and strips the tile's parameters from the instances so that
OpenSTA reads the netlist. The top's own netlist is 26,700 cells with 32
macro instances, against 28,000 in the limits and 14,000 in the first plan.
The plan's figure is corrected in the specification.

.. ============================================================================
.. r14_top_clock_tree.rst    the top's own clock tree
.. ============================================================================

R14 Top clock tree of its own design
====================================

R12 showed that the tree builder, given the whole top, balances the 152
clock gates against the tiles' model insertion and leaves the top's
registers 220 ps apart. ``flow/top_cts.tcl`` now builds the top's tree in
steps, each measured at SS on placement parasitics (M5 resistance for
clock wires). The trials ran on the previous top netlist; the last two
lines are the make run on the current one.

==================================================  =======================
Trial                                               Result at SS
==================================================  =======================
Tree builder on the top's registers only, tiles     registers 415 to 636
and memories taken off                              ps
Same, buffers every 120 um                          355 to 575 ps
Buffer trunk (BUFx12, 64 um steps) to the tile      tile pins 435 ps
pins
Buffer trunk, 128 um steps / SLVT buffers           408 ps / 351 ps
SLVT inverter trunk, 64 / 128 / 86 um steps         318 / 332 / 315 ps
Moving late register groups to earlier tree nets    355 to 575 became 383
                                                    to 532 ps, and got
                                                    worse each round
Shared trunk to lane taps, tree builder per lane    registers 415 to 518
and per gate, delays ahead of early groups          became 492 to 518 ps
Memory clocks on the lane trees                     registers 130 ps later
Memory branch wires over the tiles                  2,541 gcells of
                                                    overflow at global
                                                    route, all on those
                                                    8 nets
Memory branch up the channels between tiles         10 gcells, on memory
                                                    data nets (5 rounds)
Make run, current netlist (R14), after repair       registers 548.5 to
                                                    577.8 ps, tile pins
                                                    293.8 to 296.8 ps
==================================================  =======================

The design that stands:

- Trunk: 24 SLVT ``INVx13`` in a binary tree of equal steps of at most
  86 um from the ``clk`` port to a tap 4 um under each tile's ``clk`` pin,
  eight inversions on every path. The ASAP7 buffers' intrinsic delay at
  SS (about 38 ps) is what makes a buffer trunk 90 ps longer.
- Lanes: behind each tap, a chain of two buffers and a ``BUFx12`` lane
  root drive the lane's registers and clock gates (the 149 registers
  outside the lanes go to the nearest lane), and the tree builder builds
  a tree on each lane root's net and on each of the 152 gated nets.
- Balance: every register group (the registers of one buffer or gate)
  whose mean is more than 8 ps before the groups' upper quartile gets a
  delay buffer ahead of its driver, a round at a time. Delay buffers take
  the driver's place on its net, so no other group moves.
- Alignment: the lane chains are sized so that the top's latest
  registers end about 8 ps before the tiles' latest registers (tile pin
  plus the routed tile's 293.0 ps), and sized again after legalisation.
- Memories: the register files hang on their lane's tap through a chain
  sized for about 80 ps of lead at SS; the forward-metric SRAMs are fed
  from the trunk node under each channel between two tiles, rise through
  the channel and reach a buffer in each SRAM pin channel. Their wires do
  not shrink at FF, so the 45 ps lead at FF binds and leaves about 128 ps
  at SS, more than the planned 80 ps.

The top pin to tile pin segment takes about 296 ps at SS against the
budget's 240 ps: the farthest tile pin is 500 um from the port, and an
SLVT inverter stage with its 86 um of wire takes 30 to 35 ps there. With
the routed tile's 293 ps on top, the tiles' latest registers come at
about 591 ps, under the 595 ps limit and over the 560 ps target.

``make check-clock`` on the tree's database (placement parasitics at the
top, the routed tile's SPEF) gave:

=======================  ===================  ===================  =========
Item                     SS                   FF                   Limit
=======================  ===================  ===================  =========
Block insertion          589.8 ps, mean       410.6 ps, mean       595 ps
                         567.6 ps             395.8 ps
Block skew               41.4 ps              25.3 ps              100 ps
Tile clk pins            293.8 to 296.8 ps    233.8 to 235.8 ps    n/a
Memory lead (least)      75.5 ps              55.8 ps              45 ps
=======================  ===================  ===================  =========

Repair after the tree: setup WNS +16.1 ps at SS and hold WNS +10.8 ps at
FF, with 4,771 hold buffers, most on scan paths from QN to SI across
lanes.

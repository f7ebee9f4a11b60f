.. ============================================================================
.. interface.rst    ports, timing and conflict outcomes of both levels
.. ============================================================================

===============================
magnesite-SISO interface
===============================

1 Overview
==========

The block has one clock, one synchronous reset and no software-visible
registers. Its configuration travels in-band on detector lane 0. This
document states what is seen at the ports of ``magnesite_siso`` and of
``siso_tile``, cycle by cycle, fully enough to verify from. Cycles are
rising edges of ``clk``, and a value is on a port at edge ``e`` when its
receiver samples it at edge ``e``. Numbers and rules that the
specification already gives are not repeated here.

2 Top-level ports
=================

2.1 Detector lanes
------------------

A lane transfers one symbol at every edge at which its ``det_valid`` bit is
high. There is no back-pressure. The block samples ``det_llr`` at that edge
and writes the symbol into the block buffer at the next edge. The symbol
classes are listed below.

===========================  ================================================
Symbol                       Outcome
===========================  ================================================
marker, block not armed      ignored
marker, armed                ends the lane's data set, starts the next one
first marker after arming    starts data set 0 on the lane
payload (lane 0, five        counted as payload whatever its value, never
symbols after a marker)      data and never a marker
data, lane synchronised      step ``i div 4`` of track ``i mod 4``
data, lane not synchronised  dropped
any symbol during reset      dropped (up to edge ``c0 + RESET_DROP``)
===========================  ================================================

2.2 LDPC lanes
--------------

A lane presents one output at every edge at which its ``ldpc_valid`` bit is
high, together with ``ldpc_llr``, ``ldpc_track`` and ``ldpc_window``. The
LDPC decoder must accept an output at every edge. Outputs come window by
window in slot order, each window from its last real step down to step 0,
with no gap inside a window. Gaps between windows occur when a slot waits
for input.

The latency of an LLR is the number of edges from the edge that samples it
at the ``det_`` port to the edge at which its output is on the ``ldpc_``
port. The worst figures are below, reached by the case of the
specification's section 5.4. The full-rate figure is measured by
``+test=flush_idle`` of the testbench.

======================================  ================
Input                                   Worst latency
======================================  ================
valid in every cycle                    841 cycles
59 invalid cycles in every 900          900 cycles
bound                                   900 cycles
======================================  ================

2.3 Scan
--------

``scan_en`` selects shift mode. In functional mode it must be low. The top
has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``) and each tile eight
(``scan_tile_in[8t+c]`` to ``scan_tile_out[8t+c]`` for tile ``t``, chain
``c``). Chains are stitched by the flow. In the RTL the scan outputs are
tied low.

3 Tile ports
============

The tile's ports are listed in the specification's table of tile ports.
Every signal port is registered inside the tile, so a value on an input is
acted on one edge after it is sampled, and an output changes one edge after
the internal event. The tile ignores ``slot_start`` and ``cfg_in_valid`` at
the first edge that samples ``rst_n`` high and takes them from the next
edge.

3.1 Slot descriptor and streams
-------------------------------

Let ``S`` be the edge at which ``slot_start`` is sampled high. The three
streams carry step ``i`` of the forward window and step ``63 - i`` of the
acquisition and backward windows at edge ``S + 1 + i``. ``slot_start`` is
high at most once in 64 edges. Two slots with forward windows must not
follow each other with the same ``slot_track[0]``, because that bit selects
the forward-metric bank.

3.2 Forward-metric memories
---------------------------

The forward pass of a slot that starts at ``S`` writes step ``t`` at edge
``S + 3 + t`` to bank ``slot_track[0]``, and only when ``slot_fwd_steps``
is not 0. The backward pass of the next slot, starting at ``S'``, reads
address ``63 - j`` of the other bank at edge ``S' + 3 + j`` and samples the
data one edge later. Each write and read pass covers all 64 addresses,
and the words of padded steps are don't-care, since no output uses them.
A bank is therefore either written or read at every edge of back-to-back
slots, never both.

3.3 Outputs
-----------

The backward stream value of step ``63 - j`` is on the port at ``S' + 1 + j``
and its output at ``S' + 9 + j``, eight edges later. ``out_valid`` is low
for padded steps, for windows without a forward pass and for data sets
that found no valid bank with their count at their first slot
(specification, section 4).

3.4 Configuration chain
-----------------------

``cfg_in_*`` is registered and passed to ``cfg_out_*`` one edge later. The
lane 0 feeder sends each accepted marker and its five payload symbols,
each with ``cfg_in_valid`` high and the data-set count modulo 1,024 on
``cfg_in_set``. The payload symbols of an early marker are sent with bit 5
set. The last payload symbol of a packet must be sampled at ``cfg_in_*``
at least 16 edges before the edge that samples ``slot_start`` for the
first slot of its data set, since the tile takes the data set's
configuration at that slot. The top holds the first slot of each data set
on every lane until the last tile of the chain has had the packet for 16
edges.

The tile holds the configurations of the last four good packets, each
tagged with its count. A first slot therefore finds its data set's
configuration as long as at most three good packets have followed the
data set's own, however close together they come at ``cfg_in_*``. A
fourth takes the bank.

4 Conflicts and their outcomes
==============================

The cases in which two requests meet on one resource or one edge are listed
below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Block-buffer write and read of one word at one edge
     - The read is delayed one edge. The unpackers prefetch early enough
       that the stream is not delayed. The buffer's simulation model
       returns a corrupted word on a colliding read, so a collision fails
       the testbench.
   * - Marker on lane 0 while a packet is being received
     - The symbol is counted as payload. Its bit 5 is set, so the packet
       is dropped. The marker does not end a data set.
   * - Packets of later data sets, dropped or good, before the first slot
       of a delayed data set ``d`` or while it decodes
     - A dropped packet writes no bank. A good packet takes the bank of
       the fourth good packet before it, whose data set ended at least
       3,072 cycles earlier and has had its first slot. Data set ``d``
       takes the bank tagged with its count at its first slot and keeps
       that configuration (specification, section 4), and every output is
       sent.
   * - A data set ends before lane 0's packet for it has reached every tile
       (an early marker right after a short data set, or a payload later
       than rule S5 allows)
     - Its first slot waits until the last tile has had the packet for 16
       edges (section 3.4), and every output is sent.
   * - Any number of early markers while a first slot waits for the slots
       before it
     - The slot waits only for its own packet, which has long been
       delivered, and starts in its turn. Every output of its data set and
       of the data sets after the early markers is sent.
   * - Packet less than 1,024 cycles after the previous lane 0 marker
     - The marker ends the data set. The packet is sent with bit 5 set in
       its payload and dropped as a malformed packet, so its data set has
       no output. Every output of the earlier data sets is sent.
   * - Malformed packet (bit 5 set in a payload symbol, or length below 16)
     - The packet writes no bank, so its data set has no output.
   * - Reset and any transfer
     - Reset wins. Symbols are dropped up to edge ``c0 + RESET_DROP``,
       windows in flight are lost, and no output is sent until a new data
       set with its own packet is decoded.
   * - First cycle after reset
     - A symbol at edge ``c0`` is dropped. A marker at any edge before the
       block is armed (128 quiet edges from ``c0 + 3``) is ignored.
   * - Markers of one data-set end straddling the end of a reset
     - All are ignored, because each restarts the quiet count. The next
       marker group starts data set 0 on every lane.
   * - Write into a buffer window not yet freed (flush gap too short)
     - The lane stops writing and its data set ends there. Windows already
       written are decoded as if the data set had ended, and the rest of
       the data set is dropped until the next marker.

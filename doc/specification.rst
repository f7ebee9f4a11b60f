.. ============================================================================
.. specification.rst    magnesite-SISO block specification
.. ============================================================================

===========================================
magnesite-SISO block specification
===========================================

1 Overview
==========

magnesite-SISO is the soft-input decoder of a 32-track tape read channel.
It takes eight lanes of 6-bit channel LLRs from the detectors, runs
max-log BCJR over the 32-state product trellis of run length and parity
syndrome, and passes eight lanes of 6-bit extrinsic LLRs to the LDPC
decoder. The block is built in ASAP7 at 937.5 MHz as eight instances of a
hardened tile (``siso_tile``) under the top level (``magnesite_siso``),
which holds the feeders, the block LLR buffers and the forward-metric
memories.

A lane carries four bit-interleaved tracks. Each tile decodes the four
tracks of its lane, one 64-step window at a time, and runs at exactly the
input rate.

The rates follow from the clock, which is four times the track bit rate.

=================================  ===========================
Quantity                           Value
=================================  ===========================
Clock ``clk``                      937.5 MHz, 1066.67 ps
Track rate                         234.375 Mb/s
Lane and tile rate                 937.5 Mb/s (one LLR a cycle)
Block rate                         7.5 Gb/s (eight LLRs a cycle)
Window                             64 steps of one track
Latency bound                      900 cycles, input to output
=================================  ===========================

The two levels and their planned sizes are listed below. The state-metric
width ``SM_WIDTH`` is a parameter of the tile with the values 8 and 7. The
first synthesis (Yosys and ABC, ASAP7 LVT at SS, before scan and repair)
gave 34,400 cells a tile at 8 bits and 31,600 at 7 bits. The width is set
to 8 although 7 is nearer the planned 24,000 cells, because the proven
bounds of section 3.6 leave 7 bits a branch metric of at most 3, which
would discard three of the five magnitude bits of every LLR. The planned
sizes are corrected to the synthesised ones. The combiner (13,300 cells)
and the forward-mask history (4,100) are the parts the first estimate left
out. The 10-bit data-set counts of section 4 took the top from 27,165 to
29,568 synthesised cells (R49), over the 28,000 of the block's plan.

======================  ==========  ===========  ===============================
Level                   Instances   Planned      Contents
======================  ==========  ===========  ===============================
``siso_tile``           8           34,500       branch metrics, forward,
                                                 acquisition and backward ACS
                                                 arrays, combiner, packet
                                                 decoder, slot control
``magnesite_siso``      1           29,600 own   feeders, slot schedulers,
                                                 unpackers, 8 block LLR
                                                 buffers, 16 forward-metric
                                                 memories, output registers
======================  ==========  ===========  ===============================


2 Lane format
=============

2.1 Symbols
-----------

Each detector lane presents one symbol in every cycle in which its
``det_valid`` bit is high. A symbol is a 6-bit two's-complement number.
Detectors saturate symmetrically at -31 and +31, so the code ``100000``
(-32) never carries an LLR. It is the marker. A positive LLR favours bit 1.

A marker on any lane ends the data set on that lane and starts the next
one. On lane 0 a marker is also followed by a configuration packet, whose
payload is the next five valid symbols. Every other valid symbol is a
data symbol.

2.2 Configuration packet
------------------------

The payload symbols carry five bits each in bits 4 to 0. Bit 5 of a payload
symbol must be 0, so a payload symbol never equals the marker. The payload
forms a 25-bit value ``V``, in which symbol ``i`` gives bits ``5i`` to
``5i+4``. The fields are listed below.

==========  ========  =======================================================
Bits of V   Field     Meaning
==========  ========  =======================================================
7:0         length    codeword length ``L`` in bits, 16 to 255
23:8        pattern   parity group of each codeword position, repeating
                      every 16 positions (bit ``j mod 16`` for position
                      ``j``): 0 selects ``m = 01``, 1 selects ``m = 10``
24          reserved  ignored
==========  ========  =======================================================

A packet is dropped, and its data set has no configuration, if any payload
symbol has bit 5 set, if ``L`` is below 16, or if its marker came less than
1,024 cycles after the previous accepted marker on lane 0 (section 2.4).
The payload symbols are counted whatever their value, so a malformed packet
never shifts the data that follows it.

2.3 Data sets and tracks
------------------------

The data symbols of a data set are numbered from 0 in arrival order.
Symbol ``i`` is step ``t = i div 4`` of track ``k = i mod 4``. Each track's
steps are cut into windows of 64 steps, window ``n`` holding steps
``64n`` to ``64n + 63``. The last window of a track can be partial. Every
track of a data set is a stream of whole codewords of length ``L``,
starting at codeword position 0. The last real step of each track is taken
as a codeword end, whatever its position.

2.4 Sender rules
----------------

The decoder assumes the rules below from the detectors. The first three
are needed for correct data, the others for the latency bound.

======  =====================================================================
Rule    Requirement
======  =====================================================================
S1      LLRs saturate at -31 and +31. A data symbol is never ``100000``.
S2      The markers that end one data set arrive on all eight lanes within
        128 cycles of each other.
S3      Markers on one lane are at least 1,024 cycles apart.
S4      From a data set's first data symbol to the marker that ends it, a
        lane has at most 59 invalid cycles in any span of 900 cycles.
S5      After each marker (after the payload on lane 0) the lane is idle for
        at least the flush gap ``G`` of section 5.4 before its next data
        symbol. On lane 0 the last payload symbol comes at most 682 cycles
        after the marker.
======  =====================================================================

A marker that breaks S3 still ends the data set on its lane. On lane 0 its
packet is dropped, so the data set that it opens is decoded without output.
Section 5.4 states what follows from a short flush gap.


3 Trellis and number formats
============================

3.1 States and transitions
--------------------------

A state is ``(r, p)`` with run length ``r`` in 0 to 7 and syndrome ``p``
in 0 to 3. State index ``s = 4r + p`` is used for the metric vectors and
the memory word. Step ``t`` has codeword position ``c``, group value
``m_t`` (01 or 10, from the pattern bit of ``c mod 16``) and an end flag
``e_t``, which is set at ``c = L - 1`` and at the last real step of the
track.

==========  ==================  =============================================
Bit         From                To
==========  ==================  =============================================
0           ``(r, p)``, r < 7   ``(r+1, p)``
1           ``(r, p)``          ``(0, p XOR m_t)``
==========  ==================  =============================================

When ``e_t`` is set, only states with ``p = 0`` are valid after the step.
The run length carries across codeword ends. A bit 0 from ``r = 7`` does
not exist.

3.2 Branch metrics
------------------

The branch metric of bit 0 is 0. The branch metric of bit 1 is the channel
LLR ``x`` divided by ``2^(10 - SM_WIDTH)`` and truncated toward zero. The
largest branch metric ``B`` follows from the width.

==========  =========  =====  =======  ==================================
SM_WIDTH    Divisor    B      Scale    Modulo compare holds below
==========  =========  =====  =======  ==================================
8           4          7      4        128
7           8          3      8        64
==========  =========  =====  =======  ==================================

The divisor is the smallest power of two for which the forward column
tree, whose compared pairs can differ by 10B (section 3.6), stays inside
the modulo range. Halving at 8 bits (B = 15) fails that compare.

3.3 Metrics, masks and compares
-------------------------------

State metrics are ``SM_WIDTH``-bit unsigned numbers taken modulo
``2^SM_WIDTH``. Metric ``a`` is at least metric ``b`` when
``(a - b) mod 2^SM_WIDTH`` is below ``2^(SM_WIDTH-1)``. A compare is right
only while the true difference of the two metrics is below
``2^(SM_WIDTH-1)``, which section 3.6 bounds.

Every metric vector has a 32-bit validity mask. A masked state loses every
compare against a valid one. Where both inputs of a compare are masked,
the result is masked and its metric is undefined. Masked metrics are
never used.

``max2(a, b)`` below returns ``a`` when ``a`` is valid and at least ``b`` or
``b`` is masked, and ``b`` otherwise. Ties return either, with the same value.

3.4 Recursions
--------------

The forward metric ``A_t`` is the vector before step ``t``. The update for
a real step is:

* ``A_{t+1}(r+1, p) = A_t(r, p)`` for ``r < 7``, with its mask bit.
* ``C(q)``, the column maximum of syndrome ``q``, is the balanced tree
  ``max2(max2(max2(A(0,q), A(1,q)), max2(A(2,q), A(3,q))),
  max2(max2(A(4,q), A(5,q)), max2(A(6,q), A(7,q))))``.
* ``A_{t+1}(0, q) = C(q XOR m_t) + bm_t`` modulo ``2^SM_WIDTH``, valid when
  any state of column ``q XOR m_t`` is valid.
* If ``e_t`` is set, states with ``p != 0`` are masked in ``A_{t+1}``.

At the start of a data set, ``A_0`` is 0 for every state, with ``(r, 0)``
valid for every ``r`` and all other states masked.

The backward metric ``D_{t+1}`` is the vector after step ``t``. The update
for a real step is:

* If ``e_t`` is set, states with ``p != 0`` are masked in ``D_{t+1}``
  before use.
* ``D_t(r, p) = max2(D_{t+1}(r+1, p), D_{t+1}(0, p XOR m_t) + bm_t)`` for
  ``r < 7``, and ``D_t(7, p) = D_{t+1}(0, p XOR m_t) + bm_t``.

A padded step (beyond the last real step of a track) is an identity step
in both directions: every metric and mask bit is kept.

3.5 Acquisition and window boundaries
-------------------------------------

Window ``n`` of a track is decoded with three recursions.

* The forward recursion runs over window ``n`` from the vector that
  window ``n - 1`` ended with, or from ``A_0`` at the start of the data set.
* The acquisition recursion runs backward over window ``n + 1`` from a
  vector of zeros with all 32 states valid. Its result ``D_{64(n+1)}``
  starts the backward recursion of window ``n``.
* If window ``n`` is the last window of the track, the backward recursion
  starts from zeros with all states valid. The forced end flag of the last
  real step then masks every ``p != 0`` state, and the padded steps keep
  the vector, so the backward recursion starts from the codeword boundary.

The acquisition recursion follows the same update as the backward one,
including the end flags of its window. Within a window, forward and
backward metrics are exact max-log metrics. Across the window boundary the
backward start is the 64-step acquisition estimate.

3.6 Metric spread bounds
------------------------

A modulo compare is right only while the true difference of its inputs is
below ``2^(SM_WIDTH-1)``, and a combiner distance only while the valid
spread of its vector is below ``2^SM_WIDTH``. The bounds below are proven
for every legal configuration, and the reference model also checks both
on every step by running each recursion a second time in unbounded
integers.

The bounds follow from an exchange argument. Let P be the best path into
one state and Q any valid path into the other, for the same groups and end
flags. Their metrics differ only at the steps where their bits differ, and
each such step moves the difference by at most B, so the difference is at
most B times the least number of differing bits. The bound is reached when
the branch metrics are +B on the ones of P and -B on its zeros, so every
worst case is a whole multiple of B, reached with LLRs of +31 and -31.

The exchange distances were found by an exhaustive search over pairs of a
path state and the distance vector of all 32 states, with the group free
on every step and codeword ends at least 16 steps apart, which covers every
legal configuration (``python3 -m model.bounds``, 4,347,803 forward and
42,345 backward states, every one expanded). Each largest value was
reproduced by the model from its witness.

=========================================  =====  =========  ==========
Quantity                                   Bound  8 bits     7 bits
=========================================  =====  =========  ==========
Forward pair compared in a column tree     10B    70 / 128   30 / 64
Forward column maxima, any two             5B     35 / 128   15 / 64
Forward valid spread                       13B    91 / 256   39 / 128
Backward pair compared in one update       6B     42 / 128   18 / 64
Backward pair compared in a column tree    6B     42 / 128   18 / 64
Backward column maxima, any two            5B     35 / 128   15 / 64
Backward valid spread                      6B     42 / 256   18 / 128
=========================================  =====  =========  ==========

The RTL has no backward column tree (section 3.8). Its row is kept as the
bound program computes it. The forward column tree is the tight case. With codeword length 17 and
pattern ``0x0001`` (positions 0 and 16 in group 10), LLRs of +31 at steps
7, 9, 17, 25, 30, 31, 32 and 33 and -31 elsewhere put run lengths 0 and 7
of column 0 10B apart at step 34. The same case breaks halved branch
metrics at both widths, and the model's tests keep it.

3.7 Extrinsic output
--------------------

For a real step ``t`` the combiner takes ``A_t`` with its mask and
``D_{t+1}`` with its mask (after the end-flag masking of step ``t``).

1. The reference of each vector is its valid maximum, found from its
   column maxima as ``max2(max2(C(0), C(1)), max2(C(2), C(3)))``. For the
   backward vector, ``C(q)`` is the entry ``D_{t+1}(0, q)`` (section 3.8). Every
   valid metric is read as its unsigned distance below the reference,
   ``(ref - a) mod 2^SM_WIDTH``.
2. Each transition ``(s, b)`` of step ``t`` with a valid source ``s`` in
   ``A_t`` and a valid destination ``s'`` in ``D_{t+1}`` has the sum
   ``dist_A(s) + dist_D(s')`` at full width.
3. ``S1`` is the smallest sum over bit-1 transitions and ``S0`` over bit-0
   transitions.
4. The output is ``(S0 - S1) * scale``, saturated to -31 and +31.

If no bit-1 transition is valid, the output is -31. If no bit-0 transition
is valid, it is +31. If neither is valid, it is 0. The output is therefore
the a posteriori LLR less the branch metric of bit 1, in channel units.

The reference model is the definition of every output value.

3.8 Backward column order
-------------------------

Within each column of a backward vector, validity is a prefix from run
length 0 and the metric never rises with run length. For every step ``t``
and column ``p``:

* (V) if ``(r, p)`` is valid in ``D_t`` then ``(r - 1, p)`` is valid, for
  ``r`` from 1 to 7.
* (M) if ``(r, p)`` is valid in ``D_t`` then ``D_t(r, p) <= D_t(r - 1, p)``
  in exact metrics.

The backward column maximum ``C(q)`` is therefore ``D(0, q)``, valid when
``(0, q)`` is valid, and the combiner uses that entry in place of a column
tree. The proof is by induction over the backward recursion of section 3.4,
with a masked state read as minus infinity.

Start. Both start vectors, of the acquisition recursion and of the last
window, are zeros with all 32 states valid, so (V) and (M) hold with
equality.

End flag. Masking the states with ``p != 0`` removes whole columns. A
column with every state masked satisfies (V) and (M), and column 0 is kept
as it was.

Real step. Let ``J = D_{t+1}(0, p XOR m_t) + bm_t``, valid when
``(0, p XOR m_t)`` is valid in ``D_{t+1}``. The update gives
``D_t(r, p) = max(D_{t+1}(r + 1, p), J)`` for ``r < 7`` and
``D_t(7, p) = J``. For ``r`` from 1 to 6, (M) at ``t + 1`` gives
``D_{t+1}(r + 1, p) <= D_{t+1}(r, p)``, so ``D_t(r, p) <= D_t(r - 1, p)``.
For ``r = 7``, ``J <= max(D_{t+1}(7, p), J) = D_t(6, p)``. Validity
follows the same way, since ``(r, p)`` is valid in ``D_t`` when ``(r + 1, p)``
is valid in ``D_{t+1}`` or ``J`` is valid, and (V) at ``t + 1`` carries the
first case to ``(r, p)``. The branch metric, the group and the end flag are
free in this step, so parity steps, codeword ends and the forced end flag
of a track's last real step are covered.

Padded step. The vector is kept, so (V) and (M) are kept.

Every backward vector that the combiner reads is reached from a start
vector by these steps alone. The acquisition result that starts window
``n`` is such a vector, and slot, window, codeword and data-set boundaries
and flush slots choose only the start vector, the steps and their flags.
Ties in ``max2`` return either input with the same value, so (M) holds
whichever is kept.

The hardware holds each metric modulo ``2^SM_WIDTH``. Every compare of one
update is exact (section 3.6), so each stored metric is the exact metric
modulo ``2^SM_WIDTH``. Two valid entries of a column differ by at most the
backward valid spread, 6B, which is 42 at 8 bits and 18 at 7 bits and below
``2^(SM_WIDTH-1)`` at both widths. The modulo compare therefore finds
``(0, q)`` at least every valid entry of its column, and a balanced column
tree returns the value of ``(0, q)`` whichever equal entry it keeps. The
combiner's output is the same bit for bit with and without the trees.

The reference model checks (V) and (M) on every backward and acquisition
step in exact metrics. The RTL holds a simulation-only check in the
combiner that stops the simulation when, on a step with ``step_valid``
high, a valid entry ``(r, q)`` has a masked entry ``(r - 1, q)`` or leads
``(0, q)`` by the sign of the ``SM_WIDTH``-bit difference. It is evaluated
only on steps that carry an output, because the backward array has no
reset and holds unknown metrics for a slot after reset.


4 Configuration
===============

The lane 0 feeder parses every accepted marker and its five payload symbols
and sends them down the configuration chain, tagged with lane 0's data-set
count modulo 1,024. The payload of an early marker is sent with bit 5 set
in every symbol, so that every tile drops the packet. Each tile registers
the chain, decodes the packet, and passes the symbols east to the next
tile.

A tile holds four configuration banks, each with a codeword length, a
pattern, a 10-bit data-set tag and a valid bit. A complete and well-formed
packet takes the next bank in turn, writes its configuration and its data
set's count as the tag, and sets the valid bit. A dropped packet writes no
bank. Every packet clears the valid bit of a bank whose tag equals its own
count, since that bank holds a data set 1,024 counts older. Reset clears
all four valid bits.

The first slot of a data set takes the configuration from the valid bank
whose tag equals the data set's count, and the tile keeps it for the rest
of the data set. The data set's outputs are sent only if there was such a
bank then. The top starts the first slot of a data set only once lane 0's
packet for it has reached every tile (section 5.4). A first slot starts
less than 1,800 cycles after the lane 0 marker that ends its data set: the
skew of rule S2, and four slots and a flush slot for each of the five
block-buffer windows ahead of it. Good packets come at least 1,024 cycles
apart, so the fourth good packet after a data set's own, the first that
can take its bank, comes at least 3,072 cycles after that marker, and the
data set's count returns only 1,024 markers and at least 6,138 cycles
later. The first slot therefore finds its own packet whatever packets
follow it, and a data set whose packet was dropped finds none.

Each lane counts its own data sets from 0 at its first accepted marker
after reset, modulo 1,024. Sender rule S2 and the arming rule of section 6
keep the counts of all lanes equal.


5 Tile schedule
===============

5.1 Slots
---------

The tile works in slots of 64 cycles. Slot ``s`` of a data set covers
track ``k = s mod 4`` and window ``n = s div 4``.

==============  ===========================  ==========  ===========================
Recursion       Window                       Order       Start vector
==============  ===========================  ==========  ===========================
Forward         track ``k``, window ``n``    forward     end vector of window
                                                         ``n - 1`` of track ``k``,
                                                         or ``A_0``
Acquisition     track ``k``, window          reversed    zeros, all valid
                ``n + 1``
Backward        window of slot ``s - 1``     reversed    acquisition result of slot
                                                         ``s - 1``, or the boundary
==============  ===========================  ==========  ===========================

A slot whose track has fewer windows runs no forward recursion and sends
no outputs in the next slot. After the last slot of a data set one flush
slot runs the last backward recursion. The slots of one data set run in
order of ``n`` and then ``k``, so the outputs of a lane come window by
window in that order, each window from its last real step down to step 0.

5.2 Forward-metric memories
---------------------------

Each tile has two single-port 64 x 256 memories. The forward recursion of
slot ``s`` writes ``A_t`` of step ``t`` of its window to address ``t`` of
bank ``s mod 2``. The backward recursion of slot ``s + 1`` reads it back in
reverse order. Each bank is busy in every cycle of a back-to-back run, so
the read of step ``63 - j`` has the offset within its slot of the write of
step ``j``. A word holds the 32 metrics, state ``s`` in bits
``SM_WIDTH * s`` upward. Unused bits are written as 0.

5.3 Slot start
--------------

Slot ``(k, n)`` starts when window ``n + 1`` of track ``k`` is closed,
which means that track ``k`` has a step in window ``n + 2`` or that its
data set has ended (flush). Waiting for the close makes the last-window
flags exact, at a cost of four cycles. A data set that no marker ends sends
a window only once the next slot has started. It then runs 64
cycles without a stall. Slots follow back to back with no idle cycle while
data is waiting.

5.4 Latency and flush gap
-------------------------

A detector symbol is sampled into the feeder's input register and written
into the block buffer at the next edge. Slot ``(k, n)`` is started at the
edge after the symbol that closes window ``n + 1`` of track ``k`` (step
``64n + 128``), and its streams begin in the next cycle. With a lane valid
in every cycle, the first slot of a data set therefore starts
``T0 = 513`` edges after the first data symbol. The slots that wait for
a data-set end, and the flush slot, start two to five edges after the edge
that samples the marker, two when the data set has ``256W`` symbols with
``W`` at least 2. The first slot of a data set also waits until lane 0's
packet for it has reached every tile: the tiles sample its ``slot_start``
at least 16 edges after the last tile samples the packet's last payload
symbol, and so at least 30 edges after the edge that samples lane 0's
marker when the payload comes at full rate. Only a data set that a marker
breaking rule S3 ends at once, or whose payload comes later than rule S5
allows, is delayed by this. The wait compares 10-bit data-set counts and
takes a count 1 to 511 ahead of lane 0's latest delivered packet as not
yet delivered. A first slot starts less than 1,800 cycles after the lane
0 marker that ends its data set (section 4), and 512 markers take at least
3,072 cycles, so a first slot never waits for a packet that was delivered,
however many packets follow it.
The tile sends the output of a backward step eight edges after the step is
on its ``bwd_llr`` port, and the top registers it once more. The worst
LLR is step ``64(W - 2)`` of track 3 in a data set of ``256W`` symbols
(``W`` at least 2) whose marker follows its last symbol. It waits for the
longest forward and backward passes, and its slot waits for the data-set
end, which starts it one edge later than a data symbol would. The worst
latencies are listed below. The full-rate figure is measured by the bench
run ``flush_idle``.

==========================================  ==============
Input                                       Worst latency
==========================================  ==============
valid in every cycle                        841 cycles
59 invalid cycles in any 900 (rule S4)      900 cycles
bound                                       900 cycles
==========================================  ==============

At a data-set end the flush slots start without waiting. A data set of
``M`` symbols has ``W`` windows per track and ``4W + 1`` slots with the
flush slot, which run back to back from ``T0`` after its first symbol. The
next data set's first slot is not delayed when the gap ``G`` after the
marker satisfies ``G >= 63 + 256W - M``. The worst case,
``M = 256(W - 1) + 1``, needs 318 cycles on lanes 1 to 7 and 313 after
lane 0's payload, so rule S5 asks for 320.

A lane that sends a shorter gap is still decoded correctly, but the next
data set's latency grows by the missing cycles, and the delay adds up over
data sets, because the tile runs at exactly the input rate.

Each lane's block buffer holds five windows of 256 symbols, each with
window ``n`` of all four tracks. A buffer window is freed when the slot
after the one that runs its track 3 backward pass starts. If a write
would reach a buffer window that is not yet freed, the feeder stops
writing that lane. It checks at each window's first symbol, so a data set
is cut at a multiple of 256 symbols or dropped whole. The windows already
written are decoded as if the data set had ended there, and the rest is
dropped until the next marker.

6 Reset
=======

``rst_n`` is synchronous and active low. The top registers it once and
passes it to each feeder and tile through two more registers, so every
register of the block is reset within three cycles of ``rst_n`` going
low, and leaves reset within three cycles of it going high. The memories
are not reset. There is one clock domain, so a reset always resets the
whole block.

Cycles are counted at the rising edges of ``clk``. Let ``c0`` be the first
edge at which ``rst_n`` is sampled high after being low. The constants
below fix what the ports accept around a reset.

===================  =======  ==============================================
Constant             Value    Meaning
===================  =======  ==============================================
``RESET_DROP``       3        detector symbols sampled before edge
                              ``c0 + RESET_DROP`` are dropped, markers too
``ARM_QUIET``        128      edges without a marker on any lane that arm
                              the block
``MARKER_SPACING``   1024     least spacing of markers on one lane (S3)
``FLUSH_GAP``        320      idle cycles after a marker (S5), ``G``
===================  =======  ==============================================

While the block is in reset, ``ldpc_valid`` is low and every detector
symbol is dropped. From edge ``c0 + RESET_DROP`` on, the block counts edges
at which no lane presents a valid marker. It is armed once that count
reaches ``ARM_QUIET`` consecutive edges, and a marker resets the count.
Until it is armed every marker is ignored. Once armed, each lane drops its
symbols until its next marker, which is its first accepted marker and
starts data set 0 on that lane. A marker group that straddles the end of a
reset is therefore ignored on every lane.

A marker on lane 0 at edge ``c`` is early if the previous accepted marker
on lane 0, early or not, came at an edge after ``c - MARKER_SPACING``. An early marker
still ends the data set, and its packet is dropped.

A tile sends outputs for a data set only with a configuration from a
complete packet received since reset. Windows in flight when reset is
asserted are lost.


7 Ports
=======

7.1 Top level
-------------

Lane ``j`` uses bits ``[6j+5:6j]`` of the 6-bit buses, ``[2j+1:2j]`` of
``ldpc_track`` and ``[8j+7:8j]`` of ``ldpc_window``.

=====================  =====  ======  =========================================
Port                   Dir    Width   Function
=====================  =====  ======  =========================================
``clk``                in     1       clock, 937.5 MHz
``rst_n``              in     1       synchronous reset, active low
``det_valid``          in     8       detector lane valid
``det_llr``            in     48      detector symbols
``ldpc_valid``         out    8       output lane valid
``ldpc_llr``           out    48      extrinsic LLRs
``ldpc_track``         out    16      track within the lane's four
``ldpc_window``        out    64      window number within the data set,
                                      modulo 256
``scan_en``            in     1       scan shift enable
``scan_in``            in     4       top scan chain inputs
``scan_out``           out    4       top scan chain outputs
``scan_tile_in``       in     64      tile chains, eight per tile
``scan_tile_out``      out    64      tile chains, eight per tile
=====================  =====  ======  =========================================

Inputs are timed with an input delay of 480 ps and outputs with an output
delay of 530 ps against ``clk``.

7.2 Tile
--------

Every signal port of the tile is registered inside the tile.

=====================  =====  ======  ======  ===================================
Port                   Dir    Width   Edge    Function
=====================  =====  ======  ======  ===================================
``clk``                in     1       south   clock
``rst_n``              in     1       south   reset from the top's pipeline
``scan_en``            in     1       south   scan shift enable
``scan_in``            in     8       south   scan chain inputs
``scan_out``           out    8       south   scan chain outputs
``slot_start``         in     1       south   slot descriptor valid
``slot_track``         in     2       south   track ``k``
``slot_window``        in     8       south   window ``n``, modulo 256
``slot_set``           in     10      south   data-set count modulo 1,024
``slot_first``         in     1       south   window ``n`` is window 0
``slot_fwd_steps``     in     7       south   real steps of window ``n``,
                                              0 to 64
``slot_fwd_last``      in     1       south   window ``n`` is the track's last
``slot_acq_steps``     in     7       south   real steps of window ``n + 1``,
                                              0 to 64
``slot_acq_last``      in     1       south   window ``n + 1`` is the last
``fwd_llr``            in     6       south   forward stream
``acq_llr``            in     6       south   acquisition stream
``bwd_llr``            in     6       south   backward stream
``out_valid``          out    1       south   output valid
``out_llr``            out    6       south   extrinsic LLR
``out_track``          out    2       south   track of the output
``out_window``         out    8       south   window of the output
``fmem_wdata``         out    256     north   write data, both banks
``fmem0_addr``         out    6       north   bank 0 address
``fmem0_ce``           out    1       north   bank 0 enable
``fmem0_we``           out    1       north   bank 0 write
``fmem0_rdata``        in     256     north   bank 0 read data
``fmem1_addr``         out    6       north   bank 1 address
``fmem1_ce``           out    1       north   bank 1 enable
``fmem1_we``           out    1       north   bank 1 write
``fmem1_rdata``        in     256     north   bank 1 read data
``cfg_in_valid``       in     1       west    configuration symbol valid
``cfg_in_data``        in     6       west    marker or payload symbol
``cfg_in_set``         in     10      west    data-set count modulo 1,024
``cfg_out_valid``      out    1       east    ``cfg_in_valid``, registered
``cfg_out_data``       out    6       east    ``cfg_in_data``, registered
``cfg_out_set``        out    10      east    ``cfg_in_set``, registered
=====================  =====  ======  ======  ===================================

A slot descriptor is valid in the cycle that ``slot_start`` is high. The
three streams then carry one LLR a cycle for the next 64 cycles: the
forward stream steps 0 to 63 of window ``n``, the acquisition stream
steps 63 down to 0 of window ``n + 1``, and the backward stream steps 63
down to 0 of the previous slot's forward window. Values on padded steps
are ignored. ``slot_start`` is high at most once in 64 cycles.

A slot with ``slot_fwd_steps`` = 0 runs no forward pass, and its other
descriptor fields are ignored. Each last flag is ignored where its steps
field is 0.


8 Clock, test and implementation
================================

There is one clock, ``clk``. The modes are listed below.

========  ======================  ==========================================
Mode      Period                  ``scan_en``
========  ======================  ==========================================
func      1066.67 ps (1000 ps in  held at 0 by case analysis
          the 1000 MHz grade)
shift     10 ns                   timed as an input, from its port budget,
                                  to every scan register and clock-gate
                                  test pin
========  ======================  ==========================================

In shift mode the functional paths are timed at 10 ns as well, so shift
mode also covers the enable's edges into and out of a shift sequence.

Every register is a scan register without asynchronous reset. Clock gates
are ASAP7 ICG cells behind a wrapper whose test enable is ``scan_en``. A
gate whose registers have a reset includes the local reset in its enable,
so that they see the pipelined reset. The gates of the tile's vector
registers (the three trellis arrays, the stored forward vector and the
combiner's pipeline) have no reset to pass and enable only on loads,
real steps and steps that carry an output. The tile has eight scan
chains and the top four, each set balanced within 10%.

8.1 Clock budget
----------------

The clock budget from the top's ``clk`` pin is below. The tile's own
targets are tighter than its limits, so that the block-wide skew has room
for the spread between tile pins and the top's registers, and the
insertion has room for the difference between a tile model and the routed
tile.

==============================  ======================  ======================
Segment                         Limit                   Target
==============================  ======================  ======================
Top pin to tile ``clk`` pin     none of its own         240 ps
Tile ``clk`` pin to registers   330 ps, skew 80 ps      290 ps within 15 ps,
                                                        skew 50 ps
All registers, top and tiles    595 ps, skew 100 ps     560 ps, skew 80 ps
==============================  ======================  ======================

The SRAMs are clocked ahead of the registers that drive them, by at least
45 ps at FF and about 80 ps at SS, so that their 50 ps hold need is met
without hold buffers. The write and address paths pay for it in setup,
and the read paths gain it.

Port delays count from the mean clock arrival over all registers of the
level (the top's own registers at the top, the tile's at the tile), which
is the reference that sign-off places at every corner, so the insertion
delay does not come out of the ``det_`` and ``ldpc_`` budgets. Only the
distance of the port registers from that mean does.

8.2 Tile port budgets
---------------------

Every tile port is registered next to its pin, so the path inside the tile
is one pin-to-register wire. The tile's SDC gives 60% of the period
(640 ps in func, 6 ns in shift) to the top's side of every port and keeps
40% for that wire. The top's side holds a register in the feeder band or
the SRAM row and up to about 130 um of wire.

8.3 Timing corners
------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF and SS, each with
5% OCV on cells and nets, a setup uncertainty of 32 ps and a hold
uncertainty of 8 ps. LVT is the main flavour. SLVT is allowed on at most
28% of the cells.

8.4 Speed grades
----------------

The block is built in two speed grades from the same RTL and the same
synthesis. Release 1.1's grade runs at 937.5 MHz. The 1000 MHz grade
carries four tracks at 250 Mb/s in each tile, 8 Gb/s for the block, in the
same tile outline, pins and die, so that its tile drops into the same top
floorplan. ``make GRADE=1000`` builds it into folders of its own, and the
functional SDC takes its period from ``GRADE``. It is signed off as
``siso_tile_1000`` and ``magnesite_siso_1000``.

=============================  ====================  ====================
Quantity                       937.5 MHz             1000 MHz
=============================  ====================  ====================
Period in func                 1066.67 ps            1000 ps
Tile port budget, top's side   640 ps (60%)          600 ps (60%)
Top input delay (``det_*``)    480 ps                480 ps
Top output delay (``ldpc_*``)  530 ps                530 ps
Block throughput               7,500 Mb/s            8,000 Mb/s
Tile power at TT, limit        none of its own       12.22 mW
SRAM power in the drop         6.0 and 2.0 mW        6.4 and 2.14 mW
SLVT share, limit              28%                   28%
=============================  ====================  ====================

The top's port budgets stay in picoseconds, so the top's port paths lose
the whole 66.7 ps. Uncertainty, derates, corners, scan shift at 100 MHz,
the clock targets of section 8.1 and the latency bound of 900 cycles are
the same in both grades. The bench states throughput at 937.5 MHz
(eight bits a cycle), so the grade's figure is the bench's scaled by
1000/937.5. Dynamic power scales with the clock, which takes the tile's
11.09 mW to about 11.83 mW, and the grade holds the tile to release
1.0.1's 12.22 mW.

SLVT is planned for setup-critical cells only, before any upsizing, since
an SLVT cell has the footprint of its LVT twin and costs no area. It is
never put on hold-critical short paths. The plan allowed about 15% of the
cells. Growth at placement has a budget of about 150 um2, so that the
stitched tile stays within 52 +- 2% utilisation. The first build met the
period with the release 1.1 settings (R41), so neither budget was spent.


9 Floorplan
===========

9.1 Tile
--------

The tile core was sized for release 1.1 from its synthesised cell area
plus the scan flops' extra area at 52% utilisation, a density chosen for
the wire-bound trellis, as a 3:2 rectangle with the wide side north. That
core (2,179 sites by 291 rows) is held for later netlists, so that the
tile's outline and pins, the top's die and its bump plan stay as they
are. The utilisation must stay within 52 +- 2%. The sizes are listed
below.

=============================  ===================  ===================  ===================
Quantity                       Mended RTL (R48)     Release 1.1 (R38)    Release 1.0.1 (R07)
=============================  ===================  ===================  ===================
Synthesised cell area          4,430.0 um2          4,392.8 um2          4,579.3 um2
Scan flop extra area           411.3 um2            406.7 um2            409.3 um2
Core                           117.666 x 78.570 um  117.666 x 78.570 um  119.934 x 79.920 um
Utilisation at floorplan       52.4%                51.9%                52.0%
Die                            119.826 x 80.730 um  119.826 x 80.730 um  122.094 x 82.080 um
=============================  ===================  ===================  ===================

The pins are placed by edge, as listed below. The 784 memory pins are
spread over the middle 80 um of the north edge on M3 and M5, and the
configuration pins of the west and east edges share their offsets, so
that tiles placed side by side connect in a straight line.

======  ========================================================  =========
Edge    Ports                                                     Layers
======  ========================================================  =========
north   ``fmem_*``                                                M3, M5
south   ``clk``, ``rst_n``, ``scan_*``, ``slot_*``, streams,      M3, M5
        ``out_*``
west    ``cfg_in_*``                                              M4
east    ``cfg_out_*``                                             M4
======  ========================================================  =========

The tile routes M1 to M6. One M6 track in three is left free for the
top's buses over the tile. The tile's grid has M1 and M2 rails, M5 straps
and M6 straps, which are its power pins.

9.2 Top
-------

The top is three bands from south to north. The feeder band holds the
feeders, the eight block buffers and each lane's ``det_`` and ``ldpc_``
ports under its tile. The tile row holds the eight tiles, unmirrored, in
configuration-chain order from west to east. The SRAM row holds the two
forward-metric memories of each tile above it, mirrored about a shared
pin channel, since the memories' pins are on their west edge. A routing
band between the SRAM row and the tile row spreads the shared write bus
and the two read buses along the tile's north edge.

=============================  =================  ===================
Quantity                       Release 1.1 (R39)  Release 1.0.1 (R32)
=============================  =================  ===================
Die                            998.352 x 194.400  1018.656 x 194.400
                               um                 um
Tile pitch                     124.848 um         127.440 um
Channel between tiles          5.022 um           5.346 um
Feeder band                    49.680 um          49.680 um
Routing band                   12.150 um          10.800 um
Memory pin channel             33.0 um            33.0 um
=============================  =================  ===================

The 1.1 tile is 2.268 um narrower than the 1.0.1 tile and its pitch 2.592
um less, so the die is 20.3 um narrower. Its height stays, since the SRAM row sits
on the 2.16 um row grid and the 1.35 um shorter tile widens the routing
band instead. The die is wider than the first plan's 870 um because the tile is
33,800 cells instead of 24,000. The top routes to M7. M8 and M9 carry
only the grid, with a 2 um strap (the layers' widest) every 12.5 um per
rail on each, and straps over the SRAMs reach down to their M4 supply
pins. Bumps sit on M9 at a pitch of 50 um per rail, each landing on 16 um
of a strap of its rail, which is how the drop analysis feeds them.

9.3 Static drop
---------------

The static drop limit of 3% per rail is shared between the levels, since
their drops add: 0.5% to the tile and 2.5% to the top. The SRAM row alone
draws about 2.4 W/mm2 at the limits' 6 mW per 64 x 256 and 2 mW per
128 x 64, which is why the top takes the larger share.


10 RTL freeze
=============

The RTL of both levels is frozen at commit ``441cef8``. Each reopening of
the RTL had a reason from a review finding or a failing test, which the
run records give with the commit that froze it again:

=====================================================  ======  ===========
Reason                                                 Record  Frozen at
=====================================================  ======  ===========
Design review finding G2, combiner trees (release      R37,    ``bbc70d9``
1.1)                                                   R38
Three decoding faults (``lengths``, ``early_packet``,  R44     ``f32f8f9``
``short_gap``)
Two faults of the configuration banks                  R47     ``95679ea``
(``bank_ahead``, ``packet_lead``)
Two faults with early markers (``bank_hold``,          R49     ``441cef8``
``bank_lag``, ``marker_burst``): banks tagged with
10-bit counts, and the tile's ``cfg_in_set``,
``cfg_out_set`` and ``slot_set`` 10 bits wide
=====================================================  ======  ===========

Release 1.0.1 builds from the RTL frozen at ``30c559f`` and release 1.1
from that of ``bbc70d9``, each from its own commit.

Coverage runs in the test command at both levels (lines and branches at
90% or more). A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with that reason in the run
records.

.. ============================================================================
.. r47_configuration_banks.rst    RTL mend of the configuration banks
.. ============================================================================

R47 Configuration banks: RTL mend, first build and recorded figures
===================================================================

Reason for the RTL change
-------------------------

Two faults lost outputs at the ``ldpc_`` ports when sender rules S3 and S5
were broken, against the outcomes that the specification (sections 2.4
and 5.4) and the interface (section 4) state for those breaks. Each is
shown by a directed case that fails on the RTL frozen at ``f32f8f9``
(commit ``c753e47``) and passes after the mend:

- ``bank_ahead``: a data set delayed behind a growing backlog took its
  configuration from bank ``d mod 2`` at each of its four first-window
  slots, and the good packet of data set ``d + 2`` could rewrite that bank
  between those slots or before the first. 31 outputs a lane were lost
  (track 3 of round 3, tracks 1 to 3 of round 4, all of round 5).
- ``packet_lead``: a data set that an early marker ended at once started
  its first slot two to five edges after that marker, whatever the
  progress of its packet down the configuration chain. Tile 7 sampled the
  packet's last payload symbol one edge after the slot, and tile 6 at the
  same edge, against the 16 edges that the interface's section 3.4 asks.
  25 errors, with outputs missing on lanes 1 to 7.

The mend (``ee2e57d``):

- Each tile has four banks, bank ``d mod 4`` for data set ``d``, written
  by every packet (valid for a good packet, cleared for a dropped one).
  Only the packet of data set ``d + 4`` rewrites a data set's bank.
- The tile takes the configuration once, at the first slot of a data set
  (first window, track 0), and keeps it for the data set.
- Lane 0's feeder counts a packet as delivered 20 edges after it sends
  the packet's last payload symbol. Each lane's scheduler takes the count
  through two registers and holds the first slot of a data set whose
  count (4 bits inside the top; the ports still carry 2) is one to seven
  ahead of it. The tiles then sample that slot's ``slot_start`` at least
  16 edges after tile 7 samples the last payload symbol.

The tile's ports are unchanged. The twelve bench runs, coverage and
mutants of both levels pass on the mended RTL. Each directed case fails
with only the other half of the mend (``bank_ahead`` 32 errors with the
packet wait alone, ``packet_lead`` 14 errors with the four banks alone).

``bank_ahead`` was first written with the ten rounds of its scenario. On
the mended RTL its round 6 is dropped whole: at its first symbol all five
block-buffer windows of every lane are held, as the specification's
section 5.4 states, and the model, which has no buffer, still expects its
outputs (8 a lane). The case stops after round 5 and a last good packet,
which still reaches the tiles before round 5's first slot.

Measured on the mended RTL with a scratch monitor in the bench (not
committed):

- ``packet_lead``, first part: lane 0's marker is sampled at edge 208,
  the last payload symbol at tile 0's ``cfg_in`` at 215 and at tile 7's at
  222, and every tile samples the first ``slot_start`` at 238: 16 edges
  after tile 7, 30 after the marker.
- Data sets of ``M`` symbols at full rate, every sender rule kept, the
  marker right after the last symbol: the first waiting slot starts (its
  ``slot_start`` register is set) 3 edges after the edge that samples the
  marker for ``M`` = 255, 256 and 300, 5 for ``M`` = 100, and 2 for
  ``M`` = 512 and 768. The specification's section 5.4 gives two edges
  for ``256W`` symbols with ``W`` at least 2 only.

Mutants
-------

In the development runs (and in R48) the tile's control draw kept
survivor 97 (``done_last_position`` loaded in every cycle but step 63),
survivor 96 of R46 renumbered. The project's proof with 300 CPU seconds
left it undecided after 155 s: it is equivalent only on the slot order
that the top keeps. The top's control draw kept survivors 96
(``slot_fwd_last``, 95 before) and 94, the packet wait of lane 2 ignored.
No data set of the twelve runs ends before its packet reaches the tiles.
A scratch bench with ``g_lane[2].u_scheduler.packet_wait`` forced to 0
fails ``packet_lead`` with 2 errors (lane 2 loses the second part's data
set), after a third part was added to the case for it: lane 0's payload
with 40 idle cycles before its last symbol, so that the data sets of
lanes 1 to 7 end before the packet reaches any tile.

First ``make signoff`` (stopped)
--------------------------------

``make signoff`` from a fresh clone of ``f087442`` with an empty build
folder started at 07:20. The tile built in 13 minutes (setup +27.9 ps at
SS, hold +4.9 ps at FF, 35,320 cells, no DRC marker, no repair round).
Its sign-off failed the electrical check::

    FAIL  electrical   9 of 13 items passed, 235 s
            fail slew/func/SS: 25 pins over; worst _50796_/A 0.3325 ns (at most 0.32), _50794_/A 0.3325 ns (at most 0.32)
            fail slew/func/FF: 13 pins over; worst _59804_/B 0.3221 ns (at most 0.32), _56821_/B 0.3221 ns (at most 0.32)

The pins are the select inputs of the AND gates on ``fmem0_rdata``: one
``BUFx5`` that placement's repair inserted drives 110 of them along the
north edge. The global route's estimate put the worst at 237 ps, inside
the 20% margin of its repair (256 ps), and the extracted route at 333 ps.
The tile's wire was also 179,887 um against the recorded 175,786 um
(2.3%), so its record check would have failed too. The run was stopped
at 07:43, with the top in synthesis.

Two mends were tried on that build:

- ``ba91dc3``: the final stage counts slew and capacitance violations on
  the extracted tile and runs ``repair_design`` in its repair round. The
  repair inserted 4 buffers in 4 nets, and the round's incremental route
  (97 nets rewired) then stopped with thousands of ``Error2: bp.y() >=
  ep.y()`` lines, ``Error: checkConnectivity break, net
  fmem0_rdata[102]`` and a segmentation fault. The change was taken out
  again. The tile's repair round has still not completed on a real tile.
- ``42ca3b5``: the tile's global-route repair keeps a 35% slew margin
  (the top's stays 20%). The rebuilt tile has no pin over its slew or
  capacitance limit at SS or FF, setup +25.7 ps and hold +4.1 ps in the
  final stage's report, 35,355 cells, no DRC marker.

Recorded figures
----------------

On the rebuilt clone (``42ca3b5``), the tile's whole sign-off with
``--record`` ended ``SIGNOFF PASS`` (27 checks, record not compared) and
wrote the tile's figures, committed as ``5d595c5``: cell area
5,119.9 um2, wire 179,907 um, 11.119 mW, setup +25.7 ps, hold +6.7 ps,
33,988 synthesised cells, 28,879 timed endpoints. The top's synthesis
there gave 27,197 cells against the recorded 26,648 (2.1%), so the top's
figures were recorded too, from a top built on the same clone and a
sign-off run ``--only size,placement,routing,power,slack --record``
(see R48 for the figures and for how R48's clone took them).

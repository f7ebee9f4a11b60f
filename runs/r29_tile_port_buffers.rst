.. ============================================================================
.. r29_tile_port_buffers.rst    a buffer of its own at every tile port
.. ============================================================================

R29 Tile port nets: a buffer of its own at every port
=====================================================

In R28 the tile's views agreed with flat timing within 10 ps on every
port group of the side each view is built for, except the configuration
chain from one tile's ``cfg_out`` pins to the next tile's ``cfg_in`` pins:
16.6 ps at SS setup (model optimistic), 15.1 and 15.0 ps at TT and FF hold
(model pessimistic). In the R27 tile each ``cfg_in`` pin drove a hold
delay cell (``HB4xp67_ASAP7_75t_L``) directly. The port rule of
``flow/port_buffers.tcl`` accepted a delay cell as a port's load, and hold
repair was free to put one on a port net.

One path taken apart
--------------------

The worst SS setup path from ``g_lane[0].u_tile/cfg_out_valid`` to
``g_lane[1].u_tile/cfg_in_valid`` was timed both ways by
``flow/checks/flat_timing.py --report-through`` on a rebuild of the R27
layouts at ``dbf3151`` (tile byte-identical to R27; the top routed and
extracted at the start of its final stage, since that build was stopped
there to free the machine). The excerpts, in ps:

::

    flat (both netlists, one stitched parasitic network)
         Cap    Slew   Delay    Time
        3.91   60.39   85.79  587.64 ^ g_lane[0].u_tile/cfg_out_valid$_SDFF_PN0_/QN (SDFHx1)
        3.21   41.47   31.43  619.29 v g_lane[0].u_tile/_62742_/Y (INVx1)
       18.21   64.95   44.68  664.54 v g_lane[0].u_tile/place1452/Y (BUFx3)
               94.65   25.15  689.69 v g_lane[1].u_tile/hold2378/A (HB4xp67)
        2.64   53.85  119.43  809.12 v g_lane[1].u_tile/hold2378/Y (HB4xp67)
                                583.18   slack (MET)

    model (the tile's SS view)
       18.23   57.35  452.22  682.96 v g_lane[0].u_tile/cfg_out_valid (siso_tile)
               57.44    0.79  683.75 v g_lane[1].u_tile/cfg_in_valid (siso_tile)
                        73.13 1282.67   library setup time
                                598.92   slack (MET)

The model is 15.7 ps optimistic on this path (R28: 16.6 ps on the
routed top). The tile's database shows why:

- Driver: in the sending tile, ``cfg_out_valid`` is driven by a
  placement buffer (``place1452``, ``BUFx3``) at x = 22.8 um, 106.7 um
  from the pin on the east edge, because the chain's logic sits by the
  ``cfg_in`` pins on the west edge. The old rule took any buffer on the
  port net for the port's buffer. The port net is 106.8 um of wire inside
  the tile and also feeds one more buffer there.
- Wire and delay cell: in the receiving tile, hold repair put
  ``hold2378`` (``HB4xp67``) straight on the ``cfg_in_valid`` net, 16.2 um
  from the pin (17.1 um of wire; 5.3 and 10.1 um on ``cfg_in_data[0]``
  and ``cfg_in_set[0]``).
- Flat, one ``BUFx3`` drives the whole network: 107 um in the sending
  tile, the channel, and 17 um in the receiving tile. The slew is 65 ps
  at the driver and 94.7 ps at the delay cell's input, the wire takes
  25.2 ps, and the delay cell, whose delay climbs steeply with its input
  slew, takes 119.4 ps.
- Through the model the network is cut at the pins. The output arc
  (``rising_edge``, 452.2 ps at 18.2 fF) lumps the receiving tile's
  wire and the delay cell into a pin capacitance and hands on a slew of
  57.4 ps; the receiving tile's check arc (``setup_rising``,
  ``fall_constraint``, indexed by the pin's slew, -78.8 ps at 40 ps and
  -65.9 ps at 80 ps, so -73.1 ps at 57.4 ps) was measured with an ideal
  ramp at the pin, where the delay cell saw a sharper edge and was
  faster. Neither view holds the slew lost across 124 um of wire behind
  one driver, and the delay cell turns that slew into delay. At TT and FF
  hold the same cut makes the model 15 ps pessimistic, since the
  sharper edge at characterisation gives a faster delay cell and a
  larger hold margin.

So the cause is the port nets on both sides of the pin: a driver far from
the output pin, and a slew-sensitive cell on the input pin's net. A
buffer at each pin keeps both wires short and gives each view a cell it
models exactly: the output arc ends in a buffer next to the pin, and the
check arc starts at a buffer whose input the pin's slew describes.

Fix
---

Built by make at commit ``f3fa528`` as part of R32.

- In the tile's clock tree stage, after the chains are restitched and
  before any repair, every signal port but the clock gets a buffer of its
  own (``buffer_every_port`` in ``flow/port_buffers.tcl``): each input
  drives one ``BUFx2_ASAP7_75t_L`` and nothing else, and each output is
  driven by one ``BUFx4_ASAP7_75t_L`` and nothing else. The buffer is
  placed at the pin, on the core's nearest row, and legalised there.
- Buffer and port net are ``dont_touch``, so sizing keeps the buffer's
  drive, and hold repair puts its delay cells behind the input buffer or
  ahead of the output buffer. The supplies are joined before the flag is
  set, because ``global_connect`` skips ``dont_touch`` instances (the
  first trial of this stage left 885 buffers without supply pins and was
  stopped).
- Global routing and the final stage check the rule
  (``ports_without_own_buffer``); global routing stops on a port that
  breaks it. Both found none.

The tile has 885 signal ports besides the clock, so 885 buffers: 579
on inputs and 306 on outputs. The R27 tile had 277 port buffers, on the
ports whose nets met logic.

Tile before and after
---------------------

Sign-off figures of the R27 tile (``--only slack,power`` on a rebuild at
``dbf3151`` whose database is byte-identical to R27's) and of the R32
tile (the whole run with ``--record``). Power is at TT with the
``workload`` activity; slack is sign-off's, in func mode.

=====================================  ====================  ====================
Figure                                 R27                   R32
=====================================  ====================  ====================
Cells / hold cells (final)             35,845 / 810          36,397 / 751
Port buffers                           277                   885
Cell area                              5,166.8 um2           5,215.1 um2
Wire length                            174,832 um            180,957 um
Power                                  12.07 mW              12.22 mW
Setup, SS / TT / FF                    +28.7 / +167.0 /      +29.7 / +172.1 /
                                       +227.1 ps             +230.7 ps
Hold, SS / TT / FF                     +26.9 / +15.9 /       +25.5 / +15.8 /
                                       +6.3 ps               +7.4 ps
``scan_en`` setup, shift SS            +2,381.4 ps           +2,335.5 ps
=====================================  ====================  ====================

The buffers cost 48 um2 (0.9%), 0.15 mW (1.3%) and 3.5% of wire, and 59
hold cells fewer are needed. Setup and hold are unchanged within 1.1 ps.

Against flat timing
-------------------

``make check-flat-timing`` (with ``--report-through`` on the same pin)
on the R32 layouts, after both sign-off runs had written their netlists
and parasitics. The same path:

::

    flat
         Cap    Slew   Delay    Time
               99.31   26.28  692.45 v g_lane[0].u_tile/port_out_cfg_out_valid/A (BUFx4)
        1.26   18.99   54.34  746.79 v g_lane[0].u_tile/port_out_cfg_out_valid/Y (BUFx4)
               18.99    0.39  747.18 v g_lane[1].u_tile/port_in_cfg_in_valid/A (BUFx2)
        2.85   18.45   29.93  777.11 v g_lane[1].u_tile/port_in_cfg_in_valid/Y (BUFx2)
                                518.84   slack (MET)

    model
        1.26   18.91  511.70  745.99 v g_lane[0].u_tile/cfg_out_valid (siso_tile)
               18.92    0.22  746.21 v g_lane[1].u_tile/cfg_in_valid (siso_tile)
                        51.81 1265.73   library setup time
                                519.52   slack (MET)

The pin now sees 1.26 fF and a slew of 18.9 ps in both views, and the two
agree within 0.7 ps. The long wire from the chain's logic to the east edge
is still there, but inside the sending tile, ahead of its output buffer,
where the output arc holds it exactly. The path has 519 ps of slack.

The worst difference of each tile port group, model slack less flat
slack in ps (positive is optimistic), before (the R27 layouts, as in
R31) and after (R32), from ``flow/checks/flat_groups.py`` on the check's
session results:

=============================  ===================  ===================  ===================
Ports                          SS setup             TT hold              FF hold
                               R27 / R32            R27 / R32            R27 / R32
=============================  ===================  ===================  ===================
``cfg_in_valid``,              +16.6 / +2.0         -14.5 / +1.5         -13.8 / +1.1
``cfg_out_valid``
``cfg_in_data``,               +12.8 / +2.0         -15.1 / +1.5         -15.0 / +1.2
``cfg_out_data``
``cfg_in_set``,                +12.0 / +2.0         -13.8 / +1.5         -13.7 / +1.2
``cfg_out_set``
``scan_out``                   +4.5 / +2.2          -4.0 / +0.9          -4.0 / +0.6
Worst group (R32)              ``fmem_wdata`` +4.3  ``scan_in`` +2.3     ``fmem_wdata`` -2.2
Port paths over 10 ps          69 / 0               84 / 0               84 / 0
=============================  ===================  ===================  ===================

On the side each view is built for, all 7,063 tile port paths now agree
with flat timing within 4.3 ps (limit 10 ps), the configuration chain
within 2.0 ps. Item (b) of the flat timing check passes; R31 gives the
whole check.

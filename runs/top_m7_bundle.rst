M7 bundle over lane 1
=====================

The routed top (``top-route-1``) has a bundle of M7 wires that leaves the band and runs about 47 um down over the
middle of ``u_lane1``. We read the wires of ``6_final.odb`` by layer and box with ``scripts/wires_over_lane.py``,
compared them with the flow's global-route guides, and ran global routing again on the clock-tree database in four
trials with ``scripts/grt_band_trial.tcl`` (one thread, on copies in memory, nothing written back)::

    openroad -python -exit scripts/wires_over_lane.py <6_final.odb> --guide <route.guide>
    TRIAL=base DATABASE=<4_cts.odb> openroad -threads 1 -exit scripts/grt_band_trial.tcl

The nets
--------

Every net with an M7 segment over ``u_lane1`` goes down on M7, crosses on a short M6 jog below the band and comes
back up on M7. The jogs lie between x 119 and 145 um, and the lowest reaches y 74.0 um (the band starts at
120.96 um).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-1``
     - ``top-eco-2``
   * - nets with M7 over ``u_lane1``
     - 78 (20 clock, 58 signal)
     - 80 (20 clock, 60 signal)
   * - M7 over the lane
     - 3,417 um
     - 3,403 um
   * - M6 over the lane
     - 1,236 um
     - 1,280 um
   * - nets with pins on both sides of FIFO 1
     - 74
     - 76
   * - nets with M6 or M7 guides over the lane
     - 78 of 78
     - (no guide file kept)

The other four have a pin in the 2.6 um strip under the FIFO and make short jogs, to y 113 um at most. The nets are
ordinary top nets, for example::

    net13668  SIGNAL  down to y 78.6, M6 x 120.8 to 139.2
      length M3 0.5, M4 0.8, M5 11.2, M6 24.9, M7 90.4 um; over the lane M6 18.6, M7 90.4 um
      driver hold13673/Y (BUFx2_ASAP7_75t_R) at (126.8, 123.3)
      1 loads, pins from x 126.8 to 139.0 um, across u_fifo1
    bip_error_event\[0\]  SIGNAL  down to y 81.5, M6 x 124.6 to 142.9
      driver u_lane0/bip_error_event (pcs_lane) at (73.0, 120.9)
      2 loads, pins from x 73.0 to 160.3 um, across u_fifo1
    clknet_3_5_0__23787_  CLOCK  down to y 85.4, M6 x 125.3 to 144.5
      driver clkbuf_3_5_0__23787_/Y (BUFx24_ASAP7_75t_L) at (127.7, 127.0)

They include striper flops and their hold buffers, ``marker_period`` and ``tx_block`` bits, the lanes' event
outputs on their way to the counters, and the top's clock-tree nets. The full list is in the script's output.

Cause
-----

The bundle is a detour around FIFO 1, decided by global routing. It is not pin access at the lane or the FIFO,
since the guides already go over the lane and nearly every net has pins on both sides of the FIFO. It is not a pin
position either. The drivers and loads are where the band's logic belongs, west and east of the macro. FIFO 1 stands upright at
x 129.5 to 137.9 um, in the middle of the striper (its ``ll_tx`` pins span x 118.8 to 158.4 um) and of the top's
densest logic. The macro closes M1 to M4 over 33.6 um of the band's 38.3 um, so a net that crosses its column has M6
and two thin strips of M2 and M4. We counted the horizontal tracks that are open through each 4 um column of the band
(no supply shape, stack pad or macro obstruction within one spacing) against the most signal wires at one x:

===================  ==========  ==========  ==========  =====
x (um)               M2          M4          M6          free
===================  ==========  ==========  ==========  =====
120 to 124           856 / 311   541 / 421   516 / 203   978
128 to 132           108 / 99    86 / 163    516 / 419   29
132 to 136           114 / 76    98 / 76     599 / 395   264
48 to 52 (FIFO 0)    114 / 42    86 / 31     516 / 132   511
228 to 232 (FIFO 2)  114 / 54    86 / 52     516 / 253   357
===================  ==========  ==========  ==========  =====

FIFO 0 and FIFO 2 stand where fewer nets cross. Inside FIFO 1's column about 550 wires cross in the routed layout,
besides the 78 that went around. Global routing keeps 15% of M6 in reserve (``route_layers.tcl``), so it sees 7 tracks in a
0.57 um routing cell of the column, and the only free horizontal layer nearby is M6 over the lanes.

The global-route trials show it. The base trial reproduces the detour, and closing M6 and M7 over ``u_lane1`` leaves
21 routing cells over capacity, every one of them on M6 in FIFO 1's column (x 131.1 and 136.2 um, capacity 7, usage
8), while the remaining nets dive over the other lanes instead.

.. list-table::
   :header-rows: 1

   * - global-route trial on the clock-tree database of ``top-route-1``
     - overflow
     - nets deep over ``u_lane1``
     - M7 demand
     - wirelength
   * - as the flow sets it
     - 0
     - 41
     - 5,117
     - 295,757 um
   * - the 12 M5-to-M8 stacks over FIFO 1 removed
     - 0
     - 40
     - 5,196
     - 295,861 um
   * - M6 and M7 closed over ``u_lane1``
     - 21 (20 on M6)
     - 0 (21 over lanes 0, 2 and 3)
     - 1,090
     - 293,951 um
   * - M6 without reserve (M5 and M7 keep 0.15)
     - 0
     - 4
     - 806
     - 289,090 um

A net counts as deep when an M6 or M7 guide reaches more than 6 um below the band. The trials skip the flow's pin
access step, so the base trial has 41 deep nets where the flow's own guides have 56.

Proposed fix
------------

We propose to route M6 without the global router's reserve, that is ``set_global_routing_layer_adjustment M6 0.0``
after the M5 to M7 line in ``route_layers.tcl``. The routed layout shows that the detailed router has the tracks.
At most 419 of the 516 M6 tracks open across FIFO 1 carry a wire, and the 78 detoured nets would take them to about
497. Global routing then keeps all but four nets in the band, drops the M7 demand from 5,117 to 806 and shortens the
wiring by 6.7 mm, with no overflow. Removing the stacks over FIFO 1 does not help by itself, because the global
router does not see their M6 pads as lost capacity.

Moving FIFO 1 along the band is no better. Between x 76 and 220 um every 4 um column carries 530 to 1,050
horizontal wires at one x, against about 730 tracks that stay open across a FIFO column.

The margin is thin, since about 96% of the open M6 tracks across FIFO 1 would be in use. The M5-to-M8 stacks close
83 of the 599 M6 tracks there, so the next top grid (see the record of the top power grid) can give the column
more room if it draws no stack over the FIFOs. The M5 straps over a FIFO then need an M8 strap that crosses the
band below or above the macro.

Not checked
-----------

- The change has only been through global routing. Detailed routing, DRC, timing and the drop have not run on it.
- Whether top wires over a lane are acceptable at all has not been decided. The lane's sign-off does not include the
  coupling from the top's M6 and M7 wires above its M5 wiring.
- The ``top-eco-2`` layout has no guide file, so the guide comparison covers ``top-route-1`` only.

After the fix
-------------

The top's next pass (``top-grt-4`` to ``top-eco-3``) routed with no reserve on M6 and with the new grid, whose
band stacks have three rows. Global routing left M7 with a demand of 136 (5,117 in ``top-grt-3``), and
``scripts/wires_over_lane.py`` on ``top-eco-3``'s final database finds 3 nets with M7 over ``u_lane1`` (78 before),
none reaching below y 120.8 um: they are the lanes' reset net and two ``tx_block`` bits that drop to their pins on
the lane's north edge (0.2 to 0.7 um of M7 each). The bundle is gone; detailed routing ended with no marker.

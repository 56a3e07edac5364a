Top power grid
==============

The first full sign-off run of the top (``top-signoff-1``, layout of ``top-route-1``) failed its drop check and its
deck on the grid that ``pdn.tcl`` builds: M5 straps in the band, M8 straps 0.8 um wide (VDD and VSS in turn every
5.4 um) and M9 straps 1.6 um wide under the bumps, 50 um apart.

::

    FAIL  ir           0 of 2 items passed, 1017 s
            fail drop/VDD: 7.4826 % (at most 2.25), 52.4 mV at u_lane0 (37.836, 62.64)
            fail drop/VSS: 6.2376 % (at most 2.25), 43.7 mV at u_lane1 (118.884, 62.64)
    FAIL  drc          3 of 4 items passed, 2902 s
            fail rule/M6.W.2: 330 of 'Max. vertical width of M6 : 640nm' at (141.90, 132.54) in empoli_pcs, ...

Drop
----

Sign-off takes 0.401 ohm a square for M8 and M9 and 82.3 mW on VDD from the workload run, and it draws each lane's
current at a node at the lane's centre (y 62.64 um). We reran its drop script on the same layout with one layer's
resistance set near zero at a time, and then with wider straps drawn over the existing ones and with the sources
spread over each bump's pad (a 16 um pad, fifteen points on the strap under it). These were trials on a copy of the
database; none of them is in the flow.

.. list-table::
   :header-rows: 1

   * - trial on the layout of ``top-route-1``
     - worst VDD drop
   * - as signed off
     - 52.4 mV (7.5%)
   * - M5 at no resistance
     - 15.6 mV
   * - M9 at no resistance
     - 19.0 mV
   * - M8 at no resistance
     - 42.3 mV
   * - V5 to V7 at no resistance
     - 46.9 mV
   * - sources over each bump's pad
     - 30.2 mV
   * - M8 1.6 um, M9 4.0 um, pad sources
     - 20.4 mV
   * - M8 3.0 um, M9 8.0 um, pad sources (15 points)
     - 14.6 mV (2.1%); VSS 21.2 mV (3.0%), all of it at the lanes' nodes

The top's own cells saw at most 9.4 mV on VSS in the last trial; the lanes' centre nodes, fed through the lanes' M5
straps (0.12 um), take the rest. M8 and M9 may be at most 2.0 um wide (M8.W.5, M9.W.5), so wider straps must be
drawn as several straps side by side, which the grid script has to do before routing.

Deck
----

M6.W.2 limits the height of an M6 shape to 640 nm. Every stack from an M5 strap to an M8 strap leaves an M6 pad as
tall as the M8 strap (0.8 um), 330 of them in the windows the deck ran on. The stacks need at most seven rows of
cuts, or M8 straps no wider than 0.64 um where they meet M5.

Next grid
---------

The grid script is to draw M8 as pairs of straps up to 2.0 um wide with the M5 stacks limited to seven rows, M9 as
several 2.0 um straps under each bump, and more stacks onto the lanes' M5 straps near their centres. It changes the
floorplan stage, so the top is to be placed and routed again; the band's M6 capacity, which the congestion fix of
this round depends on, is to be checked again at global routing.

After the ECO
-------------

On the layout of ``top-eco-2`` the sources were set as the plan has them, at the points on each M9 strap under its
bump's pad: five points 3.2 um apart along the strap (a first try put points 2.4 um to either side of the strap's
middle, which sign-off refused, since a 1.6 um strap does not reach them). ``top-ir-1`` then read 4.35% on VDD (30.5
mV at ``u_lane0``'s centre node) and 4.17% on VSS (29.2 mV at ``u_lane1``'s), still above 2.25%.

New grid
--------

Reading sign-off's drop script showed how it counts a lane: the lane's current enters at one node, which is joined
to the middle of each of the lane's 16 M5 pin straps of the net (all at y 62.64 um). So the drop that the top's
figure holds is mostly the path from the bumps to those middles: the M9 and M8 mesh, the stacks and the lane's
0.12 um M5 between the nearest stack and the middle (3.9 ohm a micron). The old grid put a stack of its net up to
5.4 um from the middle.

The new grid (``pdn.tcl``, derived in the specification's power grid section) draws M9 as 1.76 um straps every
5.556 um and M8 as 1.0 um straps every 2 um, VDD and VSS in turn, with a VDD strap 1 um below the lanes' middle line
and a VSS strap 1 um above it. The lanes' stacks have seven rows of cuts and the band's three. The drop sources are
five points along each of the three M9 straps of the net under each bump's pad. Before the run it was reviewed from
the requirements and the specification alone (design review R19 to R22).

We drew it on the layout of ``top-eco-2`` (old grid removed, signal wiring kept) and ran sign-off's drop script on
it with the same power (``top-grid-1``):

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - ``top-ir-1``, old grid
     - 4.35% (30.5 mV, ``u_lane0``)
     - 4.17% (29.2 mV, ``u_lane1``)
   * - ``top-grid-1``, new grid, first M8 offset (VDD 1.5 um, VSS 0.5 um from the line)
     - 1.54%
     - 1.23%
   * - ``top-grid-1``, new grid as committed (both 1.0 um from the line)
     - 1.51% (10.5 mV, ``u_lane0``)
     - 1.31% (9.1 mV, ``u_lane1``)

The worst top cell saw 5.2 mV on VDD and 8.7 mV on VSS (band cells just above ``u_lane2``). The deck and global
routing were not run on this trial; the grid's first placement and global route (``top-grid-2``) routed without
overflow.

The same trial with the lanes' M5 set near zero resistance read 0.63% (4.4 mV) on VDD, so the lanes' pin straps
between the nearest stacks and their middles take 6.1 mV, 58% of the top's 10.5 mV. That is most of the drop, as
the specification's budget expected (6.9 mV), but the total stays at 1.51% against 2.25%, and with the lane's own
0.32% at about 1.8% against 3%. The lane's grid therefore stays as it is: denser lane straps would only add margin,
and would cost a new lane pass and new views before the top's pass.

Integration notes
=================

empoli-pcs is placed once per switch port. These notes give what chip integration needs besides the interface
document: clocks and resets, the software start-up, the views and their state, pins, scan and power.

Clocks and resets
-----------------

``clk_lane`` (805.66 MHz) is the SerDes word clock of both directions. The SerDes must deliver its receive words on
that clock, already crossed from its recovered clock. ``clk_fabric`` (400 MHz) is asynchronous to it. Both enter on
the west edge in the top band.

``rst_lane_n`` may be asserted and released at any time; the block synchronizes it. ``ahb_hresetn`` must follow the
AHB convention and be synchronous to ``clk_fabric``. Either reset may be applied alone while the other domain runs.

Start-up
--------

The port is dormant after reset. Software brings it up in this order:

1. Write ``MARKER_PERIOD`` if the default of 4096 codewords is not wanted (at least 4, and more than twice the lane
   skew in codewords).
2. Write ``CONTROL`` with 4'b1111 (4x) or 4'b0001 (1x). The port retrains and ``ll_tx_ready`` rises during the first
   codeword.
3. Poll ``STATUS`` until ``link_up`` is set. Codeword lock needs two markers and marker lock two more, so this takes
   up to about four marker periods: a few thousand lane cycles at the smallest period, about 3.4 ms at the default
   (0.84 ms a period).

Any later write to ``CONTROL`` or ``MARKER_PERIOD`` retrains the port and drops the blocks in flight.

Views
-----

``make pcs_lane-views`` writes the lane's LEF abstract, GDS and one Liberty view a corner (slow, typical, fast), each
corner in an OpenROAD session of its own and from constraints without a driving cell, so that each view keeps its own
clock-to-output. The views include the lane's clock insertion delay and carry no derate or uncertainty, and a small
file a corner gives the lane's mean register clock arrival (234.5 ps at the slow corner in ``lane-route-2``), which
the top's clock tree is balanced against. ``make empoli_pcs-final`` builds the top's netlist, parasitics and GDS with
the lanes' layout merged in.

Constraints are in constraints/, one file per level and mode (``func`` and ``shift``). They are written in ps and fF
and source the budget procedures of the sign-off installation.

Pins and layers
---------------

SerDes pins are on the south edge in lane order, lane 0 at the west, each lane's pins under its partition. Link-layer
pins are on the north edge over the striper and destriper. AHB-Lite, clock, reset and scan pins are on the west edge
within the top band. The block routes signals up to M7. M8 and M9 carry only power.

Scan
----

Twenty chains shift at 100 MHz with ``scan_en`` high. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own
chains: chain 0 on ``clk_fabric`` (480 flops), chains 1 to 3 on ``clk_lane`` (1,632, 1,632 and 1,633 flops). Chains 4
to 19 run through the lanes in lane order, four chains of 1,127, 1,127, 1,127 and 1,128 flops in each lane. The kit's scan flop has only an inverted
output, so a chain of odd length inverts. Every clock gate's test enable is ``scan_en``. Chain lengths are those of
the placed netlists of this release and change with the layout.

Power
-----

The SRAM macros have only a typical timing view, and the kit's view carries a placeholder clock-pin energy. The flow
removes that energy and counts each macro at 1.5 mW at full rate, so every power and drop figure that includes the
macros is an estimate. The routed lane reads 16.2 mW at the typical corner on the bench's workload (run
``lane-signoff-1``), of which 3.3 mW is in its two macros. The drop budget of 3% is split 0.75% in each partition
and 2.25% at the top; the chip is assumed to feed each supply from bumps at 50 um pitch.

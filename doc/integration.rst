Integration notes
=================

empoli-pcs is placed once per switch port, 36 times in the switch. It is a hardened block, ``empoli_pcs``, that holds
four hardened ``pcs_lane`` partitions in a row along its south edge. Chip integration receives both levels as
layout, abstract, timing views, netlists, parasitics and constraints, which ``make handoff`` writes. Ports and
registers are in the interface document.

Figures name the run that made them (runs/README.md). They describe release 1.2, commit ``a7d28f3``: its release
run ``release-8`` built both levels from a clean checkout, and its hand-off run ``handoff-7`` wrote the files below.
The sign-off runs are ``lane-signoff-14`` and ``top-signoff-13`` (both SIGNOFF PASS, and again with ``--release``).
Every target of the specification is met. Of the project's own checks, every one passes but the flat ``clk_lane``
skew at SS against this release's tighter target of 75 ps (80.9 ps, ``top-own-12``), which is listed under
Known limits.

Release 1.3
-----------

Release 1.3 changes one rule of the lane's receive path by a functional ECO on release 1.2's layout: codeword lock
takes a marker with up to 3 differing ``SYNC`` bits in verify and in lock, where release 1.2 needed all 64
(specification, codeword lock). For chip integration:

- Pins, pin order, outline, the LEF abstract and the constraints of both levels do not change, and neither do the
  top's own cells, wires and clock tree.
- The lane's GDS, netlists, parasitics and Liberty views are the edited lane's. ``make handoff`` delivers them with the
  top's GDS, which holds the edited lane.
- The lane's ``cw_lock`` output rises or falls five lane clock cycles later than in release 1.2 and still comes from a
  flop. No other port of either level changes its function or its cycle timing.
- The edit adds and removes cells only in the receive gearbox and ``pcs_rx_cw_lock``, and takes the new flops onto
  existing leaves of the lane's clock tree and into existing scan chains, so the chains are longer by their count.

Outline and pins
----------------

Both levels are rectangles with their origin at the south-west corner and the pins on the outline's edges.

==============  =================  ====================================  =============
level           outline (um)       pin edges and layers                  signal layers
==============  =================  ====================================  =============
``empoli_pcs``  318.816 x 159.840  west (M4), north (M5) and south (M5)  M1 to M7
``pcs_lane``    75.168 x 116.640   north (M5) and south (M5)             M1 to M5
==============  =================  ====================================  =============

Pins of ``empoli_pcs`` (x along the north and south edges, y along the west edge, in um):

=========================================================  =====  =====  =================================================================
pins                                                       edge   layer  span
=========================================================  =====  =====  =================================================================
``serdes_tx_data_lK``, ``serdes_rx_data_lK`` (K = 0 to 3)  south  M5     under lane K, transmit west of receive
``ll_tx_valid``, ``ll_tx_ready``, ``ll_tx_data``           north  M5     x 119.0 to 158.3
``ll_rx_valid``, ``ll_rx_link_up``, ``ll_rx_data``         north  M5     x 160.6 to 199.9
``scan_en``, ``scan_in``, ``scan_out``                     west   M4     y 122.2 to 138.2
``rst_lane_n``, ``clk_lane``, ``clk_fabric``               west   M4     y 139.7, 140.4, 141.1
AHB-Lite (``ahb_*``)                                       west   M4     y 142.5 to 158.7
=========================================================  =====  =====  =================================================================

Lane K's SerDes pins lie at the lane's own offsets (transmit x 2.5 to 35.1, receive x 40.1 to 72.6) plus its origin.
The lanes stand at x = 81.216 K with 6.048 um channels, upright and unmirrored. On the lane's north edge, ``lane_id``
and the ``tx_*`` pins take the west half, ``clk`` is at x 37.6, and ``rst``, the scan pins, ``marker_period``, the
receive outputs and the status flags follow to the east.

Clocks
------

==============  ==========  ========  ============  =============================================
clock           frequency   port      capacitance   domain
==============  ==========  ========  ============  =============================================
``clk_lane``    805.66 MHz  west, M4  11.7 fF (SS)  SerDes words both ways, link layer, datapaths
``clk_fabric``  400 MHz     west, M4  6.5 fF (SS)   AHB-Lite registers and counters
==============  ==========  ========  ============  =============================================

The two clocks are asynchronous. ``clk_lane`` is the SerDes word clock of both directions, and the SerDes must
deliver its receive words on it, already crossed from its recovered clock.

Each clock runs through the block's own tree to the registers, and the timing views keep that insertion delay in
their arcs. The chip's tree must bring the block's registers into line with the chip registers that exchange data
with them. We give the mean arrival at the registers, counted from the clock port without a driving cell, and the
chip should balance to that mean at every corner:

==============  ========  ========  ========  ===========================================
clock           SS        typical   FF        register range at SS (clock tree path arcs)
==============  ========  ========  ========  ===========================================
``clk_lane``    449.6 ps  337.9 ps  274.2 ps  371.4 to 473.6 ps
``clk_fabric``  152.9 ps  116.2 ps  95.8 ps   135.5 to 158.3 ps
==============  ========  ========  ========  ===========================================

The figures come from ``handoff-7`` (the ``.latency`` files and the rising edges of the Liberty views'
``min_clock_tree_path`` and ``max_clock_tree_path`` at SS). The Liberty's minimum and maximum are single sinks, not
balance targets. OpenSTA's model writer picks a clock port's extreme sinks by their latency, a lane's clock pin with
the lane's own tree, but writes the pin's arrival alone, so the flow writes the four arcs of each clock port again
from every sink, each lane pin with the lane view's tree added. Where a register is the extreme sink, the figures
equal the tool's.

``clk_lane`` enters at the middle of the band's west edge. The root drives the five clock gates, which stand in a
column at x = 2.2 um beside the pin, and one buffer for the top's ungated registers. Each lane's gate reaches the
lane's clock pin through a trunk on M6 and M7 with double width and spacing: an H-tree of five BUFx12f repeaters
along the band's lowest rows and a pin driver right above the pin, about 298 um for every lane, so that every lane
has the same wire and cell delay at every corner (specification, clock tree). The ECO sizes each pin driver and may
take up to three repeaters of a trunk to RVT to bring its lane to the top's registers at both corners; in release 1.2
lane 2 has one RVT repeater. Flat timing across both levels gives
``clk_lane`` at SS from 413.0 ps (a link-layer input register of the striper) to 493.8 ps (a deskew write address),
midway between early and late, a skew of 80.9 ps at SS and 63.5 ps at FF. The lanes' registers lie 1.7 to 5.0 ps
before the top's register mean at SS and 5.0 to 8.2 ps after it at FF (the specification's limit is 30 ps, this
release's 10 ps). Sign-off of ``top-signoff-13`` reads a mean register arrival of 471.1 ps (SS) and 283.0 ps (FF)
for ``clk_lane`` and 170.2 and 102.9 ps for ``clk_fabric``, with the constraints' BUFx4 driving cell on the clock
port.

Resets and bring-up
-------------------

``rst_lane_n`` is asynchronous and active low. It enters a three-flop synchronizer of plain flops in the ungated lane
domain and is then used synchronously, so it acts only while ``clk_lane`` runs. ``ahb_hresetn`` follows the AHB
convention: it is asserted and released synchronously to ``clk_fabric`` and used directly. After the power-up reset,
either reset may be applied alone while the other domain runs, ``rst_lane_n`` low for at least three ``clk_lane``
cycles, the depth of its synchronizer, or ``ahb_hresetn`` low across at least one rising edge of ``clk_fabric`` (see
the interface document for what each one clears).

At power-up we bring the port up in this order:

1. Power up with ``rst_lane_n`` and ``ahb_hresetn`` low and ``scan_en`` low.
2. Start ``clk_lane`` and ``clk_fabric``. Keep both resets low together for at least 64 ``clk_lane`` cycles and
   32 ``clk_fabric`` cycles (80 ns at the nominal clocks). The reset sequencer's reset history and the fabric's event
   synchronizers take no reset, and this first reset must fill them before either domain runs.
3. Release both resets, in either order. The lane domain runs its reset sequence, and its "lane in reset" flag falls
   at least 34 lane cycles after the reset started and 10 after it ended. The fabric side then sends the
   configuration by itself, so the port is dormant (``lane_enable`` = 0) until software enables it.
4. Software starts the port as described below.

No port accepts a transfer while the logic behind it is in reset. ``ll_tx_ready`` stays low through a reset and a
retrain, and ``ahb_hreadyout`` is 1 with ``ahb_hresp`` OKAY while ``ahb_hresetn`` is low.

Start-up
--------

The port is dormant after reset. Software brings it up in this order:

1. Write ``MARKER_PERIOD`` if the default of 4096 codewords is not wanted (at least 4, and more than twice the lane
   skew in codewords).
2. Write ``CONTROL`` with 4'b1111 (4x) or 4'b0001 (1x). The port retrains and ``ll_tx_ready`` rises during the first
   codeword.
3. Poll ``STATUS`` until ``link_up`` is set. Codeword lock needs two markers and marker lock one more, since the
   verify marker is the first of its two good markers. This takes up to about three marker periods and the decode
   latency: a few thousand lane cycles at the smallest period, about 2.5 ms at the default (0.84 ms a period).

Any later write that changes ``CONTROL`` or ``MARKER_PERIOD`` retrains the port and drops the blocks in flight. A write
of the value held does not retrain it.

Port budgets
------------

A budget is the share of the period that lies outside the block. It counts from the mean clock arrival at the
block's registers (the table above), not from the clock port. An input budget of 435 ps means that the data reaches
the pin at most 435 ps after the registers' clock edge. Every input is driven by a BUFx4_ASAP7_75t_R. SerDes outputs
carry 5 fF in ``func`` and every other output 10 fF. The minimum delay is 0 everywhere, and hold is timed against it.

===================================================  ============  ===============  ============
ports                                                clock         ``func``         ``shift``
===================================================  ============  ===============  ============
``serdes_rx_data_lK`` in, ``serdes_tx_data_lK`` out  clk_lane      435 ps           static, 5 ns
``ll_tx_valid``, ``ll_tx_data`` in                   clk_lane      560 ps           static, 5 ns
``ll_tx_ready``, ``ll_rx_*`` out                     clk_lane      560 ps           static, 5 ns
``ahb_*`` in and out                                 clk_fabric    1250 ps          static, 5 ns
``scan_in[0]``, ``scan_out[0]``                      clk_fabric    static, 2.5 ns   5 ns
``scan_in[19:1]``, ``scan_out[19:1]``                clk_lane      static, 1.24 ns  5 ns
``rst_lane_n``                                       asynchronous  1.24 ns          1.24 ns
===================================================  ============  ===============  ============

"Static" ports hold still in that mode. Their paths are bounded to the time given, and hold is timed as usual.

Inside the block the lane's ports to the top are flop to flop, and the top's side gets 40% of the lane period
(496.5 ps) while the lane keeps the rest. The lane's SerDes ports carry the same 435 ps as the top's.

Timing exceptions
-----------------

The hand-off constraints keep the project's exceptions with their reasons. Those on ports must be repeated on the
chip's paths to the block's pins, since the Liberty views were written without them. The others lie between registers
inside the block, where the views have no arcs.

===============================================  ===========  ==================================================
exception                                        mode         reason
===============================================  ===========  ==================================================
``scan_en`` held at 0 (case analysis)            func         every scan flop takes its functional input and
                                                              every clock gate follows its enable
``scan_en`` held at 1                            shift        every scan flop takes its scan input and every
                                                              clock gate is held open
``scan_in``, ``scan_out`` bounded to one         func         static in functional operation
period of their chain's clock
functional ports bounded to 5 ns                 shift        the tester holds the inputs and ignores the
                                                              outputs
``rst_lane_n`` to ``u_reset_sync.sync_stage1``   func, shift  the reset is asynchronous, and the first stage may
bounded to 1.24 ns without clock latency, no                  sample it at any time
hold check
``clk_lane`` to the first stages of the          func, shift  each bit enters a two-stage synchronizer, and one
fabric synchronizers (status, counter                         lane period keeps it well inside its settling time
toggles, configuration acknowledge) bounded
to 1.24 ns without clock latency, no hold
``clk_fabric`` to the configuration request      func, shift  as above, fabric to lane
synchronizer, same bound
``clk_fabric`` to ``u_config_sync.target_data``  func, shift  the bus is held from the request toggle until the
same bound                                                    acknowledge returns and is loaded two synchronizer
                                                              stages after the toggle
===============================================  ===========  ==================================================

In ``shift`` the two clocks come from one tester source at 10 ns, and the crossings keep their functional bounds,
since the clock trees of the two domains are not balanced against each other. The lane's constraints have no
exception besides the case analysis.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V. M1 and M2 rails and M5 straps feed the cells. M8 straps
(1.0 um, VDD and VSS in turn every 2.0 um) run east to west over the whole die and land on every M5 strap of their
net that they cross, the lanes' included, with a VDD strap 1 um below the lanes' middle (y 62.64 um) and a VSS strap
1 um above it. M9 straps (1.76 um, VDD and VSS in turn every 2.778 um, so each net every 5.556 um) run south to
north over the whole die. The abstract's supply pins are these M9 straps and nothing else: VDD straps centred at
x 4.464 um plus multiples of 5.556 um, so that one lies under each VDD bump column (x 37.8 um plus multiples of
50 um), and VSS straps 2.778 um east of each VDD strap, one under each VSS column (x 12.8 um plus multiples of
50 um). The lane's supply pins are its M5 straps (0.12 um, every 5.4 um), on which the top's M8 straps land.

M8 and M9 over the block belong to the block's grid, and the abstract obstructs every layer up to M9 over the whole
outline, so the chip routes nothing across the block. The chip connects its bumps to the M9 straps from above.

The drop analysis assumes a bump array at 50 um pitch with rows at y 25, 75 and 125 um, VDD columns at x 37.8 um
plus multiples of 50 um and VSS columns 25 um to the west (18 VDD and 21 VSS bumps). A pad is about 16 um across and
covers three M9 straps of its net, and the current enters at five points 3.2 um apart along each of them.

================  ======  ===============================================================
level             budget  measured
================  ======  ===============================================================
``pcs_lane``      0.75%   0.30% (``lane-signoff-14``)
``empoli_pcs``    2.25%   1.47% VDD (10.3 mV), 2.02% VSS (14.1 mV) (``top-signoff-13``)
both on one rail  3%      2.32% (``make check-ir-share`` in ``release-8``)
================  ======  ===============================================================

The sign-off drop run takes 79.9 mW on VDD from the workload run (``top-signoff-13``). The SRAM macros have only a
typical timing view, and the kit's view carries a placeholder clock-pin energy. The flow removes that energy and
counts each macro at 1.5 mW at full rate, so every power and drop figure that includes the macros is an estimate.
Sign-off draws each lane's current at the middle of the lane's M5 pin straps, and those straps between the nearest
stacks and their middles took 6.1 mV of the top's 10.5 mV on VDD in release 1.1. In release
1.2's first release run the worst VSS point lay beside lane 0's first trunk repeater (14.3 mV), and in the release
it is 14.1 mV, within the budget.

A dormant port burns 1.99 mW of standard-cell power at SS, 3.88% of full load against a limit of 12%, and 0.81 mW
(1.31%) at the typical corner (``make check-dormant-power`` in ``release-8``). Its ``clk_lane`` network takes
0.67 mW at SS, none of it dynamic below the lane and datapath gates: the root takes 0.27 mW, the gates 0.002 mW
and the 88 always-on flops 0.08 mW.

Scan
----

Twenty chains shift at 100 MHz with ``scan_en`` high, both clocks driven from one tester source. ``scan_in[3:0]``
and ``scan_out[3:0]`` are the top's own chains: chain 0 on ``clk_fabric`` (480 flops), chains 1 to 3 on ``clk_lane``
(1,641, 1,641 and 1,642 flops). Chains 4 to 19 run through the lanes in lane order, four chains of 1,127, 1,127,
1,127 and 1,128 flops in each lane. The kit's scan flop has only an inverted output, so a chain of odd length inverts.
Every clock gate's test enable is ``scan_en``. Capture uses the functional clocks. Every chain shifts its length on
both levels' final netlists (``make check-scan-final``). Chain lengths change with the layout.

Hand-off files
--------------

``make handoff`` writes build/handoff/ from each level's final database, the top's after its ECO. It reads the
stages' records and runs no stage, and a missing database, view or report stops it with the command that makes it.
Its last step checks every level's folder and writes a manifest that gives each file's size, SHA-256, commit and
run. In ``handoff-7`` it took 3 min 10 s.

=========================================  ======================================================================
file (``LEVEL`` = pcs_lane or empoli_pcs)  content
=========================================  ======================================================================
``LEVEL.gds``                              routed layout, the top's with the lanes' layout in it
``LEVEL.lef``                              abstract: outline, pins on their layers, obstructions by layer, supply
                                           pins on M5 (lane) or M9 (top)
``LEVEL_CORNER.lib``                       timing model at ``slow`` (SS), ``typical`` and ``fast`` (FF)
``LEVEL_CORNER.latency``                   mean register clock arrival of each clock
``LEVEL.v``, ``LEVEL_physical.v``          netlist without and with taps, fill and decaps (the latter with supply
                                           connections)
``LEVEL_CORNER.spef``                      parasitics
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    constraints of each mode
``vt_census.txt``                          cells by threshold voltage in both netlists
``empoli_pcs/idle_power.txt``              dormant and full-load power at SS and typical
``manifest.txt``                           every file with its size, SHA-256, commit and run
=========================================  ======================================================================

Notes on the files:

- The lane's abstract, GDS and Liberty views are the files that the top's flow reads (``make pcs_lane-views``),
  copied as they stand.
- Each Liberty view is written in an OpenROAD session with that corner alone, from constraints with the clocks only
  (no driving cell, which would be counted into every arc). The arcs include the clock insertion delay, which the
  clock pins state as clock tree path arcs, and carry no derate or uncertainty. Each view's library comment says that
  timing through the register file is an estimate.
- The kit has one set of extraction rules, so the three SPEF files of a level hold the same final extraction.
- The constraints are the project's own, with each ``at_mean_arrival`` of the sign-off installation replaced by the
  register clock pin that it chose on the final layout at both corners. They need the block's netlist. Read with the
  Liberty views instead, the budgets count from the mean arrivals given above. In a session on the databases of
  ``handoff-1``, each mode's hand-off file and the project's own gave the same worst slacks at both corners (top
  setup +14.1 ps at SS and hold +5.0 ps at FF in ``func``, lane +127.1 ps and +5.5 ps).
- Vt census of ``handoff-7``: the lane has 28,132 cells (26.5% LVT) and the top 27,543 besides its macros (26.7%
  LVT), with no SLVT cell. The netlists with physical-only cells hold 63,209 (lane) and 83,760 (top) cells.

Known limits and open items
---------------------------

- Flat ``clk_lane`` skew at SS is 80.9 ps (``top-own-12``), within the specification's 100 ps but over this
  release's own target of 75 ps. The earliest sinks are the link-layer input registers, clocked early so that their
  hold against the port reference needs few buffers.
- The lane's Liberty views carry one delay for each arc, the late one, so a lane output's early arrival at FF is
  about 6 ps later on the view than in flat timing (205.2 against 199.1 ps to ``rx_block[4]`` in ``release-7``), and
  hold at the lane's outputs reads that much better on the views. The top's hold repairs allow for it with an early
  derate of 0.90 on the lanes' arcs, and flat hold is +6.0 ps at FF in release 1.2. A chip that times the lane's
  views alone should allow for the same at the lane's outputs.
- The register file has only a typical timing view, which every corner uses, and no layout in the kit: its cell in
  both GDS files is empty, so the chip's layout checks must treat it as a black box.
- The manifest gives the commit of a stage only for stages run since the flow began to record it.
- Release 1.1 (``9edf611``) is replaced by release 1.2, and release 1.0 (``c4226d8``), which missed flat timing, by
  release 1.1.

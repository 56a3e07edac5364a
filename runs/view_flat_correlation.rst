Lane views against flat timing
==============================

The top balances each lane's clock pin so that the pin's arrival plus the lane's mean register arrival from its views
meets the top's register mean at both corners. At the clock-tree stage (``top-cts-11``) that balance reported the lanes
-8.9 to +9.0 ps from the top at SS and -2.2 to +5.7 ps at FF. Flat timing finds them well apart. We timed the top
after its ECO (``top-eco-2``, the sign-off netlist and extraction) with the views of ``lane-route-3``, and took the
lanes apart one change at a time. Every session holds one corner and runs on one thread.

Cause
-----

Most of the difference is the clock wire estimate of the tree stage. With the extracted parasitics of the routed top,
the top's registers arrive 25.3 ps later at SS and 22.2 ps later at FF than with the placement estimate on the same
database, and the clock pins of lanes 2 and 3 arrive 20 to 24 ps later at SS. The pins of lanes 0 and 1 barely move.
The estimate takes the placement distance on M5. The router detoured the long clock wires of the band. The wire
figures below come from walking every register's clock path in two sessions on the sign-off database at SS, one with
the estimate and one with the extraction (a one-off script, not kept):

.. list-table::
   :header-rows: 1

   * - net (driver to load)
     - cells apart
     - routed
     - wire delay, estimate / extracted (SS, late)
   * - ``net4329`` (``wire4334`` to ``clkbuf_0_datapath_clk``), 3,134 top registers below
     - 57.1 um
     - 94.4 um, mostly M4 and M5, 30 vias
     - +14.1 ps, and +9.6 ps in the buffer it drives
   * - ``delaynet_16_clk_lane`` (to ``clkbuf_regs_1_clk_lane``), 1,684 top registers below
     - 45.2 um
     - 85.7 um, 32 vias
     - +11.6 ps, and +8.5 ps in the buffer it drives
   * - ``net4335`` (``wire4340`` to ``wire4339``), lane 2
     - 57.6 um
     - 112.8 um on M6 and M7
     - 7.2 / 14.0 ps
   * - ``net4339`` (``wire4344`` to ``wire4343``), lane 3
     - 57.0 um
     - 78.2 um, M2 to M7, 44 vias
     - 7.1 / 15.1 ps

The views themselves are close. Their latency figure is the mean late arrival with an ideal clock pin and no derates.
Flat timing takes every register midway between early and late, with the derates, and the top drives the lane's pin
with 62 ps of slew at SS and 32 ps at FF. The view also gives the clock pin a load of 10.2 fF (FF), with which the
top's last buffer before the pin is 2.9 to 3.3 ps slower than in flat, where it drives the lane's routed net.
Together these leave the view 5.3 ps short at SS and 0.7 ps long at FF.

The other candidates changed nothing:

- The lane's ``6_final.spef`` and sign-off's extractions at SS and FF differ only in their ``*DATE`` line, at both
  levels, since sign-off extracts one RC corner for all three.
- The hold buffers and everything else after the tree move no clock arrival. The clock-tree, global-routing and ECO
  databases give the same figures with the same estimate, within 0.2 ps.
- With both corners loaded, a pin's ``arrival_max_rise`` is its late arrival at SS and ``arrival_min_rise`` its early
  one at FF, the same figures as in sessions of one corner. The balance thus compares late arrivals at SS and early
  ones at FF. That differs from flat timing's midpoints by 4 to 7 ps, because the views' latency (scaled by the
  derates) leaves out the lane's own spread between early and late. Without derates and with an ideal pin that spread
  is still 13.5 ps at SS and 7.8 ps at FF, since the kit's input pins carry capacitance ranges.

Steps
-----

Each row is the lane's register arrival less the top's register mean, in ps. One thing changes from one row to the
next.

.. list-table::
   :header-rows: 1

   * - step
     - SS lane 0 / 1 / 2 / 3
     - FF lane 0 / 1 / 2 / 3
   * - balance report of ``top-cts-11`` (both corners, placement estimate, late x 1.05 at SS, early x 0.95 at FF)
     - +2.6 / +9.0 / -8.9 / -0.5
     - -0.6 / +5.7 / -2.2 / +4.3
   * - same method, clock-tree database, both corners
     - +4.8 / +9.2 / -10.1 / -2.2
     - +0.2 / +5.7 / -2.7 / +3.5
   * - one corner a session
     - +4.8 / +9.2 / -10.1 / -2.2
     - +0.2 / +5.7 / -2.7 / +3.5
   * - ``top-eco-2`` database (hold buffers, routing repair, ECO), same estimate
     - +4.7 / +9.0 / -10.3 / -2.4
     - +0.2 / +5.6 / -2.7 / +3.5
   * - midpoints, pin plus the views' latency
     - +11.1 / +15.6 / -2.0 / +5.6
     - -4.4 / +1.3 / -7.8 / -1.1
   * - extracted parasitics instead of the estimate
     - -19.0 / -11.1 / -3.9 / -0.1
     - -28.9 / -21.4 / -15.5 / -8.9
   * - views' table at the pin's slew (the fix below)
     - -9.5 / -1.7 / +5.5 / +9.2
     - -26.7 / -19.2 / -13.3 / -6.8
   * - flat timing
     - -13.7 / -5.8 / +1.3 / +5.1
     - -29.6 / -22.1 / -16.2 / -9.6

The first row is the stage's own log. The next four come from sessions of ``scripts/view_flat_table.tcl`` in
OpenROAD with ``VIEW_FLAT_SESSION=estimate``, which read a database (``VIEW_FLAT_ODB``: ``4_cts.odb``,
``5_1_grt.odb`` or the ECO's ``6_final.odb``) with the tree stage's placement estimate, or with ``VIEW_FLAT_SPEF``,
at one corner or both (``VIEW_FLAT_CORNER``). The global-routing database gave the same figures as the ECO's. The last
three rows are the tables below.

Views against flat
------------------

``scripts/view_flat_table.tcl`` times the top alone with the lanes' views, sign-off's constraints and the top's SPEF,
and the flat design, one corner a session. The columns are the lane's clock pin (midpoint), the lane's figure, their
sum, the flat register mean, the top's register mean alone and in flat, both offsets from the top, and their
difference. Both tables read top-eco-2 and lane-route-3.

Before, with the views' scalar latency (``pcs_lane_slow.latency``, ``pcs_lane_fast.latency``):

.. list-table::
   :header-rows: 1

   * - corner
     - lane
     - pin
     - latency
     - predicted
     - flat
     - top alone
     - top flat
     - predicted - top
     - flat - top
     - error
   * - SS
     - 0
     - 286.7
     - 234.5
     - 521.2
     - 526.5
     - 540.1
     - 540.1
     - -19.0
     - -13.7
     - -5.3
   * - SS
     - 1
     - 294.5
     - 234.5
     - 529.0
     - 534.3
     - 540.1
     - 540.1
     - -11.1
     - -5.8
     - -5.3
   * - SS
     - 2
     - 301.8
     - 234.5
     - 536.3
     - 541.5
     - 540.1
     - 540.1
     - -3.9
     - +1.3
     - -5.2
   * - SS
     - 3
     - 305.6
     - 234.5
     - 540.1
     - 545.2
     - 540.1
     - 540.1
     - -0.1
     - +5.1
     - -5.1
   * - FF
     - 0
     - 156.6
     - 149.4
     - 306.0
     - 305.4
     - 335.0
     - 335.0
     - -28.9
     - -29.6
     - +0.7
   * - FF
     - 1
     - 164.1
     - 149.4
     - 313.5
     - 312.9
     - 335.0
     - 335.0
     - -21.4
     - -22.1
     - +0.6
   * - FF
     - 2
     - 170.1
     - 149.4
     - 319.5
     - 318.8
     - 335.0
     - 335.0
     - -15.5
     - -16.2
     - +0.7
   * - FF
     - 3
     - 176.6
     - 149.4
     - 326.0
     - 325.3
     - 335.0
     - 335.0
     - -8.9
     - -9.6
     - +0.7

After, with the views' table of arrival against pin slew (``scripts/lane_balance.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - lane
     - pin
     - table at pin slew
     - predicted
     - flat
     - top alone
     - top flat
     - predicted - top
     - flat - top
     - error
   * - SS
     - 0
     - 286.7
     - 243.9
     - 530.6
     - 526.5
     - 540.1
     - 540.1
     - -9.5
     - -13.7
     - +4.2
   * - SS
     - 1
     - 294.5
     - 243.9
     - 538.4
     - 534.3
     - 540.1
     - 540.1
     - -1.7
     - -5.8
     - +4.1
   * - SS
     - 2
     - 301.8
     - 243.8
     - 545.6
     - 541.5
     - 540.1
     - 540.1
     - +5.5
     - +1.3
     - +4.2
   * - SS
     - 3
     - 305.6
     - 243.7
     - 549.3
     - 545.2
     - 540.1
     - 540.1
     - +9.2
     - +5.1
     - +4.1
   * - FF
     - 0
     - 156.6
     - 151.7
     - 308.3
     - 305.4
     - 335.0
     - 335.0
     - -26.7
     - -29.6
     - +2.9
   * - FF
     - 1
     - 164.1
     - 151.7
     - 315.8
     - 312.9
     - 335.0
     - 335.0
     - -19.2
     - -22.1
     - +2.9
   * - FF
     - 2
     - 170.1
     - 151.6
     - 321.7
     - 318.8
     - 335.0
     - 335.0
     - -13.3
     - -16.2
     - +2.9
   * - FF
     - 3
     - 176.6
     - 151.6
     - 328.2
     - 325.3
     - 335.0
     - 335.0
     - -6.8
     - -9.6
     - +2.8

Fix
---

``flow/pcs_lane/views.tcl`` now also writes ``pcs_lane_<corner>.latency_slew``: the lane's mean register arrival,
midway between early and late with the top's derates (0.95 and 1.05), for pin slews from 0 to 100 ps. The scalar
``.latency`` file is unchanged. On lane-route-3 the table gives 243.4 ps at 60 ps and SS and 151.4 ps at 30 ps and FF,
against 234.5 and 149.4 ps in the scalar file.

``scripts/lane_balance.tcl`` gives the balance figures of the routed top: each lane's clock pin midpoint plus the
table's entry at the pin's slew, against the top's register mean, in one corner. It fails on a lane more than 30 ps
from the top, on a slew outside the table and on any missing or unreadable input.

.. code-block:: sh

   LANE_BALANCE_CORNER=SS LANE_BALANCE_TOP=build/signoff/empoli_pcs LANE_BALANCE_VIEWS=build/pcs_lane/views \
     sta -no_init -no_splash -exit scripts/lane_balance.tcl

``make check-lane-balance`` runs it at both corners on the sign-off folder. The lane's views must be written again
(``make pcs_lane-views``) before the shared views hold the tables. Until then both targets stop on the missing table.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - meaning
   * - ``LANE_BALANCE_CORNER``
     - none
     - ``SS`` or ``FF``
   * - ``LANE_BALANCE_TOP``
     - ``build/signoff/empoli_pcs``
     - folder with ``layout/final.v`` and ``parasitics/<corner>.spef``
   * - ``LANE_BALANCE_VIEWS``
     - ``build/pcs_lane/views``
     - the lane's ``.lib`` views and ``.latency_slew`` tables
   * - ``LANE_BALANCE_SDC``
     - ``constraints/empoli_pcs.func.sdc``
     - constraints
   * - ``LANE_BALANCE_THREADS``
     - 1
     - OpenSTA threads

The table brings the views within 4.2 ps of flat timing at SS and 2.9 ps at FF. Most of what is left is the view's pin
load (3.3 ps at SS, 2.9 ps at FF).
It does not bring the lanes to the top: on top-eco-2 they stay 26.7 ps ahead at FF. The placement estimate of the tree
stage cannot see the band's detours, so the lanes' balance buffers have to be set again once the top is routed, with
these figures (the ECO stage is the place), and ``cts_repair.tcl`` should read the same table. Neither is done yet.

The table generator (``make view-flat-table``) fails when the table's figures miss flat timing by more than 5 ps.
``VIEW_FLAT_TABLE_VIEWS`` names another folder for the tables. With the tables of
tests/cases/lane_balance_shifted (every entry 10 ps late) it fails, and ``lane_balance.tcl`` stops on the table of
tests/cases/lane_balance_malformed.

Hold and scan-out misses
------------------------

Both misses come from timing the ports against a different clock reference, not from the paths themselves. The port
delays are set at the register nearest the mean clock arrival of all ``clk_lane`` registers in the session. Alone,
that is a top register (``u_rx_deskew.read_address[1][4]``, early arrival 310.8 ps at FF). In flat, 18,036 of the
22,962 registers are the lanes', which arrive 10 to 30 ps before the top's at FF, so the reference becomes
``u_lane3/u_tx_scrambler.scrambled_data[45]`` at 296.3 ps.

- Hold at FF, ``ll_tx_data[69]`` to ``u_tx_stripe.in_block1[3]``: the data leaves 14.5 ps earlier in flat, and the
  capture register, under the datapath gate and four balance buffers, is clocked at 374.6 ps (early). Slack is
  +9.1 ps alone and -5.4 ps in flat on top-eco-2, with 21 ``in_block`` inputs below zero (52 inputs and -10.3 ps
  before the ECO). Bringing the lanes to the top's mean at FF restores the reference. Otherwise the flat run needs
  about 6 ps more hold delay on those inputs.
- Setup at SS, ``scan_out[18]`` in ``func``: the port is bounded by ``set_max_delay`` to one lane period, and its
  capture at the port has no clock latency, so the launch's insertion delay counts against the period. In flat the
  launching flop ``u_lane3/u_decoder.u_kes.gamma[2]`` is clocked at 589.3 ps. The lane's output is reached 19 ps
  earlier than through the view (808.4 against 827.3 ps), but the top's first buffer after the pin (``place4027``)
  takes 157.1 ps against 111.3 ps with the view. Slack is +14.1 ps alone and -12.9 ps in flat on top-eco-2 (-1.1 ps
  before the ECO). The port is not static in ``func``: it carries the chain's last flop, which toggles with the key
  equation solver, but only the tester samples it, in shift. An exception is right. We propose
  ``set_max_delay $lane_period -ignore_clock_latency -to $lane_scan_outputs`` in the functional constraints, with
  the reason "The lane chains' scan outputs are sampled only in shift, where the shift constraints give them the
  chain's budget. In functional operation the last flop of each chain still toggles and nothing samples the port, so
  the path is bounded to one lane period from the flop's clock, without the insertion delay." The constraints are
  not changed here.

Not checked
-----------

- The table and the balance figures were checked on one database. The fix for the tree stage (the balance reading the
  table, and a second balance after routing) is a proposal and has not run.
- The input slew at ``place4027`` was not reported, so the view's output transition at the lane's scan-out pin is
  the likely cause of the 45.8 ps there, not a measured one.
- An estimate from the global routes (``estimate_parasitics -global_routing`` on the routing guides of the base
  variant) gave a top register mean of 446.4 ps at SS, far from both other figures. We did not find out why, and it is
  not used here.
- ``make check-flat-timing`` was not run on top-eco-2. The flat figures above come from this table's own sessions,
  which select the registers as that check does.

The top's new pass
------------------

The tree stage of ``top-cts-12`` balanced the lanes on the slew tables, midway between early and late at each corner
(``flow/empoli_pcs/lane_arrival.tcl``), and the ECO of ``top-eco-3`` balanced them once more on the extracted
parasitics. Before that second balance the lanes lay +18.4, +2.2, +3.3 and -7.4 ps from the top's register mean
at SS and +11.1, +5.5, +7.7 and +8.9 ps at FF, so the routed clock moved the other way from ``top-eco-2``; the ECO
took one balance buffer from lane 0. Flat timing (``make check-flat-timing`` on ``top-signoff-3``) then reads:

.. list-table::
   :header-rows: 1

   * - lane against the top's register mean
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS, ``top-eco-2`` (flat)
     - -13.7
     - -5.8
     - +1.3
     - +5.1
   * - SS, ``top-eco-3`` (flat)
     - +3.1
     - +7.1
     - +7.8
     - -1.4
   * - FF, ``top-eco-2`` (flat)
     - -29.6
     - -22.1
     - -16.2
     - -9.6
   * - FF, ``top-eco-3`` (flat)
     - -6.9
     - -1.8
     - -0.3
     - +2.7

Flat timing passes setup and hold in both modes at both corners (func: +126.4 ps setup at SS, +2.8 ps hold at FF;
shift: +641.0 ps and +2.8 ps). The 21 ``ll_tx_data`` hold misses and the ``scan_out[18]`` setup miss are gone: the
first through the lanes' balance and the flow's earlier port delay for those inputs, the second through the scan
ports' bound in ``func``, now measured without clock latency (the port carries its chain's last register, which
nothing samples outside shift). The skew over all ``clk_lane`` clock pins passes at FF (79.6 ps) but not at SS
(138.2 ps): its earliest pin is FIFO 3's clock, which the tree now puts ahead of the top's registers to spare the
FIFOs' hold buffers, and its latest a lane's buffer macro (521.6 ps). See the README's open items.

View against flat on ``top-eco-3`` (``make check-lane-balance`` against ``make check-flat-timing``, both on
``top-signoff-3``; offsets of each lane's registers from the top's register mean, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - source
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS
     - views (pin, slew table)
     - +7.2
     - +11.2
     - +11.9
     - -0.1
   * - SS
     - flat
     - +3.1
     - +7.1
     - +7.8
     - -1.4
   * - SS
     - error
     - +4.1
     - +4.1
     - +4.1
     - +1.3
   * - FF
     - views (pin, slew table)
     - -3.9
     - +1.2
     - +2.7
     - +3.3
   * - FF
     - flat
     - -6.9
     - -1.8
     - -0.3
     - +2.7
   * - FF
     - error
     - +3.0
     - +3.0
     - +3.0
     - +0.6

Every lane's view agrees with flat timing within 5 ps at both corners (worst +4.1 ps at SS).

Release run
-----------

The same two checks in the release run ``release-1`` (``make check-lane-balance`` and ``make check-flat-timing`` on
``top-signoff-5`` and ``lane-signoff-6``), each lane's register mean against the top's (479.4 ps at SS, 288.7 ps at
FF), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - source
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS
     - views (pin, slew table)
     - +6.4
     - +3.7
     - -1.0
     - +22.0
   * - SS
     - flat
     - +2.3
     - -0.4
     - -5.1
     - +20.7
   * - FF
     - views (pin, slew table)
     - -5.0
     - -3.8
     - -5.1
     - +18.5
   * - FF
     - flat
     - -7.9
     - -6.7
     - -8.1
     - +17.8

The views agree with flat timing within 4.1 ps for every lane at both corners. Lane 3 lies 17.8 to 22.0 ps after the
top, within the 30 ps rule; its clock pin sees 64.2 ps of slew at SS and 56.9 ps at FF, against about 62 ps and
32 ps at the other lanes.

Release 1.1
-----------

The same checks in the release run ``release-2`` (``top-signoff-7`` and ``lane-signoff-7``), after the ECO sized up
lane 3's clock repeaters, against the top's register mean of 480.3 ps at SS and 289.1 ps at FF, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - source
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS
     - views (pin, slew table)
     - +5.6
     - +3.0
     - -2.0
     - -19.7
   * - SS
     - flat
     - +1.4
     - -1.1
     - -6.1
     - -20.8
   * - FF
     - views (pin, slew table)
     - -5.4
     - -4.1
     - -5.5
     - +3.6
   * - FF
     - flat
     - -8.3
     - -7.1
     - -8.5
     - +3.0

The views agree with flat timing within 4.2 ps for every lane at both corners. Lane 3's clock pin now sees 44.7 ps of
slew at SS and 39.3 ps at FF.

Top clock tree
==============

The top's ``clk_lane`` tree must bring the registers of four hardened lanes and the top's own registers to one
arrival: the lanes' registers sit about 235 ps behind their clock pins at the slow corner (the routed lane's views),
the five clock gates stand at the west end of the band, and the top's registers lie behind the datapath gate and 52
clock gates from synthesis. Seven runs of the clock-tree stage on the placed top decided the scripts in
flow/empoli_pcs (cts_prepare.tcl, cts_repair.tcl, flow.sdc). The trials read the lane views of ``lane-route-1``; the final run
reads those of ``lane-route-2``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - set-up
     - what the reports showed
   * - ``top-cts-1``
     - stock tree builder, the lanes' clock pins as sinks with their insertion delay
     - Lanes and the top's registers balanced on average (707 ps against 708 to 732 ps), but a first balance loop
       of ours, which raised its target each step, pushed all of them to 936 ps. The gates (ICGx1 in RVT) drove
       their wires with a 105 ps slew, and lane 3's clock pin saw 243 ps after the last 130 um of wire on one
       driver. Setup failed by 40 ns on ``scan_en``, which placement had timed as a constant and left unbuffered
       (13 ns slew).
   * - ``top-cts-4``
     - lane pins held back from the tree builder
     - The builder still delayed the lane gates to the top's tree, and the top's own registers spread from 317 to
       700 ps (``report_clock_latency``).
   * - ``top-cts-5``
     - tree builder with ``-no_insertion_delay``
     - No balance across clock gates at all: register groups from 224 to 872 ps.
   * - ``top-cts-6``
     - builder's balance on, lane pins and lane gates held back, our balance by group
     - Group means 668 to 730 ps after 103 buffers: the delay for the datapath gate's own registers went in above
       the synthesized gates' inputs and moved those groups too. Setup failed by 846 ps at clock gates' ``SE``
       pins, because ``scan_en``'s input delay counted from the registers' mean arrival (about 700 ps). Hold repair
       took 7,855 buffers and left -13 ps.
   * - replay of the hook on the trial's database
     - delay at the highest pin that serves a group alone
     - Group means 686 to 713 ps, lanes 704 to 715 ps, 119 buffers. Registers from 670 to 742 ps, except one
       synchronizer's first stage at 801 ps.

   * - ``top-cts-7``, the first run through make
     - as above, ``scan_en`` timed from the clock's edge at the port
     - Groups from 337 to 670 ps before the balance and 662 to 689 ps after it (111 buffers in 17 steps). Setup
       failed by 545 ps from ``scan_en``, launched by ``clk_lane``, to the scan enables of ``clk_fabric``
       registers, and hold repair put 7,606 buffers into ``scan_en``'s tree and still left -109.5 ps, since an
       input timed from the clock's edge must reach registers that are clocked about 700 ps later. The run was
       stopped in global routing.

Implementation
--------------

- The five root gates are ICGx4 in LVT (clock_gates.tcl).
- Before the tree, the FIFOs' clock pins, the lanes' clock pins and the lane gates' clock inputs leave their nets,
  and every other load of the clock port moves behind one root buffer. The tree builder then builds and balances
  the top's registers alone.
- After the tree, the FIFOs hang on the register tree, the lane gates rejoin the clock port's net and the lane pins
  their gates, and every clock wire is cut to 60 um. Registers are grouped by their nearest clock gate, and each
  group and each lane (pin arrival plus the lane's mean register arrival) is delayed with BUFx2 at the highest pin
  that serves it alone, until it lies within 8 ps of the latest group's mean at the slow corner.
- The flow's constraints release ``scan_en``, so that the scan inputs' paths are timed and repaired, and set a false
  path from it: it is static in functional operation and held for whole phases in shift, and sign-off holds it by
  case analysis in both modes.

Run through make
----------------

``top-cts-8`` (commit ``0817732``) ran the stage with the scripts above on the routed lane's views (mean register
arrival 234.5 ps at the slow corner). Before the balance the groups and lanes spread from 337.2 ps (lane 0) to
695.5 ps; after it from 687.6 to 706.4 ps, with 170 buffers in 19 steps. Repair then left hold at -12.9 ps after 9,125
hold buffers, and setup at -546 ps on AHB inputs to ``clk_fabric`` registers, which the flow's copy of the constraints
bounds to one lane period (see runs/README.md). Global routing of that database (``top-grt-1``) overflowed, and the
stage ended there.

The balance named each buffer and its output net alike (``clk_balance_N``), which Verilator refuses in the netlist
written from that database; the flow now names the nets ``clk_balanced_N``. The runs that read ``top-cts-8`` below
renamed the nets in a copy of the database.


Second round
------------

The top held 9,125 hold buffers after ``top-cts-8`` and its global routing overflowed. Reading the tree of the
placed top (RTL of commit ``48056de``, placed lane views) with the scripts of ``top-cts-8`` showed three causes of
its latency, which the balance then raised to the latest group:

- The datapath gate hung behind the top root buffer with the ungated registers. The tree builder put that net's
  first buffer at the registers' centre, 90 um east, and brought the clock back to the gate at the west end: the gate
  saw the clock at 155 ps. Its output then ran 164 um to the band's centre unbuffered (74 ps slew).
- The builder balanced the ungated branch against the gated one with a chain of 17 delay buffers (``delaybuf_47`` to
  ``delaybuf_63``, 26 ps each).
- Synthesis maps its 62 clock gates to ICGx1 in RVT (45 ps, 63 ps slew into each subtree).

The top's registers arrived between 500 and 650 ps there. The lanes' registers, at the routed lane's 234.5 ps (slow)
and 149.4 ps (fast) behind their pins, arrived between 336 and 518 ps, since the path to a lane pin is mostly wire
and the lane's own tree mostly cells.

Changes: the datapath gate stays on the port's net, and only the ungated loads move behind the root buffer; the
synthesized gates become ICGx2 in LVT; and each lane gets the number of buffers that brings it nearest to the top's
register mean at both corners (the fast corner from the lane's fast view and the constraints' early derate).

.. list-table::
   :header-rows: 1

   * - run
     - what happened
   * - ``top-cts-9``
     - Before the balance the top's groups spread from 454 to 559 ps (mean 481 ps slow, 255 ps fast) and the lanes
       from 337 to 518 ps. The loop stopped on ``[ERROR FLW-0945] The clk_lane groups are still apart after 80
       balance steps``: it took the latest group as its target in every step, and a group one buffer (about 20 ps)
       short of it overshot and became the new target.
   * - ``top-cts-10``
     - Target fixed at the latest group before the balance. 200 buffers in 11 steps, top's groups 551 to 568 ps, lanes
       -6.9 to +3.3 ps (slow) and -4.4 to +3.2 ps (fast) from the top's mean. Hold repair: 7,880 buffers, -12.7 ps
       left. Setup -504 ps: ``set_max_delay -ignore_clock_latency -from [get_clocks {clk_fabric}] 1241.2002`` in the
       flow's constraints, the configuration bus's exception after the scan swap had removed every pin of its
       ``-to`` list. Reading the constraints again had added a correct copy but left this one.
   * - ``top-grt-2``
     - Global routing of ``top-cts-10`` (trial copy) with the band's new grid: 4 over capacity (M2 1, M6 3), all at
       x 136.2 um, at FIFO 1's pin edge, against 674 in ``top-grt-1``. M6's capacity rose from 562,949 to 650,079.
   * - ``top-cts-11``
     - Exceptions from both clocks cleared before the constraints are read again at the scan swap. Top's groups 539
       to 558 ps, register mean 551.4 ps slow and 288.6 ps fast; lanes -8.9 to +9.0 ps slow, -2.2 to +5.7 ps fast.
       Hold repair 7,889 buffers; setup +69.3 ps, hold +5.7 ps, TNS 0 (flow's estimate with placement parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-cts-8``
     - ``top-cts-11``
   * - top register arrival, slow
     - 687.6 to 706.4 ps
     - 539.2 to 557.6 ps
   * - lanes against the top, slow / fast
     - balanced at slow only; -26.7 to -55.6 ps fast (flat timing)
     - -8.9 to +9.0 ps / -2.2 to +5.7 ps
   * - balance buffers
     - 170
     - 202
   * - hold buffers
     - 9,125
     - 7,889
   * - setup / hold after repair
     - -546 ps / -12.9 ps
     - +69.3 ps / +5.7 ps

FIFO clock advance inside the skew window
-----------------------------------------

The tree of ``top-cts-12`` moved each FIFO's clock buffer up the tree before the balance until the FIFO stood 20 ps
ahead of the top's register mean at the fast corner. That took the FIFOs' hold buffers from 1,955 to 183, but the
balance then raised the top by about 80 ps at the slow corner and left the FIFOs behind: in flat timing on
``top-signoff-4`` FIFO 3's clock was the domain's earliest pin (383.4 ps at SS, midway between early and late) and a
lane's decoder buffer macro the latest (521.6 ps, 25.8 ps after its lane's register mean), 138.1 ps of skew against
100 ps. The runs below (commit ``6a436bc`` for the last; the others from working copies of its script) bound the
advance at the slow corner. Arrivals are the flow's, on placement parasitics, late over 1.05 at the slow corner and
early over 0.95 at the fast one. The balance itself was the same in each: 137 buffers in 10 steps, top groups 488.9
to 506.8 ps at the slow corner, latest sink 531.0 ps (``u_lane3``'s registers at 505.2 ps plus 25.8 ps).

.. list-table::
   :header-rows: 1

   * - run
     - how the FIFOs were moved
     - FIFOs slow / fast, top mean 497.6 / 282.8 ps
     - top groups after it, slow
     - hold buffers at the tree
   * - ``top-cts-12``
     - before the balance, their buffer up the tree to 20 ps ahead of the top's mean at the fast corner
     - 70 to 80 ps ahead at the fast corner; FIFO 3 105 ps ahead at the slow corner once routed
     - 506.4 to 524.5 ps
     - 1,611
   * - ``top-cts-13``
     - after the balance, their buffer up the tree, no earlier than 441.0 ps at the slow corner
     - 443.4 to 471.3 / 258.6 to 280.6 ps
     - 488.9 to 526.8 ps: the buffers' wires, joined to nets near the root, loaded them and raised the top's mean by
       9.8 ps
     - 2,469
   * - ``top-cts-14``
     - before the balance, no earlier than 56 ps before the latest top group (472.8 ps before the balance)
     - 0 or 1 level up; the balance then raised the rest by up to 80 ps
     - 488.9 to 506.8 ps
     - 3,224
   * - ``top-cts-15``
     - as ``top-cts-13``, the buffer placed beside the upper net's driver and driving the wire to the FIFO
     - FIFO 0 at 553.4 / 388.3 ps four levels up: the FIFO's two 25 fF pins at the end of a long wire made it later;
       the run was stopped
     -
     -
   * - ``top-cts-16``
     - after the balance, a feeder buffer beside an upper net's driver drives the FIFO's own buffer; of the nets up to
       the datapath gate, the one that clocks the FIFO earliest at the fast corner, no earlier than 441.0 ps at the
       slow corner and 20 ps before the top's mean at the fast corner
     - 452.4 to 479.2 / 267.5 to 275.9 ps
     - 488.9 to 506.8 ps
     - 2,449
   * - ``top-cts-17``
     - as ``top-cts-16``, bounded at the slow corner alone
     - 449.5 to 462.8 / 258.2 to 275.7 ps (7 to 25 ps ahead at the fast corner)
     - 488.9 to 506.8 ps
     - 2,255

The window leaves the FIFOs 35 to 48 ps ahead of the top's mean at the slow corner, against about 100 ps before, so
some of their hold buffers come back. ``top-cts-17``'s script is the one that the next pass and the release run use.

Own checks on bad inputs
========================

Every check that the project writes was run once on an input made bad on purpose, and failed. The bad inputs are
kept in tests/cases/ where they are files; the others were made by hand in a copy under build/ and are described
here.

Floorplan and scan check
------------------------

``tests/cases/check_floorplan_faults.tcl`` copies the placed top and mirrors FIFO 2 to MY, moves ``u_lane3`` 6 um
east, moves ``serdes_rx_data_l1[5]`` to the north edge and cuts one scan flop's scan input. The check then ran on the
copy with ``MAX_ROUTING_LAYER`` set to M8::

    CHECK FAIL: signal routing is set to M2-M8, not M2-M7
    CHECK FAIL: row ROW_450_3 enters the halo of u_rx_deskew.u_fifo2.u_macro
    CHECK FAIL: chain scan_in[2] ends at 0 successors after 85 flops
    CHECK FAIL: 1633 scan flops are on no chain
    CHECK FAIL: u_rx_deskew.u_fifo2.u_macro is MY; its pins face the middle only as R0
    CHECK FAIL: channel west of u_lane3 is 12.048 um
    CHECK FAIL: serdes_rx_data_l1[5] is not on the south edge under u_lane1
    CHECK FAIL: empoli_pcs, 11 findings

Vt census
---------

::

    scripts/vt_census.py tests/cases/vt_census_slvt.v   FAIL: cells outside RVT and LVT: {'SLVT': 1}   (exit 1)
    scripts/vt_census.py build/empoli_pcs/missing.v     cannot read ...                                (exit 2)

An empty module gives "no standard cells found" and a statement that the script cannot parse also exits 2.

Hold-buffer count
-----------------

``make check-hold-count`` (scripts/hold_count.py) counts the instances named ``holdN`` with a buffer master in the
lane's final netlist and in the top's after its ECO. It holds them to this release's targets of 1,200 in the lane and
1,700 at the top. Plain buffers between two hold buffers are printed for information and do not enter the verdict.
The script reads the netlist with the Vt census's reader, and the census's two cases above gave the same output after
that change::

    scripts/hold_count.py --limit 2 tests/cases/hold_count_over.v
      FAIL hold_count_over: 3 hold buffers, over the limit of 2                                          (exit 1)
    scripts/hold_count.py --limit 1200 tests/cases/hold_count_not_buffer.v
      FAIL tests/cases/hold_count_not_buffer.v: hold2 has the master INVx1_ASAP7_75t_R, not a buffer     (exit 2)
    scripts/hold_count.py --limit 1200 build/pcs_lane/results/asap7/pcs_lane/base/6_final.v
      FAIL cannot read build/pcs_lane/results/asap7/pcs_lane/base/6_final.v: [Errno 2] No such file ... (exit 2)

With ``--limit 3`` the first case passes and reports one plain buffer between two hold buffers, one of which has an
escaped name. A module without instances, a statement or a buffer's connection list that the script cannot parse,
and a file with more than one module also exit 2. ``make check-hold-count`` on a build folder without final
netlists printed the "cannot read" line for both levels and failed.

The check has not yet been run on a routed database. On the lane's synthesis netlist it read 27,273 instances and
found no hold buffers, as expected before the clock tree.

Placed-design checks in CI
--------------------------

The top's check on its placed database ran with a copy of the func SDC that lacked the crossing exceptions and had
one pin pattern misspelt::

    CHECK FAIL: ...func.bad.sdc: [WARNING STA-0473] no valid objects specified for -to.
    CHECK FAIL: unbounded crossing clk_lane to clk_fabric at u_ahb_regs.g_status[3].u_sync.sync_stage1$_DFF_P_/D
    [ERROR FLW-0950] 32 checks failed on the placed top in mode func.

The lane's check failed in turn on a port name that matches nothing, on missing port delays, on a macro moved and
rotated, and on supplies left unconnected.

Reference model
---------------

``EMPOLI_MODEL_FAULT=generator python3 model/selftest.py`` flips one bit of a generator coefficient and ends with
``3543 passed, 505 failed`` (exit 1); ``--fault scrambler`` flips one scrambler output bit and ends with
``3961 passed, 89 failed``.

Bench
-----

Each check of the bench failed in a throwaway copy with one fault planted: a flipped SerDes vector word, a corrupted
and a duplicated scoreboard entry, a missing uncorrectable block, a wrong marker period, a shifted start block, a lane
out of lockstep, outputs left enabled while dormant, skew beyond 250 ns, a throughput figure below 63.9, wrong block
lock and marker lock patterns, and a relock run without its BIP injections.

Four-state start-up and power-up counters
-----------------------------------------

Both checks fail on the reset that the integration notes allowed before the power-up minimum was stated
(``+lane_reset_cycles=3 +fabric_reset_cycles=1``), on commit ``6d3402b``: the four-state check ends on ``57 passed,
27 failed`` and the power-up bench on ``98 passed, 4 failed`` with ``UNIT FAIL``. The lines and the runs at the
minimum are in the run record "Power-up reset". A run of the power-up bench that prints no
``UNIT PASS``, a crash or a time-out among them, counts as a failure, and so does a build that fails.

Flat timing and lane-domain skew
--------------------------------

``make check-flat-timing`` (scripts/flat_timing.tcl) reads both levels' final netlists and parasitics from their
sign-off folders, one sta session for each mode and corner. During its development the top had only a placed
database, so the top's parasitics came from the placement. It failed on each bad input that we tried:

- a missing input folder: ``FAIL missing input build/flat/cases/none/layout/final.v`` and ``0 passed, 6 failed``;
- a stub lane netlist (tests/cases/flat_lane_stub.v): ``FAIL u_lane0 is not the routed pcs_lane netlist (0 cells
  inside)``;
- constraints that leave lane 2 unclocked (tests/cases/flat_lane2_unclocked): ``FAIL check_setup: Warning: There
  are 4522 unclocked register/latch pins.`` and ``no registers in u_lane2`` in the skew line;
- a top SPEF with every thousandth net removed: ``FAIL unannotated loaded net at _25034_/Y``;
- a session that crashed on a script error: ``skew func SS FAIL no result from the session``.

Drop of both levels on one rail
-------------------------------

``make check-ir-share`` (scripts/ir_share.py) adds the two levels' static drops from their sign-off reports and
holds the sum to the specification's 3%. With the top's report replaced by tests/cases/ir_share_top_over (2.8%) it
printed ``FAIL rail: drop 3.139% against 3.0%``, and with tests/cases/ir_share_no_figure ``FAIL
tests/cases/ir_share_no_figure/report.json: no ir_drop_pct figure``.

Dormant power
-------------

``make check-dormant-power`` (tests/power) simulates the bench's ``workload`` and ``dormant`` runs on the final
netlists in Verilator and dumps a window of 660 cycles of each. sta reads both dumps twice, with the slow corner's
libraries (SS, 0.63 V, 100 C, the set that sign-off timing reads), which give the verdict against 12%, and with the
typical ones, which are reported beside it. The register files stay out of the ratio. A listing of every cell on
the two clock networks, traced through the netlists from the clock ports, splits the dormant clock power by place:
the root up to the gates, the five domain gates and the enable gates on the ungated clock, the tree below the gates,
and the flops. The cells of that listing must add up to sta's clock group within 1%.

``make check-dormant-power-tied`` runs the check on a copy of the top whose four lane gates have their enables tied
high. With the routed lane of ``lane-route-1`` and the placed top, at the typical corner, it printed::

    FAIL dormant standard-cell power 25.2703 mW is 39.99% of full load 63.1916 mW (limit 12%)

against 0.45% for the untouched netlists. It also failed on a missing input, an unknown argument, a power report
without one of its groups, a missing annotation listing, and half the pins without activity. On the netlists of
``top-eco-2`` and ``lane-signoff-4`` the slow corner's verdict is::

    CLOCK SS dormant clk_lane network 9.8183 mW: root 0.3016, gates 0.0157, below the gates 9.5009 (0.3362 of it leakage); 88 always-on flops 0.0749 mW
    note: TT dormant standard-cell power 25.4537 mW is 39.42% of full load 64.5681 mW
    FAIL dormant standard-cell power 22.0708 mW is 41.35% of full load 53.3783 mW at SS (limit 12%)

tests/cases/dormant_power_faults.sh makes the bad inputs of the two corners from a finished run of the check and
runs the check, or its ratio script, on each. We ran it on the run below, with the top's ECO results, the lane's
final results, both levels' sign-off folders and the run-time kit copy in place of the bracketed names::

    tests/cases/dormant_power_faults.sh build/dormant_power/final build/dormant_power/faults -- \
      --top <eco>/6_final.v --top-spef <signoff>/empoli_pcs/parasitics/SS.spef --lane <lane>/6_final.v \
      --lane-spef <signoff>/pcs_lane/parasitics/SS.spef --platform <platform> --jobs 2

Every case ended on its FAIL line, and the unchanged copy passed (``7 passed, 0 failed``):

==================== =========================================================================================
case                 line printed
==================== =========================================================================================
no_ss_library        ``FAIL expected one SEQ LVT SS library in .../faults/platform/lib/NLDM, found 0``
no_dormant_activity  ``FAIL missing activity .../faults/activity_partial/dormant.vcd``
other_netlists       ``FAIL activity in .../faults/activity_other comes from other netlists``
no_clock_group       ``FAIL unparsed power report: .../SS/dormant/power.json: no Clock group``
no_domain_gates      ``FAIL unparsed power report: .../SS/dormant/clock_cells.tsv: no clk_lane domain_gate cells``
no_slow_corner       ``FAIL unparsed power report: .../SS/workload/power.json: [Errno 2] No such file ...``
unchanged            ``PASS dormant standard-cell power 2.0617 mW is 3.86% of full load 53.3783 mW at SS``
==================== =========================================================================================

On the top after its ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The check ran on commit ``de61653`` with the top's netlist of ``top-eco-2``, the lane's of ``lane-signoff-4`` and
the slow-corner parasitics that sign-off extracted from both layouts (``top-signoff-2``, ``lane-signoff-4``). Every
cell pin took its activity from the dumps (536,176 of 536,176)::

    corner  run         internal  switching    leakage      cells      clock
    SS      workload     35.7764    16.4799     1.1220    53.3783    18.9659
    SS      dormant       0.4778     0.1172     1.4667     2.0617     0.8903
    TT      workload     43.2020    21.2557     0.1104    64.5681    22.7123
    TT      dormant       0.5663     0.1509     0.1353     0.8525     0.6028
    note: TT dormant standard-cell power 0.8525 mW is 1.32% of full load 64.5681 mW
    PASS dormant standard-cell power 2.0617 mW is 3.86% of full load 53.3783 mW at SS (limit 12%)

=======  ====================  ====================  ==========
corner   full load (mW)        dormant (mW)          ratio
=======  ====================  ====================  ==========
SS       53.38                 2.06                  3.86%
TT       64.57                 0.85                  1.32%
=======  ====================  ====================  ==========

The slow corner nearly triples the ratio because leakage is 71% of the dormant figure there (1.47 mW, against
0.14 mW at the typical corner). The libraries give leakage by input state, and dormant leakage at SS is higher
than full-load leakage (1.12 mW), with the gated clocks standing still and the flops at their reset values. The
largest dormant shares at SS are the clock
network (0.89 mW, of which 0.42 mW leakage), flop leakage (0.66 mW) and the leakage of the other gates (0.39 mW).

The dormant ``clk_lane`` network takes 0.708 mW at SS (0.398 mW at TT):

=====================  ======  =============  ============
place                  cells   dynamic (mW)   total (mW)
=====================  ======  =============  ============
root                   40      0.2998         0.3016
domain gates           5       0.0018         0.0020
enable gate            1       0.0003         0.0003
below the gates        4,061   0.0000         0.4044
always-on flops        88      0.0730         0.0749
=====================  ======  =============  ============

Below the gates a dormant port burns no dynamic clock power, and those 4,061 cells only leak. What still takes the
clock is the root up to the gates, the gates and the 88 always-on flops, together 0.375 mW at SS (0.70% of full
load). The requirement that a dormant port burn no clock power therefore holds below the gates only. The verdict is
the ratio. ``clk_fabric`` keeps running for the register slave, and its tree of 152 cells takes 0.182 mW at SS.

The same check with the bench runs of an earlier invocation on these netlists (``DORMANT_POWER_ACTIVITY``) printed
the same figures in 251 s, against 952 s with the simulation.

Not checked in this run: the register file's views of both corners carry the same leakage (1.55 mW for the twelve
macros), so the macro figure is not a slow-corner figure. It stays out of the ratio either way. sta reports 1,581
drivers without parasitics and 920 partly without, the same counts as on ``top-signoff-1``.

Hand-off check
--------------

``make handoff`` ends each level with ``scripts/handoff.py check``. ``tests/cases/handoff_faults.sh`` plants one fault
at a time in a copy of a level's hand-off folder and expects the check to fail with the matching message. On both
folders of ``handoff-1`` it ended ``11 passed, 0 failed`` (the untouched copy passes, and each of ten faults fails),
for example::

    caught supply pin moved to M1: FAIL .../empoli_pcs.lef: supply pin VDD on M1, expected M9 alone
    caught signal pin inside the outline: FAIL .../empoli_pcs.lef: pin ahb_haddr[0] on M4 does not reach the outline's edge
    caught fast view written with slow delays: FAIL .../slow_as_fast: mean clock-to-output does not fall from slow to fast (slow 706.7, typical 515.3, fast 706.7 ps)
    caught sign-off procedures still sourced: FAIL .../empoli_pcs.func.sdc:1: needs the sign-off installation: source /opt/signoff/sdc.tcl

The other faults were an obstruction layer removed, the register file note cleared, a clock tree path arc removed,
the taps renamed in the physical netlist, an SLVT cell in the census and a missing constraints file. ``make handoff``
on an empty build folder stopped on every missing input with the command that makes it, for example ``handoff:
.../empoli_pcs/eco.done is missing: run make empoli_pcs-eco first``, and without the dormant power check's SS reports
it stopped with ``handoff: build/dormant_power/final/SS/workload/power.json is missing: run make
check-dormant-power first``.

First runs on the top
---------------------

With no routed top yet, both checks ran on the routed lane (``lane-signoff-3``) and the top's clock-tree database
(``top-cts-8``, nets renamed as runs/top_clock_tree.rst says), the top's wires estimated from the placement:

- flat timing: ``0 passed, 6 failed``. Setup misses only on three lane scan outputs in functional mode (-154.7 ps at
  SS), hold by -24.1 ps at SS and -63.0 ps at FF (997 endpoints, the worst of them lane outputs into the deskew's input
  registers, and AHB address inputs at -12.7 ps).
  Skew over 22,959 ``clk_lane`` clock pins 128.6 ps at SS and 142.4 ps at FF, the latest at FIFO 0's write clock.
  Lanes against the top's mean: -6.6 to -28.3 ps at SS, -26.7 to -55.6 ps at FF (limit 30 ps).
- dormant power: ``PASS dormant standard-cell power 1.0133 mW is 1.58% of full load 64.0662 mW (limit 12%)``, with
  the clock network at 0.79 mW of the dormant figure.

On the first routed top
-----------------------

Every own check ran on the outputs of ``top-signoff-1`` (layout of ``top-route-1``, before its ECO) and
``lane-signoff-4``:

- flat timing: ``1 passed, 5 failed`` as first printed; the skew verdicts passed but were reported as failed,
  because a session whose timing check failed also ended with a non-zero status, which the driver took for a break.
  The session now ends on zero once its CHECK lines are out. Timing: setup -1.1 ps at SS on ``scan_out[18]`` in
  mode ``func``, hold -10.3 ps at FF on 52 ``ll_tx_data`` inputs into ``u_tx_stripe.in_block*`` (both modes), setup
  +524.6 ps and hold +5.8 ps at SS in ``shift``. Skew over 22,986 clock pins: 92.8 ps at SS and 87.9 ps at FF. Lanes
  against the top's register mean: -11.4 to +3.3 ps at SS, -27.7 to -11.6 ps at FF, within 30 ps.
- drop share: ``FAIL rail: drop 7.807% against 3.0%`` (lane 0.324%, top 7.483%).
- dormant power: ``PASS dormant standard-cell power 0.8523 mW is 1.32% of full load 64.5519 mW (limit 12%)``.
- scan shift on the final netlists: 24 passed, 0 failed (the lane's 4 chains and the top's 20).
- Vt census of both final netlists: no SLVT among 157,597 cells, 23.6% LVT.
- four-state start-up: 28 passed, 0 failed.

On the release run
------------------

``make own-checks`` ran as a step of the release run ``release-1`` (commit ``c4226d8``) on the outputs of
``top-signoff-5`` and ``lane-signoff-6``, in 22 min 25 s:

- four-state start-up: 28 passed, 0 failed.
- scan shift on the final netlists: 24 passed, 0 failed.
- Vt census of both final netlists: RVT and LVT only.
- flat timing: 3 passed, 3 failed. ``func``: setup +129.4 ps and hold +22.9 ps at SS; setup +388.1 ps and hold
  -0.5 ps at FF (``serdes_rx_data_l3[16]`` into ``u_lane3/u_rx_cw_lock.word[0][16]``). ``shift``: +651.9 ps and
  +22.9 ps at SS, +900.4 ps and -0.5 ps at FF. Skew over 22,986 clock pins: 108.4 ps at SS (fails), 70.4 ps at FF;
  lanes against the top's register mean +2.3, -0.4, -5.1, +20.7 ps at SS and -7.9, -6.7, -8.1, +17.8 ps at FF.
- drop share: ``PASS rail: drop 2.111% against 3.0%``.
- dormant power: ``PASS dormant standard-cell power 2.0108 mW is 3.83% of full load 52.5175 mW at SS (limit 12%)``;
  1.27% typical; dormant ``clk_lane`` network 0.68 mW at SS.
- lane balance from the views: pass at SS and FF (limit 30 ps), lane 3 +22.0 ps at SS.

``make own-checks`` ran again as a step of the release run ``release-2`` (commit ``9edf611``) on the outputs of
``top-signoff-7`` and ``lane-signoff-7``, in 22 min 27 s, and every check passed:

- four-state start-up: 28 passed, 0 failed.
- scan shift on the final netlists: 24 passed, 0 failed.
- Vt census of both final netlists: RVT and LVT only.
- flat timing: 6 passed, 0 failed. ``func``: setup +137.2 ps and hold +4.5 ps at SS (``u_lane3``'s
  ``rx_block[43]`` into ``u_rx_deskew.in_block[241]``), setup +390.8 ps and hold +5.5 ps at FF. ``shift``:
  +658.7 ps and +4.5 ps at SS, +902.8 ps and +5.5 ps at FF. Skew over 22,986 clock pins: 88.0 ps at SS (FIFO 3's
  clock at 421.5 ps to a deskew register at 509.5 ps), 59.5 ps at FF; lanes against the top's register mean +1.4,
  -1.1, -6.1, -20.8 ps at SS and -8.3, -7.1, -8.5, +3.0 ps at FF.
- drop share: ``PASS rail: drop 2.111% against 3.0%``.
- dormant power: ``PASS dormant standard-cell power 2.0110 mW is 3.83% of full load 52.5366 mW at SS (limit 12%)``;
  1.27% typical; dormant ``clk_lane`` network 0.68 mW at SS.
- lane balance from the views: pass at SS and FF (limit 30 ps), lane 3 -19.7 ps at SS and +3.6 ps at FF.

Equivalence of the registers that sign-off leaves undecided
-----------------------------------------------------------

``make check-eco-equiv`` (``tests/equiv/prove_registers.sh``) proves each register that the edited lane's ``equiv``
lists as undecided. It was run on the patched synthesis against release 1.2's final lane, which lacks the change,
with ``tests/cases/equiv_points_changed.txt`` (the 16 registers that the patch changes or adds)::

    differ u_rx_cw_lock.miss_count[0]
    ...
    differ cw_lock
    missing u_rx_cw_lock.check_pending
    ...
    prove_registers: 0 of 16 registers equal      (exit 1)

On a hand-edited copy of that netlist (the D inputs of two ``search_omega`` flops swapped, ``search_omega[2][0]``
moved off its gated clock, one AND3 in the cone of ``bip[5]`` made an OR3) it found exactly those four registers
different among the 49 it was given (``prove_registers: 45 of 49 registers equal``, exit 1). An empty list, a list
with no register of either netlist, a missing netlist, a cell without a model and a run cut off by its time-out
each failed with a ``prove_registers: FAIL`` line.

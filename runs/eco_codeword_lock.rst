Functional ECO of the codeword lock (release 1.3)
=================================================

Release 1.3 lets codeword lock accept a marker with up to 3 differing ``SYNC`` bits in verify and in lock, as the
specification's codeword lock section states. The change is a patch in ``eco/`` on release 1.2's RTL (commit
``a7d28f3``) and its bench and model. ``make pcs_lane-eco`` applies it to a copy of the sources, synthesizes the
patched lane with the frozen settings, and edits the release's routed lane from the two synthesis netlists. The
trials below ran on a copy of ``release-8``'s build, whose netlists are the release's.

Bench and model
---------------

The new runs were written from the plan and the specification, without the RTL. All four fail on release 1.2's RTL
and pass on the patched RTL, and the twelve runs of the locked bench pass on both.

=================  =====================================================  ==========================================
run                what it shows                                          release 1.2 RTL
=================  =====================================================  ==========================================
``cw_errors``      4x, five markers in a row per lane with 1, 2, 3 bits   ``BENCH FAIL ll_rx_link_up fell (test
                   and bursts over bits 9 to 11 and 31 to 33: no lock     cw_errors, 5094.684 ns)``
                   falls, no block lost, 5 codewords corrected per lane
``cw_errors_x1``   the same on lane 0 in 1x                               ``BENCH FAIL ll_rx_link_up fell (test
                                                                          cw_errors_x1, 5277.258 ns)``
``cw_acquire``     1-bit marker refused by the hunt, 3-bit marker taken   ``BENCH FAIL codeword lock: receive lane 0
                   by verify: lock at the marker of codeword 8            at the marker of codeword 16, not 8``
``cw_drop``        3 errors three times keep lock, 4 errors three times   ``BENCH FAIL ll_rx_link_up fell (test
                   drop it at the third, a 4-bit verify fails, and        cw_drop, three markers in a row with 3
                   exactly 8 codewords are corrected (no cancelled one    SYNC bit errors, 5094.684 ns)``
                   reaches the decoder)
=================  =====================================================  ==========================================

The same four runs fail with the same lines on release 1.2's final netlists of both levels
(``make check-eco-bench-netlists`` with ``ECO_BENCH_LANE`` and ``ECO_BENCH_TOP`` naming them), which shows that the
netlist check fails on a bad input. The patched model passes its self-test (5,458 checks), and its planted fault
``sync_exact`` (the release 1.2 rule) fails six of the new checks. The vectors in ``tests/cases`` do not change.

One step of the locked bench's ``skew_max`` run ("both lanes miss a marker, the late lane the second one") flips only 2
``SYNC`` bits of a verify marker, which the new rule accepts, so the step no longer exercises a failed verify. The run
still passes. A failed verify is exercised by ``cw_drop``. The locked bench cannot be changed here, so this stands as
a known weakness of the locked bench against the new rule.

The edit list
-------------

``flow/pcs_lane/eco_cones.py`` reads both synthesis netlists. Synthesis maps the whole lane at once, so logic whose
RTL did not change comes out in another structure (other pin orders, Vt, buffers, and other gate choices in the
key-equation solver's enables). The script therefore takes only endpoints inside the patched modules, compares their
cones structurally, then on 4,096 random assignments of registers, ports and constants, and copies the cones of the
endpoints that differ. Synthesis merges the lock state, ``cw_lock`` and the stream's valid into one flop in both
netlists and named it ``stream_valid`` in the frozen one and ``cw_lock`` in the patched one, so the routed lane's
flop serves as the patched one (``--renamed``).

=========================================  =================  ===========================
figure                                     first patch        patch with ``last_valid``
                                           (lane-eco-16)      (probe of the edit list)
=========================================  =================  ===========================
changed register pins                      23                 25
new registers                              8                  9
cells in the copied cones                  356                256
cells added by the edits (cones, ties)     364                265
old cells swept (old cones and buffers)    78                 78
=========================================  =================  ===========================

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - trial
     - result
     - cause and fix
   * - lane-eco-1
     - crash in ``dbNet`` destroy
     - a net came up twice in the sweep: nets are now kept by name
   * - lane-eco-2, 3
     - ``RSZ-3009`` insert_buffer failed on ``scan_in[3]``
     - a new flop entered a chain at its head, so a port's net gained a load: heads are passed over
   * - lane-eco-4
     - the same
     - hold repair took old endpoints under the 10 ps margin: every old cell and net is now held (dont_touch)
   * - lane-eco-5
     - 9,318 nets routed again, ``DRT-1231`` at ``u_kes.theta[6][6]/D``
     - the nets of every cell within 5 um were taken up
   * - lane-eco-6, 7
     - 4,945 nets, the same stop; a second route in the session left 462 violations
     - within 2 um, with a site of padding
   * - lane-eco-8
     - 473 nets, the same stop, then 603 violations, 255 of them in one 5 um square where 101 new cells stood
     - only the new cells' nets are taken up; the new cells now spread by the global placer
   * - lane-eco-9
     - ``RSZ-3009`` at a rewired flop's D pin
     - the rewired flops stay free of dont_touch
   * - lane-eco-10
     - 474 nets, the same stop at theta[6][6]
     - the reset's and the scan enable's new loads went to the port's own nets, routed from the north edge: they now take the nearest net of the port's buffer tree
   * - lane-eco-12
     - 467 nets, the same stop
     - the router checks markers across the whole lane in its later passes (a drt check of the release's layout finds 377 false markers at its tile edges) and rips up nets far from the ECO
   * - lane-eco-13
     - ``pin_access`` for the whole lane first: the same stop
     - the two cells' nets are now taken up from the start
   * - lane-eco-14
     - theta passes; ``DRT-1231`` at the scan-enable pins of ``u_rx_gearbox.beat_data[24]`` and ``u_decoder.u_correct.window[289]``
     - the new flops' scan enables now take the port's own net, so that no net of the enable tree is routed again
   * - lane-eco-15
     - the same two pins stop it
     - not the enable tree, then: each failing pin lies within a few um of a marker of the router's own check. The signal nets of every cell within 2 um of such a marker are routed again from the start
   * - lane-eco-16
     - routed with 0 violations (13,766 nets of 11,851 cells near 471 markers routed again)
     - the first routed ECO, judged by sign-off below

The trials ran on ``2149bed`` and the work tree before it. After lane-eco-16 the scripts changed again (below), and
no ECO has been routed with them yet.

Sign-off of the first routed ECO
--------------------------------

``lane-eco-signoff-1`` (``signoff run signoff/pcs_lane_eco.toml``, on lane-eco-16) and ``top-eco-signoff-1`` (on the
release's top, put on lane-eco-16's views by ``make empoli_pcs-lane-eco``, which found no miss and added no cell:
worst setup +146.9 ps, hold +6.0 ps with the lanes' early derate) ended on SIGNOFF FAIL. Neither was recorded.

================================  ============================  ================================================
figure                            release 1.2 (``release-8``)   lane-eco-16 (``lane-eco-signoff-1``)
================================  ============================  ================================================
lane setup at SS                  +139.0 ps                     +50.0 ps (target +100 ps): **missed**
lane hold at FF                   +6.7 ps                       +6.5 ps
cells added, removed              0, 0                          366, 78 (target at most 1,000)
cells resized, moved              0, 0                          0, 0
nets routed again                 none                          11,226
placed cells                      28,132                        28,420
lane power (typical)              15.66 mW                      15.76 mW
lane drop                         0.30%                         0.30%
coverage (lines, branches)        99.7%, 98.9%                  100%, 99.2%
mutants (all, control)            100%, 95%                     100%, 95%
================================  ============================  ================================================

What failed, and the change made for the next run:

- ``goals``: setup +50.0 ps at SS on ``rst`` to ``u_rx_gearbox.beat_first``. The reset's new loads had gone to the
  nearest net of the reset's buffer tree, four buffer levels down (``place2532``, arrival 1.153 ns). The ECO now
  weighs each net of the tree below the port by its arrival plus 1.5 ps per um; in a probe of the new edit list the
  reset's loads take the tree's first level (``net188``, weighed 846 ps).
- ``gatesim``: ``fec`` failed on the patched synthesis netlist and on the final netlist from three of the eight starts
  (``BENCH FAIL link up only after codeword 16``, link up after 3,100 or 3,760 cycles against 1,780). The gearbox's
  last-word flags have no reset, and from a random start they made the verify marker's first word look like its
  second. The patch now qualifies the second word by a new reset flop (``last_valid``); design review E8.
- ``equiv``: 14 registers of the Forney pass (``u_decoder.u_chien_forney.search_omega[3][*]`` and others) undecided
  against the patched synthesis, whose mapping of that unchanged logic differs from the release's. The configuration
  now gives the equivalence check four times the time (``patience = 4``); whether that decides them is not known yet.
- ``top-eco-signoff-1``: ``frozen`` could not run, since the top's database equals its start (the table is removed
  from the top's configuration, with the reason); ``electrical`` read 321.9 ps of slew against 320 ps at seven
  ``u_tx_stripe`` scan-enable pins, because the new flops' scan enables sat on the lane's ``scan_en`` port net and
  lengthened the lane's input; they now take the enable's buffer tree below the port. ``gatesim`` failed on ``fec``
  as at the lane. Every other check passed, equivalence among them.

Release run release-9 and the second routed ECO
-----------------------------------------------

``release-9`` (``make release`` on a clean clone of ``488dfe9`` with an empty ``build/``) started at 06:40 UTC on a
host whose cores run at 2.0 GHz. Every stage took about 2.3 times as long as in ``release-8``: the lane's detailed
route 2,837 s against 1,225, the top's 3,515 against 1,519, and the top's ECO and check 7,003 against 3,050. The run
passed every flow step up to the top on the edited lane's views (``empoli_pcs-lane-eco``, 11:25 UTC), and the
``frozen-netlists`` step showed both levels' synthesis and final netlists equal to ``release-8``'s. It could not
reach ``--release`` and the hand-off within the session, and the lane's sign-off run ended on SIGNOFF FAIL, so
``release-9`` is not a release. Its lane ECO is ``lane-eco-17``, its lane sign-off run ``lane-eco-signoff-2``.

``lane-eco-17`` added 265 cells and swept 78, exactly the cells of the ``[frozen]`` ``except`` list, and routed to 0
violations (13,748 nets of 11,756 cells near 501 router markers routed again). ``lane-eco-signoff-2`` passed 28
checks and failed one:

================================  ============================  =====================  =====================
figure                            release 1.2 (``release-8``)   lane-eco-16            lane-eco-17
================================  ============================  =====================  =====================
lane setup at SS                  +139.0 ps                     +50.0 ps               +149.2 ps (target +100)
lane hold at FF                   +6.7 ps                       +6.5 ps                +6.6 ps
cells added, removed              0, 0                          366, 78                267, 78 (target 1,000)
cells resized, moved              0, 0                          0, 0                   0, 0
nets routed again                 none                          11,226                 11,035
placed cells                      28,132                        28,420                 28,321
lane power (typical)              15.66 mW                      15.76 mW               15.73 mW
gate simulation                   pass                          ``fec`` failed         24 of 24 passed
equivalence                       pass                          14 undecided           11 undecided
================================  ============================  =====================  =====================

The setup path is now ``rst`` to ``u_rx_cw_lock.offset[0]``, an old path, with the reset's new loads on ``net188``.
Frozen, coverage (100% of lines, 99.2% of branches), mutants (100% and 95%), DRC, LVS, drop (0.30%) and every
timing item passed.

Equivalence
~~~~~~~~~~~

``equiv`` left 11 of 4,518 registers undecided: five bits of ``u_decoder.u_chien_forney.search_omega[3]`` and six
of ``u_rx_marker.bip``. Their logic is release 1.2's. The patched lane's synthesis maps it otherwise, and ABC's
miter stops at a fixed conflict limit::

    yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; ...'

A run of the check alone with ``patience = 16`` gave the same command and the same 11 registers, and a run with only
``equiv`` on release 1.2's netlist used ``-C 100`` and left 58 undecided. Patience does not raise the limit, so the
item stands in ``signoff/pending`` as a 'tool:' row, and ``make check-eco-equiv`` stands in for it.
``tests/equiv/prove_registers.sh`` reads both netlists with the cells' functions, cuts every register into a shared
input (its state) and an output (its next state, with the clock gate's enable and ``scan_en`` held at 0), pairs the
registers by name, and proves each listed register's next state by a BDD and then by SAT without a conflict limit.
On ``lane-eco-17`` it proved the 11 registers equal in 42 s. Its failing runs are in ``own_checks.rst``.

Scan enables of the new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow times ``scan_en`` as a free input, which sign-off holds constant. In ``lane-eco-17`` the nine new scan
enables hung straight on ``net189`` of the enable's tree, which the ECO holds, and the hold repair could not reach
them::

    u_rx_gearbox.marker_checked$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  177.56  166.45  -11.11 (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.

The ECO now gives them a buffer of their own (``eco_scan_enable_buffer`` on ``net189``). In ``lane-eco-18``, on a
copy of ``release-9``'s lane, the worst hold before repair was +2.7 ps at ``u_rx_gearbox.marker_checked`` D and the
new paths met the 10 ps margin after 2 hold buffers; the worst endpoint left, +6.1 ps at
``u_decoder.u_correct.mask[26]`` SI, is an old one that the release signed off. It routed to 0 violations.
``lane-eco-signoff-3`` on it ended on SIGNOFF OPEN: 28 checks passed, equivalence open on its 'tool:' row with the
same 11 registers (``make check-eco-equiv``: 11 of 11 equal), 268 cells added, 78 removed, 11,062 nets routed
again, setup +139.7 ps at SS, hold +6.5 ps at FF, 15.74 mW. Its record rows are committed.

The padding command before legalization does not find the three new flops whose names hold brackets
(``u_rx_gearbox.first_errors[0]`` to ``[2]``, ``STA-0349``), so they are legalized without the site of padding. Routing
was clean in both runs.

``top-eco-signoff-2`` (in ``release-9``, the release top after its ECO and check on ``lane-eco-17``'s views, to
which ``make empoli_pcs-lane-eco`` added no cell) passed 28 checks and failed ``levels`` alone, since the lane's
report says FAIL. Setup +143.3 ps at SS, hold +6.0 ps at FF, worst slew 309.4 ps (``top-eco-signoff-1`` read 321.9
ps with the scan enables on the lane's port net), 80.22 mW typical, drop 2.02% VSS, gate simulation 24 of 24.
Flat timing, the own checks of the edited design and the hand-off were not run.

Equivalence tried again
-----------------------

On a new host we rebuilt the lane from its RTL and ran the ECO again (``lane-eco-19``, 62 minutes, 0 routing
violations), then sign-off's equivalence alone with signoff 1.6d (``equiv-retry-1``)::

   OPEN  equiv        5 of 6 items passed, 85 s
           error registers: 11 of 4518 registers' next states are undecided: u_decoder.u_chien_forney.search_omega[3][0], ...

The same 11 registers stay undecided, so the 'tool:' row stands. ``make check-eco-equiv`` on the same points
(``eco-equiv-2``) proves 11 of 11 equal in 18 s. No other check of ``lane-eco-19`` was run.

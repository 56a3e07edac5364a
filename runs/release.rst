Release runs
============

Each release run is ``make release`` (``scripts/release.sh``) on a clean clone of the repository with an empty
``build/``, on one machine with 15 cores and 48 GiB: both levels from RTL to GDS, the top's ECO and ECO check, each
level's full sign-off run with ``--record`` and then with ``--release``, the project's own checks and
``make handoff``. The flow's stages run with 4 threads (8 in the lane's detailed route from release 1.2 on, and in
the top's ECO and ECO check), the lane's sign-off runs with 4 cores and the top's with 8.

Release 1.2: ``release-8``
--------------------------

The run began on commit ``a7d28f3`` at 21:02:18 UTC and its checkout did not move, with the specification's lock
beside the clone. The commit changes only the top's ECO and ECO check against ``release-7``'s ``25ae2eb``: the lanes
are balanced on the midpoints of early and late at each corner, aimed at the offsets to flat timing measured on
``release-7``, with the trunk repeaters' Vt among the choices, and both hold repairs derate the lanes' view arcs to
0.90 early (``eco_lane_balance.rst``). Up to the top's ECO the run gave the same results as ``release-7``: the top's
final netlist and the lane's views compare equal. The ECO and its check then gave exactly the choices, hold buffers
and sign-off figures of the trial ``top-eco-7`` on ``release-7``'s routed top.

=========================  ========  ==================================================================
step                       seconds   notes
=========================  ========  ==================================================================
platform                   1
pcs_lane synthesis         85
pcs_lane floorplan, place  233
pcs_lane tree              107
pcs_lane global route      230
pcs_lane detailed route    1,225     8 threads, 0 violations
pcs_lane final             89
pcs_lane views             70        equal to ``release-7``'s
empoli_pcs synthesis       40        beside the lane's placement and tree
empoli_pcs floorplan,      427       beside the lane's tree and routing
place
empoli_pcs tree            474       1,167 hold buffers
empoli_pcs global route    266       82 hold buffers, overflow 0
empoli_pcs detailed route  1,519     0 violations
empoli_pcs final           146
empoli_pcs ECO and check   3,050     pin drivers and trunk Vt, 23 slew sizings, 380 hold buffers; check:
                                     47 hold buffers, 8 slew sizings, 6,468 nets routed again
pcs_lane sign-off          980       ``--record``, beside the top's flow
pcs_lane release           1,131     ``--release``, beside the top's flow
empoli_pcs sign-off        1,117     ``--record``
empoli_pcs release         1,190     ``--release``, beside the own checks
own checks                 1,096     flat timing fails one item (skew)
hand-off                   190       33 files (``handoff-7``)
=========================  ========  ==================================================================

From the start to the end: 2 h 46 min 32 s (21:02:18 to 23:48:50 UTC). The script ended with status 1, since the own
checks failed.

===========================  ==============================================================================
run                          verdict
===========================  ==============================================================================
``lane-signoff-14``          SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                             faults, record
``lane-release-6``           SIGNOFF PASS: 29 passed (record 16 of 16 figures); not applicable: frozen,
                             antenna, rebuilt, levels, faults
``top-signoff-13``           SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                             record
``top-release-4``            SIGNOFF PASS: 30 passed (record 17 of 17 figures); not applicable: frozen,
                             antenna, rebuilt, faults
own checks (``top-own-12``)  four-state 28/28, scan shift 24/24 chains, Vt census 0 SLVT, drop share 2.32%,
                             dormant power 3.88% at SS, lane balance pass, hold count pass (972 and 1,676);
                             **flat timing 1 of 6 fails**: skew 80.9 ps at SS against 75 ps
``handoff-7``                33 files of both levels
===========================  ==============================================================================

The lane's record run changed no row of the sign-off record; the top's changed five (cell area, hold and setup
slack, power, wire length), which are committed with this record.

=====================  ==========================================================================================
item                   figure
=====================  ==========================================================================================
lane                   as ``release-7``: setup +139.0 ps SS, hold +6.7 ps FF; 28,132 cells (26.5% LVT); drop
                       0.30%; 15.66 mW typical; 972 hold buffers
top                    setup +143.3 ps SS, hold +6.0 ps FF; 27,543 cells besides lanes and FIFOs (26.7% LVT),
                       4,215.8 um2; drop 1.47% VDD, 2.02% VSS; 79.9 mW typical; 1,676 hold buffers; worst slew
                       309.4 ps
both levels, flat      setup +148.2 ps SS (func), +674.7 ps (shift); hold +20.4 ps at SS, +6.0 ps at FF in both
                       modes; ``clk_lane`` skew **80.9 ps at SS**, 63.5 ps at FF; lanes -3.5, -1.7, -5.0, -2.6 ps
                       from the top at SS, +5.2, +6.4, +8.2, +5.0 ps at FF
=====================  ==========================================================================================

Two of ``release-7``'s three flat misses are met: the lanes within 5.0 ps at SS and 8.2 ps at FF, and hold +6.0 ps at
FF, whose worst path is now a FIFO write-data pin inside the top. The skew, 80.9 ps at SS, stays pending after
three attempts (``clock_recovery.rst``), so release 1.2 is not signed off against its own targets.

First release 1.2 run: ``release-7``
------------------------------------

The run began on commit ``25ae2eb`` at 16:20:00 UTC and its checkout did not move. The specification's lock stood
beside the clone, so the lock check ran in every sign-off run. The machine was a fresh one with the same 15 cores
and 48 GiB, and every stage ran faster than in the earlier runs (the lane's detailed route 1,519 s against 2,948 s in
``release-4``, the top's ECO and check 2,601 s against 6,822 s) with the same results where both ended: the same
hold buffers, sizings and marker counts in the ECO, and the top's sign-off figures of ``top-signoff-10``.

Four runs of this release came before it and did not finish:

- ``release-3`` (``30a8929``) was stopped at the top's global route, since the top's ECO and ECO check then took
  about two hours and the run would have outlasted its session.
- ``release-4`` (``5483055``) was cut off 5 h 21 min in, during the top's ``--release`` run and the own checks, when
  its machine was shut down. Every step up to then passed, the top's sign-off run with ``--record`` among them
  (``top-signoff-10``).
- ``release-5`` (``b3639c9``) was lost with its machine after the lane's two sign-off runs had passed.
- ``release-6`` (``67a8418``) stopped at the top's placement: the top's synthesis took 31 s, and the step that copies
  the lane's placed database refused one less than a minute old. ``25ae2eb`` makes that step wait up to five
  minutes for the database to stand still and changes nothing else in the flow.

Wall time per stage
~~~~~~~~~~~~~~~~~~~

=========================  ========  ==================================================================
step                       seconds   notes
=========================  ========  ==================================================================
platform                   1         run-time copy of the kit without SLVT
pcs_lane synthesis         72
pcs_lane floorplan, place  210
pcs_lane tree              101       ungated registers 266.3 ps SS, 155.6 ps FF
pcs_lane global route      241
pcs_lane detailed route    1,519     8 threads, 0 violations
pcs_lane final             97
pcs_lane views             73        one corner a session; 217.9 / 141.4 / 169.0 ps
empoli_pcs synthesis       42        beside the lane's placement and tree
empoli_pcs floorplan,      442       beside the lane's tree and routing
place
empoli_pcs tree            422       1,167 hold buffers
empoli_pcs global route    273       82 hold buffers, overflow 0
empoli_pcs detailed route  1,616     0 violations
empoli_pcs final           187
empoli_pcs ECO and check   2,601     pin drivers, 23 slew sizings, 352 hold buffers; check: 40 hold
                                     buffers, 5 slew sizings, 6,594 nets routed again, 0 violations
pcs_lane sign-off          989       ``--record``, beside the top's flow
pcs_lane release           1,170     ``--release``, beside the top's flow
empoli_pcs sign-off        1,106     ``--record``
empoli_pcs release         1,176     ``--release``, beside the own checks
own checks                 1,057     flat timing fails three items
hand-off                   189       33 files (``handoff-6``)
=========================  ========  ==================================================================

From the start to the end: 2 h 44 min 44 s (16:20:00 to 19:04:44 UTC). The script ended with status 1, since the own
checks failed.

Verdicts
~~~~~~~~

===========================  ==============================================================================
run                          verdict
===========================  ==============================================================================
``lane-signoff-13``          SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                             faults, record
``lane-release-5``           SIGNOFF PASS: 29 passed (record 16 of 16 figures); not applicable: frozen,
                             antenna, rebuilt, levels, faults
``top-signoff-11``           SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                             record
``top-release-3``            SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
own checks (``top-own-10``)  four-state 28/28, scan shift 24/24 chains, Vt census 0 SLVT, drop share 2.35%,
                             dormant power 3.88% at SS, lane balance pass, hold count pass (972 and 1,641);
                             **flat timing 3 of 6 fail** on this release's targets
``handoff-6``                33 files of both levels
===========================  ==============================================================================

The lane's record run changed no row of the sign-off record; the top's changed five (cell area, hold and setup
slack, power, wire length), which are committed with this record.

Figures
~~~~~~~

=====================  ==========================================================================================
item                   figure
=====================  ==========================================================================================
lane                   setup +139.0 ps SS, hold +6.7 ps FF; 28,132 cells (26.5% LVT), 4,351.4 um2; drop 0.30%;
                       15.66 mW typical; 972 hold buffers
top                    setup +141.9 ps SS, hold +5.1 ps FF; 27,508 cells besides lanes and FIFOs (26.7% LVT),
                       4,213.4 um2; drop 1.47% VDD, 2.05% VSS; 79.9 mW typical; 1,641 hold buffers
both levels, flat      setup +151.6 ps SS (func), +680.9 ps (shift); hold +14.9 ps at SS, **+2.9 ps at FF** in
                       both modes; ``clk_lane`` skew **82.1 ps at SS**, 63.3 ps at FF; lanes -10.7, -7.0,
                       **-12.9**, -10.4 ps from the top at SS, +3.5, +6.4, +2.9, +3.1 ps at FF
=====================  ==========================================================================================

The flat misses
~~~~~~~~~~~~~~~

Every figure above meets the specification (skew 100 ps, lanes 30 ps, hold 0). Three of this release's own targets
are missed:

- Skew at SS, 82.1 ps against 75 ps: the same cause as on the second pass (82.9 ps in ``top-own-9``), with three
  attempts recorded in ``clock_recovery.rst``.
- Lanes against the top at SS, up to 12.9 ps against 10 ps. The ECO gave the same pin drivers as on the second
  pass and printed the same estimates (about -12 ps at SS and +12 ps at FF for every lane), but its top register
  mean is 485.0 ps SS and 275.5 ps FF, where flat timing reads 471.2 and 283.1 ps. On the second pass's layout flat
  timing read the lanes at -7.7 to -8.4 ps at SS; on the release's, whose ECO check routed 6,594 nets again in one
  round where the second pass used several, they are 2 to 4 ps earlier. The lane balance check, which reads each
  lane from its views on sign-off's parasitics, finds them 2 to 3 ps later than flat timing does (-4.5 to -9.7 ps at
  SS). A session on the ECO's input database with one corner loaded at a time gives the same 485.0 and 275.5 ps as
  the ECO's two-corner session, so the corners do not mix. The difference is in the figure itself: the ECO takes the
  late arrival over 1.05 at SS and the early arrival over 0.95 at FF as the midpoint, but the top's registers arrive
  at 509.2 ps late and 433.3 ps early at SS (304.5 and 261.7 ps at FF), 16 to 18% apart rather than the derates'
  10.5%, most likely since each derated stage also passes a slower or faster slew on (not traced). Their true
  midpoints, 471.2 and 283.1 ps, are flat timing's. The lane's path to its pin is shorter, so its error is smaller,
  and the ECO sees the lanes about 2 ps too early at SS and 8.5 ps too late at FF. The fix is to take the midpoint of
  early and late at each corner in ``lane_arrival.tcl`` (tree stage and ECO) as flat timing does; the lanes would then
  be set about 3 ps later at SS.
- Hold at FF, +2.9 ps against +5 ps, on ``u_rx_deskew.in_block[4]`` from lane 0's ``rx_block[4]`` (and three more
  bits of lane 0 under +5 ps). The top's sign-off run reads +11.4 ps on the same path through the lane's fast view,
  so the view errs by 8.5 ps there, more than the 7 ps margin of the ECO check's hold round. A session of each kind
  on the release's files at FF (the flat script's inputs with the path reported, and the top's netlist with the
  lane's fast view, both with the early derate) splits the 8.5 ps in two: the pin driver above lane 0 switches
  1.5 ps later into the view's pin load (136.7 against 135.2 ps), and from its output to ``rx_block[4]`` the view
  takes 206.1 ps (0.9 ps of wire and the arc's 205.2 ps) where the flat path through the wire, the lane's tree, its
  register and output buffer takes 199.1 ps. Why the view's arc is 7 ps long was not traced. The fix is a larger margin on the lanes' outputs into the top, or the hold
  round read on both levels' netlists.

None of these fixes was run: each changes the top's ECO and needs another release run.

Release 1.1: ``release-2``
--------------------------

The run began on commit ``9edf611`` at 02:23:20 UTC and its checkout did not move. The specification's lock stood
beside the clone this time, so the lock check ran in every sign-off run. The top's ECO was run once before on a copy
of ``release-1``'s build (``top-eco-4``, ``flat_timing_eco.rst``). The release's ECO printed the same arrivals,
changes and hold buffer count as ``top-eco-4``, and its sign-off and own checks gave the same figures as
``top-signoff-6`` and ``top-own-6``.

Wall time per stage
~~~~~~~~~~~~~~~~~~~

=========================  ========  ==================================================================
step                       seconds   notes
=========================  ========  ==================================================================
platform                   1         run-time copy of the kit without SLVT
pcs_lane synthesis         84
pcs_lane floorplan, place  252
pcs_lane tree              94
pcs_lane global route      347
pcs_lane detailed route    3,044     beside the top's ECO trial of ``top-eco-4`` and its sign-off run
pcs_lane final             125
pcs_lane views             102       one corner a session
empoli_pcs synthesis       40
empoli_pcs floorplan,      472
place
empoli_pcs tree            447
empoli_pcs global route    316
empoli_pcs detailed route  1,280
empoli_pcs final           211
empoli_pcs ECO and check   3,636     lane 3's clock repeaters, one FIFO 0 clock buffer, 158 hold buffers
pcs_lane sign-off          1,180     ``--record``, beside the top's flow
pcs_lane release           1,118     ``--release``, beside the top's flow
empoli_pcs sign-off        1,468     ``--record``
empoli_pcs release         1,466     ``--release``, beside the own checks
own checks                 1,347     every check passes
hand-off                   221       33 files (``handoff-4``)
=========================  ========  ==================================================================

From the start to the end: 3 h 46 min 46 s (02:23:20 to 06:10:06 UTC). The top's views were then written again in
the clone at commit ``d1b480b``, which corrects their clock tree path arcs (``make handoff``, ``handoff-5``, 61 s):
only the top's three Liberty views, their latency files and the manifest were rebuilt, on the release's databases,
and the manifest names ``d1b480b`` for them and ``9edf611`` for every other file.

Verdicts
~~~~~~~~

==========================  ==============================================================================
run                         verdict
==========================  ==============================================================================
``lane-signoff-7``          SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                            faults, record
``lane-release-2``          SIGNOFF PASS: 29 passed (record 16 of 16 figures); not applicable: frozen,
                            antenna, rebuilt, levels, faults
``top-signoff-7``           SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                            record
``top-release-2``           SIGNOFF PASS: 30 passed (record 17 of 17 figures); not applicable: frozen,
                            antenna, rebuilt, faults
own checks (``top-own-7``)  four-state 28/28, scan shift 24/24 chains, Vt census 0 SLVT, drop share 2.11%,
                            dormant power 3.83% at SS, lane balance pass, flat timing 6 of 6
``handoff-4``               33 files of both levels
==========================  ==============================================================================

The lane's record run changed no row of the sign-off record, whose lane figures are those of ``release-1``; the
top's changed five (cell area, hold and setup slack, power, wire length), which are committed with this
record.

Figures
~~~~~~~

=====================  ==========================================================================================
item                   figure
=====================  ==========================================================================================
lane                   setup +126.4 ps SS, hold +5.5 ps FF; 30,479 cells (24.3% LVT), 4,527.9 um2; drop 0.32%;
                       16.0 mW typical
top                    setup +131.0 ps SS, hold +6.9 ps FF; 28,534 cells besides lanes and FIFOs (25.9% LVT),
                       4,282.0 um2; drop 1.50% VDD, 1.79% VSS; 81.4 mW typical; clock slew 58.1 ps
both levels, flat      setup +137.2 ps SS (func), +658.7 ps (shift); hold +4.5 ps at SS, +5.5 ps at FF in both
                       modes; ``clk_lane`` skew 88.0 ps at SS, 59.5 ps at FF; lanes +1.4, -1.1, -6.1, -20.8 ps
                       from the top at SS, -8.3, -7.1, -8.5, +3.0 ps at FF
hold buffers (top)     2,605 (880 at the FIFOs' pins, 901 at the link-layer inputs, 219 at the lane boundary),
                       ``hold_buffers.rst``
=====================  ==========================================================================================

Nothing failed and nothing was skipped. Worst paths of the top's sign-off run and the flat worst hold path are in
``empoli_pcs_release_paths.txt``.

Release 1.0: ``release-1``
--------------------------

Release 1.0 missed flat timing and is replaced by release 1.1. Its record follows, with one count corrected (the
balance buffers of lanes 0 to 2).

Commits and the restart
~~~~~~~~~~~~~~~~~~~~~~~

The run began on commit ``6a436bc`` at 21:36:35 UTC. Two commits came in while the lane was in detailed routing,
before any stage of the top: ``6bf20a6`` gave the FIFO feeder's net a name of its own (its parasitics' nodes had been
read as pins of the feeder instance), and the clone's checkout moved to it at 22:32. The lane's sign-off step then
stopped at once: signoff refuses ``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). ``c4226d8`` made each level's release run follow its
record run in a folder of its own; the script was stopped at 23:05, five minutes into the top's detailed routing, the
checkout moved to ``c4226d8`` and the script started again at 23:06:08. Every stage that had finished was found up
to date by its inputs' content hash and ran no tool; the top's detailed routing ran from its start. No lane input
changed between the three commits, so the lane's stages are those that a run on ``c4226d8`` alone would make; the
top's stages all ran on ``6bf20a6`` or later, whose flow equals ``c4226d8``'s. The manifest names each stage's commit.

Wall time per stage
~~~~~~~~~~~~~~~~~~~

=========================  ========  ==================================================================
step                       seconds   notes
=========================  ========  ==================================================================
platform                   0         run-time copy of the kit without SLVT
pcs_lane synthesis         68
pcs_lane floorplan, place  261
pcs_lane tree              73
pcs_lane global route      323       271 hold buffers, overflow 0
pcs_lane detailed route    2,945     0 violations
pcs_lane final             104
pcs_lane views             66        one corner a session
empoli_pcs synthesis       35
empoli_pcs floorplan,      404
place
empoli_pcs tree            384       FIFOs 449.5 to 462.8 ps SS (floor 441.0), 2,255 hold buffers
empoli_pcs global route    349       192 hold buffers, overflow 0, M7 demand 101
empoli_pcs detailed route  1,326     after the restart; 0 violations
empoli_pcs final           195
empoli_pcs ECO and check   3,632     104 hold buffers, lanes +0 buffers; router check 3 rounds
pcs_lane sign-off          1,195     ``--record``, beside the top's flow
pcs_lane release           1,094     ``--release``, beside the top's flow
empoli_pcs sign-off        1,451     ``--record``
empoli_pcs release         1,480     ``--release``, beside the own checks
own checks                 1,345     flat timing fails
hand-off                   247       33 files
=========================  ========  ==================================================================

From the first start to the end: 3 h 48 min 30 s (21:36:35 to 01:25:05 UTC), with the lost minute of the stopped
lane sign-off step and the five of the stopped top route in it.

Verdicts
~~~~~~~~

==========================  ==============================================================================
run                         verdict
==========================  ==============================================================================
``lane-signoff-6``          SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
                            faults, record
``lane-release-1``          SIGNOFF PASS: 28 passed (record 16 of 16 figures); not applicable: lock, frozen,
                            antenna, rebuilt, levels, faults
``top-signoff-5``           SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
                            record
``top-release-1``           SIGNOFF PASS: 29 passed (record 17 of 17 figures); not applicable: lock, frozen,
                            antenna, rebuilt, faults
own checks (``top-own-5``)  four-state 28/28, scan shift 24/24 chains, Vt census 0 SLVT, drop share 2.11%,
                            dormant power 3.83% at SS, lane balance pass; **flat timing 3 of 6 fail**
``handoff-3``               33 files of both levels
==========================  ==============================================================================

The lock check was not applicable in these runs: the clone stood in a folder with no specification lock beside it,
so signoff had nothing to compare. The limits files in ``signoff/`` are the locked ones, unchanged since, and CI's
lock check compares them.

Figures
~~~~~~~

=====================  ==========================================================================================
item                   figure
=====================  ==========================================================================================
lane                   setup +126.4 ps SS, hold +5.5 ps FF; 30,479 cells (24.3% LVT), 4,527.9 um2; drop 0.32%;
                       16.0 mW typical; the layout equals ``lane-route-3``'s (same figures in every sign-off item)
top                    setup +131.6 ps SS, hold +5.6 ps FF; 28,479 cells besides lanes and FIFOs (25.9% LVT),
                       4,277.6 um2; drop 1.50% VDD, 1.79% VSS; 81.3 mW typical; clock slew 53.1 ps
both levels, flat      setup +129.4 ps SS (func), +651.9 ps (shift); hold **-0.5 ps** at FF in both modes;
                       ``clk_lane`` skew **108.4 ps at SS**, 70.4 ps at FF; lanes +2.3, -0.4, -5.1, +20.7 ps
                       from the top at SS
hold buffers (top)     2,551 (880 at the FIFOs' pins, 901 at the link-layer inputs), ``hold_buffers.rst``
=====================  ==========================================================================================

The flat misses
~~~~~~~~~~~~~~~

- Skew: the earliest ``clk_lane`` pin is FIFO 0's clock at 417.3 ps, the latest lane 3's decoder buffer macro at
  525.7 ps. The tree put FIFO 0 45 ps before the top's register mean on placement estimates, 10 ps inside the
  window; extracted, it stands 62 ps before, since the feeder's wire down to the FIFO routes longer than its
  estimate. Lane 3 adds to it: its registers are 20.7 ps after the top's at SS in flat timing (17.7 ps in the ECO's
  own figure) and its macro 25.6 ps after those. The lane balance check shows why: lane 3's clock pin sees 64.2 ps
  of slew at SS and 56.9 ps at FF, against 61.6 to 62.1 ps and 31.6 to 32.0 ps at the other lanes, so its pin and
  its registers come late at both corners (views against flat within 4.1 ps for every lane at both corners). In the
  released database the five lane gates stand together at the west end of the band (x 2.2 um), and each lane's
  gated clock runs east along the band through the repeaters that cut clock wires to 60 um: lane 3's pin at
  x 281.2 um hangs on five repeaters, the last a BUFx10 at x 232.3 um, 49 um from the pin. Lanes 0 to 2 are nearer
  and carry two to nine BUFx2 balance buffers beside their pins to come up to lane 3; lane 3 carries none.
- Hold: ``serdes_rx_data_l3[16]`` into lane 3's ``u_rx_cw_lock.word[0][16]``, -0.5 ps at FF in flat timing, +5.6 ps
  as the top's run reads it through the lane's views. The port delay counts from the domain's reference register,
  which sign-off took in lane 0 (266.6 ps early at FF), and lane 3's capture register is clocked at 336.5 ps late;
  the first buffer inside lane 3 takes 44.5 ps from the slow edge of its pin (``empoli_pcs_release_paths.txt``).
  Lane 3 is clocked 17.8 ps after the top at FF, and the ECO's lane balance can only add delay.

Both need another pass of the top from its tree: the ECO checking each FIFO's clock on extracted parasitics (a
feeder one net lower where it stands outside the window), lane 3's clock pin driven so that its slew matches the other lanes' and it arrives no later
than the top's registers at either corner (a lane gate beside its lane, or a shorter last segment), and a hold margin at the lanes' inputs that covers the 6 ps between the lanes' views and
flat timing. None of that was run in ``release-1``; ``flat_timing_eco.rst`` records the attempt that followed, in
the ECO alone, which ``release-2`` carries.

Hold-buffer and clock recovery (release 1.2)
============================================

Release 1.1 holds 15,917 hold buffers over the whole design (3,328 in each lane and 2,605 at the top), and the
breakdown of ``hold_buffers.rst`` traces nearly all of them to clock skew that the trees and the scan order make.
This pass changes the chains and the clock structure at both levels without touching the RTL. The runs below were
made on one machine with 15 cores, the lane first, then the top on views of the new lane. They are trials at the
tree and global route stages; the release run that signs the pass off was not made in this round.

Lane
----

Chains by clock-gate group (``lane-cts-3``). The lane's chains now run through one gate group after another, with
the procedure that the top's chains use (``flow/common/scan_groups.tcl``): four chains of 1,127 and 1,128 flops over
31 groups. The tree stage inserted 1,776 hold buffers instead of 3,057 in ``lane-route-3``.

Gated groups (``lane-cts-4`` and ``lane-cts-5``). The tree builder balances each gate's subtree against the ungated
registers with whole BUFx24 delay buffers computed at the slow corner. Three of them stand in a chain at the root of
the ungated register tree (``delaybuf_7_clk`` to ``delaybuf_9_clk`` in ``lane-cts-3``), because that tree has one
level less than a gate and its subtree, and six more at branch points between gated subtrees of different depth.
They stay: each balances a branch that is still there. After them the gated groups still came out up to 26 ps early
at SS and 25 ps at FF:

::

    GROUP ungated      n= 1952 slow 289.3 fast 169.3
    GROUP _48201_      n=  149 slow 263.3 fast 144.6
    GROUP _48199_      n=  259 slow 288.5 fast 162.5

BUFx2 buffers at each early gate's clock input matched the groups at SS but left them 7 to 14 ps early at FF
(``lane-cts-4``, 1,209 hold buffers), because synthesis maps the gates to ICGx1 in RVT, which slows down more at SS
than the LVT buffers around it. With the gates made ICGx2 in LVT before the tree is built, and a stronger gate for a
group that comes later than the ungated registers at both corners, every group lies within -8.5 to +13.2 ps at SS
and -6.9 to +5.2 ps at FF of the ungated registers, and the lane's insertion delay fell from 289 to 266 ps at SS
(``lane-cts-5``: 1,047 hold buffers, setup +119.6 ps against +64.6).

Register files (``lane-cts-5`` and ``lane-cts-6``). Hung beside their nearest leaf, the register files were clocked
30 to 36 ps after the registers that write them at SS (301.6 ps against 265 to 275 ps). They are now fed from a net
higher up the tree through a feeder, at the lowest level that clocks them no later than their earliest writer at
both corners. Taken strictly, one file went a second level up, 43 ps ahead of its writers at SS (224.0 ps), which
saves hold buffers at its pins but widens the lane's clock spread by as much, so the rule allows 2 ps: both files
are now one level up, within 2 ps of their writers (``lane-cts-6``: 1,241 hold buffers at the tree, 100 more at
global route).

Chains on the tree's leaves (``lane-cts-8``, ``lane-route-5``). Stitched by group alone, 371 of the lane's 391 scan
hold buffers in ``lane-route-4`` sat on links between two leaves of one group. The chains are now stitched again
once the tree is built, group by group as before and leaf by leaf inside each group, and the constraints are read
with the tree only after that, so that repair counts from the port reference that sign-off picks. The tree stage
then inserted 939 hold buffers and global route 37; the routed lane holds 976 (``hold_buffers.rst``).

Delay buffers. With the gates in LVT the tree builder inserts nine delay buffers (BUFx24), against ten with RVT
gates. Two stand in a chain between the clock pin and the ungated register tree (``delaybuf_7_clk`` and
``delaybuf_8_clk``; with RVT gates it took a third), because that tree has one level less than a gate and its
subtree. The other seven stand at branch points in front of leaves or gates whose subtrees are shallower than their
siblings': ``delaybuf_0_clk``, ``delaybuf_4_clk`` and ``delaybuf_5_clk`` in front of gated groups that the flow then
delays further with its own balance buffers, ``delaybuf_1_clk`` and ``delaybuf_2_clk`` in front of two small gated
groups, ``delaybuf_3_clk`` and ``delaybuf_6_clk`` in front of register leaves. Each balances a branch that is still
there, so none was removed.

The lane's insertion delay, the mean register arrival from its clock pin:

=======================================  =============  =============
figure                                   SS             FF
=======================================  =============  =============
tree stage, ungated registers, before    289.3 ps       169.3 ps
(``lane-cts-3``, tree of release 1.1)
tree stage, ungated registers, after     266.6 ps       155.8 ps
(``lane-cts-8``)
routed lane's views, after               217.8 ps       141.3 ps
(``lane-route-5``, no driving cell)
=======================================  =============  =============

Top
---

Lane clock trunk (``top-cts-18``). Each lane gate drives its partition's pin through five BUFx12f repeaters laid
as an H-tree along the band's lowest rows (specification, clock tree). The stage logged:

::

    [INFO FLW-0956] Clock trunk: lane 0 through 5 repeaters, 298.0 um from its gate at (2.2, 139.9) to its pin at (37.6, 121.0).
    [INFO FLW-0956] Clock trunk: lane 3 through 5 repeaters, 299.6 um from its gate at (2.2, 141.5) to its pin at (281.2, 121.0).

On lane 0's and lane 3's paths every pin's arrival agrees within 1.2 ps at both corners. The lanes now come later
than the top's registers before the balance, at 476 ps at SS and 298 ps at FF against 430 and 250 ps, so the
balance delayed the top once and left every lane 14.8 to 16.4 ps before the top at SS and 16.2 to 17.4 ps after it
at FF: the lane path carries more wire delay than the top's tree, which the same corner scaling of cells does not
follow. The estimate used M5's resistance for the trunk, which runs on M6 with double width; with M6 the pins come
10 ps earlier at SS and 9 ps at FF, and the top's tree now estimates its clock wires that way.

Port registers (``top-cts-18`` and ``top-cts-19``). The link-layer inputs took 862 of the tree stage's 2,077 hold
buffers with their group at the top's mean. An input's hold check sets the reference register's early arrival
against the capturing register's late one, so the input group was fed three levels up to 0.95 / 1.05 of the mean
(446.0 ps at SS, 255.1 ps at FF), which is where its late arrival meets the reference's early one. The inputs still
took 797 hold buffers. The path of ``ll_tx_data[18]`` after repair, timed against the reference that the constraints
pick on the final tree, shows why:

::

    u_tx_stripe.tx_block[144]$_SDFFCE_PN0P_/CLK   448.2 (reference, early, SS)
    -15.0  433.2 ^ input external delay
    ... 6 hold buffers ...
    u_tx_stripe.in_block0[18]$_DFFE_PP_/CLK       469.4 (capture, late, SS)
    147.6   slack (MET) at SS, 52.6 at FF

The hook read the constraints before the balance, so the reference was picked on the unbalanced tree, and repair
counted from a register that the balance then moved. The constraints are now read without the tree while it
changes and again with it just before repair, at both levels, and the input group is aimed at the reference
register itself rather than the mean.

With the constraints read after the balance, the input group aimed at that reference (``u_rx_deskew.side_store[1][68]``
at 462.6 ps SS and 261.7 ps FF, so the input group's target is 418.6 and 236.8 ps) and the clock wires estimated on
M6, the tree stage inserted 1,628 hold buffers (``top-cts-20``), 622 of them at the link-layer inputs. The tree's
levels lie 25 to 50 ps apart, so the nearest level left the input group 17.9 ps off; the level is now chosen with
the buffers that follow it at the group's entry, which brought the group within 8.2 ps. With the chains stitched
again on the tree, leaf by leaf, the tree stage inserted 1,071 hold buffers (``top-cts-21`` and, on the routed
lane's views, ``top-cts-22``): 417 at the link-layer inputs, about 580 at the FIFOs' inputs and the logic in front
of them, 33 on scan links and 30 at the AHB inputs. Global routing then added 55, with no overflow (``top-grt-5``).

The lanes came out 15.2 to 18.2 ps before the top at SS and 12.3 to 13.3 ps after it at FF in the tree stage's
estimate. All four are alike, so the balance can only move them together, and a BUFx2 in front of them adds about
twice as much at SS as at FF, as do the top's own delay cells: no count brings the lanes within 10 ps at both
corners on these estimates. The estimate takes the trunk's wires with M6's resistance at single width, so the routed
trunk, at double width, should bring the lanes earlier at both corners, where the ECO's balance buffers can then
act; this is to be read in flat timing after the release run.

Scan ports. The lane's sign-off run on ``lane-route-5`` (``lane-signoff-8``) failed its electrical check on two
ports:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[3]

Stitching the chains again on the tree moved each chain's end from its port's buffer onto the port itself, and the
top's tree (``top-cts-22``) had all eight of its scan ports on logic. The chains stitched on the tree now start at
their input port's buffer and end at their output port's buffer, which stay (commit ``709279b``); the lane's tree
stage with that change (``lane-scan-ports-1``) leaves every scan port on a buffer. The top was run again from its
tree with it; the lane was not built again in this round.

Routed top (``top-route-6``). The top was run again from its tree with the scan ports on their buffers
(``top-cts-23``: 1,070 hold buffers; ``top-grt-6``: 45 more, no overflow) and routed without a marker; it holds
1,115 hold buffers among 26,963 instances before its ECO (2,447 in release 1.1 at the same point). The flow's final
report then read hold -46.9 ps at FF, and a flat timing trial on its extraction (``flat-pre-eco-1``) stopped on 44
unannotated nets:

::

    Warning 1652: .../parasitics/SS.spef line 1587788, pin clk_trunk_lane2_5:27 not found.
    parasitics: 1640 drivers unannotated, 44 of them with loads (bound 0)
    FAIL unannotated loaded net at clk_trunk_lane0_1/Y

Each trunk repeater and the net it drives had one name, and a parasitics reader takes a net's nodes ``NET:N`` for the
pin ``N`` of an instance of that name, as the FIFO feeders had shown in ``top-cts-17``. Without their wires the lanes
read 92.3 to 95.6 ps before the top at SS and 54.1 to 56.1 ps at FF, within 3.3 ps of each other; the figures say
nothing about the targets. The trunk's nets now have names of their own (commit ``ba9566d``). The ECO on this layout
(``top-eco-5``) stopped in its slew repair on a driver that the timing report named with escaped brackets, which
the database does not know; the repair now looks names up without the escapes and stops on one it cannot find.

Next steps, from what these runs show:

- The lanes' balance. The four lanes stay together at every corner, and the top's registers and the lanes' paths
  now scale alike from SS to FF (272.4 / 451.7 against 216.3 / 356.1 in ``flat-pre-eco-1``). A BUFx2 in front of a
  lane adds about twice as much at SS as at FF (21.6 and 10.5 ps), so buffers alone leave a lane off at one corner.
  One more trunk stage (a repeater with its segment) adds about 32 ps at SS and 18 ps at FF, in the same ratio as
  the gap, so the balance is better made by the trunk's own stages than by buffers at the pins.
- The skew window. The input group aimed at 0.95 / 1.05 of the reference sits about 45 ps before the top's mean at
  SS, which with the latest registers about 30 ps after the mean fills most of the 75 ps window on its own (the
  top's registers spread 96.8 ps at SS in ``flat-pre-eco-1``, before its ECO). Its target has to be bounded by the
  window as the FIFOs' is.

Second pass: lanes against the top
----------------------------------

The top was run again from its tree on the routed lane of ``lane-route-6`` (the lane signed off in ``lane-signoff-9``),
with the trunk's nets named apart from their repeaters. The release targets put every lane within 10 ps of the top's
register mean at SS and at FF. Three attempts were made.

Attempt 1, balance buffers at the pins (``top-cts-24``, ``top-route-6``, measured in ``trunk-extract-1``). The
H-tree's paths are alike, and the four lanes stayed within 3 ps of each other at every corner. On placement estimates
the tree stage left them 15 to 18 ps early at SS and 12 to 14 ps late at FF; on ``top-route-6``'s layout, its trunk
nets renamed and extracted again in a session of its own, they lay 5 to 7 ps early at SS and 24 to 27 ps late at FF:

::

    lane 1 clk_trunk_lane1_5/Y      late   226.5 early   113.4 slew  25.7 /   7.3
    lane 1 u_lane1/clk              late   245.0 early   129.1 slew  60.4 /  53.5
    lane 1 registers: 460.6 281.9        (top registers: 465.1 255.4)

The cause is in two figures. A lane's own tree runs 1.54 times slower at SS than at FF (views of ``lane-route-6``:
217.9 and 141.4 ps), the top's registers 1.82 times (465.1 and 255.4 ps). To meet the top at both corners, the lane's
path from the port to its pin must then scale about 2.4 times from FF to SS, steeper than any buffer (BUFx2 LVT
2.06, BUFx12f LVT 1.65 to 1.77, ICGx4 LVT 1.67 to 1.75, from the Liberty tables at 20 ps of slew). The last trunk
segment made it worse: 41 um of wire from the quarter point into the pin's 9.8 fF, 14 to 18 ps at SS and 14 to 16 ps
at FF, a delay of wire alone, with 48 to 60 ps of slew at the pin at both corners. A BUFx2 in front of a lane adds
21.6 ps at SS and 10.5 ps at FF and only moves the lane along the same line; so does delaying the top.

Attempt 2, a pin driver (``top-cts-25``, commit ``ed1154f``). A sixth trunk cell, BUFx3 RVT, stands right above
each lane's pin, so that the wire of the last segment drives one buffer input and the pin's own net is under 2 um.
The small RVT cell scales more steeply than the wire it replaces and gives the pin a slew that is twice as long at SS
(67 ps) as at FF (29 ps), which the lane's registers follow (the views' latency table: 16 ps at SS and 5 ps at FF
over that range). The top is now delayed only while that brings the worst lane nearer (two steps here). On placement
estimates the lanes lay 2.5 to 4.0 ps early at SS and 9.2 to 10.2 ps late at FF; the same tree with a BUFx12f LVT pin
driver (``top-cts-26``) left them 13.3 to 14.6 ps early at SS and 9.2 to 10.1 ps late at FF. The tree stage
inserted 1,167 hold buffers (1,073 in ``top-cts-26``), global routing 82 more (``top-grt-7``), and the top routed
with no marker (``top-route-7``).

Attempt 3, the pin drivers sized on extracted parasitics (``top-eco-6``). Routed, the lanes came later at FF than
estimated, and the ECO now tries every buffer from BUFx3 to BUFx12f in both Vts as each lane's pin driver and keeps
the one nearest the top at both corners:

::

    [INFO FLW-0966] ECO: top registers 485.0 ps slow, 275.5 ps fast; a balance buffer 23.0 ps slow, 12.0 ps fast.
    [INFO FLW-0986] ECO: u_lane0 pin driver BUFx12f_ASAP7_75t_R (was BUFx3_ASAP7_75t_R): -12.7 ps slow, +12.0 ps fast from the top.
    [INFO FLW-0986] ECO: u_lane1 pin driver BUFx12f_ASAP7_75t_R (was BUFx3_ASAP7_75t_R): -12.8 ps slow, +11.4 ps fast from the top.
    [INFO FLW-0986] ECO: u_lane2 pin driver BUFx6f_ASAP7_75t_L (was BUFx3_ASAP7_75t_R): -11.9 ps slow, +13.3 ps fast from the top.
    [INFO FLW-0986] ECO: u_lane3 pin driver BUFx12f_ASAP7_75t_R (was BUFx3_ASAP7_75t_R): -12.2 ps slow, +11.6 ps fast from the top.

The spread between the corners fell from about 30 ps (attempt 1, routed) to about 24.5 ps, and the best size leaves
every lane about 12 ps off at each corner on the ECO's estimate, which takes a lane's registers from its views'
latency table. Flat timing across both levels on the final layouts (``top-own-9``, after the ECO check's hold round
of ``top-eco-hold-2``) puts them inside the target:

::

    u_lane0 registers: 4509, mean arrival 462.9 ps, -8.3 ps against the top (limit 10.0 ps), spread 26.6 ps   (SS)
    u_lane3 registers: 4509, mean arrival 463.5 ps, -7.7 ps against the top (limit 10.0 ps), spread 26.6 ps   (SS)
    u_lane2 registers: 4509, mean arrival 289.6 ps, +6.5 ps against the top (limit 10.0 ps), spread 22.2 ps   (FF)

A trial on the ECO's layout (``lane-offset-trial-1``) found no better combination of a later top and other pin
driver sizes on the same estimate: one top step more gave a worst lane of 12.2 ps, two 22.0 ps. The ECO then
gave 4 FIFO clock buffers and 352 hold buffers, routed 16,490 nets again with no marker, and the top holds 1,601
hold buffers among 27,476 instances (``make check-hold-count``: limit 1,700).

What was not run in this round
------------------------------

The release run: ``release-3`` was stopped at the top's global route, since the top's ECO and ECO check, about two
hours together in ``top-eco-6``, would have outlasted the session; its lane stages and the lane's sign-off run
``lane-signoff-10`` matched ``lane-route-6`` and ``lane-signoff-9``. No hand-off of this pass was written. The flat
skew at SS (82.9 ps against 75 ps) is set by the link-layer input group, whose advance is not yet bounded by the skew
window, and the top's sign-off run ``top-signoff-9`` fails one slew item that the ECO check's hold round left.

Third pass: skew window and the top's slew
------------------------------------------

Flat skew at SS. ``top-own-9`` read 82.9 ps over all 22,986 ``clk_lane`` clock pins at SS, against this release's
75 ps: earliest ``u_tx_stripe.in_block0[61]`` at 411.4 ps, one of the link-layer input registers behind clock gate
``_43313_``, latest ``u_rx_deskew.write_address[3][0]`` at 494.4 ps; the top's register mean is 471.2 ps. The tree
stage (``top-cts-25``) put the input group at 433.2 ps SS and 238.2 ps FF, 9 ps before its hold target at FF
(0.95/1.05 of the port reference's arrival, 247.3 ps), and the latest clock pin on placement estimates at 515.3 ps:
the window on the tree's estimate (about 83 ps) matched the final one. Two trials bounded the group's advance by the
window, as the FIFOs' is, each from ``top-cts-25``'s placement and lane views (``e96c894`` with the change below, not
committed; variants ``trial4`` and ``trial5``):

- ``top-cts-27``: the group's earliest register no earlier than 65 ps before the latest pin, on the same tree levels
  and LVT BUFx2 steps as before. It went one level lower: 454.1 ps SS (earliest 450.3), 254.8 ps FF. The tree
  stage then inserted 1,359 hold buffers against 1,167.
- ``top-cts-28``: 70 ps, with RVT BUFx2 steps, which scale more from FF to SS (about 25 and 12 ps each), and the
  group kept as early as the floor allows at FF. It went four levels up with four RVT buffers: 469.3 ps SS
  (earliest 465.5), 248.2 ps FF; 1,272 hold buffers at the tree.

Every tree level and buffer available moves the group at FF by half or more of its step at SS (levels 44/28 ps,
LVT BUFx2 15/8, RVT BUFx2 25/12), and the group's inputs need hold buffers for every picosecond it comes later at
FF: the two trials would take the top past its count target of 1,700 (1,646 with the group at 238.2 ps FF). The
FIFOs also stand about 78 ps before the latest pin on the tree's estimate (FIFO 3 at 437.6 ps SS, its floor taken
65 ps below the latest group mean, not the latest pin), so the window needs them raised too, which costs FIFO input
hold buffers. The release keeps the tree of ``top-cts-25``, and the skew target stands in ``signoff/pending``
under ``check-flat-timing-skew-SS`` with these three attempts; the specification's 100 ps is met.

Slew after the ECO check. ``top-signoff-9`` failed one electrical item: 322.7 ps at ``_24164_/Y`` (an INVx1 that
drives ``tx_block[252]`` from the striper to a lane) at SS against the library's 320 ps. The ECO's slew repair ran
before the ECO check's hold round, which routed that net again and was not extracted again before sign-off. Commit
``db6969d`` moves the repair into ``flow/empoli_pcs/eco_slew.tcl``, which both the ECO and the check's hold round
run after their changes: every driver within 15 ps of the limit is sized up one step, once, since a resized cell's
nets fall back to placement estimates (a test on ``top-eco-6``'s layout with three rounds read up to 469 ps there
on lane 3's scan inputs, which the extraction had under 305 ps). Pins are found in the database: the timer did not
find ``u_lane3/scan_in[2]`` by name. On the layout of ``top-eco-hold-2`` (``top-eco-check-test-1``) the hold round
added 5 buffers and sized 20 drivers, among them ``_24164_`` to INVx2; the four BUFx16f repeaters on lane 3's scan
and marker-period inputs are the largest size and stay between 305 and 320 ps.

Run time. The ECO check's two rounds of marker routing took 26 minutes each in ``top-eco-6`` (390, 216, then 210
markers, nearly all of them false markers at the check's own tile edges) and its hold round as long again. The
markers' nets now go into the hold round's one detailed route, and the layout is checked once more for the record.
The release run starts the top's synthesis and placement beside the lane's tree and routing, and the lane's
detailed route takes eight threads (74 minutes on four in ``release-3``).

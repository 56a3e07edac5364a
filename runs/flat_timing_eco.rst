Flat timing: the third attempt, in the top's ECO
================================================

The release run ``release-1`` missed flat timing twice: 108.4 ps of ``clk_lane`` skew at SS against 100 ps, and
-0.5 ps of hold at FF on ``serdes_rx_data_l3[16]``. Both came from the tree's estimates, which the routed top no
longer matched, so this attempt moved the corrections into the ECO, which times the routed top on its extracted
parasitics. The tree and every earlier stage stayed as they were.

Causes
------

We traced lane 3's clock on the routed top of ``release-1`` at both corners, with the sign-off run's parasitics and
the lane's views. The report took the falling edge, so its times count from the clock's fall at 620.6 ps:

::

   lane 3, SS            Slew   Delay    Time
   u_gate_lane3/GCLK    24.27   24.23   645.81   ICGx4 at x 2.2 um
   wire3960/Y           38.76   34.45   743.58   BUFx4f at x 122.2 um
   wire3959/Y           37.26   36.32   787.51   BUFx4f at x 175.2 um
   wire3958/Y           31.16   38.08   835.64   BUFx10 at x 232.3 um
   u_lane3/clk          61.95   17.20   852.84   49 um from the last repeater

The lane gates stand by the root at the band's west end, as the plan puts them, and lane 3's gated clock runs 280 um
east through five repeaters that the tree stage cut its wire with, two of them BUFx4f. The wires between them add
48 ps at either corner, since wire delay does not speed up at the fast corner as the cells do. Lanes 0 to 2 are
nearer and carry two to nine BUFx2 balance buffers beside their pins instead. So lane 3 came out late at both corners
(+20.7 ps at SS, +17.8 ps at FF in flat timing), and the ECO's balance, which can only add delay, left it there.

FIFO 0's clock is moved ahead of the top's registers by the tree stage, as far as keeps it 90 ps before the latest
sink on placement estimates. Its estimate was 452.4 ps; extracted it stood at 417.3 ps and set the earliest pin.

The hold miss is the port budget's reference register: flat timing takes the register nearest the mean arrival of
every register, which lies in lane 0 there, while the top's own run on the lanes' views takes one in the top. The
difference was 6.1 ps at that port.

Fix
---

Three steps of ``flow/empoli_pcs/eco.tcl``, before its hold repair:

- A lane whose registers come more than 3 ps after the top's at both corners has the repeaters on its clock wire
  sized up to BUFx12f. Lane 3's four smaller repeaters were.
- Each FIFO whose clock stands more than 95 ps before the latest ``clk_lane`` sink at SS gets a BUFx2 in front of
  its clock buffer, up to four. The latest sink is the top's latest register or a lane's buffer macro, 25.8 ps after
  the lane's register mean.
- Hold is repaired against a SerDes input delay 15 ps earlier than the budget, as the flow already does for the
  link layer's inputs.

Trial on ``release-1``'s routed top
-----------------------------------

``top-eco-4`` ran the new ECO on a copy of ``release-1``'s build, with ``9edf611``'s script (two of its comments were
reworded after the run began). Its own figures, on the flow's extraction:

::

   [INFO FLW-0969] ECO: u_lane3 registers +17.7 to -16.2 ps slow, +25.9 to +16.1 ps fast from the top with its repeaters sized up.
   [INFO FLW-0973] ECO: latest clk_lane sink 521.2 ps at the slow corner, FIFO clocks no earlier than 426.2 ps.
   [INFO FLW-0975] ECO: u_rx_deskew.u_fifo0.u_macro clocked at 427.9 ps slow, 241.0 ps fast, 1 buffers added.
   [INFO RSZ-0032] Inserted 158 hold buffers.

The ECO check then routed the nets of its markers again for three rounds, and ``top-signoff-6`` (the full sign-off
run, without ``--record``) and the own checks (``top-own-6``) read the result with the lane of ``release-1``.

=====================================  =========================  =========================
figure                                 ``release-1``              ``top-eco-4``
=====================================  =========================  =========================
flat skew, SS                          **108.4 ps**               88.0 ps
flat skew, FF                          70.4 ps                    59.5 ps
earliest pin, SS                       FIFO 0, 417.3 ps           FIFO 3, 421.5 ps
latest pin, SS                         lane 3's macro, 525.7 ps   a deskew register, 509.5 ps
lanes against the top, SS              +2.3, -0.4, -5.1, +20.7    +1.4, -1.1, -6.1, -20.8
lanes against the top, FF              -7.9, -6.7, -8.1, +17.8    -8.3, -7.1, -8.5, +3.0
lane 3's pin slew, SS and FF           64.2 and 56.9 ps           44.7 and 39.3 ps
flat hold, FF (both modes)             **-0.5 ps**                +5.5 ps
flat hold, SS                          +22.9 ps                   +4.5 ps
flat setup, SS, ``func``               +129.4 ps                  +137.2 ps
top, sign-off setup SS and hold FF     +131.6 and +5.6 ps         +131.0 and +6.9 ps
top cells, hold buffers in the ECO     28,479, 104                28,534, 158
=====================================  =========================  =========================

Every own check passed on ``top-own-6``: flat timing 6 of 6, four-state 28/28, scan shift 24/24, 0 SLVT, drop share
2.11%, dormant power 3.83% at SS, lane balance. ``top-signoff-6`` gave SIGNOFF PASS (30 passed).

Lane 3 now comes 20.8 ps before the top at SS and 3.0 ps after it at FF: its wire delay still does not scale with
the corner, so it cannot sit on the top at both. Its outputs now reach the deskew's input registers earlier at SS,
and hold there fell from +22.9 to +4.5 ps (``u_rx_deskew.in_block[241]``), the new worst hold at SS. The skew is now set by the top's own spread (88.0 ps from FIFO 3 to
a deskew register), 12 ps inside the limit. FIFO 3 came 7 ps earlier in flat timing than in the ECO's estimate, so
the ECO's 5 ps margin was not enough by itself there; the window held because the latest sink fell too. Driving the
lane clocks from a trunk on the upper layers, so that their wire delay is small, is the lasting fix and was not
tried.

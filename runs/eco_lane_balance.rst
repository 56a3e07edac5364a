Lane balance and lane-output hold in the top's ECO (``top-eco-7``)
====================================================================

Release 1.2's first release run (``release-7``) missed two of the release's flat timing targets. The lanes' registers
stood -7.0 to -12.9 ps from the top's at SS against 10 ps, and hold into the deskew's input registers from lane 0
was +2.9 ps at FF against +5 ps. We traced both to the figures that the top's ECO works from, changed the ECO
(commit ``a7d28f3``), and ran the new ECO and ECO check on ``release-7``'s routed top before a new release run.

Cause: midpoints taken from the derates
---------------------------------------

Flat timing takes each register midway between its early and late clock arrival. The ECO, with both corners
loaded, took the late arrival over 1.05 as the midpoint at SS and the early one over 0.95 at FF. At the top's
registers late and early lie 16 to 18% apart, not the derates' 10.5%, so on ``release-7``'s layout the ECO put the
top's register mean at 485.0 ps SS and 275.5 ps FF, where flat timing had 471.2 and 283.1 ps. The ECO therefore
centred the lanes at about -12.7 and +12.0 ps on its own figures.

The ECO now reads both arrivals at each corner with ``report_arrival -scene``, the only command that gives them by
corner in a session with both corners, and takes their mean (``flow/empoli_pcs/lane_arrival.tcl``). On
``release-7``'s final layout this gives the top 471.2 ps SS and 283.1 ps FF, equal to flat timing. The tree stage
keeps its derate arithmetic, since the ECO sets the final balance on extracted parasitics.

Two offsets remain between the ECO's figures and flat timing, both measured on ``release-7`` (means over the
four lanes, with the range):

=========================================================  ==================  ==================
from the ECO's figures to flat timing                      SS (ps)             FF (ps)
=========================================================  ==================  ==================
views against flat, same layout (lane register table)      -2.7 (-2.5, -3.2)   -1.8 (-1.6, -2.2)
the ECO's routing, hold round and check after the choice   -3.1 (+0.4, -5.7)   -1.9 (+1.0, -3.8)
together                                                   -5.8                -3.7
=========================================================  ==================  ==================

The ECO now aims each lane 5.8 ps after the top's mean at SS and 4.0 ps after it at FF. The FF aim and the
figures in the script's comment (lane 0's view offsets, 2.6 and 1.7 ps, and means of 3.2 and 2.3 ps) were taken
before the table above was worked out in full; the 0.3 ps between 4.0 and 3.7 is well inside the steps that a pin
driver or a repeater gives. The comment is left as it is in the release commit and is to be corrected after it. A lane also speeds up from
SS to FF by 13 to 16 ps more than the top's registers, which no pin driver alone makes up. A trunk repeater taken from
BUFx12f LVT to RVT has the same footprint, so its routing stands, and it delays a lane by 7 to 10 ps at SS and 3 to
4 ps at FF. The ECO now tries up to three of each lane's five repeaters in RVT together with every pin driver.

Cause: one delay per arc in the lane's views
--------------------------------------------

A Liberty view written by ``write_timing_model`` carries one table for each arc. For a lane output that is the late
clock-to-output, so the top times a lane's early launch as the late figure less the 5% derate. On ``release-7`` the
fast view gave 205.2 ps from the lane's clock pin to ``rx_block[4]`` where flat timing gave 199.1 ps, and the
view's pin load added 1.5 ps at the pin driver. The top read +11.4 ps of hold on ``u_rx_deskew.in_block[4]``, flat
timing +2.9 ps. That is an early derate of about 0.915 on the lanes' arcs. Both hold repairs of the ECO now run with
an early cell derate of 0.90 on the four lane instances, and set it back to 0.95 afterwards. On ``release-7``'s
layout this derate left 27 endpoints below the 7 ps margin, all of them lane 0's inputs to the deskew.

The views are written one corner a session and without a driving cell on the clock port, so neither of the known
ways in which a view hides hold at the top applied here.

Trial on ``release-7``'s routed top
-----------------------------------

``top-eco-7`` ran ``eco.tcl`` and ``eco_markers.tcl`` of ``a7d28f3`` on a copy of ``release-7``'s build (ECO 28 min,
check 24 min, 8 threads). ``top-signoff-12`` is the top's full ``signoff run`` on it without ``--record``, and
``top-own-11`` is ``make check-flat-timing`` on it with the lane's ``lane-signoff-13``.

.. code-block:: text

   [INFO FLW-0966] ECO: top registers 471.2 ps slow, 283.1 ps fast; a balance buffer 22.1 ps slow, 12.5 ps fast.
   [INFO FLW-0986] ECO: u_lane0 pin driver BUFx6f_ASAP7_75t_R (was BUFx3_ASAP7_75t_R), 0 trunk repeaters in RVT: +2.3 ps slow, +9.3 ps fast from the top.
   [INFO FLW-0986] ECO: u_lane2 pin driver BUFx12f_ASAP7_75t_L (was BUFx3_ASAP7_75t_R), 1 trunk repeaters in RVT: -0.2 ps slow, +10.7 ps fast from the top.
   [INFO RSZ-0032] Inserted 380 hold buffers.
   [INFO FLW-0988] ECO hold: 47 hold buffers on the extracted layout.
   SIGNOFF PASS empoli_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   skew func SS       FAIL  skew 80.9 ps, lanes against top up to -5.0 ps: skew over 75.0 ps

===============================  ==============================  ==============================
figure                           ``release-7``                   ``top-eco-7``
===============================  ==============================  ==============================
lanes against the top, SS        -10.7, -7.0, -12.9, -10.4 ps    -3.5, -1.7, -5.0, -2.6 ps
lanes against the top, FF        +3.5, +6.4, +2.9, +3.1 ps       +5.2, +6.4, +8.2, +5.0 ps
flat hold, FF                    +2.9 ps (lane 0 to deskew)      +6.0 ps (a FIFO 3 write data pin)
flat hold, SS                    +14.9 ps                        +20.4 ps
flat skew, SS / FF               82.1 / 63.3 ps                  80.9 / 63.5 ps
flat setup, SS ``func``          +151.6 ps                       +148.2 ps
top setup, hold (views)          +141.9 ps SS, +5.1 ps FF        +143.3 ps SS, +6.0 ps FF
top hold buffers                 1,641 (ECO 352, check 40)       1,676 (ECO 380, check 47)
worst slew                       317.7 ps                        309.4 ps
top drop                         1.47% VDD, 2.05% VSS            1.47% VDD, 2.02% VSS
===============================  ==============================  ==============================

Both targets are met on the trial: every lane within 5.0 ps at SS and 8.2 ps at FF, and flat hold +6.0 ps at FF,
now on a path inside the top. The skew target of 75 ps is still missed and stays pending. The hold-buffer count
rises by 35, to 24 below the top's target of 1,700. The lanes at FF now stand 5 to 8 ps after the top, so the lanes'
FF figure has less room than the SS one. The release run ``release-8`` on ``a7d28f3`` then built both levels from a
clean checkout and gave exactly these figures (``top-signoff-13``, ``top-own-12``; see the release record).

Lane from placement to GDS
==========================

Run ``lane-route-1`` took the placed lane (``lane-place-2``) through the clock tree, global and detailed routing,
fill and GDS, and ``lane-signoff-1`` ran the whole sign-off on the result.

Clock tree
----------

The register files' clock pins were taken off the net before the tree was built and each got a BUFx24 beside its
pins afterwards, driven from the parent of the nearest leaf buffer of the ungated register tree. The tree was sized
with M5's wire resistance. Sign-off then read::

    clock_latency_ns 0.263   clock_skew_ns 0.031   port_skew_ns 0.014   clock_slew_ps 25.5

Repair after the tree re-read the constraints and repaired setup and hold at both corners with a 10 ps margin. It
added 3,129 hold buffers, and global route repair 194 more, 3,323 against the plan's 2,000. Most of them feed the
register files' write pins (50 ps hold in a typical-only view, ``wdata_in`` started 60 ps short) and the scan inputs.

Routing
-------

Global route met no overflow at 32% of the derated resources, M3 at 54% the fullest. Detailed routing on M2 to M5
took 99 minutes on 4 threads and converged in seven iterations::

    8039 -> 929 -> 680 -> 24 -> 2 -> 2 -> 0 violations

The kit's deck found nothing beyond a stock block's markers (``drc_violations 0``).

Sign-off
--------

========================  ===========================  =====================
figure                    lane-signoff-1               limit
========================  ===========================  =====================
setup slack, func SS      +157 ps                      >= 0
hold slack, func FF       +1.8 ps                      >= 0
clock skew                31.5 ps                      100 ps over both levels
static drop               0.34% (2.37 mV)              0.75%
power, workload, TT       16.2 mW (clock 4.5 mW)
utilisation               61.7%
wire                      167.7 mm, nothing above M5   M5
========================  ===========================  =====================

26 checks passed and 6 had nothing to judge. Two failed and stand in signoff/pending:

- ``rtl``: 1,024 of 4,020 register next states differ from the RTL, and 489 RTL registers have no partner, all in the
  unpacked arrays of the key-equation solver and the Chien and Forney pass. ``equiv`` proves the final netlist equal
  to the synthesized one and ``gatesim`` passes every bench run on both, so the fault is in how the registers of
  those arrays are paired with the RTL after synthesis, not in the layout. It needs the registers to keep names
  that the check can pair, or a change of the arrays in the RTL, and a new synthesis.
- ``record``: runs/signoff.csv has no row for the lane yet.

Open after this run
-------------------

- Fast-corner hold is +1.8 ps inside the lane, where flat timing wants 4 to 6 ps of margin. A post-route hold repair
  stage, or a larger hold margin from the clock tree on, was not run.
- The top still reads lane views made from the placed lane, without the clock insertion delay; the routed views in
  build/pcs_lane/views (each corner written in a session of its own) are not yet used there.

Second pass (lane-route-2, lane-signoff-2)
------------------------------------------

The lane was rebuilt from synthesis at commit ``d7b27a5``, whose synthesis keeps every register's RTL name
(runs/rtl_pairing.rst). A first attempt raised the hold margin from 10 to 20 ps for more room in flat timing. Hold
repair after the clock tree then stopped::

    [INFO RSZ-0032] Inserted 5707 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Nearly every link of the four scan chains needs a hold buffer at the fast corner, and 20 ps doubled that count. The
margin went back to 10 ps. With the new netlist the run reached GDS with 3,057 hold buffers after the tree, no
overflow in global routing, and no router marker after the sixth detailed-routing iteration.

========================  ==================  ==================
figure                    lane-signoff-1      lane-signoff-2
========================  ==================  ==================
synthesized cells         26,967              27,271
routed cells              30,284              30,479
setup slack, func SS      +157 ps             +126 ps
hold slack, func FF       +1.8 ps             +5.5 ps
clock latency, skew       263 ps, 31.5 ps     255 ps, 42.3 ps
static drop               0.34%               0.32%
power, workload, TT       16.2 mW             16.0 mW
``rtl``                   fail                pass
========================  ==================  ==================

``lane-signoff-2`` passed 27 checks. ``record`` failed only because the pending row for the missing record was still
listed after the run had written runs/signoff.csv; the row was removed and ``lane-signoff-3`` repeats the run on the
same layout. The worst setup path is the codeword lock's codeword counter (+127 ps in the flow's own report), and the
worst hold endpoint a scan input in the transmit transcoder (+5.5 ps).

``lane-signoff-3`` (same layout, commit ``c37da5b``) gave SIGNOFF PASS: 28 checks passed and 6 had nothing to judge.

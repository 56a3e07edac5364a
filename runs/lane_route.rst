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

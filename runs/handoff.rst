First hand-off run
==================

``handoff-1`` ran ``make handoff NUM_CORES=2 LANE_RUN=lane-route-3 TOP_RUN=top-eco-2`` on commit ``5b5b13f``, in a
build folder that linked the final databases of ``lane-route-3`` and ``top-eco-2`` and the dormant power check's
reports of ``top-signoff-1``. The lane's views were written again there by ``make pcs_lane-views``, so that they carry
the register file note. That changed only the library comment of the three Liberty views, and the abstract, GDS and
latency files stayed byte for byte the same.

Run
---

From an empty hand-off folder the run took 5 min 40 s. It wrote and checked both levels' 32 files, then stopped at
the idle power::

    PASS hand-off of pcs_lane: 16 files, 240 pins, supply on M5
    PASS hand-off of empoli_pcs: 16 files, 657 pins, supply on M9
    handoff: build/dormant_power/final/SS/workload/power.json is missing: run make check-dormant-power first

The dormant power check has not yet been run with its SS corner, and its reports of ``top-signoff-1`` hold the typical
corner only, in the folder layout before that change. A second call with ``HANDOFF_POWER_CORNERS=typical=TT`` on a
copy of those reports wrote ``idle_power.txt`` (typical only, 0.8523 mW, 1.32%) and the manifest in 1.3 s. With
``HANDOFF_POWER`` pointed at the reports that the extended check had written in its own work tree, on the layout
after the ECO, the default corners (SS and typical) were read and the run ended with its manifest. Those figures
belong to that check's record and are not quoted here. The idle-power step runs on every call, since the reports can
be swapped for older ones, and it names the folders that it read.

The functional netlist of each level is byte for byte the flow's ``6_final.v``. A first try of the top's views stopped
on a ``return`` at the top level of the script, which OpenROAD refuses, and a first try of the constraints read the
parasitics for the slow corner alone, so that the fast corner's mean arrival came out 11.7 ps early (323.3 against
335.0 ps). Both were mended before the run.

Constraints
-----------

Each hand-off constraints file was read in a session of its own on the final database, beside the project's file,
with both corners' parasitics. The worst slacks agree to the hundredth of a picosecond:

=================  ===========  =========  =========  =========
level and mode     setup SS     hold SS    setup FF   hold FF
=================  ===========  =========  =========  =========
empoli_pcs func    +14.10 ps    +13.52 ps  +381.21    +4.99
empoli_pcs shift   +362.00      +13.52     +772.46    +4.99
pcs_lane func      +127.12      +23.29     +414.98    +5.53
pcs_lane shift     +4342.40     +23.29     +4630.26   +5.53
=================  ===========  =========  =========  =========

Files
-----

=========================================  ===========  =========================================  ===========
file                                       bytes        file                                       bytes
=========================================  ===========  =========================================  ===========
pcs_lane/pcs_lane.gds                      40,331,944   empoli_pcs/empoli_pcs.gds                  89,483,284
pcs_lane/pcs_lane.lef                      39,582       empoli_pcs/empoli_pcs.lef                  108,729
pcs_lane/pcs_lane_slow.lib                 197,228      empoli_pcs/empoli_pcs_slow.lib             537,569
pcs_lane/pcs_lane_typical.lib              196,934      empoli_pcs/empoli_pcs_typical.lib          536,874
pcs_lane/pcs_lane_fast.lib                 196,619      empoli_pcs/empoli_pcs_fast.lib             536,078
pcs_lane/pcs_lane_CORNER.latency           6 each       empoli_pcs/empoli_pcs_CORNER.latency       31 to 32
pcs_lane/pcs_lane.v                        3,462,895    empoli_pcs/empoli_pcs.v                    3,985,404
pcs_lane/pcs_lane_physical.v               6,623,615    empoli_pcs/empoli_pcs_physical.v           8,803,708
pcs_lane/pcs_lane_CORNER.spef              49,479,758   empoli_pcs/empoli_pcs_CORNER.spef          55,273,133
pcs_lane/pcs_lane.func.sdc                 2,175        empoli_pcs/empoli_pcs.func.sdc             6,226
pcs_lane/pcs_lane.shift.sdc                1,967        empoli_pcs/empoli_pcs.shift.sdc            5,910
pcs_lane/vt_census.txt                     515          empoli_pcs/vt_census.txt                   581
manifest.txt                               6,857        empoli_pcs/idle_power.txt                  391
=========================================  ===========  =========================================  ===========

The folder holds 469 MB, most of it the two GDS files and the six SPEF files.

Figures
-------

===================================================  ==========================  ==========================
figure                                               pcs_lane                    empoli_pcs
===================================================  ==========================  ==========================
mean ``clk_lane`` register arrival, SS / typ / FF    234.5 / 179.9 / 149.4 ps    518.8 / 396.8 / 326.7 ps
mean ``clk_fabric`` register arrival, SS / typ / FF  none                        154.8 / 117.8 / 97.3 ps
cells, RVT / LVT / SLVT                              23,060 / 7,419 / 0          28,503 / 7,480 / 0
cells with taps, fill and decaps                     65,184                      92,355
taps, fill and decaps                                34,705                      56,372
===================================================  ==========================  ==========================

The lane's clock is ``clk``, whose arrival the table gives in the ``clk_lane`` row.

Unchecked
---------

- The manifest's stage rows say "not recorded" for the commit, since these databases were made before the stages
  began to record it.
- Besides the hand-off's own check, both abstracts and all six Liberty views were read by OpenROAD without a warning,
  and two of the views by Yosys. No chip-level run has placed the block.
- ``make handoff`` was not run in the main build folder. The lane's views there still lack the register file note,
  so the hand-off's check fails there until ``make pcs_lane-views`` has written them again.

Second run
----------

``handoff-2`` ran ``make handoff`` (default threads, no run names given, so the manifest's run column is empty) on
the top after its ECO check (``top-eco-3``) and the same lane. It wrote and checked 33 files in about four minutes:
both levels' checks passed (``pcs_lane``: 16 files, 240 pins, supply on M5; ``empoli_pcs``: 16 files, 657 pins,
supply on M9), and the idle-power step read the dormant power check's SS and typical reports of ``top-eco-3``
(3.84% at SS, 1.28% typical). The top's mean ``clk_lane`` register arrival in its views is 467.0 ps at SS,
350.4 ps typical and 284.3 ps at FF. Its first manifest named the ECO stage as the source of the top's GDS and
SPEF, although the ECO check stage rewrites them; after that was corrected (commit ``6875478``) a second call of
``make handoff`` rewrote only the manifest, which now names the ECO check stage (commit ``2a80556``). The comparison
of the hand-off constraints with the project's own was not run again.

Release run
-----------

``handoff-3`` is the last step of the release run ``release-1`` (commit ``c4226d8``, ``runs/release.rst``), on a
clean clone with an empty ``build/``, with the run name ``release-1`` in the manifest. It wrote and checked 33 files
in 4 min 7 s: ``pcs_lane`` 16 files, 240 pins, supply on M5; ``empoli_pcs`` 16 files, 657 pins, supply on M9; idle
power 3.83% at SS and 1.27% typical from the own checks of the same run. The manifest gives each stage's commit:
``6bf20a6`` for the lane's final and views stages, which finished after the clone's checkout had moved to it, and
``c4226d8`` for the top's stages and the hand-off's own steps; the three commits differ in no lane input. The top's
mean ``clk_lane`` register arrival in its views is 458.2 ps at SS, 344.5 ps typical and 280.0 ps at FF. The top's
slow view orders its ``clk_lane`` clock tree path arcs wrongly (maximum rising 230.2 ps, minimum rising 379.2 ps);
the typical and fast views do not, and the cause was not traced. The comparison of the hand-off constraints with the
project's own was not run again.

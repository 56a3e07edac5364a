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

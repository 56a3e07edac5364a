Power-up reset
==============

The reset sequencer's 34-cycle history of the synchronized ``rst_lane_n`` and the fabric's event synchronizers and
edge detectors take no reset. A reset of one domain in mid-traffic finds them filled with real values, but at power-up
they hold arbitrary ones. The integration notes let the port come up with ``rst_lane_n`` low for three lane cycles and
``ahb_hresetn`` low across one fabric edge, which flushes neither:

- a synchronizer whose two stages power up different passes a change to the edge detector in the first cycle after
  ``ahb_hresetn`` rises, and the counter reads 1;
- a history with bits 23 to 33 set decodes a toggle clear at lane edge 2 with the lane-in-reset flag low, so the
  fabric, already out of reset, counts the toggles' fall;
- in a four-state simulation the unknown history reaches the flag and the hold, from there the configuration
  crossing's request and load, and the retrain pulse stays unknown.

We mended it by a stated limit, with no change to the frozen RTL or to either layout. The interface and the
integration notes now require both resets low together for at least 64 ``clk_lane`` cycles and 32 ``clk_fabric``
cycles at power-up, and the specification derives the figure. The history holds only reset values 37 lane cycles
after ``rst_lane_n`` falls, and the fabric then needs three of its own edges, about 53 ns in all. Later resets of one
domain keep the old minimum.

Runs
----

All runs below are on commit ``6d3402b``.

``xprop-power-up-1``: ``make check-xprop``, three runs of the four-state check (both resets released at once,
``ahb_hresetn`` first, ``rst_lane_n`` first), each after the new minimum, with the link-layer outputs watched from the
fifth lane cycle of the reset and every output through its own release::

   release order both: lane reset 64 cycles, fabric reset 32 cycles, both released at 80.000 ns
   release order fabric_first: lane reset 64 cycles, fabric reset 32 cycles, both released at 84.456 ns
   release order lane_first: lane reset 64 cycles, fabric reset 32 cycles, both released at 87.500 ns
   84 passed, 0 failed

``xprop-power-up-old-1``: the same check at the old minimum (``+lane_reset_cycles=3 +fabric_reset_cycles=1``), 57
passed and 27 failed, nine in each order, for example::

   FAIL both ll_tx_ready: unknown in 517 of 533 cycles, first at 28.566 ns
   FAIL both serdes_tx_data_l0: unknown in 519 of 533 cycles, first at 26.082 ns
   FAIL both ahb_hrdata STATUS: 1 of 2 reads unknown, last 0000Xxxx

``xprop-sweep-1``: the compiled check at 20 to 48 lane cycles, with the fabric reset at half of it. It fails up to
22 lane cycles in every order and at 24 in two of them, and passes from 26 on. At 64 lane cycles it passes with any
fabric figure from 1 to 16, since the common window then lasts 64 lane cycles anyway. Four-state logic resolves a
partly filled history (a 0 masks an unknown neighbour), so this threshold is lower than the 37 cycles that fill it.

``unit-power-up-1``: ``tests/unit/power_up.sh``, the top's RTL with the lane stand-ins, built by Verilator with
``--x-initial unique`` so that every flop starts from a random value. It starts from the two states above (set by the
bench at time 0) and from 32 random seeds, each in the same three release orders, and reads all twelve counters after
1 us: 102 passed, 0 failed.

``unit-power-up-old-1``: the same bench at the old minimum, 98 passed and 4 failed. Both named states count in
the orders "both at once" and "fabric first", every counter reading 1::

   FAIL start_synchronizers both: ERROR 1009.350 ns: CORRECTED_0 reads 1, expected 0
   FAIL start_synchronizers fabric_first: ERROR 1011.850 ns: CORRECTED_0 reads 1, expected 0
   FAIL start_history both: ERROR 1009.350 ns: CORRECTED_0 reads 1, expected 0
   FAIL start_history fabric_first: ERROR 1011.850 ns: CORRECTED_0 reads 1, expected 0

==========================================  ==========================  ==========================
check                                       old minimum (3 and 1)       power-up reset (64 and 32)
==========================================  ==========================  ==========================
four-state check, three release orders      57 passed, 27 failed        84 passed, 0 failed
power-up counters, 34 starts x 3 orders     98 passed, 4 failed         102 passed, 0 failed
==========================================  ==========================  ==========================

Weaknesses and what was not run
-------------------------------

- The random starts of ``unit-power-up-old-1`` all passed. A random history nearly always holds a 1 above a 0
  somewhere in bits 16 to 33, which raises the flag over the first cycles, so random starts rarely reach the states
  that count. The two named states are the cases that fail, and they fail only when ``ahb_hresetn`` is released no
  later than ``rst_lane_n``. With the fabric released last, its own reset flushes its stages.
- The bench's lanes are stand-ins without events, so the lanes' own flops do not take part in the counter test. The
  four-state check runs the full RTL.
- The locked top-level bench holds ``ahb_hresetn`` for about five fabric cycles and ``rst_lane_n`` for about eight
  at its start, less than the new minimum. Its runs start from zeroed flops in Verilator, where that reset is enough, and the bench is frozen, so it
  stays as it is.
- No netlist or layout was run, since neither changed. The four-state check was also run on the patched source of
  the codeword-lock ECO (``build/eco/source``): 84 passed, 0 failed.

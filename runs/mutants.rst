Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught.

The first lane run tested the partition only with the ``workload`` run, because its design file named that run
alone. The decoder's mutants then survived, since no error reaches the decoder in that run::

    fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

With all bench runs named for the lane, the fec run catches them. The remaining survivors then pointed at behaviour
that no run exercised: block lock loss, marker lock loss by bad markers, the BIP skip after a relock and a stalled
partly filled row. The ``locks`` run and sharper ``relock`` and ``backpressure`` runs were added for them.

=============  ==================================  ==============  ==============
level          bench                               all (of 30)     control (of 20)
=============  ==================================  ==============  ==============
pcs_lane       workload only                       19              13
pcs_lane       eleven runs                         27              16
pcs_lane       twelve runs                         30              19
empoli_pcs     eleven runs                         26              16
empoli_pcs     twelve runs                         27              19
pcs_lane       ``481914d`` (``lane-mutants-1``)    30              19
empoli_pcs     ``481914d`` (``top-mutants-1``)     27              19
pcs_lane       ``a9045c9`` (``lane-mutants-2``)    30              19
empoli_pcs     ``a9045c9`` (``top-mutants-2``)     28              19
=============  ==================================  ==============  ==============

The last four rows are ``signoff run CONFIG --only bench,mutants -j 2`` at each level, each with an output folder of
its own. Sign-off's figure for the twelve runs together is 10.7 s (lane) and 9.7 s (top) on ``a9045c9``, against
11.4 s and 12.7 s on ``481914d``::

    lane-mutants-2  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lane-mutants-2  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    top-mutants-2   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    top-mutants-2   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Between the two, the ``backpressure`` run gained a line on which receive lane 3 arrives last, and the ``locks`` run
the check on block lock below.

Deskew overflow on lane 3
-------------------------

The top's mutant 4 inverts bit 7 of lane 3's FIFO count in the overflow compare, which turns ``count == 128`` into
``count == 0``. Alignment then drops whenever lane 3 writes into an empty FIFO. In practice only the lane that
arrives last sees an empty FIFO while aligned, because its FIFO drains between the decoder's bursts, and every run
had receive lane 2 last. The
``backpressure`` run now delays receive lane 3 by 75 words, the other lanes keep the default line, and the link
falls in that run (``top-mutants-2``, caught by ``test=backpressure``). A copy of the RTL with the mutant written
in by hand failed the same way before the sign-off run::

    backpressure   FAIL    115 ms (exit 1) BENCH FAIL ll_rx_link_up fell (test backpressure, 2613.168 ns)

The overflow itself is still not exercised. We found no input at the ports that overflows a FIFO while aligned, so
the mutant is caught through the empty FIFO instead.

Block lock after an uncorrectable codeword
------------------------------------------

The specification leaves the blocks of an uncorrectable codeword, and the four blocks of the 257-bit block after
it, out of block lock's count. No run checked that the four blocks were left out. They arrive with header 2'b00, so
counted they add at most four invalid headers to one window, and no run had other invalid headers near an
uncorrectable codeword. The ``fec`` run cannot show it, because its traffic holds no invalid header.

The ``locks`` run now sends 14 invalid headers in every 64 blocks of each lane (a control block of type 0x00 to
0x0F at 14 of the 16 places that its pattern uses) and puts an uncorrectable codeword on every lane while that
traffic runs. We checked the choice of 14 with a short Python model of the block lock counter, which is not kept in
the repository, over every window phase and every position of the codeword within the pattern:

- With the four blocks left out, no window holds more than 15 invalid headers, so block lock must hold.
- With them counted, every lane loses block lock, whatever the window phase.

The run reads STATUS back to back meanwhile and fails if any lock bit falls. It also expects one more uncorrected
codeword on each lane. To see the check fail, we built the bench on a copy of the RTL outside the repository, in which
the descrambler also marks the four blocks as a tail and the lane hands block lock ``rx_bad && !rx_tail``. Their
header stays 2'b00, so only the count changes. With ``BENCH_STUB`` naming the copy's files, the ``fec`` run still
passes on it and ``locks`` fails::

    make -f tb/bench.mk bench BENCH_DIR=... BENCH_STUB="..." BENCH_TESTS="locks fec"
    locks          FAIL    469 ms (exit 1) BENCH FAIL STATUS bits 00000f00 fell over the uncorrectable codewords (test locks, uncorrectable codewords under 14 invalid headers a window, 10440.372 ns)
    fec            pass    754 ms

On the RTL the same stage logs ``uncorrectable codeword 45 under 14 invalid headers a window: block lock held``.

Survivors that remain
---------------------

Each stays listed here until a test catches it. None is removed by a change of the design. The draw is that of
``top-mutants-2`` and ``lane-mutants-2``.

- Top, mutant 6, output packer of the lane 2 decoder (bit 7 of ``fill_next`` inverted in the compare with 257).
  The flip changes the outcome only at ``fill_next`` = 256. Every codeword is read whole, as 128 beats of 40 bits
  and one of 20, and 5140 bits are exactly 20 blocks of 257, so ``fill`` is 0 at every codeword start. Within a
  codeword ``fill_next`` is congruent to 40k modulo 257 after k full beats and stays below 297, so 256 would need
  k = 212 modulo 257, beyond the 128 full beats. The mutant is equivalent, but the prover did not settle it within
  its time.
- Top, mutant 25, test enable inverted at the clock gate of lane 1. With ``scan_en`` at 0 this forces lane 1's clock
  on. A disabled lane is held in reset, so only clock power changes. The power figure of the ``dormant`` run would
  show it, and no bench run can.
- Top, mutant 91, the deskew's lane selection loaded in every cycle except the one that declares alignment. Only
  the destriper reads the selection, and only for a row with ``row_valid`` high, which needs alignment in that
  cycle and the two before. While aligned, the lane numbers must equal those taken at alignment, else alignment
  drops in the next cycle. The selection in force at a row was therefore loaded in an aligned cycle from the lane
  numbers taken at alignment, and no port differs. The prover did not settle it.
- Lane, mutant 104, ``rx_after_marker`` raised in cycles without ``rx_valid``. The partition's interface defines the
  flag only with ``rx_valid``, and the top takes it only ANDed with ``rx_valid``, so no top port shows it and the
  top-level bench cannot catch it.

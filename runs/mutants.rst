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

=============  ==========================  ==============  ==============
level          bench                       all (of 30)     control (of 20)
=============  ==========================  ==============  ==============
pcs_lane       workload only               19              13
pcs_lane       eleven runs                 27              16
pcs_lane       twelve runs                 30              19
empoli_pcs     eleven runs                 26              16
empoli_pcs     twelve runs                 27              19
=============  ==========================  ==============  ==============

Survivors that remain
---------------------

Each stays listed here until a test catches it. None is removed by a change of the design.

- Top, deskew overflow (bit 7 of a FIFO count inverted). While aligned every lane delivers 80 blocks per 165 cycles,
  so a FIFO stays near the skew accepted at alignment; a lane that stops delivering has lost codeword lock, which
  drops alignment first. We found no input at the ports that overflows a FIFO.
- Top, output packer of the lane 2 decoder (bit 7 of the next fill inverted in the compare with 257). The fill
  follows a fixed sequence in every codeword, whatever the data, and the flipped bit changes the decision only at a
  fill that the sequence never reaches. Not proved.
- Top, test enable inverted at the clock gate of lane 1. With ``scan_en`` at 0 this forces lane 1's clock on; a
  disabled lane is held in reset, so only clock power changes. The power figure of the ``dormant`` run would show
  it; no bench run can.
- Top, the deskew's lane selection loaded while unaligned. Not resolved; the selection appears to be settled before
  alignment is declared.
- Lane, ``rx_after_marker`` raised in cycles without ``rx_valid``. The top reads the flag only with ``rx_valid``, so
  no top port shows it. Not resolved.

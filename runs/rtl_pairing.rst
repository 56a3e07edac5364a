Register pairing in the rtl check
=================================

The lane's first full sign-off run (``lane-signoff-1``, commit ``3de24e1``) failed ``rtl``, although every output
of the routed lane was proved equal to the RTL::

    fail registers: 1024 of 4020 registers' next states differ from the RTL:
        u_decoder.u_chien_forney.lambda_term[1][0], ... and 1019 more
    note: 489 registers of the RTL have no partner: u_decoder.u_chien_forney.omega_term[6][8], ...
    note: 378 registers of the final netlist have no partner: _47588_,
        u_decoder.u_chien_forney.omega_term[0][10], ...
    outputs: 109 of 109 outputs proved equal to the RTL

Cause
-----

The check pairs registers by name. Three steps of our synthesis renamed or moved registers:

- Yosys turns an unpacked array into a memory. Its coarse pass merges the words that one clock edge writes into one
  wide word, and the flops of that word take the first word's name (``lambda_term[0][0]`` to ``lambda_term[0][79]``
  for eight 10-bit words). Every array of the solver, the search pass, the transcoder and the codeword lock was hit.
- The FSM pass recoded the counters of the codeword lock, the marker lock and the encoder.
- Yosys merged two registers into the read port of a constant table: the encoder's ``LONG_BLOCK[block_index]``
  became a register of its own (``_48259_``) and the receive transcoder's control type table moved behind a register
  of its 4-bit index (``control_type[3:0]``).

Fix
---

``flow/common/synth.tcl`` maps arrays to flops word by word right after elaboration (``memory -nowiden -nordff``),
and ``flow/common/synth.mk`` adds ``-nofsm -nordff`` to Yosys's own script. We checked each step with
``signoff run --only rtl`` on the lane's synthesized database (``1_synth.odb``, before scan), about four minutes a
run:

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers that differ
     - without partner (RTL / netlist)
     - verdict
   * - ``lane-signoff-1`` (routed)
     - 1,024 of 4,020
     - 489 / 378
     - fail
   * - word-by-word arrays
     - 407 of 4,500, and output ``cw_lock``
     - 18 / 24
     - fail
   * - and ``-nofsm``
     - 321 of 4,512
     - 0 / 5
     - fail
   * - and ``-nordff``
     - 0
     - 0 / 0
     - pass (30 of 13,930 points on 20,000 random cycles)

Word-by-word mapping costs cells where an array is written with constant indices. The striper's 8 x 4 row buffer
of 66-bit blocks grew from 5,605 to 10,623 generic gates in a Yosys run of that module alone, so it is now a packed
array (7,603). Lane synthesis went from 26,967 to 27,273 cells and the top from 25,044 to 25,067.

What was not run: the rtl check of the top. It runs in the top's full sign-off run.

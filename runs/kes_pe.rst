Key-equation solver size
========================

The plan sizes the lane at 24,000 cells and leaves ``KES_PE``, the number of processing elements of the solver, to
the first synthesis, anywhere from 4 to 22.

Run ``lane-synth-1`` synthesized the whole lane at ``KES_PE`` = 8 with the flow's own script (Yosys, ASAP7 RVT and
LVT, clock gating, no scan yet)::

    28784 4.52E+03 cells
    Chip area for module '\pcs_lane': 4521.093200

The decoder's own unit synthesis gave its share at each size. The solver costs about 450 cells an element.

=======  ================  =============================
KES_PE   decoder cells     solver time (cycles)
=======  ================  =============================
4        15,538            14 x 6 = 84, plus pipeline
8        17,209            14 x 3 = 42, plus pipeline
22       22,005            14 x 1 = 14, plus pipeline
=======  ================  =============================

Every value in the range keeps the solver inside the 165-cycle codeword time, so throughput holds and only the
decode latency moves. The smallest value comes nearest the planned size, so we set ``KES_PE`` = 4. Run
``lane-synth-2`` then gave 26,969 cells (4,308 um2 with the two macros), still 12% over the plan. The rest of the
excess is in the output packer of the decoder (a 257-bit window with a 40-position shifter) and the encoder, and
is left as it is: the lane meets timing at placement with 216 ps to spare, and the limit on the synthesized netlist
is 1.5 times the planned size.

At ``KES_PE`` = 4 the decoder's buffer delay is 355 to 392 cycles, and a row is rewritten at least 88 cycles after
it was read, so the two macros of 128 rows hold enough.

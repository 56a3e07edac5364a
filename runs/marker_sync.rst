Marker format and false codeword lock
=====================================

The first marker format carried ``SYNC`` twice, at bit 0 and again at bit 152 behind ``~SYNC``. The reference
model's self-test, which follows the specification literally, showed a lane that relocked 152 bits late after a loss
of lock::

    note: relock after a loss lands at line bit 105752 (codeword 20 + 152)

A hunt that starts inside a marker finds the second copy, and that copy repeats one marker period later, so the
verify step passes. From then on every codeword is uncorrectable, the marker counts as neither good nor bad, no
miss ever comes, and the lane never recovers.

We changed the specification: bits 215:152 of the marker now hold a constant of their own, and ``SYNC`` appears in
the marker only at bit 0. A scan over every lane number, every BIP value and every offset from 1 to 193 found no
other copy of ``SYNC`` inside the marker. The model, the vectors, the transmit marker and the self-test were changed
with it; the self-test now checks that a relock after a loss lands on a codeword boundary, and passes
(``5450 passed, 0 failed``).

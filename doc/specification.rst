empoli-pcs specification
========================

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port. The link layer hands it 64b/66b blocks,
two per lane-clock cycle. The block stripes them round-robin over four lanes, and each lane transcodes four blocks to
one 257-bit block, scrambles it, inserts alignment markers, protects 20 such blocks with an RS(528,514) codeword and
sends the result as a 32-bit SerDes word every cycle. The receive side locks to codewords, corrects up to seven symbol
errors per codeword, removes the markers, descrambles, rebuilds the 66-bit blocks, deskews the four lanes and hands two
blocks per cycle back to the link layer.

The design has two hardened levels. ``pcs_lane`` is one lane's transmit and receive path and is placed four times
(``u_lane0`` to ``u_lane3``). ``empoli_pcs`` is the top: striping, deskew, destriping, the AHB-Lite registers, clock
and reset control. Port and register details are in the interface document.

The striping rule (a packet starts on lane 0) and the rule that periodic markers leave all lanes in the same cycle are
taken from the InfiniBand Architecture Specification, Volume 2, physical layer transmit logic (data striping and
SKIP ordered sets). Its 8b/10b coding is replaced here by 64b/66b.

Clocks and modes
----------------

==============  ==========  ================  =========================================================
clock           port        period            domain
==============  ==========  ================  =========================================================
``clk_lane``    west        1.2412 ns         SerDes words in both directions, link layer, datapaths
``clk_fabric``  west        2.5 ns            AHB-Lite registers and counters
==============  ==========  ================  =========================================================

The two clocks are asynchronous. The SerDes delivers receive words on the transmit word clock. Each partition has one
clock port, ``clk``, fed from its own clock gate at the top.

Two modes are signed off. In ``func`` both clocks run at the periods above. In ``shift`` both clocks run at 10 ns from
one tester source and ``scan_en`` is 1. Capture uses the functional clocks.

Full rate is 64 blocks per 33 cycles in each direction: a lane carries 80 blocks per codeword, and a codeword of
5280 bits takes 165 cycles at 32 bits a cycle.

Block format
------------

A block has 66 bits. Bits 1:0 are the sync header and bits 65:2 the payload, bit 0 first on the line. Payload bit
``p`` is block bit ``p + 2``.

============  =====================================================
``[1:0]``     meaning
============  =====================================================
``2'b10``     data block (first bit on the line 0, second 1)
``2'b01``     control block; its type is payload bits 7:0
``2'b00``     invalid; also marks blocks of an uncorrectable codeword
``2'b11``     invalid
============  =====================================================

The idle block is a control block of type 0x1E with all other payload bits 0, that is ``{56'h0, 8'h1E, 2'b01}``. A
start block is a control block of type 0x78. A transfer on ``ll_tx`` or ``ll_rx`` carries two blocks, block 0 in bits
65:0 and first in order.

Transmit path
-------------

Striping
~~~~~~~~

The striper (``pcs_tx_stripe``) collects accepted blocks into rows. In 4x (``lane_enable`` = 4'b1111) a row has four
blocks, and block ``k`` of the stream goes to lane ``k mod 4``. In 1x (``lane_enable`` = 4'b0001) a row has one block
and every block goes to lane 0.

- A start block always goes to lane 0. If it arrives while the row under construction is partly filled, the rest of
  that row is filled with idle blocks and the start block opens the next row. This also holds for a start block in
  block 1 of a transfer.
- A row leaves the striper, one block to each enabled lane in the same cycle, whenever the lanes can take it. If no
  complete row is waiting, a partly filled row is completed with idle blocks and sent, or an idle row is sent when the
  striper holds no block, so that the lanes never starve.
- The link layer therefore sees idle blocks at ``ll_rx`` that it never sent. They carry no information and a receiver
  drops them.
- The striper buffers eight rows. Each transfer can open two rows (two start blocks), so ``ll_tx_ready`` is high
  while at least two rows stay free after the transfers already taken.
- After a retrain, codeword 0 carries the marker and idle rows only. ``ll_tx_ready`` first rises while codeword 0 is
  sent, early enough that the buffer is full when codeword 1 starts. From then on, as long as ``ll_tx_valid`` stays
  high, no idle block is inserted, and the line stream of each lane follows from the accepted blocks alone.
- A retrain drops the blocks held in the striper and in the lanes.

Rows are numbered 0 to 79 within a codeword. Codewords are numbered from 0 after each reset of the transmit path.
Rows 0 to 3 of codeword ``c`` form the marker row group when ``c mod marker_period`` is 0. Their blocks carry no
link-layer data (the striper sends idle blocks flagged ``tx_marker``), and each lane replaces the 257-bit block they
form by its marker. All enabled lanes start from one reset and follow the same schedule, so the markers leave all
lanes in the same cycle. Codeword 0 starts with a marker, so a receiver can lock soon after a retrain.

Transcoding
~~~~~~~~~~~

Each lane turns four consecutive blocks (``b0`` to ``b3`` in order of arrival) into one 257-bit block ``x``, bit
``x[0]`` first on the line.

If all four are data blocks, ``x[0]`` is 1 and ``x[64k+64:64k+1]`` holds the payload of block ``k``.

Otherwise ``x[0]`` is 0 and ``x[1+k]`` is 1 exactly when block ``k`` is a data block. A block with an invalid header is
sent as a control block. Let ``j`` be the first block that is not a data block. Its type is compressed to
its upper nibble, ``x[8:5]`` = type bits 7:4. From ``x[9]`` upwards the blocks follow in order: blocks before ``j``
with their 64 payload bits, block ``j`` with payload bits 63:8 (56 bits), and blocks after ``j`` with all 64 payload
bits, their own type bytes included. This fills exactly 257 bits.

The receiver restores the type of block ``j`` from its nibble:

======  =====  ======  =====  ======  =====  ======  =====
nibble  type   nibble  type   nibble  type   nibble  type
======  =====  ======  =====  ======  =====  ======  =====
0x1     0x1E   0x5     0x55   0x9     0x99   0xD     0xD2
0x2     0x2D   0x6     0x66   0xA     0xAA   0xE     0xE1
0x3     0x33   0x7     0x78   0xB     0xB4   0xF     0xFF
0x4     0x4B   0x8     0x87   0xC     0xCC   0x0     none
======  =====  ======  =====  ======  =====  ======  =====

Nibble 0 gives block ``j`` header 2'b00 and type 0x00. A block with ``x[0]`` = 0 whose four flags are all 1 is
delivered as four blocks with header 2'b00, laid out as in the all-data case. Control blocks after ``j`` keep the
type byte that they carry.

Transcoding comes before scrambling, so the receiver reads the flags and the compressed type in clear.

Scrambler
~~~~~~~~~

Bits ``x[256:1]`` of every 257-bit block that is not a marker pass through a self-synchronous scrambler with the
polynomial 1 + x^39 + x^58, ``x[1]`` first. ``x[0]`` is sent unscrambled.

    s(n) = d(n) xor s(n-39) xor s(n-58)

The state is the last 58 scrambled bits. After reset every state bit is 1. Marker blocks neither pass through the
scrambler nor advance it. The descrambler computes ``d(n) = s(n) xor s(n-39) xor s(n-58)`` over the same bits of the
same blocks, with the same reset state.

Marker and BIP
~~~~~~~~~~~~~~

The marker is a 257-bit block that is sent unscrambled as the first block of its codeword. ``SYNC`` appears in it
only at bit 0, so a search that starts inside a marker cannot lock to a later copy.

==================  ====================================================
bits                content
==================  ====================================================
``x[63:0]``         ``SYNC`` = 64'h9C6B_3A51_E2D4_7F08
``x[65:64]``        logical lane number (``lane_id`` of the lane)
``x[71:66]``        0
``x[79:72]``        ``BIP``
``x[87:80]``        ``~BIP``
``x[151:88]``       ``~SYNC``
``x[215:152]``      64'h5A3C_96E1_0FD2_4B87
``x[256:216]``      ``~SYNC[40:0]``
==================  ====================================================

``BIP`` bit ``i`` is the even parity over every bit ``x[m]`` with ``m mod 8`` = ``i`` of every 257-bit block sent
after scrambling since the previous marker, or since reset for the first marker. Markers are not included. The
receiver computes the same over the corrected blocks ahead of its descrambler and compares it with the next marker's
``BIP``. A mismatch is a BIP error event. A marker is compared only while marker lock is held, so the marker that
gains it is not compared either. The comparison is skipped for the first marker after marker lock is gained, for a
marker in an uncorrectable codeword, and for a marker whose interval held an uncorrectable codeword (those codewords
are counted as uncorrected instead).

RS(528,514) encoder
~~~~~~~~~~~~~~~~~~~

The code is over GF(2^10) with the primitive polynomial x^10 + x^3 + 1. A field element is a 10-bit vector whose bit
``i`` is the coefficient of alpha^i. The generator polynomial is

    g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^13)

Twenty 257-bit blocks (a marker, if any, first) make the 5140-bit message. Message bit ``10k + b`` is bit ``b`` of
message symbol ``k``, for ``k`` = 0 to 513. The codeword is

    c(x) = m(x) x^14 + (m(x) x^14 mod g(x)),   m(x) = sum of symbol k times x^(513-k)

so symbol 0 is the highest coefficient. The codeword is sent as 528 symbols, the message first and then the 14 parity
symbols from the coefficient of x^13 down to that of x^0, each symbol with bit 0 first. The encoder takes four
symbols (40 bits) per beat, 132 beats per codeword.

Gearbox and line order
~~~~~~~~~~~~~~~~~~~~~~

Codewords follow each other with no gap. Bit ``n`` of the lane's line stream (codeword ``n / 5280``, bit
``n mod 5280``, counted from the first codeword after reset) is bit ``n mod 32`` of SerDes word ``n / 32``. Codeword
boundaries therefore fall on word boundaries at the transmitter. The gearbox takes 40 bits on four cycles of five and
sends 32 bits every cycle on ``serdes_tx_data``. While a lane is in reset its ``serdes_tx_data`` is 0, and the
first non-zero word after reset is word 0 of codeword 0, which starts with the marker.

Receive path
------------

Codeword lock
~~~~~~~~~~~~~

``pcs_rx_cw_lock`` compares the 64 bits at each of the 32 bit offsets of the incoming stream with ``SYNC`` every
cycle. The received stream may start at any bit offset.

- Hunt: an exact match of all 64 bits at some bit position ``P`` makes ``P`` the candidate.
- Verify: the marker exactly ``marker_period * 5280`` bits after the candidate is found when at most 3 of its 64
  ``SYNC`` bits differ from ``SYNC``. Then the lane is in codeword lock. Otherwise the search returns to hunt.
- Locked: a marker is expected every ``marker_period * 5280`` bits. One with at most 3 differing bits is a hit and
  clears the miss count. One with 4 or more is a miss, and three misses in a row drop the lock and return the search
  to hunt.

While locked, codewords start every 5280 bits from the locked marker, and the first codeword after every expected
marker position is flagged as a marker codeword. No codeword enters the decoder unless its marker was found in verify
or in lock, or it follows such a marker within the lock.

The compare is made on the line before correction, so a line bit error in ``SYNC`` is an error of the compare. We
allow 3 of them because release 1.2's exact compare lost lock on errors that the code corrects. At a line bit error
ratio of 2e-5, where RS(528,514) still keeps the codeword error ratio near 3.3e-13 (8 or more of 528 symbols), the figures are these.

======================================================  ====================  ====================
figure                                                  exact compare (1.2)   at most 3 bits (1.3)
======================================================  ====================  ====================
a marker missed                                         1.28e-3               1.0e-13
three markers missed in a row                           2.1e-9                1.0e-39
mean time to a loss, one lane, ``marker_period`` 4096   4.6 days              2.5e28 years
mean time to a loss, 144 lanes of a 36-port switch      46 minutes            1.8e26 years
mean time to a loss, one lane, ``marker_period`` 4      6.5 minutes           2.5e25 years
======================================================  ====================  ====================

A marker arrives every ``marker_period`` x 165 cycles, 838.9 us at the reset value and 819 ns at the shortest period
of 4. The hunt keeps its exact compare, so a false candidate in random data is as rare as before (2^-64, 5.4e-20 at a
bit position). A random 64-bit word lies within 3 bits of ``SYNC`` with probability
(1 + 64 + 2016 + 41664) / 2^64 = 2.4e-15, so a false lock needs a false candidate and then such a word at its verify
position. Every shift of ``SYNC`` by 1 to 8 bits differs from it in at least 26 bits, so a bit slip is not taken for
a marker at the old offset.

The receive gearbox already aligns the raw words to the codeword's bit offset, so it makes the compare, on the first
two aligned 32-bit words of each marker codeword at the expected position. Cycle t0 is the cycle in which the
marker codeword's first raw word stands at the expected position in ``pcs_rx_cw_lock``.

=====  ==========================================================================================================
cycle  step
=====  ==========================================================================================================
t0     expected marker position. In verify or in lock a check starts.
t1     the marker codeword's first raw word leaves ``pcs_rx_cw_lock``
t3     the gearbox holds codeword bits 31:0, whose differing bits are counted and kept saturated at 4
t4     the gearbox holds bits 63:32, and the two counts give the verdict
t5     the verdict reaches ``pcs_rx_cw_lock``, which updates verify, lock and the miss count
t6     ``cw_lock`` shows the new state, and from a lost lock or a failed verify the stream carries no more words
=====  ==========================================================================================================

The marker codeword's first five raw words cannot wait for the verdict, so they pass on as if the marker were found.
In verify they are marked provisional. When the verdict is a miss that ends the stream (in verify, or in lock with two
misses already counted), the gearbox cancels the marker codeword at t4, before its first beat, and drops every later
word of it until no valid word is left in the gearbox. The decoder and all that follows therefore see no part of such
a codeword. ``cw_lock`` rises at t6 on a found marker in verify and falls at t6 on the third miss, five cycles later
than in release 1.2. A hunt that follows a failed verify or a lost lock starts with the raw word of t6, so an exact
``SYNC`` that starts in one of the five words after t0 is not a candidate. A reset of the lane clears the check, the
count and the cancel with the lock state.

RS decoder
~~~~~~~~~~

The decoder computes the syndromes ``S_j = c'(alpha^j)``, ``j`` = 0 to 13, at four symbols per cycle. A key-equation
solver (reformulated inversionless Berlekamp-Massey) with ``KES_PE`` processing elements finds the error locator and
evaluator, then a Chien search and Forney pass at four symbols per cycle writes a list of at most seven error positions
and values. A symbol error at index ``k`` (0 for the first symbol sent) has the locator alpha^(527-k).

- With all syndromes 0 the codeword is passed unchanged.
- If the locator has degree ``L`` of 1 to 7 and exactly ``L`` distinct roots among the 528 symbol positions, the
  ``L`` symbols are corrected and the codeword counts as corrected.
- Otherwise the codeword is uncorrectable. It is passed uncorrected, every 66-bit block built from it carries header
  2'b00, and it counts as uncorrected. So do the four blocks of the first non-marker 257-bit block after it,
  because the descrambler state still holds bits of the bad codeword.

Because the search pass ends before the codeword leaves the delay buffer, an uncorrectable codeword is known before its
first block leaves. A codeword with more than seven symbol errors can also decode to a wrong codeword and count as
corrected; this is inherent in the code and its probability is small.

The delay buffer holds the codeword-aligned line data in two ``fakeregfile_128x64`` macros used side by side as one
128-bit wide memory, three 40-bit beats per row, so a codeword takes exactly 44 rows. The read data feeds the correction
XOR in the cycle after the read, with the error mask prepared in flops.

Marker lock and removal
~~~~~~~~~~~~~~~~~~~~~~~

``pcs_rx_marker`` removes the first 257-bit block of every marker codeword. A removed block whose ``x[63:0]`` equals
``SYNC`` is a good marker and its ``x[65:64]`` becomes the lane's logical lane number. Two good markers in a row gain
marker lock; three bad markers in a row lose it. A marker in an uncorrectable codeword is neither good nor bad.
While codeword lock is not held, marker lock is cleared and the BIP accumulation starts again, so the first
comparison after a relock is on a full interval.

Descrambler, transcoder and block lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descrambler and the reverse transcoder mirror the transmit path. The first 66-bit block after each marker is
flagged to the top.

Block lock counts sync headers of the blocks that leave the lane, leaving out blocks marked as uncorrectable. It is
gained after 64 valid headers in a row. While it is held, every 64 counted blocks form a window, and 16 or more invalid
headers in a window lose it. No block is counted while codeword lock is lost, so block lock keeps its value. Block
lock is reported in the status register; it does not stop the data.

Deskew and destriping
~~~~~~~~~~~~~~~~~~~~~

``pcs_rx_deskew`` keeps one FIFO per lane in a ``fakeregfile_128x64`` (64-bit payloads) with the two header bits and
the flag of each entry in flops.

- Unaligned: every FIFO restarts (empties) at each flagged block that it writes, with that block at its head, so the
  newest flagged block of a lane is always its candidate. A candidate expires once its lane has written more than 110
  entries after it. Alignment is declared as soon as every enabled lane holds a candidate, marker lock and codeword
  lock. In 4x the logical lane numbers of the four lanes must also be 0 to 3, each once. Candidates expire lane by
  lane and never as a group, so a lane that regains lock pairs its first flagged block with the next flagged blocks
  of the other lanes. A lane writes nothing while it is out of codeword lock and its first block after a relock is
  flagged, so no candidate outlives a loss of lock. When alignment is dropped, the candidates held at that time are
  cleared.
- Aligned: every enabled FIFO is read in the same cycle, one row per read, whenever each holds a block. Every later
  flagged block must leave in the same row on every enabled lane. Otherwise, or if a FIFO overflows or a lane loses
  marker lock or codeword lock, alignment is dropped and the search starts again from the unaligned state.

250 ns of skew is 201.4 cycles, or 97.6 blocks at 80 blocks per 165 cycles, so the 128 entries leave 30 for the burst
pattern of the decoder output. A marker period of at least 4 codewords (316 blocks a lane after marker removal)
exceeds twice the skew, so the alignment is unique.

``pcs_rx_destripe`` orders each row by logical lane number and hands two blocks per transfer to ``ll_rx``, the block
of logical lane 0 first. In 1x two consecutive rows form one transfer. ``ll_rx_link_up`` is high while every enabled
lane holds marker lock and the deskew is aligned. ``ll_rx_valid`` is high only while ``ll_rx_link_up`` is high.

Registers and crossings
-----------------------

``pcs_ahb_regs`` is a 32-bit AHB-Lite slave on ``clk_fabric`` with zero wait states. The register map and the outcome
of every access that meets another event are given in the interface document.

- ``lane_enable`` is 4'b1111 for 4x, 4'b0001 for 1x and 4'b0000 for a disabled port. Any other value disables the port
  and sets the status error bit. It resets to 0, so a port is dormant until software enables it.
- ``marker_period`` (reset 4096) counts codewords between markers. Writes below 4 are ignored and set the error bit.

Configuration reaches ``clk_lane`` as a held bus qualified by a synchronized toggle. The lane-side copy is on the
ungated lane clock, so a write made while the port is dormant is taken. The fabric side sends the whole configuration
once after its own reset, after every register write to ``CONTROL`` or ``MARKER_PERIOD``, and whenever a synchronized
"lane out of reset" flag rises. The lanes stay dormant until the first load after a lane reset.

Counter events cross as one toggle per event and counter into ``clk_fabric``. The fabric edge detector loads the
synchronized toggle in every cycle and counts a change only while ``ahb_hresetn`` is high and the synchronized "lane
in reset" flag is clear. A lane reset must neither add nor lose a count, so the lane side first lets every toggle
change be counted, then raises the flag and only then clears the toggles. In the table, edge 0 is the first
``clk_lane`` edge at which the reset sequencer sees the synchronized ``rst_lane_n``, and edge r is the last.

=====================  ==================================================================
edge                   lane side
=====================  ==================================================================
0                      the lane partitions and the top datapath are put in reset
1                      the last event raised by a lane reaches its toggle, and the toggles
                       are held (they take no event from edge 2)
17                     the "lane in reset" flag is set
25 to max(25, r + 1)   the toggles are cleared
max(34, r + 10)        the flag and the hold are released
=====================  ==================================================================

- The lanes clear their event flops at edge 1, so the hold drops no event that a lane raised.
- The 16 cycles (19.9 ns) from edge 1 to edge 17 cover the count of the last toggle change. Its path is bounded to
  one lane period (1.24 ns). The first synchronizer stage takes it at the next fabric edge, or at the one after if
  that sample goes metastable. The second stage and the edge detector take one fabric cycle each. The count is
  therefore complete 1.24 + 4 x 2.5 = 11.24 ns after the change, which leaves 8.6 ns of margin and would still hold
  for a fabric period of 4.65 ns.
- The eight cycles (9.9 ns) between the flag and the first clear, and between the last clear and the release,
  exceed the 6.24 ns in which a change reaches the first stage in the worst case. The fabric therefore sees the flag
  set whenever a toggle moves to 0.
- After the power-up reset, every reset runs the whole sequence, however short, so the flag lasts at least 17 lane
  cycles and the fabric always sees it.
- The reset history, the fabric's event synchronizers and its edge detectors take no reset. Until a reset has filled
  them, their power-up values can start a clear with the flag low or count a change that no toggle made. The history
  holds only reset values 37 lane cycles after ``rst_lane_n`` falls (three synchronizer stages and 34 cycles of
  history), and the fabric then needs three of its own edges to take the flag and the cleared toggles. The
  interface's power-up reset of 64 lane cycles and 32 fabric cycles, both resets together, covers this with about
  25 ns to spare.

The lane side takes no configuration load while the toggles are held. The fabric sends the configuration again when
the flag falls, so no lane can start and raise an event that the hold would drop. A retrain leaves the toggles as
they are, because a lane in reset raises no event. While ``ahb_hresetn`` is low the edge detectors load the toggles
without counting, so a fabric reset adds no count.

Clocks, resets and power control
--------------------------------

``rst_lane_n`` is asynchronous and active low. It passes a three-flop synchronizer of plain flops in the ungated lane
domain and is then used synchronously, because the kit has no scan flop with an asynchronous reset. ``ahb_hresetn``
follows the AHB convention: it is asserted and released synchronously to ``clk_fabric`` and used directly, so the slave
answers an access in the first cycle after it rises.

The clock control at the top holds one clock gate per lane partition and one for the top's own lane datapath, within
20 um of the ``clk_lane`` root. Five domains are gated: lane 0 to lane 3 and the top datapath (striper, deskew,
destriper). The always-on part of the lane domain holds the reset synchronizer, the configuration copy, the gate
enables, the reset sequencer and the counter toggles.

- A retrain starts on release of the synchronized ``rst_lane_n``, on a configuration load that changes
  ``lane_enable`` or ``marker_period``, and after a lane reset on the first configuration load. Every gated domain then
  gets a 16-cycle reset pulse with its gate forced on, so every flop sees the reset.
- After the pulse, an enabled domain has its gate opened and its reset released. All enabled lanes and the top
  datapath leave reset in the same cycle, so the lanes run in lockstep.
- A domain that stays disabled has its gate closed while its reset stays asserted, so its outputs hold their reset
  values. ``ll_tx_ready``, ``ll_rx_valid`` and ``ll_rx_link_up`` are then low, and a port held in reset burns no clock
  power either.
- The top datapath is enabled whenever lane 0 is. Lanes 1 to 3 are enabled only in 4x.

No port accepts a transfer while the logic behind it is in reset. ``ll_tx_ready`` is low from the fifth lane cycle of a
reset, which the synchronizer and the reset pulse take to reach it, through a retrain, and rises no earlier than the
second cycle after the top datapath leaves reset. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is OKAY during ``ahb_hresetn``.

The target for a dormant port is at most 12% of full-load standard-cell power at the slow corner (SS, 0.63 V,
100 C) with ``clk_lane`` running. Below the domain gates a dormant port burns no dynamic clock power. The root of
``clk_lane`` up to the gates, the gates themselves and the always-on flops still take the clock, and their power is
reported beside the ratio.

Floorplan
---------

The die is a 2:1 rectangle. The four partitions stand in a row along the south edge, lane 0 at the west, over a strip
of port buffers, and the top band above them holds the top's logic and the four deskew macros. The outline follows
from the lane's synthesized area, and the floorplan scripts compute it from each new synthesis.

- Partition: the cells with every flop costed as a scan flop (4,087 um2 in run ``lane-synth-2``) at 53% utilization,
  plus the two buffer macros (562 um2), give a core of 8,273 um2. With the height twice the width less the band, the
  strip and the channels, the partition is 74.7 x 116.6 um.
- Die: four partitions and three channels of 6.05 um (whole multiples of the 0.432 um site) make 317.1 um, so the die
  is 317.1 x 158.8 um (50,340 um2). The strip is 4.32 um and the band is the remaining 37.8 um, which holds the
  33.6 um macros upright with their halos.
- The outline frozen with the RTL (run ``lane-synth-3``) is a partition of 75.168 x 116.640 um with channels of
  6.048 um, so the partitions' clock pins stand at x = 37.6, 118.8, 200.0 and 281.2 um, and a die of
  318.816 x 159.840 um with a band of 38.88 um.
- The partition's SerDes pins are on its south edge (transmit in the west half, receive in the east half), its pins
  to the top on the north edge and its clock pin at the middle of the north edge. The buffer macros stand upright at
  the east side of the partition with their pin edge facing west, beside the receive path.
- The deskew macros stand upright in the band above their lanes, mirrored so that their pin edges face the band's
  centre. The striper and destriper sit at the centre under the ``ll_`` pins. Registers, crossings, clock control and
  reset synchronizers sit at the west end under the ``ahb_``, ``clk_`` and ``rst_`` pins.
- Partitions route on M1 to M5 and bring their supplies out on M5 straps. The top routes to M7, and M8 and M9 carry
  only power.

Power grid
----------

The chip feeds each supply from a bump array at 50 um pitch, with rows at 25, 75 and 125 um, VDD columns at
x = 37.8 um plus multiples of 50 um and VSS columns 25 um to the west of them; each bump's pad is about 16 um
across. M8 and M9 carry only power, so both are meshes over the whole
die. Sign-off takes 0.463 ohm a square for M5, 0.401 for M8 and M9, and 11.8, 8.2, 8.2 and 6.3 ohm a cut for V5 to
V8, and it judges the drop at 0.7 V. The drop budget is 0.75% in a partition and 2.25% (15.8 mV) at the top.

Currents at the workload's power (82.3 mW on VDD in run ``top-signoff-1``):

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.7 V
   * - each lane (its own run's power, buffer macros included)
     - 16.0 mW
     - 22.9 mA
   * - band, channels and strip (deskew macros at 1.5 mW each)
     - 18.3 mW
     - 26.1 mA
   * - whole die
     - 82.3 mW
     - 117.6 mA

Grid:

- M9: straps 1.76 um wide and 5.556 um apart, VDD and VSS in turn, so that 50 um is nine periods and each bump's
  pad covers three straps of its net, the middle one centred under it. That is 32% of M9 for each net (1.27 ohm a
  square across the straps).
- M8: straps 1.0 um wide and 2.0 um apart, VDD and VSS in turn, 25% of M8 for each net (1.6 ohm a square). Both
  layers keep 1 um between straps (M8.S.8, M9.S.8) and no strap is wider than 2 um (M8.W.5, M9.W.5).
- V8: a 9 x 16 array of cuts at each crossing of an M8 and an M9 strap of one net (0.04 ohm).
- Stacks from M8 to every M5 strap of its net that it crosses: seven rows of single cuts on each lane's straps, three
  on the band's, so that no M6 pad is taller than 640 nm (M6.W.2). The band's stacks are shorter because M6 is its
  only horizontal signal layer over the deskew macros, and its cells draw about a fifth of the current.

Sign-off draws a lane's current at the middle of each of the lane's M5 pin straps, all at y = 62.64 um. Each lane
has 16 straps of each net, so each carries about 1.4 mA. The M8 straps are placed so that a VDD strap lies 1.0 um
below that line and a VSS strap 1.0 um above it. From the middle of a lane strap:

.. list-table::
   :header-rows: 1

   * - path
     - resistance
   * - 1.0 um of 0.12 um M5 to the nearest stack
     - 3.9 ohm
   * - one stack of seven cuts on V5, V6 and V7
     - 4.0 ohm
   * - the strap as a ladder of stacks 4 um apart (M5 between them 15.4 ohm), M8 taken as ideal
     - 4.8 ohm

At 1.4 mA that is 6.9 mV (1.0%), and the nearest stack takes about half of it. This drop lies on the lane's pin
straps but is part of the top's figure, because sign-off draws the lane's current there in the top's analysis; the
lane's own 0.75% covers its cells from its pins inward. Sign-off joins every strap's middle to one node of the
lane, so the straps share the current by their feed, and a strap far from a bump column of its net carries less
than 1.4 mA. The mesh adds the spread from the bumps to the lane: about 22.9 mA a lane from the three nearest bumps through
M9 and M8 at 1.3 to 1.6 ohm a square, about 4 mV. The expected top drop is therefore about 11 mV (1.6%) against
2.25%, and with the lane's own 0.32% (run ``lane-signoff-4``) about 1.9% against the 3% of both levels.

The stacks cost routing. Over a lane, every 2 um in y a row of M6 pads about 0.6 um tall stands on each M5 strap,
one every 2.7 um along the row, so about 30% of the M6 tracks over a lane take no horizontal run longer than about
2.5 um. The top routes across the lanes mostly north to south on M7 and uses M6 over them only for short jogs; in the
band, where M6 carries the horizontal traffic, the three-row stacks close about 14% of its tracks at each M5 strap.
Global routing of the top checks both.

Clock tree
----------

``clk_lane`` enters at the middle of the band's west edge. The root drives the five clock gates, which stand in a
column at x = 2.2 um beside the pin, within 3 um of the root, and one root buffer that carries the top's ungated
registers. Every register of the domain, partitions included, must lie within 100 ps of every other at SS and at FF,
and each partition's registers within 30 ps of the top's (the release targets are 75 ps and 10 ps). A partition's
register arrival is its clock pin's arrival plus its own mean insertion delay, compared with the mean arrival at the
top's ``clk_lane`` registers. Flat timing across both levels checks both rules at both corners.

Lane clock trunk
~~~~~~~~~~~~~~~~

Each lane gate drives its partition's clock pin, at the middle of the partition's north edge, through five
repeaters (BUFx12f, LVT) and a pin driver (BUFx3, RVT) that stands right above the pin. The four paths follow an
H-tree laid along the band's lowest rows, just above the partitions and below the FIFOs:

- from the gate, down from the band's middle to the lowest rows and east to the band's centre (x = 159.4 um), about
  176 um in three equal segments;
- from the centre to the quarter point between two partitions' pins (x = 78.2 um for lanes 0 and 1, x = 240.6 um for
  lanes 2 and 3), 81.2 um in two segments;
- from the quarter point to the pin driver, 40.6 um, and from the pin driver down into the pin, under 2 um.

Lanes 0 and 1 turn west at the centre and lanes 2 and 3 go on east, and lane 1 and lane 2 turn back at their quarter
point. Every path is about 298 um long and has the same segments, so every lane has the same wire and cell delay
at every corner. Each lane's repeaters take a row of their own, so the paths differ by less than 1 um. The segments
run on M6 and M7 with a rule of double width and spacing (0.064 um each), which halves their resistance and their
coupling. M6 and M7 are the top's upper signal layers and lie above the partitions' M1 to M5 and the FIFOs' M1 to M4,
so the trunk needs no opening anywhere. The top's other upper clock nets, those that drive no register, run on M6 and
M7 as well, without the rule.

The two levels' trees do not scale alike between the corners: a lane's registers come 1.54 times later at SS than at
FF after its clock pin (its views: 217.9 and 141.4 ps), the top's registers 1.82 times later after the port. A lane's
path to its pin must therefore scale more steeply than any buffer does, or the lane ends early at SS and late at FF.
Release 1.2's first pass had no pin driver: the last repeater drove the 41 um from the quarter point into the pin,
a delay of wire alone (14 to 18 ps at SS, 14 to 16 ps at FF once routed) with 48 to 60 ps of slew at the pin at both
corners, and the lanes came 5 to 7 ps early at SS and 24 to 27 ps late at FF (top-route-6, extracted again). The pin
driver removes that wire from the pin, and as a small RVT cell it gives the pin about 67 ps of slew at SS and 29 ps at
FF (42 ps at typical, under the 60 ps limit for a clock pin), which the lane's registers follow (the views' latency
table rises 16 ps at SS and 5 ps at FF over that range). On placement estimates (run ``top-cts-25``) the lanes then
lie 2.5 to 4.0 ps early at SS and 9.2 to 10.2 ps late at FF once the tree stage ends; with a BUFx12f LVT pin driver
instead (``top-cts-26``) they lay 13.3 to 14.6 ps early at SS and 9.2 to 10.1 ps late at FF.

The flow adds, where a lane comes earlier than the top's registers, the same number of buffers in front of every
lane's pin, chosen so that the worse of the two corners' offsets from the top's register mean is smallest; where the
lanes come later, the top is delayed at the datapath gate and the root buffer as long as that brings the worst lane
nearer. The lanes' paths are alike, so they get the same count and stay together at every corner. Before this trunk
the gated clocks ran straight to their pins, 280 um for lane 3 against 40 um for lane 0, and the nearer lanes made up
the difference with buffers, whose delay shrinks at the fast corner more than a wire's: in release 1.1 lane 3 stood
20.8 ps ahead of the top at SS and 3.0 ps behind it at FF in flat timing, and the skew was 88.0 ps at SS.

The ECO stage, on extracted parasitics, chooses for each lane its pin driver among the BUFx3 to BUFx12f buffers of
both Vts (BUFx2 would give the pin 60 ps of slew at typical) and how many of its trunk repeaters, up to the three
nearest the gate, are RVT instead of LVT. A lane's own tree speeds up more from SS to FF than the top's, and an RVT
repeater delays a lane by 7 to 10 ps at SS against 3 to 4 ps at FF, in the same footprint. The combination whose lane
lies nearest to its aim at both corners is kept, and balance buffers go in front of a lane's pin where that brings it
nearer still. Arrivals are the midpoints of early and late at each corner, as flat timing takes them. The aim is
5.8 ps after the top's register mean at SS and 4.0 ps after it at FF, the offsets between the ECO's figures and flat
timing measured on release 1.2's first release run (``release-7``). On release 1.2's final layouts
(``top-own-12``) flat timing puts the lanes 1.7 to 5.0 ps before the top's registers at SS and 5.0 to 8.2 ps after
them at FF, with BUFx6f RVT pin drivers on lanes 0, 1 and 3, and a BUFx12f LVT driver and one RVT repeater on
lane 2.

The top's tree
~~~~~~~~~~~~~~

Given the lanes' clock pins with their insertion delay, the tree builder spread the top's own registers over 380 ps,
so the lane pins and the lane gates are held back while the top's tree is built. The datapath gate stays on the
port's net, and the ungated registers hang behind one root buffer beside it. Once the tree is built, every clock wire
of the top's tree is cut to 60 um, the lane gates rejoin the port and the trunk is built. The flow then groups the
top's ``clk_lane`` registers by their nearest clock gate and brings every group within 8 ps of the latest one at the
slow corner, by buffers at the highest pin that serves a group alone. Every arrival is taken midway between early
and late, as flat timing takes it, and a lane's register arrival is its clock pin's arrival plus the lane's mean
register arrival for the slew at that pin, which its views give for each corner. The five root gates are ICGx4 and
the clock gates that synthesis inserts are ICGx2, all in LVT.

SRAM clock pins are taken off the macro tree and hung on the register tree. The SRAMs have only a typical view and a
50 ps hold time that also binds at the fast corner. Their inputs come straight from registers beside them, so each
FIFO is clocked ahead of the top's registers; its inputs then need fewer hold buffers, and its read data, 218 ps
after its clock, gains that time. The FIFOs' clock pins count in the skew window, and at the slow corner the advance
is about twice as long as at the fast one, so the advance comes after the balance and is bounded at the slow corner,
90 ps before the domain's latest sink. A feeder buffer beside the driver of a net higher up the tree drives the FIFO's
own buffer, so that the upper net takes only one more pin. The ECO stage gives a FIFO a buffer more if extraction
puts it more than 95 ps before the latest sink.

The link layer's port delays count from the register nearest the top's mean register arrival at both corners, and
OpenSTA credits no common clock path between that reference and a port register. An input's hold check sets the
reference's early arrival (0.95 of it) against the capturing register's late one (1.05 of it), 49 ps apart at SS
with both at 490 ps. A clock group that holds mostly link-layer input registers (the striper's ``in_block0`` and
``in_block1``, behind one synthesized gate) is therefore brought to 0.95 / 1.05 of the reference's arrival at both
corners, by feeding its gate from a net higher up the tree, and a group of output registers to the reference's
arrival. The constraints are read without the tree while the tree changes and again with it just before timing
repair, so that repair counts from the same reference as sign-off.

``clk_fabric`` has its own small tree at the west end.

The partition's tree
~~~~~~~~~~~~~~~~~~~~

The partition's clock pin feeds the ungated register tree and 30 clock gates that synthesis inserts for register
enables, each with a subtree of its own. The tree builder balances each gate's subtree against the ungated registers
with whole delay buffers (``delaybuf_*``, BUFx24) computed at the slow corner: three of them in a chain at the root of
the ungated register tree, since that tree has one level less than a gate and its subtree, and six more at branch
points between gated subtrees of different depth. Synthesis maps the gates to ICGx1 in RVT, which slows down more at
the slow corner than the LVT buffers around it, so the gated groups and the ungated registers parted by 20 ps more at
SS than at FF. The flow makes them ICGx2 in LVT before the tree is built, and after it gives each gated group the
number of BUFx2 buffers at its gate's clock input that brings its mean arrival nearest to the ungated registers' at
both corners, or a gate one size stronger where a group comes later than them at both corners.

The two register files are written by registers of a few gated groups and need 50 ps of hold at the fast corner.
Each is clocked from a buffer of its own, fed through a feeder beside the driver of a net higher up the tree, at the
lowest level that clocks it no later than the earliest of its writers at both corners (within 2 ps).

Scan
~~~~

The chains of both levels run through one clock-gate group after another, each group in 4 um columns, so each chain
crosses into a group once. Once the tree is built, the chains are stitched again in the same group order, each group
now leaf by leaf (leaves in column order of their centres, flops in column order inside a leaf), so that most links
join two flops on one leaf and share their whole clock path. A scan link between two groups crosses two branches of
the tree, whose arrivals parted by up to 45 ps at the fast corner in release 1.0, and stitched by location alone,
scan links took 6,316 of the top's 9,783 hold buffers (``top-eco-2``) and 1,916 of the partition's 3,328
(``lane-route-3``). By group alone, 371 of the partition's 391 scan hold buffers sat on links between two leaves of
one group (``lane-route-4``).

Threshold voltages
------------------

The mask set has no SLVT implant, so the run-time copy of the kit that every step reads holds only the RVT and LVT
libraries, and no netlist, tree, hold fix or ECO can pick an SLVT cell. LVT is the first flavour: flops, clock
buffers, ties and hold buffers come from it. Synthesis and repair pick RVT or LVT for logic by timing. A census of
every netlist fails on any SLVT cell.

Budgets between the levels
--------------------------

The buses between a partition and the top run from a flop on one side to a flop on the other. The partition's
constraints give the top's side 40% of the lane period (496 ps) for its clock-to-output and the route across the
band, and keep 60% inside the partition. SerDes ports keep the specification's 435 ps at both levels. The static drop
budget of 3% is split 0.75% inside a partition and 2.25% at the top, since the two add.


Sizing
------

``KES_PE`` sets the number of processing elements of the key-equation solver; the plan accepts 4 to 22. With ``P``
elements the solver takes 14 x ceil(22/P) cycles plus its pipeline, at most 84 plus pipeline at ``P`` = 4, always
inside the 165-cycle codeword time. The value is chosen from the first synthesis so that a lane comes nearest
24,000 cells.

empoli-pcs interface
====================

This note gives what is seen at the ports and registers of ``empoli_pcs`` and of the ``pcs_lane`` partition. The
formats on the line and the lock and deskew rules are in the specification.

Top-level ports
---------------

=====================  =====  =====  ============  ==========================================================
port                   dir    bits   clock         meaning
=====================  =====  =====  ============  ==========================================================
``clk_lane``           in     1                    lane clock, 805.66 MHz
``clk_fabric``         in     1                    fabric clock, 400 MHz, asynchronous to ``clk_lane``
``rst_lane_n``         in     1      async         lane-domain reset, active low
``ll_tx_valid``        in     1      clk_lane      a two-block transfer is offered
``ll_tx_ready``        out    1      clk_lane      the transfer is taken in this cycle if valid
``ll_tx_data``         in     132    clk_lane      block 0 in bits 65:0, block 1 in bits 131:66
``ll_rx_valid``        out    1      clk_lane      a two-block transfer is delivered; no ready
``ll_rx_data``         out    132    clk_lane      block 0 in bits 65:0, block 1 in bits 131:66
``ll_rx_link_up``      out    1      clk_lane      every enabled lane has marker lock and deskew is aligned
``serdes_tx_data_lK``  out    32     clk_lane      transmit word of lane K (K = 0 to 3), bit 0 first
``serdes_rx_data_lK``  in     32     clk_lane      receive word of lane K, bit 0 first
``ahb_hresetn``        in     1      clk_fabric    AHB-Lite HRESETn, synchronous
``ahb_hsel``           in     1      clk_fabric    slave select
``ahb_haddr``          in     12     clk_fabric    byte address; bits 1:0 are ignored
``ahb_htrans``         in     2      clk_fabric    NONSEQ and SEQ start a transfer
``ahb_hwrite``         in     1      clk_fabric    write when 1
``ahb_hsize``          in     3      clk_fabric    every size is taken as a word access
``ahb_hwdata``         in     32     clk_fabric    write data, in the data phase
``ahb_hready``         in     1      clk_fabric    previous transfer done
``ahb_hreadyout``      out    1      clk_fabric    always 1 (zero wait states)
``ahb_hresp``          out    1      clk_fabric    always 0 (OKAY)
``ahb_hrdata``         out    32     clk_fabric    read data, in the data phase
``scan_en``            in     1      shift         scan shift enable, also every clock gate's test enable
``scan_in``            in     20     shift         chains 0 to 3 at the top, then four per lane in lane order
``scan_out``           out    20     shift         chain outputs, in the same order
=====================  =====  =====  ============  ==========================================================

A transfer on ``ll_tx`` takes place in a cycle where ``ll_tx_valid`` and ``ll_tx_ready`` are both 1. ``ll_tx_ready``
does not depend on ``ll_tx_valid`` in the same cycle. An offer that has not been taken may be changed or withdrawn.

Registers
---------

The slave answers every access with zero wait states and OKAY. Read data is driven in the data phase from the
address registered in the address phase. Unmapped addresses read 0 and ignore writes. Bits that the table does not
list read 0 and ignore writes, and a ``MARKER_PERIOD`` write is judged on bits 15:0.

==========  =================  =====  ============  ===================================================
address     name               reset  access        content
==========  =================  =====  ============  ===================================================
0x000       ``CONTROL``        0      read/write    [3:0] ``lane_enable``
0x004       ``MARKER_PERIOD``  4096   read/write    [15:0] codewords between markers, at least 4
0x008       ``STATUS``         0      read only     see below
0x010-01C   ``CORRECTED``      0      read, clear   codewords with corrected symbols, lane 0 to 3
0x020-02C   ``UNCORRECTED``    0      read, clear   uncorrectable codewords, lane 0 to 3
0x030-03C   ``BIP_ERRORS``     0      read, clear   BIP mismatches, lane 0 to 3
==========  =================  =====  ============  ===================================================

The counter of lane ``K`` is at the base address plus ``4K``. Counters are 32 bits wide and saturate at 0xFFFFFFFF.
Any write to a counter clears it, whatever the data.

=======  ========================  =========================================================================
bits     field                     meaning
=======  ========================  =========================================================================
[3:0]    ``cw_lock``               codeword lock of lane 0 to 3
[7:4]    ``marker_lock``           marker lock of lane 0 to 3
[11:8]   ``block_lock``            block lock of lane 0 to 3
[12]     ``link_up``               the value of ``ll_rx_link_up``
[13]     ``config_error``          ``lane_enable`` holds an illegal value, or a write to ``MARKER_PERIOD``
                                   below 4 was ignored since the last write to ``CONTROL``
[14]     ``config_loaded``         the lane domain holds a configuration loaded since its last reset
=======  ========================  =========================================================================

``STATUS`` bits 12:0 and 14 are synchronized from the lane domain and lag it by up to four fabric cycles. Bit 13 is
kept in the fabric domain and shows a write in the next read.

``lane_enable`` values:

======  =============================================
value   port
======  =============================================
0000    disabled (dormant)
0001    1x, every block on lane 0
1111    4x
other   disabled, ``config_error`` set
======  =============================================

Events that meet
----------------

The table gives the outcome wherever two requests or events meet on one register or resource.

=====================================================  ================================================================
case                                                   outcome
=====================================================  ================================================================
counter clear and an increment in the same cycle       the counter reads 1 afterwards
read of a counter in the cycle it increments           the read returns the value before the increment
read right after a write to the same register          the read returns the written value (0 for a counter, or 1 if an
                                                       increment met the clear)
write to ``CONTROL`` during a retrain                  the new value is loaded when the crossing completes; if it
                                                       changes ``lane_enable`` the retrain starts again with it
two configuration writes in quick succession           the lane domain ends with the last written values; an
                                                       intermediate value may be skipped
``MARKER_PERIOD`` written while running                the port retrains with the new period (a write of the
                                                       running value does not retrain it)
configuration write while the port is dormant          taken by the lane-side copy on the ungated clock
configuration write during a lane reset, up to the     kept in the registers and loaded when the lane-in-reset
fall of the lane-in-reset flag                         flag falls
AHB access in the first cycle after ``ahb_hresetn``    accepted and completed with zero wait states
rises
``ll_tx_valid`` in the first cycle after the lane      not taken, because ``ll_tx_ready`` is still low; the link layer
reset or a retrain ends                                holds the transfer until ``ll_tx_ready`` rises
start block in block 1 of a transfer                   block 0 goes to its lane, the rest of that row is filled with
                                                       idle blocks and the start block opens the next row on lane 0
``ll_tx`` transfer while a marker row group is due     the marker rows are sent first; ``ll_tx_ready`` is low while the
                                                       buffer is full
lane event in the last cycles before a lane reset      counted like any other event, and the reset adds none
=====================================================  ================================================================

Resets
------

At power-up both resets must be low together, with both clocks running, for at least 64 ``clk_lane`` cycles and
32 ``clk_fabric`` cycles. They may then be released in either order. A shorter first reset can leave an event counter
at 1 and the link-layer, SerDes and ``STATUS`` outputs unknown, because flops of the counter crossing and the reset
sequencer take no reset and only the reset fills them. The link-layer outputs take their reset values within five
``clk_lane`` cycles of the start of a reset.

After the power-up reset, a reset of one domain needs ``rst_lane_n`` low for three ``clk_lane`` cycles or
``ahb_hresetn`` low across one rising edge of ``clk_fabric``, while the other domain runs.

``rst_lane_n`` alone returns every lane-domain flop to its reset value, including the lane-side configuration copy
and the counter toggles. The toggles are cleared only after every event that the lanes raised before the reset has
been counted. The lane-in-reset flag falls at least 34 lane cycles after the reset starts and 10 after it ends, and
the port is dormant until then. The fabric side then sends the configuration again by itself. The counters in the
fabric domain keep their values, count every event raised before the reset and add none for the reset itself.

``ahb_hresetn`` alone returns the registers and counters to their reset values and sends the reset configuration
(``lane_enable`` = 0) to the lane domain, so the port goes dormant until software enables it again. The edge
detectors load the toggles without counting while ``ahb_hresetn`` is low, so the counters start at 0.

Partition ports
---------------

``pcs_lane`` has one clock, ``clk``. Every output comes from a flop.

======================  =====  =====  ================================================================================
port                    dir    bits   meaning
======================  =====  =====  ================================================================================
``clk``                 in     1      gated lane clock from the top
``rst``                 in     1      synchronous reset, active high, from a flop of the top's reset control
``scan_en``             in     1      scan shift enable
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs
``lane_id``             in     2      logical number sent in this lane's markers
``marker_period``       in     16     codewords between markers, static while the lane is out of reset
``tx_block``            in     66     block from the striper
``tx_valid``            in     1      ``tx_block`` is valid; only in a cycle after one with ``tx_ready`` high
``tx_marker``           in     1      with ``tx_valid``: the block belongs to the marker row group
``tx_ready``            out    1      the lane can take a block in the next cycle
``serdes_tx_data``      out    32     transmit word
``serdes_rx_data``      in     32     receive word
``rx_block``            out    66     received block
``rx_valid``            out    1      ``rx_block`` is valid
``rx_after_marker``     out    1      with ``rx_valid``: the first block after a marker
``rx_lane_number``      out    2      logical lane number of the last good marker
``cw_lock``             out    1      codeword lock
``block_lock``          out    1      block lock
``marker_lock``         out    1      marker lock
``corrected_event``     out    1      one-cycle pulse for a codeword with 1 to 7 corrected symbols
``uncorrected_event``   out    1      one-cycle pulse for an uncorrectable codeword
``bip_error_event``     out    1      one-cycle pulse for a BIP mismatch
======================  =====  =====  ================================================================================

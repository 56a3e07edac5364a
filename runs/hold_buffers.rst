Hold buffers of both levels
===========================

The top after its ECO (``top-eco-2``) holds 9,783 hold buffers and the routed lane (``lane-route-3``) 3,328. We
traced every one of them to the endpoints it delays with ``scripts/hold_breakdown.tcl`` (commit ``3ba7819``) to find
out which paths need them and why. Nearly all of them make up for clock skew: the capture register's clock arrives
later than the launch register's, mostly between registers that share little of the tree. Scan links that cross
clock gate groups are the largest share at both levels.

Method
------

The script reads the routed database with the flow's written constraints and the routed parasitics, and times SS and
FF each in a session of its own with the run-time kit's libraries (the lanes' views of ``lane-route-3`` for the top).
These are the constraints that repair saw, so ``scan_en`` is released and the scan paths are timed.

- A hold buffer is an instance that repair named ``holdN`` with a buffer master on a data net. Every instance of that
  name qualified at both levels. The buffers form 4,258 trees at the top and 1,838 in the lane, a tree being the
  buffers behind one whose driver is no hold buffer.
- For each tree it finds the worst hold path to every endpoint through the tree's root, at each corner. A buffer
  belongs to the path through it that needs the most delay, and that path's endpoint gives the class.
- For every path it records the launch clock's early arrival, the capture clock's late arrival, CRPR, the library
  hold time, and the delay of the hold buffers on it. The slack without them is the slack less their cell delays.
- The skew that the check sees is the capture arrival less the launch arrival less CRPR. It is split into the
  difference of the two arrivals without their derates and the derates' pessimism on the clock path that the two
  registers do not share. Each register's clock gate group is its nearest gate up the tree.
- A path with k buffers of mean delay d that needs a delay N to meet the 10 ps repair margin keeps ceil(N/d) of them,
  at most k. We use this to estimate how many buffers each class needs today and under each candidate fix, by
  changing the path's skew or margin and nothing else.

With today's skew the estimate keeps 8,915 of the top's 9,783 buffers and 2,973 of the lane's 3,328. The rest are
more than the routed design needs, which we did not trace further. Each session's hold figure matches
sign-off's: +4.99 ps at FF on the top (``top-signoff-2``: +5.0 ps) and +5.53 ps at FF on the lane (``lane-signoff-4``:
+5.5 ps).

The top's parasitics are the ECO's own extraction, which sign-off read in ``top-signoff-2``. The base variant's file
has no nets for the 302 buffers of the ECO.

The script runs under ``openroad -no_init -exit`` and takes its inputs from the environment. It writes each corner's
table, a list of the buffers and the summary that the tables below come from into its output folder.

=====================  ==================================================================================
variable               content
=====================  ==================================================================================
``HOLD_ODB``           the routed database
``HOLD_SDC``           the constraints that the flow wrote with it
``HOLD_SPEF``          the routed parasitics, read at both corners
``HOLD_PLATFORM``      the run-time copy of the kit
``HOLD_LANE_VIEWS``    the lanes' views and latency files (top only)
``HOLD_STAGES``        pairs of stage name and earlier database, to tell which stage added each buffer
``HOLD_LAST_STAGE``    the name for buffers that no earlier database holds
``HOLD_LEVEL``         the design's name in the summary
``HOLD_OUT``           the output folder
``HOLD_MARGIN``        the repair margin, 10 ps unless set
``HOLD_THREADS``       threads of each corner's session, 1 unless set
``HOLD_REUSE``         1 merges the corner tables of an earlier run again without timing
=====================  ==================================================================================

For the top we gave it ``top-eco-2``'s database and parasitics, the base variant's constraints, and the base
variant's tree and global route databases as stages ``cts`` and ``grt`` (``HOLD_LAST_STAGE=eco``). For the lane we
gave it ``lane-route-3``'s final files with its own tree and global route databases.

Top (``top-eco-2``)
-------------------

Delays are the sum of the buffers' cell delays. Endpoints counts every endpoint that a path of the class reaches
through a hold buffer, including those whose buffers went to a class that needed more (the header and flag store's
1,128 inputs share their buffers with the FIFOs' write pins). The last two columns are the estimates with today's
skew and with every capture clock no later than its launch clock.

=====================  =======  =====  ============  ===  ========  ========  =========  ========  ============  ============================
class                  buffers  tree   global route  ECO  delay SS  delay FF  endpoints  FF binds  needed today  capture no later than launch
=====================  =======  =====  ============  ===  ========  ========  =========  ========  ============  ============================
scan links             6,316    5,330  728           258  167.1 ns  81.6 ns   3,255      5,091     5,876         10
FIFO write pins        1,955    1,839  112           4    56.7 ns   27.1 ns   298        1,885     1,719         665
link-layer inputs      776      573    173           30   20.6 ns   10.0 ns   137        4         767           129
lane boundary          650      84     566           0    16.8 ns   8.1 ns    240        650       469           0
other                  62       43     9             10   1.9 ns    0.9 ns    263        62        60            0
AHB inputs             20       20     0             0    0.4 ns    0.2 ns    10         20        20            16
header and flag store  3        0      3             0    0.1 ns    0.1 ns    1,128      3         3             0
synchronizers          1        0      1             0    0.0 ns    0.0 ns    1          1         1             0
striper row buffer     0        0      0             0    0.0 ns    0.0 ns    648        0         0             0
total                  9,783    7,889  1,592         302  263.6 ns  128.0 ns  5,979      7,716     8,915         820
=====================  =======  =====  ============  ===  ========  ========  =========  ========  ============  ============================

The scan buffers sit on the top's own chains: 76 on chain 0 (``clk_fabric``), 2,105 on chain 1, 2,933 on chain 2 and
1,202 on chain 3. The lanes' chains need none at the top. Where the chains' flops hang on the tree decides it:

=============================  =====  ======================  =======  ========  ===========  ===========
link between two flops         links  links with hold buffer  buffers  per link  raw skew SS  raw skew FF
=============================  =====  ======================  =======  ========  ===========  ===========
on one leaf                    1,218  0                       0        0         76.8 ps      45.7 ps
in one gate group, two leaves  843    318                     369      0.44      75.0 ps      44.7 ps
across two gate groups         3,339  2,750                   5,934    1.78      78.8 ps      46.2 ps
=============================  =====  ======================  =======  ========  ===========  ===========

The raw skew is the late capture less the early launch before CRPR. It is about the same for all three, and what
differs is how much of the clock path the two flops share, which CRPR then credits. The chains' flops hang on 510
leaves in 64 gate groups.

Worst path of each class, at the corner that binds it (arrivals in ps, skew after CRPR):

=====================  =========================================  =====  =================  =================  ============  =============================
class                  path                                       binds  launch/capture SS  launch/capture FF  skew SS / FF  slack without buffers SS / FF
=====================  =========================================  =====  =================  =================  ============  =============================
scan links             ``scan_in[1]`` to ``side_store[0][127]``   SS     498.6 / 620.1      309.5 / 397.5      +121.5/+88.0  -90.4 / -78.2
FIFO write pins        ``in_block[4]`` to FIFO 0 ``wdata_in[2]``  FF     511.3 / 632.3      315.3 / 404.6      +97.5/+77.2   -94.5 / -103.0
link-layer inputs      ``ll_tx_data[106]`` to ``in_block1[40]``   SS     498.6 / 609.8      309.5 / 381.1      +111.2/+71.6  -86.8 / -74.8
lane boundary          lane 0 ``rx_block[40]`` to deskew input    FF     500.0 / 598.0      295.4 / 368.5      +97.9/+73.1   -11.6 / -33.5
other                  deskew ``head[3][6]`` to read address      SS     472.7 / 572.6      292.9 / 353.1      +76.4/+48.1   -29.3 / -28.5
AHB inputs             ``ahb_haddr[3]`` to address register       FF     158.9 / 178.0      96.0 / 105.6       +19.1/+9.5    -7.3 / -12.0
header and flag store  ``in_block[198]`` to ``side_store``        FF     482.9 / 586.1      297.5 / 375.8      +79.7/+66.3   +29.3 / -20.3
synchronizers          event sync stage 1 to stage 2              FF     148.7 / 180.9      91.4 / 113.4       +14.0/+12.1   +32.6 / +5.6
striper row buffer     ``in_block1[24]`` to ``row_data[1344]``    FF     515.7 / 602.4      323.0 / 372.3      +40.4/+22.3   +115.4 / +43.4
=====================  =========================================  =====  =================  =================  ============  =============================

A port's launch is the arrival at the register that the constraints take as its reference
(``u_rx_deskew.side_store[1][143]``), and a lane's is its clock pin plus the lane's mean register latency. Means over
the buffered paths of each class, at their binding corner:

=================  =====  =====  ========  =======  ====  ====  ====  ==========
class              paths  skew   arrivals  derates  CRPR  data  hold  unbuffered
=================  =====  =====  ========  =======  ====  ====  ====  ==========
scan links         3,072  29.8   19.7      10.1     26.0  36.2  6.2   -9.8
FIFO write pins    292    50.6   29.6      21.0     13.6  46.8  50.0  -63.8
link-layer inputs  135    102.2  73.7      28.5     0.0   34.6  -6.4  -71.1
lane boundary      239    55.0   21.9      33.1     0.0   60.8  4.6   -8.8
=================  =====  =====  ========  =======  ====  ====  ====  ==========

Causes
~~~~~~

- Scan links (65% of the buffers). A bare QN-to-SI link takes about 36 ps at the binding corner. The check needs the
  flop's hold (6 ps), the uncertainty (10 ps) and the repair margin (10 ps) plus the skew, so every link whose capture
  clock comes more than about 10 ps after its launch clock needs a buffer. Stitching by location alone makes 3,339 of
  the 5,400 links run between two gate groups, where the two flops share less of the tree and take 1.78 buffers
  each. With every capture clock no later than its launch clock, 10 scan buffers would remain.
- FIFO write pins. The 50 ps hold alone takes 665 buffers even without skew. The other 1,050 come from the FIFOs'
  clock. The buffer beside each macro hangs below the parent of the nearest leaf, and the write pins see the clock
  on average 29.6 ps after the registers that write them without the derates, and 50.6 ps after them with the
  derates and CRPR.
- Link-layer inputs. These bind at SS. The port delays count from the reference register, and the striper's input
  registers are clocked up to 111 ps later at SS (82 ps without the derates).
- Lane boundary. 566 of the 650 came at global route. On the worst path, lane 0's registers arrive 33 ps (SS) and
  36 ps (FF) before the group of the deskew's input registers, and with the groups aligned 138 buffers would remain.
- Corners. 7,716 buffers bind at FF. The link-layer inputs and 1,225 of the scan buffers bind at SS.

Lane (``lane-route-3``)
-----------------------

The lane has no synchronizer, striper or deskew class. Its boundary class is the paths from its input ports and to
its output ports, timed from the reference register of its own constraints.

===============  =======  =====  ============  ========  ========  =========  ========  ============  ============================
class            buffers  tree   global route  delay SS  delay FF  endpoints  FF binds  needed today  capture no later than launch
===============  =======  =====  ============  ========  ========  =========  ========  ============  ============================
scan links       1,916    1,722  194           54.1 ns   26.2 ns   1,249      1,818     1,788         5
SRAM write pins  961      961    0             28.9 ns   13.7 ns   150        961       750           303
lane boundary    281      241    40            8.1 ns    3.9 ns    670        281       281           76
other            170      133    37            4.8 ns    2.3 ns    411        170       154           1
total            3,328    3,057  271           95.9 ns   46.1 ns   2,462      3,230     2,973         385
===============  =======  =====  ============  ========  ========  =========  ========  ============  ============================

The scan buffers split 459, 380, 506 and 571 over chains 0 to 3.

=============================  =====  ======================  =======  ========  ===========  ===========
link between two flops         links  links with hold buffer  buffers  per link  raw skew SS  raw skew FF
=============================  =====  ======================  =======  ========  ===========  ===========
on one leaf                    1,752  0                       0        0         41.3 ps      24.1 ps
in one gate group, two leaves  1,515  326                     328      0.22      41.3 ps      24.2 ps
across two gate groups         1,238  882                     1,583    1.28      41.7 ps      24.0 ps
=============================  =====  ======================  =======  ========  ===========  ===========

The chains' flops hang on 331 leaves in 31 gate groups.

===============  ========================================  =====  =================  =================  ============  =============================
class            path                                      binds  launch/capture SS  launch/capture FF  skew SS / FF  slack without buffers SS / FF
===============  ========================================  =====  =================  =================  ============  =============================
scan links       ``search_row[3]`` to ``forney_position``  SS     214.1 / 287.6      131.1 / 179.6      +73.6/+48.5   -41.7 / -37.0
SRAM write pins  ``row_data[2][17]`` to ``wdata_in[33]``   FF     219.2 / 301.3      132.4 / 188.1      +82.1/+55.7   -72.2 / -77.3
lane boundary    ``tx_block[21]`` to ``slot[1][21]``       FF     234.0 / 280.4      141.7 / 173.8      +46.4/+32.1   -22.5 / -33.9
other            ``last_marker`` to ``beat_marker``        FF     215.9 / 287.6      129.3 / 179.2      +71.7/+50.0   -24.1 / -32.1
===============  ========================================  =====  =================  =================  ============  =============================

The lane's skew has the same source, with two differences from the top. CRPR is zero on every class's worst path,
because the lane's gated and ungated branches part at the clock port, so the derates count on the whole clock path. The lane's
tree is not balanced by group either: its synthesized gates stay ICGx1 in RVT, and their groups arrive on average
13 ps before the ungated registers at both corners, and up to 30 ps at SS (mean arrivals 249.1 ps gated and 262.7 ps
ungated at SS, 150.5 and 163.7 ps at FF). Mean skew over the buffered scan links is 20.0 ps against a 32.8 ps link.

Candidate fixes
---------------

The savings are against the estimate of today's need (8,915 at the top, 2,973 in the lane) unless said otherwise.
They overlap and do not add.

#. **Scan stitching that follows the clock gate groups as well as location.** If the 3,339 links across groups at
   the top took the rate of the links within one group (0.44), with one crossing for each of the 64 groups at 1.78,
   the chains would need about 1,580 buffers instead of the 6,303 on their flop-to-flop links: about 4,700 fewer.
   In the lane, 1,238 links at 0.22 and 31 crossings give about 310 instead of 1,911: about 1,600 fewer. Ordering
   each group's flops by leaf goes further, since no link on one leaf needs a buffer.
#. **A tree whose leaves share more common path.** With no derate pessimism on the unshared clock path at all, the top
   would need 5,779 (3,140 fewer) and the lane 2,030 (940 fewer). That is an upper bound, since some of the path
   stays unshared. The lane's branches part at the port, so its buffers would gain most from a common trunk.
#. **Balance at FF as well as SS.** With every gate group's mean arrival aligned at FF, the top would need 8,050 (865
   fewer, 460 of them scan and 330 lane boundary) and the lane 2,424 (550 fewer). Aligning at both corners gives
   nearly the same (7,992 and 2,424), since most buffers bind at FF. The local skew inside the groups stays, and
   with it most of the buffers.
#. **CRPR in the flow's timer as in sign-off's.** No saving. The flow's timer already removes the pessimism: the
   global route report of the top's base variant shows ``clock reconvergence pessimism -27.41``, and our sessions
   with the flow's timer settings give sign-off's hold slack at both levels. The lane's zero CRPR comes from its tree
   and belongs to the second item.

Two more levers show in the breakdown. Clocking the FIFOs and SRAMs no later than the registers that write them would
bring the FIFO class from 1,719 to 665 at the top and the SRAM class from 750 to 303 in the lane (about 1,050 and 450
fewer), which would rank third. Repairing to zero margin instead of 10 ps would need 6,275 at the top and 1,829 in the lane, but it gives
the margin away.

Open points
-----------

- The estimates change a path's skew and keep everything else. They do not show new hold or setup misses on paths
  that have no buffers today, and taking a buffer off also changes its driver's load and the wire, which they leave
  out.
- The top's "ungated" group mixes the ``clk_lane`` registers behind the root buffer with the ``clk_fabric``
  registers, so its group offsets are wrong for the AHB and synchronizer classes (21 buffers together).
- A lane's arrival is its clock pin plus the views' mean register latency, not the latency of the register on the
  path.
- 167 plain buffers at the top and 102 in the lane sit between two hold buffers without the ``holdN`` name. They are
  not counted as hold buffers.
- Checks of the script on bad input: a corner table with a short line stops the merge (``FAIL line not understood``),
  a table without its end line stops it (``FAIL the SS table has no end line``), a missing parasitics file stops the
  run (``FAIL missing input``), and a session that breaks off stops it (``FAIL the SS session ended with an
  error``). Each ended with exit code 1.
- The top's two sessions took 9.1 minutes on one thread each, the lane's 4.4 minutes.

The top's new pass
------------------

The top's next pass (``top-place-3`` to ``top-eco-3``) took the two largest fixes and left the margin at 10 ps:

- The chains run through one clock-gate group after another, west to east, each group in 4 um columns
  (``scan_stitch.tcl``): the three ``clk_lane`` chains cross 51 groups, against about 3,300 links across groups
  before.
- Each FIFO's clock buffer moves up the tree before the balance until the FIFO is clocked ahead of the top's
  registers; after the balance the FIFOs lie 69 to 82 ps ahead at the fast corner (``cts_repair.tcl``).

The lanes were balanced on their views' slew tables and again in the ECO (see the view against flat record), and
the link-layer inputs were repaired against a port delay 15 ps earlier, which adds to their class.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-cts-11`` to ``top-eco-2``
     - ``top-cts-12`` to ``top-eco-3``
   * - tree (endpoints with hold misses)
     - 7,889 (3,671)
     - 1,611 (736)
   * - global route
     - 1,592
     - 218
   * - ECO
     - 302
     - 95
   * - in the final database
     - 9,783
     - 1,924

The worst path that the tree stage repaired is now a link-layer input into the striper (-94 ps before repair at
the slow corner): the port delay counts from the mean register arrival, and with 5% derates on a 510 ps clock path
and no common path to remove between the reference register and the capture register, such an input needs most of
that delay whatever the tree does. The top now stays within the plan's 2,000 hold cells on its own, but the lane's
3,328 were not touched, since the lane is not built again for hold buffers alone; the whole design holds
1,924 + 4 x 3,328 = 15,236.

The script on ``top-eco-3`` (its database, its extraction, the base variant's constraints, the tree and global route
databases as stages):

::

    class          buffers    cts    grt    eco    SS ps    FF ps endpts FF-bnd    now  align
    scan              550    376    104     70    15980     7772    514    542    520      2
    macro             183    179      4      0     5761     2759    142    183     87     87
    link_input        910    910      0      0    22728    11106    137     11    854    141
    ahb_input          30     30      0      0      669      334     10     30     30     18
    lane_boundary     206     86    110     10     5415     2616    189    206     99      0
    other              45     30      0     15     1261      611     90     30     44      0

    Scan buffers on links between two clock gate groups: 43, within one: 507

    link_input: ll_tx_data[18] -> u_tx_stripe.in_block0[18]$_DFFE_PP_/D, binds at SS
      SS: launch 435.4 capture 551.3 CRPR -0.0 skew +115.9 (groups +0.0, arrivals +89.6, derates +26.3)
          hold -8.5 data 27.4 buffers 7 of 178.0 ps slack 88.0 without them -89.9

Scan links fell from 6,316 to 550 buffers and the FIFO write pins from 1,955 to 183. The link-layer inputs are now
the largest class (910): the striper's input registers are clocked about 55 ps after the register that the port
delay counts from, and the derates add 26 ps at the slow corner. A tree that clocks those registers at the
reference, rather than with the latest group, would save most of them (141 needed if capture were no later than
launch); it needs another pass of the top's tree and was not tried.


The release run
---------------

The release run ``release-1`` (commit ``c4226d8``) bounds the FIFO clock advance at the slow corner so that the
``clk_lane`` skew stays within 100 ps (``top_clock_tree.rst``). The script on its top after the ECO check (its
database and extraction, the base variant's constraints, the tree and global route databases as stages):

::

    class          buffers    cts    grt    eco    SS ps    FF ps endpts FF-bnd    now  align
    scan              555    368    111     76    16228     7889    531    548    515      2
    macro             880    869     11      0    26647    12716    261    880    693    670
    deskew_store        2      2      0      0       95       42      2      2      2      0
    link_input        901    901      0      0    22502    10995    137     19    830    143
    ahb_input          30     30      0      0      669      334     10     30     30     18
    lane_boundary     165     67     70     28     4229     2053    152    165     95      0
    other              18     18      0      0      566      272     89     18     16      0

    macro: u_rx_deskew.read_address[1][0] -> u_rx_deskew.u_fifo1.u_macro/raddr_in[0], binds at FF
      FF: launch 256.1 capture 280.4 CRPR 14.7 skew +9.6 hold 50.0 data 40.8 buffers 3 of 45.4 ps
          slack 16.6 without them -28.8

The top holds 2,551 hold buffers (2,255 at the tree, 192 at global route, 104 in the ECO), against 1,924 in
``top-eco-3`` and the plan's 2,000. The FIFO write and address pins take 880 of them, against 183: their mean skew
is now 0.8 ps at the fast corner, and with every capture clock no later than its launch clock 670 would still be
needed, so it is the macros' 50 ps hold time that needs them. The advance that paid for that hold time before
(60 to 80 ps at the fast corner) would put the FIFOs outside the 100 ps window at the slow corner, where the advance
is about twice as long; within the window the FIFOs stand 7 to 25 ps ahead of the top's registers at the fast corner.
The class stays above the plan with that reason; a FIFO with a smaller hold time, or registers that write it on a
later leaf, would be the next step, neither tried. The link-layer inputs (901) have the cause given above.

The third flat-timing attempt
-----------------------------

The ECO of ``top-eco-4`` and of the release run ``release-2`` (commit ``9edf611``, the same layout) repairs hold
with the SerDes inputs timed 15 ps early (``flat_timing_eco.rst``). The script on that top after its ECO check,
with the same inputs as above:

::

    class          buffers    cts    grt  final    SS ps    FF ps endpts FF-bnd    now  align
    scan              555    368    111     76    16228     7890    531    548    521      2
    macro             880    869     11      0    26656    12720    261    880    740    680
    deskew_store        2      2      0      0       95       42      2      2      2      0
    link_input        901    901      0      0    22504    10997    137     19    825    143
    ahb_input          30     30      0      0      669      334     10     30     30     18
    lane_boundary     219     67     70     82     5444     2659    193    219     76      0
    other              18     18      0      0      565      271     89     18     16      0

The top holds 2,605 hold buffers (2,255 at the tree, 192 at global route, 158 in the ECO), 54 more than in
``release-1``, all at the lane boundary, where the SerDes inputs now carry 15 ps of margin. The tree and global route
stages are those of ``release-1``, so the other classes are unchanged.

Release 1.2, first pass
-----------------------

The lane was built again with its chains stitched by clock-gate group and then, once the tree is built, leaf by leaf
inside each group, its gated groups balanced against the ungated registers at both corners, its register files fed
from one level higher up to their writers' arrival, and its constraints read with the tree only once the tree is
final (``lane-route-5``, commit ``a8919c7``; ``runs/clock_recovery.rst``). The script on its final files, with its
tree and global route databases as stages:

::

    class          buffers    cts    grt  route    SS ps    FF ps endpts FF-bnd    now  align
    scan               41     28     13      0     1372      649     38     32     37      4
    macro             559    558      1      0    16937     8060    150    559    486    357
    lane_boundary     303    294      9      0     7766     3808    671    303    300    104
    other              73     59     14      0     2146     1037     81     73     66      0

    Scan links by where their flops hang
    place     links  buffered  buffers   per link      skew SS      skew FF
    leaf       4182         1        1       0.00         38.2         22.8
    group       293        24       24       0.08         39.0         23.3
    across       30         7        7       0.23         39.5         23.7

The lane holds 976 hold buffers (939 at the tree, 37 at global route), against 3,328 in release 1.1 and this
release's target of 1,200.

- Scan links: 41 (1,916 before). Stitched by group alone, 371 of 391 sat on links between two leaves of one group
  (``lane-route-4``). Taken leaf by leaf, 4,182 of the 4,505 links join two flops on one leaf, and 32 links keep
  a buffer.
- Register-file pins: 559 (961 before). The files are now clocked within 2 ps of their earliest writer, and
  with every capture clock no later than its launch clock 357 would still be needed: the files' 50 ps hold time
  at the fast corner needs them, as the top's FIFOs do.
- Lane boundary: 303 (281 before). The SerDes inputs bind. Their reference register is clocked 33 ps earlier
  at SS than the codeword lock's word registers that capture them (worst path ``serdes_rx_data[1]`` to
  ``u_rx_cw_lock.word[0][1]``), and these registers are ungated, so the top's treatment of its link-layer input
  group (its own gate fed higher up the tree) has no gate to act on here.
- Other: 73 (170 before), the key-equation solver's outputs into the Chien search's registers among them.

The FIFOs' writers. On the top's tree of this pass (``top-cts-21``, placement estimates, midpoint arrivals) the FIFO
clocks and the registers that write each FIFO stand at:

::

    FIFO u_rx_deskew.u_fifo0.u_macro clock 418.6 SS 239.1 FF; 80 writer pins, writers 450.6..472.6 SS, 256.1..268.5 FF
    FIFO u_rx_deskew.u_fifo1.u_macro clock 427.9 SS 239.8 FF; 80 writer pins, writers 444.7..470.1 SS, 251.2..264.3 FF
    FIFO u_rx_deskew.u_fifo2.u_macro clock 431.3 SS 242.3 FF; 80 writer pins, writers 447.1..470.1 SS, 254.1..264.4 FF
    FIFO u_rx_deskew.u_fifo3.u_macro clock 415.1 SS 241.1 FF; 80 writer pins, writers 453.7..500.8 SS, 259.5..285.5 FF

The writers already come 12 to 45 ps after their FIFO at FF. For a FIFO input to need no hold buffer at FF, the
writer's early arrival (0.95 of it) plus its clock-to-output (about 22 ps) must reach the FIFO's late arrival
(1.05 of it) plus the 50 ps hold time, 10 ps of uncertainty and the 10 ps repair margin: with the FIFO at 240 ps,
the writer must stand at about 313 ps, 73 ps after the FIFO. The same registers stand about 1.8 times as late at SS
as at FF, so that is about 130 ps at SS, and with the FIFO no earlier than 65 ps before the latest sink the writers
would become the latest sinks, 65 ps beyond them. Putting the writers on later leaves therefore cannot meet the
FIFOs' hold time inside the 75 ps window of this release, nor inside the specification's 100 ps; without the repair
margin it would still take about 115 ps at SS. The FIFO inputs keep their hold buffers for that reason.

Release 1.2, second pass: the top
---------------------------------

The top was built from its tree on the lane of ``lane-route-6`` with the lane clock trunk and its pin drivers
(``top-cts-25`` to ``top-eco-6``, commit ``30a8929``), and its ECO check then repaired hold once more on the
extracted layout (``top-eco-hold-2``, commit ``9bdaf2d``). Hold buffers by stage:

=====================  ========  ==========================================================================
stage                  buffers   note
=====================  ========  ==========================================================================
tree (``top-cts-25``)  1,167     1,070 in ``top-cts-24``, whose lanes stood one top delay step earlier
global route           82
ECO                    352       on the routed layout's parasitics before the ECO's own changes
ECO check hold round   45        on the extracted layout after the marker rounds, 7 ps margin
total                  1,646     target 1,700 (``make check-hold-count``); release 1.1: 2,605
=====================  ========  ==========================================================================

The classes of ``top-eco-6``'s 1,601, each hold buffer followed forward through buffers to its first other load
(the classifier of the first breakdown; a buffer whose first other load is a logic gate counts as "logic"):

=====================  ========  ===================
class                  buffers   release 1.1
=====================  ========  ===================
link-layer inputs      464       901
logic (unnamed gates)  474       (in the classes)
lane inputs            236       219
FIFO inputs            226       880
deskew registers       108
AHB registers          30
scan                   56        555
other                  7
=====================  ========  ===================

The FIFO inputs fell from 880 to 226 with the FIFO clock floor 65 ps before the latest sink (90 before), and the
scan links from 555 to 56 with the chains stitched leaf by leaf on the tree. The link-layer inputs stay the largest
named class: their group is clocked 41 ps before the port reference at SS on the tree's estimate and 9 ps off its
target after the level choice (``top-cts-25``), and their budget counts from the reference. The 474 buffers whose
first load is a gate were not traced further in this pass.

Release 1.2
-----------

The release run ``release-7`` counts 972 hold buffers in the lane and 1,641 at the top (``make check-hold-count``:
limits 1,200 and 1,700): 1,167 from the tree, 82 from global routing, 352 from the ECO and 40 from the ECO check's
hold round. Release 1.2 (``release-8``) counts 972 and 1,676: the same tree and global route, 380 from the ECO and
47 from the ECO check. The 35 more come from the early derate of 0.90 on the lanes' view arcs in both hold repairs,
which covers the views' late clock-to-output on lane 0's paths into the deskew (``eco_lane_balance.rst``). The
breakdown by class was not run on either release layout; the table above is of the second pass, whose tree, global
route and ECO gave the same counts as ``release-7``.
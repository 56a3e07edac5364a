Design review
=============

The plan was reviewed against the requirements before design work, by reading it from three sides: ordinary
operation, limits and mode changes, and budgets. Each finding gives the failing case, its severity, the fix now in
the plan and the specification, and the bench run or flow run that covers it. The recomputed figures that were found
right are 165 cycles per codeword, 64 blocks per 33 cycles, 250 ns as 201.4 cycles or 97.6 blocks, 14 x ceil(22/P)
solver cycles, a shortest marker period of 4 codewords against twice the skew, the pin counts per edge, and about
0.45 ns for a GF(2^10) multiply-add at the slow corner in LVT.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An uncorrectable codeword found only after its data left: with 8 errors and a degree-7 locator the root count
       is final after beat 131, but the message blocks have left by beat 128 with valid headers.
     - high
     - Chien and Forney run as a pass of their own into an error list before the read. The buffer holds about
       405 cycles of line data, three beats a row in two macros side by side.
     - bench run ``fec`` (8 and more symbol errors, errors in parity only, errors in the marker block)
   * - R2
     - Deskew paired markers of different periods: lane 0 misses a marker, lane 3 locks first, and the link comes up
       on misaligned rows.
     - high
     - FIFOs restart at each flagged block until aligned, alignment only within 110 entries, and every later flagged
       block must leave in one row, else realign.
     - bench run ``skew_max`` (corrupted marker on the early and on the late lane)
   * - R3
     - The transcoder saw scrambled control types, so 4 wrong bits became 12 after descrambling in most
       control-bearing blocks.
     - high
     - Transmit order is transcode, scramble, marker, encode, and receive mirrors it.
     - bench run ``workload`` (every control type in every position, line stream checked against the model)
   * - R4
     - A scrambler state without reset makes the line stream differ from the model and read X in four-state
       simulation.
     - high
     - Scrambler states and BIP accumulators reset to seeds given in the specification.
     - gate simulation from random and all-ones starts; the four-state Icarus run
   * - R5
     - Disabling a domain froze its outputs, so ``ll_tx_ready`` stayed 1 on a stopped clock; holding reset with the
       gate on broke the dormant power target.
     - high
     - Every reset of a gated domain is a 16-cycle pulse with the gate forced on, then a disabled domain stays in
       reset with its gate closed.
     - bench runs ``retrain`` and ``dormant``; dormant power figure
   * - R6
     - Configuration lost across a single-domain reset or while dormant.
     - high
     - Lane-side copy on the ungated clock, the fabric resends after its own reset and when the lane leaves reset,
       and lanes stay dormant until the first load.
     - bench runs ``reset_lane``, ``reset_fabric`` and ``dormant``
   * - R7
     - Counters counted resets: a cleared toggle looked like an event.
     - high
     - The fabric edge detector loads without counting during ``ahb_hresetn`` and while the synchronized lane-in-reset
       flag is set, which rises eight cycles before the toggles clear.
     - bench runs ``reset_lane`` and ``reset_fabric`` (all twelve counters read before and after)
   * - R8
     - An AHB access in the first cycle after reset was answered but lost.
     - high
     - ``ahb_hresetn`` is synchronous to ``clk_fabric`` and used directly.
     - bench runs ``ahb`` and ``reset_fabric``
   * - R9
     - The deskew macros (8.36 x 33.6 um, upright for their M4 pins) do not fit a 20 um band.
     - high
     - A band of about 38 um with the macros upright and mirrored; partitions near 71 x 110 um.
     - top floorplan run and the floorplan check in CI
   * - R10
     - SRAM power overstated by the kit's placeholder clock-pin energy, which breaks the drop budget.
     - high
     - The run-time copy of the view drops that energy, so each macro counts 1.5 mW; drop split 0.75% in a
       partition and 2.25% at the top.
     - power and drop checks at both levels
   * - R11
     - One uncorrectable codeword drops block lock, marker lock and link-up for up to 1.7 ms.
     - medium
     - Blocks of a flagged codeword are left out of block lock's count.
     - bench run ``fec`` (uncorrectable codeword in mid-traffic, ``ll_rx_link_up`` stays high); bench run ``locks``
       (an uncorrectable codeword on every lane: block lock, marker lock and link held)
   * - R12
     - The kit's simulation model of the macro is single-port with other pin names and ORs writes.
     - medium
     - The project's own 1R1W model with the Liberty's pin names serves RTL and netlists.
     - gate simulation of both netlists
   * - R13
     - Hold at the SRAM pins and across the partition boundary would cost about 2,300 hold cells.
     - medium
     - Lane outputs are registered at the top beside each FIFO, and partition clock pins are held within 30 ps of the
       top's registers.
     - fast-corner hold in the top's run and in the flat timing script; cell counts at each level

Second review
-------------

A second reading of the plan against the requirements raised five more cases. Each held for the plan as written, and
each now has a rule in the specification and a test or check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R14
     - An uncorrectable codeword with an error among its last 58 payload bits corrupts the first 58 payload bits of the
       next, clean codeword through the self-synchronous descrambler, so up to four wrong blocks would leave with
       valid headers.
     - high
     - Already in the design: the four blocks of the first 257-bit block after an uncorrectable codeword also carry
       header 2'b00 and stay out of block lock's count.
     - bench run ``fec`` (four uncorrectable codewords with an error in their last 58 payload bits: the 16 blocks
       after them arrive with header 2'b00); bench run ``locks`` (an uncorrectable codeword on every lane while
       14 of every 64 blocks carry an invalid header: block lock is held, and would be lost on every lane if the
       four blocks after the codeword were counted)
   * - R15
     - A marker in an uncorrectable codeword with a wrong lane number would give two lanes one logical number and
       misorder blocks until the next marker; a marker found by content would not be removed.
     - high
     - Already in the design: markers are removed and the next block flagged by the position that codeword lock
       gives, and a marker in an uncorrectable codeword is neither good nor bad, so its lane number and BIP are
       ignored and the last good lane number stays.
     - bench run ``locks`` (a marker codeword with more than seven errors reading lane 2: 80 blocks with header
       2'b00, link and status held, one more uncorrected codeword only)
   * - R16
     - Deskew that discards a whole marker group when its spread passes 110 entries never aligns after the leading
       lane alone relocks at a marker period of 4 codewords: every group it sees spreads over 230 entries.
     - high
     - Already in the design: each lane's newest flagged block is its candidate and expires only after its lane has
       written 110 entries past it, so the relocked lane pairs with the next flagged blocks of the others. The
       specification now says so.
     - unit bench ``deskew_relock`` (20 scenarios, both decoder paces); bench run ``skew_max`` (the leading lane
       relocks alone, and lines restored between the lanes' markers)
   * - R17
     - The 30 ps rule on partition clock pins conflicts with balancing the pins against the partition's insertion
       delay, and lets partition registers run 90 to 150 ps behind the top's.
     - high
     - The 30 ps limit applies to each partition's mean register arrival (pin arrival plus the partition's own
       insertion delay) against the top's, at the slow and the fast corner, and the tree is balanced that way.
     - flow's balance report (``top-cts-11``: lanes -8.9 to +9.0 ps slow, -2.2 to +5.7 ps fast); flat timing and
       skew script at both corners (``release-2``: lanes -20.8 to +1.4 ps at SS, -8.5 to +3.0 ps at FF)
   * - R18
     - A lane reset one cycle after a counter event raises the lane-in-reset flag before the fabric has counted the
       toggle, so about half such events are lost, as is any event between the flag and the clearing of the toggles.
     - high
     - The toggles are held from the second reset cycle, the flag rises 16 lane cycles after the last toggle change
       (the count takes at most 11.2 ns), the toggles clear 8 cycles later, and configuration loads wait until the
       flag falls.
     - unit bench ``counter_reset`` (112 scenarios at eight fabric phases; 212 misses before the fix, none after),
       whose lane stand-in places each event on the last edge before the reset, which the top-level bench, kept
       outside the design, cannot; bench runs ``reset_lane`` and ``reset_fabric`` (all counters read around each reset)

Review of the top power grid
----------------------------

The top's first grid missed the drop and the M6 pad rule, so the new grid in the specification's power grid section
was reviewed before its run, by reading the requirements and that section alone and recomputing its budget with a
resistive model of the straps. The figures found right are the currents (22.9 mA a lane, 26.1 mA for the band),
the strap widths and spacings against the deck's limits, the nine M9 periods in 50 um with each bump's pad over
three straps of its net, the 4.0 ohm stack of seven cuts and the 3.9 ohm of 1 um of lane M5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The bump columns' x positions were not in the section. With VDD columns at 25 um plus multiples of 50 um, a
       lane strap 46.5 um from the nearest column of its net drops 15.2 to 16.7 mV, over the top's 15.75 mV, if
       each strap draws its own share of the lane's current.
     - high
     - The columns are stated (VDD at 37.8 um plus multiples of 50, VSS 25 um to the west), so no lane strap is more
       than 37.3 um from a column of its net. Sign-off joins the middles of all of a lane's straps to one node, so
       the straps share the current by their feed; the per-strap case is the lane's own analysis, fed over all its
       pins.
     - drop check of the top's full run, read per lane and per net
   * - R20
     - The parallel stacks along a lane strap were counted as 3.3 ohm without the M5 between them; as a ladder the
       strap's input resistance is 4.8 ohm, 6.9 mV at 1.4 mA rather than 4.7 mV.
     - medium
     - Figure corrected to 4.8 ohm and 6.9 mV, and the section says that this drop belongs to the top's figure.
     - drop check of the top's full run
   * - R21
     - V8 was not in the budget; each M8 and M9 crossing near the lanes' middle carries about 0.9 mA.
     - low
     - The 9 x 16 cut array at each crossing (0.04 ohm) is stated and counted.
     - drop check of the top's full run
   * - R22
     - The M6 cost of the stacks over the lanes was not stated: a row of 0.6 um pads every 2 um closes about 30%
       of the M6 tracks over a lane to runs longer than about 2.5 um.
     - low
     - Stated in the section; the top routes across the lanes mostly on M7, and global routing checks both the
       lanes and the band.
     - global routing of the top's new pass (overflow)

Release 1.2 lane clock distribution
-----------------------------------

The new lane clock trunk, the partition's tree changes and the port groups of release 1.2 were given to one fresh
reading, with the requirements and the specification's clocking section only, before the top's first tree run
with them. It worked the delays, lengths and corners of the section through by hand. Its findings and what we did:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The lanes match each other but not the top: the lane path scales with the corner like its cells, while the
       padding it needs scales less, so whole BUFx2 steps leave a lane 13 ps from the top at one corner. The
       section's FF figure for the trunk was also low (67 ps from its own parts, not 60).
     - medium
     - The count is still chosen for the smaller worse offset of the two corners, and the ECO trims it on
       extracted parasitics. The trunk's figures are replaced by the tree stage's own (the gate and trunk take
       228 ps at SS and 119 ps at FF on placement estimates). A mixed or smaller balance cell was not tried.
     - tree stage log (``top-cts-18``: lanes -14.8 to -16.4 ps at SS and +16.2 to +17.4 ps at FF from the top);
       flat timing at SS and FF after the release run
   * - R24
     - FIFOs advanced 90 ps before the latest sink make the window at least 90 ps at SS, over the release's
       75 ps, and the ECO's 95 ps threshold leaves 5 ps to the requirement.
     - high
     - The tree stage's floor is now 65 ps before the latest sink and the ECO's 72 ps.
     - tree stage log (FIFO floor); flat timing at SS
   * - R25
     - The section does not say which clock arcs the top's Liberty views carry, over which sinks, and whether a
       partition pin counts with its own tree.
     - medium
     - The integration notes state the arcs: since release 1.1 the flow writes the four arcs of each clock port
       again from every sink, each lane pin with the lane view's tree added, and gives the flat range beside them
       with the sink that sets each end.
     - the views' clock arcs against flat timing (``make handoff``)
   * - R26
     - The band's lowest rows between the partitions and the FIFOs' halos are few, and the trunk's repeaters and
       the lanes' balance buffers must fit there.
     - medium
     - The repeaters take a row each and are legalized with the rest; the stage logs the trunk lengths after
       legalization.
     - tree stage log (``top-cts-18``: 298.0 to 299.6 um)
   * - R27
     - The H-tree's coordinates did not follow from the floorplan section's outline (74.7 um partitions).
     - low
     - That outline was the first synthesis's estimate; the floorplan section now gives the frozen one (75.168 um
       partitions, pins at 37.6 to 281.2 um), and the flow takes every point from the partitions' pins.
     - tree stage log
   * - R28
     - A balance buffer at the datapath gate's clock input sits on the port's net, toggles while the port is
       dormant and loads the net of the lane gates.
     - low
     - No change: it is placed only when every lane lies after the top at both corners, and the dormant check
       counts the root's power.
     - dormant power check
   * - R29
     - The scan subsection quotes the old tree's 45 ps branch spread at FF.
     - low
     - Kept as the cause that it was; the new spread is given by the hold-buffer record.
     - hold-buffer breakdown after the release run
   * - R30
     - A two-sided 2 ps tolerance on the register files' clock against their earliest writer is met only by
       chance, and a file clocked up to 2 ps late needs 62 ps of hold from its writers.
     - low
     - Kept one-sided (no later than the writers plus 2 ps); the rest of the 50 ps hold is left to hold repair.
       Without the tolerance one file went a second level up, 43 ps ahead of its writers (``lane-cts-5``).
     - lane tree stage log (``lane-cts-6``); hold at FF

Release 1.3 codeword lock
-------------------------

The plan of the ECO that lets verify and lock accept a marker with up to 3 differing ``SYNC`` bits was read against
the requirements and the specification's receive path before its RTL was written, working through the verdict's
latency against the miss count, a ``MARKER_PERIOD`` write or a retrain during a check, a lane reset in mid-check, 1x,
the hunt with an error in the first marker, marker lock and BIP, the cancelled codeword, scan and the four-state check.
The recomputed figures that were found right are 1.28e-3 and 2.1e-9 for the exact compare, 4.6 days and 46 minutes at
the reset period, 1.0e-13 and 1e-39 for the tolerant compare, 2.4e-15 for a random word near ``SYNC`` and 5.4e-20 for
an exact match. No fault was found in a check overlapping another (the verdict takes 5 cycles against at least 660 to
the next marker), in a write or a retrain during a check (either restarts the lane with a 16-cycle reset), in 1x, in
the hunt, or in marker lock and BIP, which see ``cw_lock`` about 400 cycles before the marker codeword arrives.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan ended the cancel when the stream's valid fell at the gearbox's input, while the gearbox still held
       two valid words, so beat 2 of a cancelled codeword reached the decoder.
     - high
     - The cancel blocks the beat of the verdict's cycle and a discard flag then blocks every beat until the
       gearbox's last stage holds no valid word.
     - bench runs ``cw_acquire`` and ``cw_drop`` (a failed verify and a lost lock, then a relock with no corrupt
       block at ``ll_rx``), on RTL and both ECO netlists
   * - E2
     - A new flop on a leaf behind one of the lane's 30 enable gates would miss the cycles in which its gate is off,
       and a discard flag that never clears would drop every beat after it.
     - medium
     - The ECO clocks each new flop from the leaf of its nearest flop on the ungated tree, found by tracing that
       flop's clock net back to the port through buffers only.
     - ECO log (the leaf of every new flop); gate simulation of the edited netlist in the sign-off run
   * - E3
     - The plan reset the check, the count and the discard only, so the verdict's strobe and the provisional flag
       would be unknown after reset in a four-state simulation.
     - medium
     - The check, the provisional flag, the verdict's strobe and the discard take a synchronous reset; the count and
       the verdict's value need none, since only the strobe qualifies them.
     - the four-state check on the patched RTL (``make own-checks-eco``)
   * - E4
     - The plan gave 0.39 s as the mean time to a loss at the shortest marker period; it is about 391 s.
     - low
     - Corrected in the specification (6.5 minutes).
     - none needed
   * - E5
     - The two halves of ``SYNC`` differ in 20 bits, not 16, and one verdict flop cannot tell "no verdict yet" from
       "miss".
     - low
     - The compare takes the halves as written, and a strobe flop qualifies the verdict.
     - the ECO's record of added cells
   * - E6
     - Stitching new flops into chains lengthens them, and a chain description of the frozen lane would then expect
       the old length; the new links need hold repair in shift mode.
     - low
     - The scan shift simulation traces the chains afresh from the edited netlist, and the ECO repairs hold with
       the flow's constraints of both modes.
     - scan shift through every chain of the ECO netlists; hold in ``shift`` in the ECO's sign-off runs
   * - E7
     - The sentence that no data passes without codeword lock no longer holds while provisional words pass in
       verify.
     - low
     - Reworded: no codeword enters the decoder unless its marker was found, or it follows a found marker within
       the lock.
     - bench runs ``cw_acquire`` and ``cw_drop``
   * - E8
     - Found after the review, by the ECO sign-off's gate simulation from random starts: the gearbox's flags of the
       last aligned word have no reset and load only with a valid word, so from a random start they could mark the
       verify marker's first word as its second, and the early verdict failed the verify. The link then came up one
       or two marker periods late (``fec`` from three of eight starts).
     - high
     - The second marker word also needs the word before it to have been valid, kept in a new flop with a reset.
     - gate simulation of the ECO configurations from random and all-ones starts

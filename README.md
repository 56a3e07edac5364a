# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![routed top](runs/empoli_pcs_route.png)

The picture is the routed top of release 1.2 after its ECO check (`release-8`; the partitions drawn as their
abstracts). The routed lane is in [runs/pcs_lane_route.png](runs/pcs_lane_route.png).

## Status

Release 1.2 is commit `a7d28f3`, made by the release run `release-8`. Both levels end on SIGNOFF PASS with
`--record` and with `--release` (`lane-signoff-14`, `lane-release-6`, `top-signoff-13`, `top-release-4`), every target
of the specification is met, and the hand-off is written (`handoff-7`). Of the project's own checks, every one passes
but flat timing, which misses one of this release's own, tighter targets: `clk_lane` skew is 80.9 ps at SS against
75 ps (the specification's 100 ps is met). It stands in `signoff/pending` with its figure and cause after three
attempts, so release 1.2 is not signed off against its own targets. The lanes against the top and flat hold, which
the release's first run (`release-7`, `25ae2eb`) missed, are met. Release 1.1 (`release-2`) and that first run stay
in the history below, so that the releases can be compared.

The power-up reset is stated since `6d3402b`: both resets low together for at least 64 `clk_lane` cycles and
32 `clk_fabric` cycles, then released in either order (the interface document, resets,
[doc/interface.rst](doc/interface.rst)). The shorter reset that the bring-up order allowed before left flops of the
counter crossing unfilled, so a counter could read 1 with no event and a four-state simulation kept outputs unknown.
The RTL and both layouts are unchanged. The four-state check now runs at the new minimum in each release order
(`xprop-power-up-1`: 84 passed), and the unit bench `power_up` reads every counter after power-up from two failing
start states and 32 random ones (`unit-power-up-1`: 102 passed); both fail at the old minimum
([runs/power_up_reset.rst](runs/power_up_reset.rst)).

Release 1.3 is not released, and its work stands as it was at `d250dc6`. Its release run `release-9` on `488dfe9` passed every flow step up to the
top on the edited lane's views, and its netlists of release 1.2 compare equal to `release-8`'s, but it ran on a host
that took about 2.3 times as long for each stage and could not reach `--release` and the hand-off within the session.
The edited lane passes every sign-off check but equivalence, where the command leaves 11 registers of unchanged logic
undecided, which is now a 'tool:' row in `signoff/pending` with an own proof in its place (see below). The figures of
this README's other sections are release 1.2's.

## Release 1.3 (not released)

Release 1.3 changes one rule of the lane by a functional ECO on release 1.2's layout. Codeword lock compared the
64 bits of `SYNC` at the expected marker position exactly, before correction, so a single line bit error there was
a miss, and at a line bit error ratio of 2e-5 a lane lost lock about once in 4.6 days at the reset marker period
(every 46 minutes over the 144 lanes of a 36-port switch), each loss retraining the port on errors that the FEC
corrects. Verify and lock now take a marker with up to 3 differing bits; the hunt stays exact
([doc/specification.rst](doc/specification.rst), codeword lock). The receive gearbox, which already aligns the
words to the codeword, counts the differing bits of the marker's first two words and returns its verdict five cycles
later; a marker codeword whose verdict ends the stream is cancelled in the gearbox before its first beat, so the
decoder sees exactly release 1.2's stream under the new rule.

How it is built, with the frozen RTL and scripts untouched:

- `eco/cw_lock_tolerance_rtl.patch` and `eco/cw_lock_tolerance_tests.patch` change `pcs_rx_cw_lock`,
  `pcs_rx_gearbox` and `pcs_lane` (wiring only), and add the bench runs `cw_errors`, `cw_errors_x1`, `cw_acquire` and
  `cw_drop` and the model's new rule. `make eco-source` applies them to a copy under `build/eco/source`.
- `make pcs_lane-eco` synthesizes the patched lane with the frozen settings, finds the changed registers
  (`flow/pcs_lane/eco_cones.py`) and copies their cones into the release's routed lane (`flow/pcs_lane/eco.tcl`):
  old cones swept, new cells spread and legalized with every old cell locked, new flops on leaves of the ungated
  tree and in the scan chains, hold repaired on the new paths only, incremental routing, fill, final report and GDS.
- `make empoli_pcs-lane-eco` puts the top's release database, after its ECO and check, on the edited lane's views and
  GDS, and repairs only a miss that the lane's new arcs leave (at most 50 cells).
- `signoff/pcs_lane_eco.toml` and `signoff/empoli_pcs_eco.toml` carry the locked limits, a `[frozen]` table against
  the release's databases and the ECO's targets; `make own-checks-eco` runs the own checks on the edited design,
  the new runs on both levels' netlists among them.

What stands (records in [runs/eco_codeword_lock.rst](runs/eco_codeword_lock.rst)):

- The four new runs fail on release 1.2's RTL and on its final netlists, and pass on the patched RTL; the twelve runs
  of the locked bench pass on the patched RTL. The patched model's self-test passes 5,458 checks, and the four-state
  check of the patched RTL passes 84 at the power-up reset (`6d3402b`).
- `release-9` (`488dfe9`, clean clone) rebuilt both levels of release 1.2 with netlists equal to `release-8`'s, made
  the lane ECO `lane-eco-17` (265 cells added and 78 swept by the edits, 2 hold buffers, 0 routing violations) and put
  the release's top on its views with no cell added.
- `lane-eco-signoff-2` on `lane-eco-17`: 28 checks passed and `equiv` failed with 11 registers undecided
  (`u_decoder.u_chien_forney.search_omega[3]` and `u_rx_marker.bip` bits, logic that the patch does not touch).

| figure | release 1.2 (`release-8`) | ECO (`lane-eco-17`) | run |
|---|---|---|---|
| lane cells added, removed, resized, moved | | 267, 78, 0, 0 (target at most 1,000 added) | `lane-eco-signoff-2` (`[frozen]`) |
| lane nets routed again | | 11,035 | `lane-eco-signoff-2` |
| lane placed cells | 28,132 | 28,321 | `lane-eco-signoff-2` |
| lane setup at SS | +139.0 ps | +149.2 ps (target +100 ps) | `lane-signoff-14`, `lane-eco-signoff-2` |
| lane hold at FF | +6.7 ps | +6.6 ps | same |
| lane power (typical) | 15.66 mW | 15.73 mW | same |
| lane drop | 0.30% | 0.30% | same |
| lane register clock arrival (views, typical) | 169.0 ps | 169.4 ps | lane views, `lane-eco-18` |
| lane coverage, mutants | 99.7% / 98.9%, 100% / 95% | 100% / 99.2%, 100% / 95% | same |

- Equivalence: ABC's miter stops at 50,000 conflicts, and `patience = 16` gave the same limit and the same 11
  registers, so the item is the 'tool:' row `pcs_lane_eco:equiv:registers`. `make check-eco-equiv`
  (`tests/equiv/prove_registers.sh`) proves every register that the check lists as undecided by BDD and SAT without a
  conflict limit: 11 of 11 equal on `lane-eco-17`, while on release 1.2's netlist the changed registers differ.
- The new flops' scan enables hung on a held net of the enable's tree in `lane-eco-17` and stood 4 to 11 ps under
  hold in the flow's view, where `scan_en` is free (sign-off holds it constant). They now share a buffer of their
  own, and `lane-eco-18` (a copy of `release-9`'s lane) repaired them with the 10 ps margin and routed clean.
- `lane-eco-signoff-3` on `lane-eco-18` (commit `9b2af40`, the current ECO): **SIGNOFF OPEN**, 28 checks passed and
  equivalence open on its 'tool:' row; 268 cells added (the scan-enable buffer and 2 hold buffers among them), 78
  removed, none resized or moved, 11,062 nets routed again; setup +139.7 ps at SS (target +100 ps), hold +6.5 ps at
  FF, 15.74 mW, drop 0.30%; `make check-eco-equiv` 11 of 11 equal. Its record rows are committed.
- `top-eco-signoff-2` (in `release-9`, the release's top on `lane-eco-17`'s views, no cell added): 28 checks passed,
  equivalence, gate simulation and slew among them (worst slew 309.4 ps, the release's), and `levels` failed only
  because the lane's report says FAIL. Setup +143.3 ps at SS (target +100 ps), hold +6.0 ps at FF, 80.22 mW typical
  against release 1.2's 79.91 mW, drop 2.02% VSS. The worst paths are in
  [runs/empoli_pcs_release_paths.txt](runs/empoli_pcs_release_paths.txt). Neither sign-off run's record rows are
  committed, since both ended on FAIL.

Open for release 1.3:

- The release run. On this session's host it needs about 6.5 hours (lane 74 minutes, top tree to ECO about
  3.5 hours, then the top's two sign-off runs one after the other), more than a session allows. The next release run
  needs either a host like `release-8`'s or a shorter critical path: the `--release` run beside the `--record` run
  once the record rows are committed.
- The lane's sign-off ends on SIGNOFF OPEN at best, with the 'tool:' row for equivalence; the ECO's target of
  SIGNOFF PASS for the lane is therefore not met, and the row is to be tried again in each session.
- Own checks of the edited design (`make own-checks-eco`), flat timing with the edited lanes, the hand-off and the
  routed pictures of the edited design were not run in this session.
- One step of the locked bench's `skew_max` run no longer exercises a failed verify under the new rule (its marker has
  2 errors, which the rule accepts); `cw_drop` does. The specification's mean time to a loss at the shortest marker
  period is 6.5 minutes; the figure of 0.39 s that this change was first planned with was wrong by a factor of 1,000.

## Release 1.2

Release 1.2 is commit `a7d28f3`, made by `release-8` ([runs/release.rst](runs/release.rst)): `make release` on a
clean clone with an empty `build/`, on one machine with 15 cores, 2 h 46 min 32 s. It ran both levels from RTL to GDS,
the top's ECO and ECO check, each level's full sign-off run with `--record` and then with `--release`, the own checks
and `make handoff`, and no build script changed after that commit. Up to the top's ECO its layouts equal those of
`release-7` on `25ae2eb` (the netlists and the lane's views compare equal), which did finish but missed three flat
timing targets; the runs before that did not finish (`release-3` to `release-6`, see the release record). The RTL
is release 1.1's.

What changed, at both levels:

- Chains stitched by clock-gate group at placement and again on the built tree, leaf by leaf inside each group,
  starting and ending at the ports' buffers.
- Lane: synthesized clock gates in LVT, each gated group balanced against the ungated registers at both corners,
  register files clocked at their writers' arrival, constraints read with the tree only once it is final.
- Top: the lane clocks run from their gates at the root through an H-tree trunk on M6 and M7 with double width and
  spacing, five repeaters and a pin driver above each lane's pin, every path 298 to 300 um
  ([doc/specification.rst](doc/specification.rst), clock tree); the link-layer input registers are clocked at the
  port reference's early arrival; the FIFO clock floor is 65 ps before the latest sink; the ECO check repairs hold
  once more on the routed layout.
- ECO: each lane's pin driver and the Vt of its trunk repeaters chosen on extracted parasitics from the midpoints of
  early and late at each corner, as flat timing takes them, aimed at the offsets to flat timing measured on
  `release-7`; both hold repairs derate the lanes' view arcs to 0.90 early, since a view carries only the late
  clock-to-output ([runs/eco_lane_balance.rst](runs/eco_lane_balance.rst)); slew repair shared by the ECO and the
  ECO check's hold round, every driver within 15 ps of the limit one size up (`flow/empoli_pcs/eco_slew.tcl`).
- Release run: the top's synthesis and placement go on beside the lane's tree and routing, the lane's detailed
  route takes eight threads, and the top waits for the lane's placed database to stand still.
- Own checks: the hold-buffer count of each level (`make check-hold-count`), flat timing held to this release's
  targets, the dormant power split by level.

Before and after:

| figure | release 1.1 (`release-2`) | first release 1.2 run (`release-7`) | release 1.2 (`release-8`) | runs in `release-8` |
|---|---|---|---|---|
| lane hold buffers | 3,328 | 972 | 972 (target 1,200) | `make check-hold-count` (`top-own-12`) |
| top hold buffers | 2,605 | 1,641: tree 1,167, global route 82, ECO 352, ECO check 40 | 1,676 (target 1,700): tree 1,167, global route 82, ECO 380, ECO check 47 | `make check-hold-count` (`top-own-12`), flow logs |
| lane placed cells | 30,479 | 28,132 | 28,132 | `handoff-7` (Vt census) |
| top cells besides the lanes and FIFOs | 28,534 | 27,508 | 27,543 | `handoff-7` (Vt census) |
| lane setup, hold | +126.4 ps SS, +5.5 ps FF | +139.0 ps SS, +6.7 ps FF | +139.0 ps SS, +6.7 ps FF | `lane-signoff-14` |
| top setup, hold (on the lanes' views) | +131.0 ps SS, +6.9 ps FF | +141.9 ps SS, +5.1 ps FF | +143.3 ps SS (target +100 ps), +6.0 ps FF | `top-signoff-13` |
| fabric clock (400 MHz) | "met" | setup +412.5 ps SS, +783.0 ps FF; hold +36.2 ps SS, +11.0 ps FF | setup +411.9 ps SS, +780.2 ps FF; hold +36.4 ps SS, +11.1 ps FF, in `func` | `top-signoff-13` |
| lane power (typical, sign-off) | 16.01 mW | 15.66 mW | 15.66 mW | `lane-signoff-14` |
| top power (typical, sign-off, with its lanes) | 81.37 mW | 79.91 mW | 79.91 mW | `top-signoff-13` |
| standard-cell power at full load | 52.54 mW SS, whole design (split by level not measured) | 51.30 mW SS (each lane 10.52, the top 9.20), 62.01 mW typical | 51.30 mW SS (each lane 10.52, the top 9.21), 62.01 mW typical (each lane 12.75, the top 11.01) | `make check-dormant-power` (`top-own-12`) |
| dormant ratio | 3.83% SS, 1.27% typical | 3.88% SS (lanes 2.64%, top 9.56%), 1.31% typical | 3.88% SS (lanes 2.64%, top 9.55%), 1.31% typical | `make check-dormant-power` (`top-own-12`) |
| dormant `clk_lane` network at SS | 0.68 mW | 0.67 mW, all of it leakage | 0.67 mW: root 0.27, gates 0.002, below the gates 0.40, all of it leakage | `make check-dormant-power` (`top-own-12`) |
| lane insertion delay, tree stage (ungated registers) | 289.3 ps SS, 169.3 ps FF (`lane-cts-3`) | 266.3 ps SS, 155.6 ps FF | 266.3 ps SS, 155.6 ps FF | lane tree stage |
| lane register mean (views) | | 217.9 ps SS, 141.4 ps FF, 169.0 ps typical | 217.9 ps SS, 141.4 ps FF, 169.0 ps typical | lane views |
| top `clk_lane` register mean (hand-off) | 459.1 ps SS, 280.4 ps FF (`handoff-5`) | 449.8 ps SS, 274.3 ps FF | 449.6 ps SS, 274.2 ps FF | `handoff-7` |
| lanes against the top (flat) | +1.4 to -20.8 ps SS, -8.5 to +3.0 ps FF | -7.0 to -12.9 ps SS, +2.9 to +6.4 ps FF | -1.7 to -5.0 ps SS, +5.0 to +8.2 ps FF (target 10 ps) | `make check-flat-timing` (`top-own-12`) |
| `clk_lane` skew (flat) | 88.0 ps SS, 59.5 ps FF | 82.1 ps SS, 63.3 ps FF | 80.9 ps SS, 63.5 ps FF (target 75 ps at SS: **missed**) | `make check-flat-timing` (`top-own-12`) |
| flat hold | +4.5 ps SS, +5.5 ps FF | +14.9 ps SS, +2.9 ps FF | +20.4 ps SS, +6.0 ps FF (target +5 ps) | `make check-flat-timing` (`top-own-12`) |
| worst slew (limit 320 ps) | | 317.7 ps | 309.4 ps | `top-signoff-13` |
| top drop | 1.50% VDD, 1.79% VSS; both levels 2.11% | 1.47% VDD, 2.05% VSS; both levels 2.35% | 1.47% VDD, 2.02% VSS (limit 2.25%); both levels 2.32% (limit 3%) | `top-signoff-13`, `make check-ir-share` |

This release's own targets:

| target | measured | run |
|---|---|---|
| lane hold buffers at most 1,200, with 10 ps repair margin | 972 | `top-own-12` |
| top hold buffers at most 1,700 | 1,676 | `top-own-12` |
| flat `clk_lane` skew at most 75 ps at SS | 80.9 ps: **missed**, pending after three attempts | `top-own-12` |
| every lane within 10 ps of the top's registers at SS and FF | -3.5, -1.7, -5.0, -2.6 ps at SS; +5.2, +6.4, +8.2, +5.0 ps at FF | `top-own-12` |
| flat hold at least +5 ps at both corners | +20.4 ps SS, +6.0 ps FF | `top-own-12` |
| top setup at least +100 ps at SS | +143.3 ps | `top-signoff-13` |
| dormant ratio at most 12% at SS, no dynamic clock power below a closed gate | 3.88%, none | `top-own-12` |
| every target of release 1.1 | held, see below | `release-8` |

Targets of the specification, from `release-8` (the lane's sign-off run `lane-signoff-14`, the top's
`top-signoff-13` and the own checks on them, `top-own-12`, all on commit `a7d28f3`), but for the four-state check and
the unit benches, which run on the same RTL at the power-up reset stated since:

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | lane: setup +139.0 ps at SS, hold +6.7 ps at FF; top with the lanes' views: setup +143.3 ps at SS, hold +6.0 ps at FF; flat across both levels: setup +148.2 ps at SS in `func`, +674.7 ps in `shift`, hold +20.4 ps at SS and +6.0 ps at FF in both modes | `lane-signoff-14`, `top-signoff-13`, `top-own-12` |
| fabric clock | 400 MHz, asynchronous | setup +411.9 ps at SS (`ahb_hrdata[13]`), +780.2 ps at FF; hold +36.4 ps at SS, +11.1 ps at FF, in `func` | `top-signoff-13` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload`, `top-signoff-13` |
| cells | lane about 24,000, top logic about 12,000 | lane 27,271 synthesized, 28,132 placed; top 25,004 synthesized, 27,543 placed besides the lanes and FIFOs; 124,273 logic cells over both levels, buffers and ties aside | `lane-signoff-14`, `top-signoff-13`, `handoff-7` |
| hold cells | about 2,000 (the plan's estimate) | top 1,676, lane 972 | `make check-hold-count` in `release-8` |
| Vt | RVT and LVT only | no SLVT cell in the lane's 28,132 cells (26.5% LVT) or the top's 27,543 (26.7% LVT) | `make vt-census-final`, `handoff-7` |
| partition utilization | 53% at the start | 53% (outline 75.2 x 116.6 um, 8,767.6 um2 against the goal of 8,768) | `lane-signoff-14` |
| channels | at most 10 um | 6.05 um; die 318.8 x 159.8 um (50,960 um2, the goal) | `top-signoff-13` |
| lane-domain skew | 100 ps across the hierarchy | flat over 22,986 clock pins: 80.9 ps at SS (earliest a link-layer input register, 413.0 ps; latest a deskew write address, 493.8 ps), 63.5 ps at FF; lanes' registers against the top's -3.5, -1.7, -5.0, -2.6 ps at SS and +5.2, +6.4, +8.2, +5.0 ps at FF (limit 30 ps) | `top-own-12` |
| static IR drop | 0.75% partition, 2.25% top, 3% together | lane 0.30%; top 1.47% VDD (10.3 mV, `u_lane0`), 2.02% VSS (14.1 mV); together 2.32% | `lane-signoff-14`, `top-signoff-13`, `make check-ir-share` in `release-8` |
| DRC, LVS | clean | both levels: router check clean, deck with no marker beyond a stock block's classes, LVS passes | `lane-signoff-14`, `top-signoff-13` |
| global routing | no overflow | lane 0, top 0 (M7 usage 0.25%) | `release-8` |
| idle power | at most 12% of full load | 3.88% at SS (1.99 of 51.30 mW standard-cell power), 1.31% typical; dormant `clk_lane` network 0.67 mW at SS, none of it dynamic below the gates | `make check-dormant-power` in `release-8` |
| bench | every run passes | every run on RTL and on both levels' netlists | CI, `lane-signoff-14`, `top-signoff-13` |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 28/30 and 19/20 | `lane-signoff-14`, `top-signoff-13` |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top 99.8% lines, 98.8% branches | `lane-signoff-14`, `top-signoff-13`, CI |
| four-state start-up | no control output unknown after reset | after the interface's power-up reset, in each of three release orders: 84 passed, 0 failed | `make check-xprop` (`xprop-power-up-1`, `6d3402b`), CI |
| scan shift | every chain shifts its length | the top's 20 chains and the lane's 4, on both levels' final netlists: 24 passed | `make check-scan-final` in `release-8` |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan`, CI |
| unit benches | every bench passes | 7 of 7 (the power-up counters among them) | CI, `unit-power-up-1` |

Open in this release:

- Flat skew at SS, 80.9 ps against this release's 75 ps. The link-layer input group is clocked about 58 ps before
  the top's register mean, so that its hold against the port reference needs few buffers; raising it at SS raises it
  at FF by half the step or more, and its inputs then take about a hundred more hold buffers, past the top's count
  target (1,676 of 1,700 now). Three attempts are in [runs/clock_recovery.rst](runs/clock_recovery.rst).
- The lanes stand 5.0 to 8.2 ps after the top's registers at FF, within the 10 ps target but with less room than at
  SS (1.7 to 5.0 ps before). The ECO aims them by offsets to flat timing that were measured on `release-7`, and the
  change that the ECO's own routing and check make after its choice varied by 6 ps between lanes there.
- The ECO's comment on the lanes' aim gives lane 0's view offsets and means that were not worked out in full; the
  record [runs/eco_lane_balance.rst](runs/eco_lane_balance.rst) has the measured table (-5.8 ps SS, -3.7 ps FF
  against the 5.8 and 4.0 ps used). The comment is to be corrected after this release.
- The lanes' hand-off views carry one delay per arc, the late one, so hold at their outputs reads about 8 ps better on
  the views than in flat timing at FF; the top's hold repairs allow for it with an early derate of 0.90 on the lanes'
  arcs. A chip that uses the lane's views alone must allow for it too.
- The ECO check's hold round repeats the ECO's code that picks the nets to route again; one procedure for both is
  left for the next release.
- The locked top-level bench holds `ahb_hresetn` for about five fabric cycles and `rst_lane_n` for about eight at its
  start, less than the power-up reset now stated. Its runs start from zeroed flops, where that is enough, and the
  bench is frozen. In the power-up bench the random starts alone do not find the fault at the old minimum (a random
  reset history nearly always raises the lane-in-reset flag at once); its two named start states do.
- The worst slew at SS is 309.4 ps at `_24164_/Y` against 320 ps. Four of the top's long-wire repeaters (`wire2190`
  to `wire2196`) already have the largest buffer.

## Release 1.1

Release 1.1 is commit `9edf611`, made by the release run `release-2` ([runs/release.rst](runs/release.rst)):
`make release` on a clean clone with an empty `build/`, on one machine with 15 cores, 3 h 47 min. It ran both levels
from RTL to GDS, the top's ECO and ECO check, each level's full sign-off run with `--record` and then with
`--release`, the own checks and `make handoff`. Commit `d1b480b` then corrected the clock tree path arcs of the
top's Liberty views, which were written again on the release's databases (`handoff-5`); later commits change
records and documents only. Release 1.0 (`c4226d8`, run `release-1`) missed flat timing and is replaced by this one,
and release 1.1 by release 1.2.

- Closed: SIGNOFF PASS at both levels in `--release` runs (`lane-release-2`: 29 passed; `top-release-2`: 30
  passed, the lane's release verdict included); every own check; the hand-off's 33 files of both levels
  (`handoff-4`, the top's Liberty views from `handoff-5`). The integration notes ([doc/integration.rst](doc/integration.rst))
  now describe release 1.2.
- Open: nothing that the specification's targets name.

Figures come from `release-2`: the lane's sign-off run `lane-signoff-7`, the top's `top-signoff-7` and the own checks
on them (`top-own-7`), all on commit `9edf611`.

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | lane: setup +126.4 ps at SS, hold +5.5 ps at FF; top with the lanes' views: setup +131.0 ps at SS, hold +6.9 ps at FF; flat across both levels: setup +137.2 ps at SS in `func`, +658.7 ps in `shift`, hold +4.5 ps at SS and +5.5 ps at FF in both modes | `lane-signoff-7`, `top-signoff-7`, `make check-flat-timing` in `release-2` |
| fabric clock | 400 MHz, asynchronous | met | `top-signoff-7` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload`, `top-signoff-7` |
| cells | lane about 24,000, top logic about 12,000 | lane 27,271 synthesized, 30,479 placed; top 25,004 synthesized, 28,534 placed besides the lanes and FIFOs; 124,273 logic cells over both levels, buffers and ties aside | `lane-signoff-7`, `top-signoff-7` |
| hold cells | about 2,000 (the plan's estimate) | top 2,605: 880 at the FIFOs' pins, for their 50 ps hold time within the skew window, and 901 at the link-layer inputs; lane 3,328, not built again for hold cells alone | `release-2`, [runs/hold_buffers.rst](runs/hold_buffers.rst) |
| Vt | RVT and LVT only | no SLVT cell in the lane's 30,479 cells (24.3% LVT) or the top's 28,534 (25.9% LVT) | `make vt-census-final` and `make handoff` in `release-2` |
| partition utilization | 53% at the start | 53% (outline 75.2 x 116.6 um, 8,767.6 um2 against the goal of 8,768), 61.3% routed | `lane-signoff-7` |
| channels | at most 10 um | 6.05 um; die 318.8 x 159.8 um (50,960 um2, the goal) | `top-signoff-7` |
| lane-domain skew | 100 ps across the hierarchy | flat over 22,986 clock pins: 88.0 ps at SS (earliest FIFO 3's clock, 421.5 ps; latest a deskew register, 509.5 ps), 59.5 ps at FF; lanes' registers against the top's +1.4, -1.1, -6.1, -20.8 ps at SS and -8.3, -7.1, -8.5, +3.0 ps at FF (limit 30 ps) | `make check-flat-timing`, `make check-lane-balance` in `release-2` |
| static IR drop | 0.75% partition, 2.25% top, 3% together | lane 0.32%; top 1.50% VDD (10.5 mV, `u_lane0`), 1.79% VSS (12.5 mV); together 2.11% | `lane-signoff-7`, `top-signoff-7`, `make check-ir-share` in `release-2` |
| DRC, LVS | clean | both levels: router check clean, deck with no marker beyond a stock block's classes, LVS passes | `lane-signoff-7`, `top-signoff-7` |
| global routing | no overflow | lane 0, top 0 (M7 demand 101) | `release-2` |
| idle power | at most 12% of full load | 3.83% at SS (2.01 of 52.54 mW standard-cell power), 1.27% typical; dormant `clk_lane` network 0.68 mW at SS, none of it dynamic below the gates | `make check-dormant-power` in `release-2` |
| bench | every run passes | every run on RTL and on both levels' netlists | CI, `top-signoff-7`, `lane-signoff-7` |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 28/30 and 19/20 | `lane-signoff-7`, `top-signoff-7` |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top 99.8% lines, 98.8% branches | `lane-signoff-7`, `top-signoff-7`, CI |
| four-state start-up | no control output unknown after reset | 28 passed, 0 failed | `make check-xprop` in `release-2`, CI |
| scan shift | every chain shifts its length | the top's 20 chains (4 of its own, 16 through the lanes) and the lane's 4 chains, on both levels' final netlists: 24 passed | `make check-scan-final` in `release-2` |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan`, CI |
| unit benches | every bench passes | 6 of 6 (counter drain, deskew relock, top units, receive and transmit chains, RS decoder) | CI |

## RTL freeze

The RTL was frozen at commit `d7b27a5`. Later RTL changes need a reason from a report, a review finding or a failing
test. The outline that the plan's utilization gives from that synthesis:

| item | value |
|---|---|
| partition (`pcs_lane`), 53% utilization with scan flops | 75.168 x 116.640 um (8,767.6 um2) |
| die (`empoli_pcs`), four partitions, 6.048 um channels, 38.88 um band, 4.32 um port strip | 318.816 x 159.840 um |
| die area | 50,959.5 um2 |

The die is 1.995:1, since its width follows from the partitions on whole sites and its height from whole row pairs.

Changes after the freeze:

| commit | change | reason |
|---|---|---|
| `ad7e8e7` | counter toggles held until the fabric has counted them before a lane reset clears them (top only) | review finding R18; unit bench `counter_reset` failed with 212 lost counts |

## Open items

- `signoff/pending` holds one 'tool:' row, `pcs_lane_eco:equiv:registers`: sign-off's equivalence leaves 11 registers
  of the edited lane undecided at a conflict limit that patience does not raise, and `make check-eco-equiv` proves
  them in its place. It was tried again with signoff 1.6d on a lane ECO rebuilt from RTL (`lane-eco-19`,
  `equiv-retry-1`): the same 11 registers stay undecided, and `make check-eco-equiv` proves 11 of 11 equal
  (`eco-equiv-2`). The row is to be tried again in each session; with it the lane's ECO sign-off can reach SIGNOFF
  OPEN, not PASS.
- Hold buffers: release 1.1 held 2,605 at the top and 3,328 in the lane ([runs/hold_buffers.rst](runs/hold_buffers.rst)).
  Release 1.2 holds 1,676 and 972 (`release-8`); on the second pass's layout the link-layer inputs were the top's
  largest named class (464), and 474 of the top's hold buffers led into logic gates and were not traced further.
- Lanes against the top: the lane's own tree scales 1.54 times from FF to SS and the top's registers 1.82 times, so a
  lane's path to its pin must scale more steeply than a buffer does. The ECO chooses each lane's pin driver and the
  Vt of its trunk repeaters on extracted parasitics and the midpoints of early and late, as flat timing takes them,
  which put the lanes within 5.0 ps at SS and 8.2 ps at FF in flat timing (`top-own-12`), against 12.9 ps and 6.4 ps
  in `release-7` ([runs/eco_lane_balance.rst](runs/eco_lane_balance.rst)).
- OpenSTA's model writer picks a clock port's extreme sinks with each lane's own tree but writes the lane pin's
  arrival alone, which put release 1.0's slow `clk_lane` maximum below its minimum. The top's views now have those
  arcs written again from every sink (`flow/empoli_pcs/views.tcl`); the lane's views have no partition inside and
  are written as the tool gives them.
- The lanes' own M5 pin straps take 6.1 mV of the top's 10.5 mV drop, within the budget, so the lane's grid stays
  ([runs/top_power_grid.rst](runs/top_power_grid.rst)).
- The top logic is about twice the plan's estimate: the striper's eight-row buffer and the deskew's header and flag
  store, which the specification sets.
- Mutant survivors without a test are listed in [runs/mutants.rst](runs/mutants.rst). In the receive-chain unit
  bench the BIP clear on a loss of codeword lock cannot be observed, since every relock starts at a marker, which
  clears it too, and the decoder stand-in drives its outputs in the edge it samples on.
- The locked cell setting (48,000 for the lane, 24,000 for the top) is a ceiling at twice each level's estimate in
  the requirements (24,000 and 12,000), since synthesis settings move the count by up to half; both levels stay
  under it.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, with the ASAP7
kit of that installation.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state start-up check, the unit benches (`tests/unit/run_all.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the patch applied to a copy with the patched model's self-test, the new bench runs and `signoff run --only lock,design,bench` of both ECO configurations, both levels through global placement with their checks, `signoff run --early` at both levels, floorplan and scan checks, the Vt census and the scan shift simulation; it ends on `N passed, M failed` |
| `make signoff` | both levels from RTL to GDS (the lane first), the functional ECO of release 1.3 at both levels, the full `signoff run` of each ECO configuration and the own checks on the edited design (`make own-checks-eco`); release 1.2's own runs stay as `make pcs_lane-signoff`, `make empoli_pcs-signoff` and `make own-checks`; it takes hours |
| `make release` | the release run (`scripts/release.sh`): release 1.2's stages from a clean checkout, their netlists against `release-8`'s (`runs/release_1_2_netlists.sha256`), the ECO at both levels, each ECO configuration's sign-off run with `--record` and then with `--release`, the own checks of the edited design and `make handoff`; release 1.2's run took 2 h 47 min on 15 cores in `release-8` |
| `make platform` | the run-time copy of the kit without SLVT under `build/` |
| `make pcs_lane-place`, `make empoli_pcs-place` | each level through global placement |
| `make pcs_lane-final`, `make pcs_lane-views`, `make pcs_lane-signoff` | the lane to GDS, its hand-off views, its full sign-off run |
| `make empoli_pcs-final`, `make empoli_pcs-eco`, `make empoli_pcs-signoff` | the top to GDS on the lane's views, the ECO on its routed database (slew, lane pin drivers and trunk Vt, FIFO clock window, hold) and its check (the router's check, a hold and slew round on the extracted layout, the markers' nets routed again with it), with its own GDS, and the full sign-off run of that |
| `make check-flat-timing`, `make check-ir-share`, `make check-dormant-power`, `make check-lane-balance` | timing and `clk_lane` skew flat across both levels, the drop of both levels on one rail, the dormant power ratio at SS and typical, each lane's registers against the top's from its views |
| `make check-xprop`, `make check-scan`, `make check-scan-final`, `make check-floorplan`, `make vt-census`, `make vt-census-final` | the other own checks |
| `make handoff` | what chip integration receives, in `build/handoff/`: both levels' GDS, abstracts, Liberty views at three corners, netlists with and without physical-only cells, SPEF, constraints of both modes, Vt census, idle power and a manifest, from the edited lane and the top on its views (`make handoff-frozen` gives release 1.2's); it runs no flow stage and stops on a missing input |
| `make eco-source`, `make eco-bench`, `make pcs_lane-eco`, `make pcs_lane-eco-views`, `make empoli_pcs-lane-eco` | the patched copy of the sources, the new bench runs on it, the lane's ECO on its routed database, the edited lane's views, the top on them |
| `make pcs_lane-eco-signoff`, `make empoli_pcs-eco-signoff`, `make own-checks-eco` | the ECO configurations' full sign-off runs and the own checks of the edited design, the new runs on both levels' netlists among them (`make check-eco-bench-netlists`) |
| `make -f tb/bench.mk bench` | every bench run, without the sign-off command |
| `make model-selftest`, `make vectors` | the reference model's self-test and the bench vectors |

`build/` may be a link to a cache folder; nothing in it is committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the SRAM and the clock gate cell |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model, its self-test and the vector generator |
| `tests/` | bad inputs and vectors (`cases/`), unit benches, and the own checks (`xprop/`, `scan/`, `flat/`, `power/`) |
| `constraints/` | SDC by level and mode |
| `eco/` | the patches of release 1.3's functional ECO (RTL, bench and model) |
| `flow/` | the Tcl flow library: common set-up, one folder per level and the ECO's make file (`flow/eco.mk`) |
| `scripts/` | CI steps, the flat timing script, the drop sum, the floorplan check and the Vt census |
| `signoff/` | sign-off configurations (release 1.2's and the ECO's), the locked limits and the pending list |
| `designs/` | the design descriptions of the lane and of the ECO configurations |
| `doc/` | specification, interface, design review, integration notes with the hand-off |
| `runs/` | run table, run records, layout pictures, report excerpts, sign-off record |

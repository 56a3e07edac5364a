# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![routed top](runs/empoli_pcs_route.png)

The picture is the routed top of the release run `release-2` after its ECO check (the partitions drawn as their
abstracts). The routed lane is in [runs/pcs_lane_route.png](runs/pcs_lane_route.png).

## Status

Release 1.1 (`release-2`) is **signed off**: from a clean checkout both levels end on SIGNOFF PASS with `--record`
and with `--release`, and every one of the project's own checks passes. Its figures are in the section below.

Release 1.2, which recovers the area and power that hold buffers take and widens the clock margins, is in its first
pass and **not released**: no release run `release-3` was made, and the records of this pass
([runs/clock_recovery.rst](runs/clock_recovery.rst)) come from trial runs on one machine. What landed:

- Both levels' chains are stitched by clock-gate group at placement and again on the built tree, leaf by leaf
  inside each group, starting and ending at the ports' buffers.
- The lane's synthesized clock gates are LVT, each gated group is balanced against the ungated registers at both
  corners, and the register files are clocked at their writers' arrival. Built from a clean clone at `709279b`
  (`lane-route-6`), the lane holds 972 hold buffers (3,328 in release 1.1; target 1,200) and its full sign-off run
  `lane-signoff-9` ends on **SIGNOFF PASS** with `--record`: setup +139.0 ps at SS, hold +6.7 ps at FF, standard-cell
  power 15.66 mW typical (16.01), cell area 4,351.4 um2 (4,527.9).
- The top's lane clocks run from the gates at the root through an H-tree trunk on M6 and M7 with double width and
  spacing, every lane's path 298 to 300 um with the same five repeaters
  ([doc/specification.rst](doc/specification.rst), clock tree); the link-layer input registers are clocked at
  the port reference's early arrival; the constraints are read with the tree only once it is final. The top's tree
  stage inserts 1,070 hold buffers and global routing 45 (release 1.1: 2,255 and 192); routed with no marker
  (`top-route-6`), it holds 1,115 before its ECO among 26,963 instances.
- A new own check counts each level's hold buffers against this release's targets (`make check-hold-count`).

Open in this pass:

- The lane's first pass (`lane-signoff-8`) failed sign-off's port-buffer check on two scan outputs, which the
  chains stitched on the tree had moved off their buffers; corrected in `709279b`, which `lane-signoff-9` signs off.
- The routed top's trunk nets shared their repeaters' names, so the parasitics of all 24 were not read
  (STA-1652); the names are corrected (`ba9566d`), and the top needs its tree and routing again. Its ECO stopped
  on an escaped name in the slew repair, also corrected. No top ECO, top sign-off run or own check on final
  layouts was made in this pass, so the flat-timing targets of this release (75 ps skew at SS, lanes within 10 ps
  of the top, hold +5 ps) and the power figures of both levels are not measured.
- Lanes against the top: the four lanes stay together at every corner, but balance buffers add twice as much at
  SS as at FF; the tree stage's estimate leaves them 15 to 18 ps before the top at SS and 12 to 13 ps after it at
  FF. The next attempt balances them with trunk stages, whose SS-to-FF ratio matches the gap, and bounds the input
  group's advance by the skew window ([runs/clock_recovery.rst](runs/clock_recovery.rst)).

## Release 1.1

Release 1.1 is commit `9edf611`, made by the release run `release-2` ([runs/release.rst](runs/release.rst)):
`make release` on a clean clone with an empty `build/`, on one machine with 15 cores, 3 h 47 min. It ran both levels
from RTL to GDS, the top's ECO and ECO check, each level's full sign-off run with `--record` and then with
`--release`, the own checks and `make handoff`. Commit `d1b480b` then corrected the clock tree path arcs of the
top's Liberty views, which were written again on the release's databases (`handoff-5`); later commits change
records and documents only. Release 1.0 (`c4226d8`, run `release-1`) missed flat timing and is replaced by this one.

- Closed: SIGNOFF PASS at both levels in `--release` runs (`lane-release-2`: 29 passed; `top-release-2`: 30
  passed, the lane's release verdict included); every own check; the hand-off's 33 files of both levels
  (`handoff-4`, the top's Liberty views from `handoff-5`). The integration notes ([doc/integration.rst](doc/integration.rst)) describe this release.
- Open: nothing that the targets name. The known limits are listed under Open items.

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

- Hold buffers (release 1.1): the top holds 2,605 against the plan's 2,000 and the lane 3,328; the causes are in
  [runs/hold_buffers.rst](runs/hold_buffers.rst). Release 1.2's first pass brings the lane to 976 and the top's tree
  and global route to 1,115, with the FIFO inputs now its largest class (their 50 ps hold time within the skew
  window) and the link-layer inputs second; the ECO's share and the final count wait for the release run.
- Release 1.1's lane 3 clock ran 280 um from its gate, and its wire delay did not scale with the corner as the
  other lanes' balance buffers did (20.8 ps before the top at SS, 3.0 ps after it at FF). Release 1.2 replaces it
  with the H-tree trunk, whose four paths are alike; on the tree stage's estimates all four lanes now stand 15 to
  18 ps before the top at SS and 12 to 13 ps after it at FF, which the ECO on extracted parasitics is to settle.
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
| `make ci` | the test command: model self-test, four-state start-up check, the unit benches (`tests/unit/run_all.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through global placement with their checks, `signoff run --early` at both levels, floorplan and scan checks, the Vt census and the scan shift simulation; it ends on `N passed, M failed` |
| `make signoff` | both levels from RTL to GDS (the lane first), the lane's views, the full `signoff run` of each level and the own checks (`make own-checks`); it takes hours |
| `make release` | the release run (`scripts/release.sh`): the stages of `make signoff` one by one with their wall times, each level's sign-off run with `--record` and then with `--release`, the own checks and `make handoff`; from a clean checkout, about four hours on 15 cores |
| `make platform` | the run-time copy of the kit without SLVT under `build/` |
| `make pcs_lane-place`, `make empoli_pcs-place` | each level through global placement |
| `make pcs_lane-final`, `make pcs_lane-views`, `make pcs_lane-signoff` | the lane to GDS, its hand-off views, its full sign-off run |
| `make empoli_pcs-final`, `make empoli_pcs-eco`, `make empoli_pcs-signoff` | the top to GDS on the lane's views, the ECO on its routed database (lane clock repeaters and balance, FIFO clock window, slew, hold) and the router's check with the marker nets routed again, with its own GDS, and the full sign-off run of that |
| `make check-flat-timing`, `make check-ir-share`, `make check-dormant-power`, `make check-lane-balance` | timing and `clk_lane` skew flat across both levels, the drop of both levels on one rail, the dormant power ratio at SS and typical, each lane's registers against the top's from its views |
| `make check-xprop`, `make check-scan`, `make check-scan-final`, `make check-floorplan`, `make vt-census`, `make vt-census-final` | the other own checks |
| `make handoff` | what chip integration receives, in `build/handoff/`: both levels' GDS, abstracts, Liberty views at three corners, netlists with and without physical-only cells, SPEF, constraints of both modes, Vt census, idle power and a manifest, from the final databases (the top's after its ECO); it runs no flow stage and stops on a missing input |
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
| `flow/` | the Tcl flow library: common set-up and one folder per level |
| `scripts/` | CI steps, the flat timing script, the drop sum, the floorplan check and the Vt census |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes with the hand-off |
| `runs/` | run table, run records, layout pictures, report excerpts, sign-off record |

# Runs

One row for each run that reached a stage. Setup slack is at the slow corner (SS, 0.63 V, 100 C) in mode `func`,
with 5% OCV, 35 ps setup uncertainty, scan flops and clock gates in, and an ideal clock before the clock tree. Hold is
before hold repair at placement and after it from the clock tree on. The flow's rows up to global route time
`scan_en` as a free input, so their worst setup path is `scan_en` to a clock gate, which sign-off holds constant. Overflow and DRC count are blank until global and detailed routing. Area is standard-cell area
without taps and macros.

| run | level | commit | stage reached | setup WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | cells | area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|
| `lane-synth-1` | pcs_lane | `ea1808f`, KES_PE 8 | synthesis | | | | | | 28,784 | 4,521 with macros |
| `lane-place-1` | pcs_lane | same, KES_PE 8 | global placement | +170 | 0 | -14 | | | | |
| `lane-synth-2` | pcs_lane | `e05cf6b`, KES_PE 4 | synthesis | | | | | | 26,969 | 4,308 with macros |
| `lane-place-2` | pcs_lane | `e05cf6b`, KES_PE 4 | global placement | +216 | 0 | | | | 26,249 | 4,042 |
| `top-synth-1` | empoli_pcs | `e05cf6b` | synthesis | | | | | | 25,044 | 4,438 with macros |
| `top-place-1` | empoli_pcs | `e05cf6b` | global placement | +212 | 0 | -92 | | | 25,255 | 3,767 |
| `lane-cts-1` | pcs_lane | `3de24e1` | clock tree and repair | +29 (scan_en to gate) | 0 | +10.0 fast | | | 30,090 | 4,514 |
| `lane-grt-1` | pcs_lane | `3de24e1` | global route and repair | +21 (scan_en to gate) | 0 | +10.0 fast | 0 | | 30,284 | 4,529 |
| `lane-route-1` | pcs_lane | `3de24e1` | detailed route, fill, GDS | +154 | 0 | -0.2 fast (flow) | 0 | 0 | 30,284 | 4,529 |
| `lane-signoff-1` | pcs_lane | `3de24e1` | full `signoff run` | +157 | 0 | +1.8 fast | 0 | 0 router, 0 deck | 30,284 | 4,529 |
| `lane-synth-3` | pcs_lane | `d7b27a5` | synthesis, registers keep RTL names | | | | | | 27,271 | 4,330 with macros |
| `lane-cts-2` | pcs_lane | `d7b27a5` | clock tree and repair | +40 (scan_en to gate) | 0 | +9.7 fast | | | | |
| `lane-route-2` | pcs_lane | `d7b27a5` | detailed route, fill, GDS | +127 | 0 | +5.5 fast | 0 | 0 | 30,479 | 4,528 |
| `lane-signoff-2` | pcs_lane | `d7b27a5` | full `signoff run`, 27 pass, `record` fails on a stale pending row | +126 | 0 | +5.5 fast | 0 | 0 router, 0 deck | 30,479 | 4,528 |
| `lane-signoff-3` | pcs_lane | `c37da5b`, layout of `lane-route-2` | full `signoff run`: SIGNOFF PASS | +126 | 0 | +5.5 fast | 0 | 0 router, 0 deck | 30,479 | 4,528 |
| `top-synth-2` | empoli_pcs | `d7b27a5` | synthesis | | | | | | 25,067 | 4,430 with macros |
| `top-cts-1` to `top-cts-6` | empoli_pcs | `d7b27a5` to `c37da5b` | clock-tree trials on the placed top | see [top_clock_tree.rst](top_clock_tree.rst) | | | | | | |
| `top-cts-7` | empoli_pcs | `c37da5b` | clock tree; stopped in global route | -545 (fabric paths, see note) | | -109.5 (scan_en) | | | | |
| `top-place-2` | empoli_pcs | `0817732` | global placement | +170 | 0 | -134 before repair | | | 25,465 | 3,780 |
| `top-cts-8` | empoli_pcs | `0817732` | clock tree, balance and repair | -546 (fabric paths, see note) | | -12.9 fast | | | 36,055 | |
| `top-grt-1` | empoli_pcs | `0817732`, see note | global route: overflow, stage ends | | | | 674 | | | |
| `lane-route-3` | pcs_lane | `fead710` (lane unchanged since `d7b27a5`), empty cache | detailed route, fill, GDS | +127 | 0 | +5.5 fast | 0 | 0 | 30,479 | 4,528 |
| `lane-signoff-4` | pcs_lane | same | full `signoff run`: SIGNOFF PASS, same figures as `lane-signoff-3` | +126 | 0 | +5.5 fast | 0 | 0 router, 0 deck | 30,479 | 4,528 |
| `top-synth-3` | empoli_pcs | `48056de` (counter drain) | synthesis | | | | | | 25,012 | 4,437 with macros |
| `top-cts-9` | empoli_pcs | `5cc6e3c` and the work tree | clock tree; balance loop stopped (FLW-0945) | | | | | | | |
| `top-cts-10` | empoli_pcs | same | clock tree, balance and repair | -504 (fabric paths, see note) | | -12.7 fast | | | | |
| `top-grt-2` | empoli_pcs | same, new band grid, trial copy of `top-cts-10` | global route | | | | 4 | | | |
| `top-cts-11` | empoli_pcs | `ec1cfcf` | clock tree, balance and repair | +69.3 | 0 | +5.7 fast | | | | |
| `top-grt-3` | empoli_pcs | `ec1cfcf` | global route and repair (1,592 hold buffers more) | met with 10 ps margin | 0 | +10.0 fast | 0 | | | |
| `top-route-1` | empoli_pcs | `ec1cfcf` | detailed route, fill, GDS (8 threads) | +25.9 (flow's extraction) | 0 | -2.3 fast | 0 | 0 | 35,681 | 4,814 |
| `top-signoff-1` | empoli_pcs | layout of `top-route-1` | full `signoff run`: 23 pass; structure, crossings, ir, drc, slack, electrical, record fail | +25.9 | 0 | -2.3 fast | 0 | 0 router, 330 M6.W.2 | 35,681 | 4,814 |
| `top-eco-1` | empoli_pcs | `834dab2` | ECO on the routed top: stopped in detailed routing (DRT-1231 at an untouched neighbour) | | | | | | | |
| `top-eco-2` | empoli_pcs | `4d06a13` | ECO: 2 drivers sized up, 302 hold buffers, 33,666 nets routed again, fill, GDS | +14.1 (flow's extraction) | 0 | +4.5 fast | 0 | 0 | 35,983 | |
| `top-signoff-2` | empoli_pcs | layout of `top-eco-2` | `signoff run` of the layout checks (no deck, no function checks): 19 pass; drop fails on source points off the 1.6 um M9 straps | +14.1 | 0 | +5.0 fast | 0 | | 35,983 | 4,836 |
| `top-ir-1` | empoli_pcs | same, `signoff run --only power,ir` | five source points along the M9 strap under each bump's pad: drop 4.35% VDD, 4.17% VSS | | | | | | | |
| `lane-signoff-5` | pcs_lane | `02c6a6a`, layout of `lane-route-3` | full `signoff run` against the limits with the outline goal (die area at most 8,768 um2): SIGNOFF PASS, 29 checks | +126 | 0 | +5.5 fast | 0 | 0 router, 0 deck | 30,479 | 4,528 |
| `top-grid-1` | empoli_pcs | `02c6a6a` | grid trial on the `top-eco-2` layout: old grid removed, the new `pdn.tcl` drawn, sign-off's drop script with the workload's power and the new sources: 1.51% VDD, 1.31% VSS | | | | | | | |
| `top-grid-2` | empoli_pcs | `02c6a6a` with the M6 reserve of `9c50386` | new grid, placement, tree and global route in a variant of their own, with the tree scripts of `top-cts-11`: 7,889 hold buffers at the tree, 439 at global route, overflow 0 after 4 iterations, M7 demand 816 (5,117 in `top-grt-3`) | +69 (scan_en to gate) | 0 | +5.7 fast | 0 | | | |
| `top-place-3` | empoli_pcs | `33bd28b` | floorplan with the new grid, placement, chains by clock-gate group (3 chains of 1,641 and 1,642 flops over 51 groups, 480 fabric flops) | +193.6 (ideal clock) | 0 | -136.2 before repair | | | 25,461 | 3,788 |
| `top-cts-12` | empoli_pcs | `5611fbf`, lane views of `a55b164` | tree, FIFO clock advance (1 to 4 levels up, 70 to 80 ps ahead of the top's registers at FF), lane balance on the slew tables: lanes -7.0 to +7.0 ps SS, +1.6 to +14.3 ps FF; 140 balance buffers, 1,611 hold buffers (7,889 in `top-cts-11`) | +130.9 (flow) | 0 | +10.0 fast | | | | |
| `top-grt-4` | empoli_pcs | same | global route: overflow 0 after 1 extra iteration, 238,634 um, M7 demand 136; 218 hold buffers | +125.9 (flow) | 0 | +9.8 fast | 0 | | | |
| `top-route-2` | empoli_pcs | same | detailed route (8 threads, 0 markers after 5 iterations), fill, final report, GDS; 1,829 hold buffers | +125.2 (flow's extraction) | 0 | +0.4 fast | 0 | 0 | 27,756 | |
| `top-eco-3` | empoli_pcs | `6a6012b` | ECO: 16 drivers sized for slew, lane 0 one balance buffer less (lanes +18.4 to -7.4 ps SS and +5.5 to +11.1 ps FF from the top before it), 95 hold buffers, 22,118 nets routed again (0 markers), fill, GDS; 1,924 hold buffers in all | +128.1 (flow's extraction) | 0 | +4.9 fast | 0 | 0 | 27,850 | |
| `top-signoff-3` | empoli_pcs | `6a6012b`, layout of `top-eco-3` | full `signoff run`: 26 checks pass; fails routing (1 M4 corner-spacing marker that the router had not reported) and three pending rows that nothing failed under any more (drop 1.50% VDD, 1.76% VSS; deck with no judged marker; record) | +129.9 | 0 | +7.9 fast | 0 | 1 router, 0 deck | 27,850 | 4,230 |
| `top-own-3` | both | same | own checks on `top-signoff-3` and `lane-signoff-5`: four-state 28/28, scan shift 24 chains, Vt 0 SLVT, drop share 2.08%, dormant 3.84% SS and 1.28% TT, lane balance from views within 12 ps; flat timing passes setup and hold in both modes, skew 138.2 ps at SS fails (79.6 ps FF) | +126.4 flat | | +2.8 flat | | | | |
| `top-eco-check-1` | empoli_pcs | `8e821d4` | router check on the whole die and the marker nets routed again: round 0 found 290 markers on 109 nets (the real one among them, gone in round 1), round 1 139 markers on 37 nets, mostly at the check's own tile edges; stopped by hand, since the stage would have failed on them after three rounds | | | | | | | |
| `top-eco-check-2` | empoli_pcs | `2a80556` | the same stage with two rounds and no failure on the check's false markers: 109 nets then 37 routed again, 136 markers left on the whole-die check, all at its tile edges (a check of a box around each of the two real places found none), final report and GDS | +130.0 | 0 | +7.8 fast | 0 | 0 | 27,850 | 4,230 |
| `top-signoff-4` | empoli_pcs | `2a80556`, layout of `top-eco-check-2` | full `signoff run --record`: **SIGNOFF PASS**, 29 checks (drop 1.50% VDD, 1.76% VSS; deck with no judged marker; router check clean; mutants 28/30 and 19/20) | +130.0 | 0 | +7.8 fast | 0 | 0 router, 0 deck | 27,850 | 4,230 |
| `top-own-4` | both | same | own checks on `top-signoff-4` and `lane-signoff-5`: scan shift 24 chains, Vt 0 SLVT, drop share 2.08%, lane balance from views -4.0 to +11.8 ps; flat timing passes setup and hold in both modes (func +125.3 ps setup SS, +2.9 ps hold FF; shift +639.7 and +2.9 ps), skew 138.1 ps at SS fails (79.8 ps FF), lanes -1.0 to +7.7 ps SS and -7.0 to +2.9 ps FF from the top | +125.3 flat | | +2.9 flat | | | | |
| `top-cts-13` | empoli_pcs | working copy of `6a436bc` | tree with the FIFO advance after the balance, bounded at 441.0 ps SS: the moved buffers' wires loaded the upper nets, top groups 488.9 to 526.8 ps; 2,469 hold buffers | | | | | | | |
| `top-cts-14` | empoli_pcs | working copy | FIFO advance before the balance, bounded 56 ps before the latest top group: FIFOs 0 or 1 level up, later than the rest after the balance; 3,224 hold buffers | | | | | | | |
| `top-cts-15` | empoli_pcs | working copy | FIFO buffer beside the upper driver, driving the wire to the FIFO: later at every level (FIFO 0 553.4 ps SS); stopped in the advance | | | | | | | |
| `top-cts-16` | empoli_pcs | working copy | feeder buffer beside the upper driver, earliest level within 441.0 ps SS and 20 ps before the top's mean FF: FIFOs 452.4 to 479.2 ps SS; 2,449 hold buffers | +150.8 (flow) | | +9.6 fast | | | | |
| `top-cts-17` | empoli_pcs | `6a436bc` | as `top-cts-16`, bounded at SS alone: FIFOs 449.5 to 462.8 ps SS (floor 441.0, latest sink 531.0), 7 to 25 ps ahead of the top's mean FF, top groups 488.9 to 506.8 ps; 137 balance buffers, 2,255 hold buffers ([top_clock_tree.rst](top_clock_tree.rst)) | +150.8 (flow) | 0 | +9.7 fast | | | | |
| `release-1` | both | `c4226d8` (begun on `6a436bc`, see [release.rst](release.rst)) | release run, `make release` from a clean clone with an empty `build/`: both levels RTL to GDS, the top's ECO and ECO check, each level's sign-off run with `--record` and with `--release`, own checks, hand-off; 3 h 48 min wall on 15 cores | lane +126.4, top +131.6 | 0 | lane +5.5, top +5.6 fast | lane 0, top 0 (M7 demand 101) | 0 router, 0 deck (both) | lane 30,479, top 28,479 | lane 4,527.9, top 4,277.6 |
| `lane-signoff-6` | pcs_lane | `c4226d8`, layout of `release-1` | full `signoff run --record` in `release-1`: SIGNOFF PASS (27 passed, 7 not applicable; lock not applicable in the clone's folder, see record); drop 0.32% | +126.4 | 0 | +5.5 fast | | 0 router, 0 deck | 30,479 | 4,527.9 |
| `lane-release-1` | pcs_lane | same | `signoff run --release` in `release-1`: SIGNOFF PASS (28 passed; record compared, 16 of 16 figures) | +126.4 | 0 | +5.5 fast | | 0 | 30,479 | 4,527.9 |
| `top-signoff-5` | empoli_pcs | `c4226d8`, layout of `release-1` after its ECO check | full `signoff run --record` in `release-1`: SIGNOFF PASS (28 passed); drop 1.50% VDD, 1.79% VSS; clock slew 53.1 ps; mutants 28/30 and 19/20 | +131.6 | 0 | +5.6 fast | | 0 router, 0 deck | 28,479 | 4,277.6 |
| `top-release-1` | empoli_pcs | same | `signoff run --release` in `release-1`: SIGNOFF PASS (29 passed; record compared, 17 of 17 figures) | +131.6 | 0 | +5.6 fast | | 0 | 28,479 | 4,277.6 |
| `top-own-5` | both | same | own checks in `release-1`: four-state 28/28, scan shift 24 chains, Vt 0 SLVT, drop share 2.11%, dormant 3.83% SS and 1.27% TT, lane balance pass; flat timing fails 3 of 6: skew 108.4 ps at SS (70.4 ps FF), hold -0.5 ps at FF in both modes on a lane 3 input; setup passes (func +129.4 ps SS) | | | -0.5 flat FF | | | | |
| `handoff-3` | both | `c4226d8`, layouts of `release-1` | `make handoff` in `release-1`: 33 files of both levels in 4 min 7 s | | | | | | | |
| `top-eco-4` | empoli_pcs | `9edf611`'s ECO script, on a copy of `release-1`'s routed top | ECO with lane 3's four smaller clock repeaters sized up to BUFx12f (lane 3 +17.7 to -16.2 ps SS, +25.9 to +16.1 ps FF from the top, flow's extraction), one BUFx2 in front of FIFO 0's clock (427.9 ps SS, floor 426.2), 14 drivers sized for slew, 158 hold buffers with the SerDes inputs 15 ps early; 22,922 nets routed again, ECO check 3 rounds ([flat_timing_eco.rst](flat_timing_eco.rst)) | +140.6 (flow's extraction) | 0 | | 0 | 0 | 28,534 | |
| `top-signoff-6` | empoli_pcs | same, layout of `top-eco-4` | full `signoff run` (no `--record`): SIGNOFF PASS (30 passed); drop 1.79%; clock slew 58.1 ps | +131.0 | 0 | +6.9 fast | | 0 router, 0 deck | 28,534 | 4,282.0 |
| `top-own-6` | both | same, with the lane of `release-1` | own checks: **every one passes**; flat timing 6 of 6: skew 88.0 ps SS (earliest FIFO 3, 421.5 ps; latest a deskew register, 509.5 ps), 59.5 ps FF; lanes +1.4, -1.1, -6.1, -20.8 ps SS and -8.3, -7.1, -8.5, +3.0 ps FF from the top; hold +4.5 ps SS, +5.5 ps FF; setup +137.2 ps SS; four-state 28/28, scan shift 24, 0 SLVT, drop share 2.11%, dormant 3.83% SS | +137.2 flat | 0 | +4.5 flat | | | | |
| `release-2` | both | `9edf611` | release run, `make release` from a clean clone with an empty `build/` and the specification's lock beside it: both levels RTL to GDS, the top's ECO and ECO check, each level's sign-off run with `--record` and with `--release`, own checks, hand-off; 3 h 47 min wall on 15 cores, every step passed ([release.rst](release.rst)) | lane +126.4, top +131.0 | 0 | lane +5.5, top +6.9 fast | lane 0, top 0 | 0 router, 0 deck (both) | lane 30,479, top 28,534 | lane 4,527.9, top 4,282.0 |
| `lane-signoff-7` | pcs_lane | `9edf611`, layout of `release-2` | full `signoff run --record` in `release-2`: SIGNOFF PASS (28 passed, lock included); drop 0.32%; no record row changed | +126.4 | 0 | +5.5 fast | | 0 router, 0 deck | 30,479 | 4,527.9 |
| `lane-release-2` | pcs_lane | same | `signoff run --release` in `release-2`: SIGNOFF PASS (29 passed; record compared, 16 of 16 figures) | +126.4 | 0 | +5.5 fast | | 0 | 30,479 | 4,527.9 |
| `top-signoff-7` | empoli_pcs | `9edf611`, layout of `release-2` after its ECO check | full `signoff run --record` in `release-2`: SIGNOFF PASS (29 passed, lock included); drop 1.50% VDD, 1.79% VSS; clock slew 58.1 ps; mutants 28/30 and 19/20 | +131.0 | 0 | +6.9 fast | | 0 router, 0 deck | 28,534 | 4,282.0 |
| `top-release-2` | empoli_pcs | same | `signoff run --release` in `release-2`: SIGNOFF PASS (30 passed; record compared, 17 of 17 figures) | +131.0 | 0 | +6.9 fast | | 0 | 28,534 | 4,282.0 |
| `top-own-7` | both | same | own checks in `release-2`: **every one passes**; flat timing 6 of 6 (skew 88.0 ps SS and 59.5 ps FF, hold +4.5 ps SS and +5.5 ps FF, setup +137.2 ps SS), four-state 28/28, scan shift 24, 0 SLVT, drop share 2.11%, dormant 3.83% SS and 1.27% TT, lane balance pass | +137.2 flat | 0 | +4.5 flat | | | | |
| `handoff-4` | both | `9edf611`, layouts of `release-2` | `make handoff` in `release-2`: 33 files of both levels in 3 min 41 s | | | | | | 28,534 top, 30,479 lane | |
| `handoff-5` | both | `d1b480b`, layouts of `release-2` | `make handoff` again in the clone at `d1b480b`: the top's Liberty views with their clock tree path arcs written from every sink (slow `clk_lane` 383.3 to 488.9 ps), latency files and manifest rebuilt in 61 s; every other file as in `handoff-4` | | | | | | | |
| `lane-cts-3` | pcs_lane | `924dfde` and the work tree (chains by clock-gate group) | clock tree and repair; the tree as in release 1.1; 1,776 hold buffers (3,057 at the tree of `lane-route-3`) | +64.6 (scan_en to gate) | 0 | +10.0 fast | | | | |
| `lane-cts-4` | pcs_lane | work tree | tree with each gated group balanced by BUFx2 at its gate's clock input, gates ICGx1 RVT: groups within 3 ps of the ungated registers at SS but 7 to 14 ps early at FF; register files fed two levels up; 1,209 hold buffers | +81.4 (scan_en to gate) | 0 | +10.0 fast | | | | |
| `lane-cts-5` | pcs_lane | work tree | gates ICGx2 LVT before the tree, late groups get a stronger gate: groups -8.5 to +13.2 ps at SS, -6.9 to +5.2 ps at FF from the ungated registers; one register file 43 ps ahead of its writers at SS; 1,047 hold buffers | +119.6 (scan_en to gate) | 0 | +10.0 fast | | | | |
| `lane-cts-6` | pcs_lane | `b84a0ec` | as `lane-cts-5` with 2 ps of tolerance on the register files' clock: both one level up, at their writers' arrival; 1,241 hold buffers | +119.7 (scan_en to gate) | 0 | +10.0 fast | | | | |
| `lane-grt-4` | pcs_lane | same | global route and repair; 100 hold buffers more | |  | | 0 | |  | |
| `top-place-4` | empoli_pcs | `6dbde0e` (placement as `71c5103`), placed lane of `lane-cts-3` | floorplan and placement with the new placed lane's views | |  | |  | |  | |
| `top-cts-18` | empoli_pcs | `6dbde0e` less the input-group target, variant `trial`, lane views of `lane-grt-4` on placement estimates | tree with the lane clock trunk: four paths of 298.0 to 299.6 um, lanes within 1.2 ps of each other; lanes -14.8 to -16.4 ps at SS and +16.2 to +17.4 ps at FF from the top after the top was delayed once; port groups at the mean; 2,077 hold buffers: 862 from `ll_tx_data`, 1,065 from deskew and striper registers and inverters | +142.8 (flow) | 0 | +9.9 fast | | | | |
| `top-cts-19` | empoli_pcs | `6dbde0e`, variant `trial2` | as `top-cts-18`, the input group fed three levels up to 0.95 / 1.05 of the mean; 2,251 hold buffers, 797 from `ll_tx_data`: repair counted from the reference picked before the balance | +147.1 (flow) | 0 | +9.8 fast | | | | |
| `lane-route-4` | pcs_lane | `b84a0ec` | detailed route (8 threads, 0 markers), fill, GDS, views; 1,341 hold buffers (391 scan, 564 register-file pins, 316 lane boundary, 70 other) | | | | 0 | 0 | 28,507 instances | |
| `lane-cts-7` | pcs_lane | `6dbde0e` and the work tree (constraints read after the balance) | clock tree and repair; stopped in global route for the next change; 1,221 hold buffers | +116.5 (scan_en to gate) | 0 | +10.0 fast | | | | |
| `top-cts-20` | empoli_pcs | `6dbde0e` and the work tree, lane views of `lane-route-4` | tree with the constraints read after the balance, the input group aimed at the reference register (`u_rx_deskew.side_store[1][68]`, 462.6 ps SS, 261.7 ps FF), M6 for the clock wire estimate; lanes -15.2 to -18.2 ps at SS, +12.3 to +13.3 ps at FF from the top; FIFOs 413.1 to 425.8 ps at SS (floor 409.6); 1,628 hold buffers (622 from `ll_tx_data`) | +166.1 (flow) | 0 | +10.0 fast | | | | |
| `lane-cts-8` | pcs_lane | `a8919c7` | tree with the chains stitched again leaf by leaf and the constraints read after it; 939 hold buffers | +116.6 (scan_en to gate) | 0 | +9.9 fast | | | | |
| `lane-route-5` | pcs_lane | `a8919c7` | global route (37 hold buffers, overflow 0), detailed route (8 threads, 0 markers), fill, GDS, views; 976 hold buffers; views' register mean 217.8 ps SS, 141.3 ps FF | | | | 0 | 0 | 28,134 instances | |
| `lane-signoff-8` | pcs_lane | `a8919c7`, layout of `lane-route-5` | full `signoff run` (no `--record`): 27 passed; fails electrical (`scan_out[1]` and `scan_out[3]` meet logic with no buffer, since the chains stitched on the tree moved the ports off their buffers) and record (cell area 4,351.9 against 4,527.9 um2, power 15.654 against 16.012 mW, wire 157,700 against 165,020 um: all lower) | +144.1 | 0 | +5.1 fast | | 0 router, 0 deck | | 4,351.9 |
| `top-cts-21` | empoli_pcs | `a8919c7`, variant `trial3`, lane views of `lane-route-4` | as `top-cts-20` with the chains stitched again leaf by leaf and the input group's level chosen with buffers after it (415.5 ps SS, 228.6 ps FF against 418.6 and 236.8 ps); 1,071 hold buffers (417 from `ll_tx_data`, 33 scan) | +145.5 (flow) | 0 | +10.0 fast | | | | |
| `top-cts-22` | empoli_pcs | `a8919c7`, lane views of `lane-route-5` | the same tree in the base variant: 1,071 hold buffers; the top's scan ports meet logic directly (same cause as `lane-signoff-8`) | +145.5 (flow) | 0 | +10.0 fast | | | | |
| `top-grt-5` | empoli_pcs | same | global route: overflow 0 (M6 8.97%, M7 0.25% of capacity), 55 hold buffers; detailed routing stopped for the scan-port fix | | | | 0 | | | |
| `lane-scan-ports-1` | pcs_lane | `709279b` (ports' buffers kept), variant `scantest` | the lane's tree stage alone: every `scan_in` and `scan_out` port on a buffer after the chains are stitched on the tree | | | | | | | |
| `top-place-5` | empoli_pcs | `a8919c7` and later (placement as before) | floorplan and placement with the placed lane of `lane-route-5` | | | | | | | |
| `top-cts-23` | empoli_pcs | `709279b`, lane views of `lane-route-5` | tree as `top-cts-22` with the chains ending on the ports' buffers; 1,070 hold buffers | +145.5 (flow) | 0 | +10.0 fast | | | | |
| `top-grt-6` | empoli_pcs | same | global route: overflow 0, 45 hold buffers | | | | 0 | | | |
| `top-route-6` | empoli_pcs | same | detailed route (8 threads, 0 markers after 5 iterations), fill, final report, GDS; 1,115 hold buffers among 26,963 instances; the flow's report reads setup +151.1 ps and hold -46.9 ps, with every trunk net unannotated: each trunk net shared its repeater's name, so the parasitics' nodes read as that repeater's pins (STA-1652) | +151.1 (flow's extraction) | 0 | -46.9 fast | 0 | 0 | | |
| `top-eco-5` | empoli_pcs | same | ECO on `top-route-6`: 11 drivers sized for slew in the first round; stopped in the second on a driver whose name the report gave with escaped brackets (`invalid command name "NULL"`) | | | | | | | |
| `flat-pre-eco-1` | both | `top-route-6` with the flow's extraction, `lane-signoff-8` | flat timing in `func` at SS and FF as a trial, not a check: the 24 trunk nets and 20 others unannotated, so the lanes' arrivals lack the trunk's wires (lanes 92.3 to 95.6 ps before the top at SS, 54.1 to 56.1 ps at FF; the four lanes within 3.3 ps of each other); the top's own registers spread 96.8 ps at SS; not usable for the targets | | | | | | | |
| `lane-route-6` | pcs_lane | `709279b`, clean clone with an empty `build/` | the lane from RTL to GDS and views with the chains ending on the ports' buffers (6 threads): every scan port on a buffer; 972 hold buffers | | | | 0 | 0 | 28,134 instances | |
| `lane-signoff-9` | pcs_lane | `709279b`, layout of `lane-route-6` | full `signoff run --record`: **SIGNOFF PASS**, 28 passed (lock included); record rows rewritten: cell area 4,351.4 um2 (4,527.9), power 15.659 mW (16.012), wire 157,940 um (165,020), setup +139.0 ps, hold +6.7 ps | +139.0 | 0 | +6.7 fast | | 0 router, 0 deck | | 4,351.4 |
| `top-cts-24` | empoli_pcs | `ba9566d`, lane views of `lane-route-5` | tree with the trunk nets named apart from their repeaters; 1,070 hold buffers, global route 45; detailed routing stopped at the end of the session | +145.5 (flow) | 0 | +10.0 fast | 0 | | | |
| `trunk-extract-1` | empoli_pcs | `ba9566d` on `top-route-6`'s database, trunk nets renamed in a session of its own, extracted with the flow's RC rules, lane views of `lane-route-5` | trial, not a check: the lanes' clock paths once routed. The last trunk segment, 41 um from the quarter point into the lane's pin, took 14 to 18 ps at SS and 14 to 16 ps at FF with 48 to 60 ps of slew at the pin at both corners; lanes 5 to 7 ps early at SS and 24 to 27 ps late at FF against the top's registers (465.1 and 255.4 ps) | | | | | | | |
| `top-cts-25` | empoli_pcs | `ed1154f`, lane views of `lane-route-6` | tree with a pin driver (BUFx3 RVT) above each lane's pin and the top delayed only where that brings the worst lane nearer (two steps): lanes -2.5 to -4.0 ps at SS, +9.2 to +10.2 ps at FF; 1,167 hold buffers | +143.4 (flow) | 0 | +9.7 fast | | | | |
| `top-cts-26` | empoli_pcs | `ed1154f` with a BUFx12f LVT pin driver, variant `trialA` | the same tree with a strong pin driver: lanes -13.3 to -14.6 ps at SS, +9.2 to +10.1 ps at FF (one top step); 1,073 hold buffers | +145.5 (flow) | 0 | +10.0 fast | | | | |
| `pin-driver-1` | empoli_pcs | `top-route-6` and the extraction of `trunk-extract-1` | trial of the ECO's pin-driver sizing on the last repeater (41 um from the pin): BUFx3 RVT to BUFx12f LVT move lane 0 from +17.5/+21.3 to -20.4/+10.3 ps (SS/FF), lane 3 from +29.7/+31.1 to -7.0/+20.0 ps | | | | | | | |
| `top-grt-7` | empoli_pcs | `30a8929` (flow as `ed1154f`) | global route: overflow 0, 82 hold buffers | | | | 0 | | | |
| `top-route-7` | empoli_pcs | same | detailed route (8 threads, 0 markers), fill, final report, GDS; 1,249 hold buffers before the ECO; the flow's report reads setup +143.8 ps and hold -5.9 ps | +143.8 (flow) | 0 | -5.9 fast | 0 | 0 | 27,107 | |
| `top-eco-6` | empoli_pcs | `30a8929` | ECO on `top-route-7`: 7 drivers sized for slew, every lane's pin driver sized (BUFx12f RVT for lanes 0, 1 and 3, BUFx6f LVT for lane 2: lanes -11.9 to -12.8 ps at SS and +11.4 to +13.3 ps at FF from the top on the ECO's parasitics), 4 FIFO clock buffers, 352 hold buffers, 16,490 nets routed again with 0 markers; 1,601 hold buffers among 27,476 instances | | | | | 0 | 27,476 | |
| `lane-offset-trial-1` | empoli_pcs | layout of `top-eco-6` with its extraction | trial, not a change: the top delayed by 0 to 3 more steps (a BUFx2 at the datapath gate and one at the root buffer, 17.2 ps at SS and 9.3 ps at FF each) with every lane's pin driver sized for each: worst lane 13.0, 12.2, 22.0 and 39.6 ps; best one step more, lanes -6.4 to -10.1 ps at SS and +9.7 to +12.2 ps at FF | | | | | | | |
| `release-3` | both | `30a8929`, clean clone with an empty `build/` | release run, stopped by hand at the top's global route (2 h 14 min in): the top's ECO and its check took about two hours in `top-eco-6`, which would have ended the run after this session's end. Its lane stages gave the same views as `lane-route-6` (same latencies), and its lane sign-off run with `--record` (`lane-signoff-10`) the same figures as `lane-signoff-9` | | | | | | | |
| `lane-signoff-10` | pcs_lane | `30a8929`, in `release-3` | full `signoff run --record`: **SIGNOFF PASS**, 28 passed; setup +139.0 ps, hold +6.7 ps, 15.659 mW, cell area 4,351.4 um2, 28,132 placed cells, as `lane-signoff-9` | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `top-signoff-8` | empoli_pcs | `30a8929`, layout of `top-eco-6` after its ECO check | full `signoff run --record`, stopped by hand after its timing checks: slack failed on hold at FF, -2.0 ps on `u_rx_deskew.in_block[258]` to FIFO 3's `wdata_in[58]` in `func` and `shift` (1 of 11,655 endpoints); placement, structure, grid, design, parasitics, electrical, corners and crossings passed | | | -2.0 fast | | | | |
| `top-eco-hold-1` | empoli_pcs | `0f79d35`, on `top-eco-6`'s checked layout | hold round in the ECO check with parasitics extracted in the same session, 7 ps margin: 45 hold buffers (110 at the flow's 10 ps); stopped when the router reported over 500,000 markers on the 4,205 nets routed again | | | | | | | |
| `top-eco-hold-2` | empoli_pcs | `9bdaf2d`, same layout | the hold round on the parasitics of the ECO's final report: 45 hold buffers, 4,205 nets routed again, 0 markers; 1,646 hold buffers among 27,521 instances (`make check-hold-count` passes at 1,700) | | | | | 0 | | |
| `top-signoff-9` | empoli_pcs | `9bdaf2d`, layout of `top-eco-hold-2` | full `signoff run --record`: SIGNOFF FAIL, 28 passed, failed electrical: slew 322.7 ps at `_24164_/Y` at SS against 320 ps in both modes; slack, routing, LVS, drop and the rest pass; power 79.91 mW typical, cell area 4,213.5 um2; its record rows were not committed, since the run failed | +138.9 | 0 | +5.5 fast | | | | |
| `top-own-9` | both | `top-signoff-9` and `lane-signoff-10` | `make check-flat-timing`: 5 passed, 1 failed (skew 82.9 ps at SS in `func` over this release's 75 ps; 63.4 ps at FF); lanes -7.7 to -8.4 ps at SS and +4.9 to +6.5 ps at FF against the top (target 10 ps); hold +15.1 ps SS, +5.5 ps FF; setup +145.2 ps SS in `func`. `make check-lane-balance`: lanes -4.9 to -5.9 ps SS, +6.5 to +8.6 ps FF from the views, pass. `make check-hold-count`: lane 972, top 1,646, pass. `make check-dormant-power`: 3.88% at SS (1.99 of 51.30 mW; lanes 2.64%, top 9.55%), 1.31% typical, dormant clock network 0.67 mW at SS with nothing dynamic below the gates, pass. `make check-ir-share`: 2.357% against 3.0%, pass. `make vt-census-final`: RVT and LVT only. `make check-xprop`: 28 passed. `make check-scan-final`: 24 of 24 chains shift | | | | | | | |
| `top-cts-27` | empoli_pcs | `e96c894` with the link-layer input group no earlier than 65 ps before the latest clock pin (not committed), variant `trial4` | trial of the skew window: input group 454.1 ps SS (earliest 450.3), 254.8 ps FF, against 433.2/238.2 in `top-cts-25`; 1,359 hold buffers at the tree against 1,167; not taken | | | +10.0 fast | | | | |
| `top-cts-28` | empoli_pcs | same with 70 ps and RVT BUFx2 steps, the group as early at FF as the floor allows (not committed), variant `trial5` | trial: four levels up with four RVT buffers, 469.3 ps SS (earliest 465.5), 248.2 ps FF; 1,272 hold buffers at the tree; not taken, the skew target pending | | | +10.0 fast | | | | |
| `eco-slew-test-1` | empoli_pcs | `db6969d`'s slew repair on the layout of `top-eco-hold-2` with its extraction | test of the shared slew repair: first stopped on `u_lane3/scan_in[2]`, which the timer did not find by name (pins now found in the database); then with three rounds at a 15 ps margin, 24 drivers sized and lane 3's scan inputs read up to 469 ps on placement estimates after the first round (one round kept) | | | | | | | |
| `top-eco-check-test-1` | empoli_pcs | `db6969d`'s ECO check on the layout of `top-eco-hold-2`, variant `ecotest2` | test of the merged check: 235 markers on 68 nets (nearly all false, at the check's tile edges), a hold round of 5 buffers, 20 drivers sized for slew (`_24164_` to INVx2), 3,825 nets routed again in one detailed route (37.8 min beside a release run and CI; 0 violations), 238 markers on 66 nets on the check after it; 49 min in all against about 100 for two marker rounds and a hold round in `top-eco-6` | | | | | 0 | | |
| `top-electrical-test-1` | empoli_pcs | layout of `top-eco-check-test-1` after its final report | `signoff run --only electrical`: PASS, 13 of 13 items (the slew miss of `top-signoff-9` is gone) | | | | | | | |
| `top-slack-routing-test-1` | empoli_pcs | same layout | `signoff run --only slack,routing`: PASS, 36 of 36 and 6 of 6 items; setup +140.5 ps SS, hold +6.2 ps FF, 197,670 um of wire (the 238 markers of the ECO check are not sign-off's) | +140.5 | | +6.2 fast | | 0 | | |
| `release-4` | both | `5483055`, clean clone with an empty `build/` | release run, cut off 5 h 21 min in, during the top's `--release` run and the own checks, when the machine was shut down; its build folder and logs were lost with it, so its record rows were not committed and it made no hand-off. Every step up to then passed: lane synthesis 124 s, placement 633, tree 250, global route 482, detailed route 2,948 (8 threads), final 168, views 104 (latencies as `lane-route-6`); top synthesis 97 and placement 729 beside the lane; top tree 801 (1,167 hold buffers), global route 608, detailed route 3,543, final 251, ECO and check 6,822 (ECO: 23 drivers sized for slew, pin drivers BUFx12f RVT for lanes 0, 1 and 3 and BUFx6f LVT for lane 2, 352 hold buffers; check: 375 markers on 135 nets, a hold round of 40 buffers and 5 slew sizings, 6,594 nets routed again with 0 violations); 1,641 hold buffers at the top | | | | | | | |
| `lane-signoff-11` | pcs_lane | `5483055`, in `release-4` | full `signoff run --record`: **SIGNOFF PASS**, 28 passed, figures as `lane-signoff-9` | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `lane-release-3` | pcs_lane | same | `signoff run --release`: **SIGNOFF PASS**, 29 passed (record 16 of 16 figures) | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `top-signoff-10` | empoli_pcs | `5483055`, layout of `release-4` after its ECO check | full `signoff run --record` (1,963 s): **SIGNOFF PASS**, 29 passed; setup +141.9 ps SS, hold +5.1 ps FF, 79.909 mW typical, cell area 4,213.4 um2, 197,670 um of wire, 24,040 endpoints. The `--release` run after it and the own checks were cut off | +141.9 | 0 | +5.1 fast | 0 | 0 | | 4,213.4 |
| `release-5` | both | `b3639c9`, clean clone with an empty `build/` | release run begun at 09:33:42 UTC. Every step that ended while it was watched passed: platform 1 s, lane synthesis 144, tree 176, global route 335; top synthesis 68 and placement 502 beside the lane; top tree 613, global route 470; the lane's sign-off run with `--record` 1,450 (`lane-signoff-12`) and with `--release` 2,072 (`lane-release-4`), both SIGNOFF PASS. The last step seen to end was the lane's `--release` run, at 11:39:16 UTC, with the top's detailed routing under way. The session then ended and the machine was replaced, its build folder with it, so the top's later steps are not known and the run left no record rows and no hand-off | | | | | | | |
| `release-6` | both | `67a8418`, clean clone with an empty `build/` | release run, stopped by hand 15 minutes in: the top's placement failed at once (`3_place.odb is being written, try again`), since the top's synthesis took 31 s on this machine and the lane's placed database was less than a minute old when the top's lane views read it. The lane's stages up to global route had passed (synthesis 66 s, placement 207, tree 99, global route 230). `25ae2eb` makes that step wait up to five minutes for the database to stand still | | | | | | | |
| `release-7` | both | `25ae2eb`, clean clone with an empty `build/` | release run, **release 1.2**, 2 h 44 min 44 s (16:20:00 to 19:04:44 UTC), every flow step and sign-off run passed, the own checks failed on three flat timing items: lane synthesis 72 s, placement 210, tree 101 (ungated registers 266.3 ps SS, 155.6 ps FF), global route 241, detailed route 1,519 (8 threads), final 97, views 73 (217.9 / 141.4 / 169.0 ps); top synthesis 42 and placement 442 beside the lane; top tree 422 (1,167 hold buffers), global route 273 (82, overflow 0), detailed route 1,616, final 187, ECO and check 2,601 (23 drivers sized for slew, pin drivers BUFx12f RVT on lanes 0, 1 and 3 and BUFx6f LVT on lane 2, 352 hold buffers; check: 375 markers on 135 nets, 40 hold buffers, 5 slew sizings, 6,594 nets routed again with 0 violations) | +141.9 | 0 | +5.1 fast | 0 | 0 | | 4,213.4 |
| `lane-signoff-13` | pcs_lane | `25ae2eb`, in `release-7` | full `signoff run --record` (989 s): **SIGNOFF PASS**, 28 passed, figures as `lane-signoff-9` (record unchanged) | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `lane-release-5` | pcs_lane | same | `signoff run --release` (1,170 s): **SIGNOFF PASS**, 29 passed (record 16 of 16 figures) | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `top-signoff-11` | empoli_pcs | `25ae2eb`, layout of `release-7` after its ECO check | full `signoff run --record` (1,106 s): **SIGNOFF PASS**, 29 passed; setup +141.9 ps SS, hold +5.1 ps FF, 79.909 mW typical, cell area 4,213.4 um2, 197,673 um of wire, drop 1.47% VDD and 2.05% VSS, worst slew 317.7 ps; `clk_fabric` setup +412.5 ps SS, hold +11.0 ps FF. Five record rows changed (committed) | +141.9 | 0 | +5.1 fast | 0 | 0 | 27,508 | 4,213.4 |
| `top-release-3` | empoli_pcs | same | `signoff run --release` (1,176 s): **SIGNOFF PASS**, 30 passed (the lane's release verdict and the record included) | +141.9 | 0 | +5.1 fast | 0 | 0 | 27,508 | 4,213.4 |
| `top-own-10` | both | `top-signoff-11` and `lane-signoff-13` | own checks in `release-7`, 1,057 s: `make check-flat-timing` **3 passed, 3 failed**: skew 82.1 ps SS (target 75; earliest `u_tx_stripe.in_block0[61]` 411.6 ps, latest `u_rx_deskew.write_address[3][0]` 493.7 ps), 63.3 ps FF; lanes -10.7, -7.0, -12.9, -10.4 ps SS (target 10 ps) and +3.5, +6.4, +2.9, +3.1 ps FF; hold +14.9 ps SS, **+2.9 ps FF** (target +5; `u_rx_deskew.in_block[4]` from lane 0) in both modes; setup +151.6 ps SS (`func`), +680.9 ps (`shift`). Passed: four-state 28/28, scan shift 24/24, Vt census RVT and LVT only, drop share 2.353%, dormant 3.88% SS (1.99 of 51.30 mW; lanes 2.64%, top 9.56%) and 1.31% typical, lane balance (views) -4.5 to -9.7 ps SS and +4.7 to +8.0 ps FF, hold count lane 972 (limit 1,200) and top 1,641 (limit 1,700) | +151.6 flat | 0 | +2.9 flat FF | | | | |
| `handoff-6` | both | `25ae2eb`, layouts of `release-7` | `make handoff` in `release-7`: 33 files of both levels in 189 s; `clk_lane` register mean 449.8 / 338.0 / 274.3 ps (SS / typical / FF), slow arcs 370.1 to 473.5 ps; `clk_fabric` 152.9 / 116.1 / 95.8 ps | | | | | | 27,508 top, 28,132 lane | |
| `top-eco-7` | empoli_pcs | `a7d28f3`, routed top of `release-7` (a copy of its build) | ECO and ECO check with the lanes balanced on the midpoints of early and late at each corner and aimed 5.8 ps (SS) and 4.0 ps (FF) after the top, trunk repeaters' Vt among the choices, the lanes' view arcs derated to 0.90 early in both hold repairs: ECO 28 min (pin drivers BUFx6f RVT on lanes 0, 1 and 3, BUFx12f LVT and one RVT repeater on lane 2; lanes +2.3, +2.2, -0.2, +2.9 ps SS and +9.3, +8.7, +10.7, +8.9 ps FF on its own figures; 380 hold buffers), check 24 min (387 markers on 130 nets, 47 hold buffers, 8 slew sizings, 6,468 nets routed again) | +143.3 | 0 | +6.0 fast | 0 | 0 | | 4,215.8 |
| `top-signoff-12` | empoli_pcs | `a7d28f3`, layout of `top-eco-7` | full `signoff run` without `--record` (about 29 min beside `release-8`): **SIGNOFF PASS**, 30 passed; setup +143.3 ps SS, hold +6.0 ps FF, 79.913 mW, cell area 4,215.8 um2, worst slew 309.4 ps, drop 1.47% VDD and 2.02% VSS | +143.3 | 0 | +6.0 fast | 0 | 0 | | 4,215.8 |
| `top-own-11` | both | `top-signoff-12` and `lane-signoff-13` | `make check-flat-timing` only: **5 passed, 1 failed**: skew 80.9 ps SS (target 75), 63.5 ps FF; lanes -3.5, -1.7, -5.0, -2.6 ps SS and +5.2, +6.4, +8.2, +5.0 ps FF (target 10); hold +20.4 ps SS, +6.0 ps FF (`u_rx_deskew.u_fifo3.u_macro/wdata_in[48]`); setup +148.2 ps SS (`func`), +674.7 ps (`shift`) | +148.2 flat | 0 | +6.0 flat FF | | | | |
| `release-8` | both | `a7d28f3`, clean clone with an empty `build/` | release run, **release 1.2**, 2 h 46 min 32 s (21:02:18 to 23:48:50 UTC), every flow step and sign-off run passed, the own checks failed on one flat timing item (skew): lane synthesis 85 s, placement 233, tree 107, global route 230, detailed route 1,225 (8 threads), final 89, views 70 (netlists and views equal to `release-7`'s); top synthesis 40 and placement 427 beside the lane; top tree 474, global route 266, detailed route 1,519, final 146, ECO and check 3,050 (the same choices, 380 and 47 hold buffers as `top-eco-7`) | +143.3 | 0 | +6.0 fast | 0 | 0 | | 4,215.8 |
| `lane-signoff-14` | pcs_lane | `a7d28f3`, in `release-8` | full `signoff run --record` (980 s): **SIGNOFF PASS**, 28 passed, no record row changed | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `lane-release-6` | pcs_lane | same | `signoff run --release` (1,131 s): **SIGNOFF PASS**, 29 passed (record 16 of 16 figures) | +139.0 | 0 | +6.7 fast | 0 | 0 | 28,132 | 4,351.4 |
| `top-signoff-13` | empoli_pcs | `a7d28f3`, layout of `release-8` after its ECO check | full `signoff run --record` (1,117 s): **SIGNOFF PASS**, 29 passed; setup +143.3 ps SS, hold +6.0 ps FF, 79.913 mW typical, cell area 4,215.8 um2, 197,746 um of wire, drop 1.47% VDD and 2.02% VSS, worst slew 309.4 ps; `clk_fabric` setup +411.9 ps SS, hold +11.1 ps FF. Five record rows changed (committed) | +143.3 | 0 | +6.0 fast | 0 | 0 | 27,543 | 4,215.8 |
| `top-release-4` | empoli_pcs | same | `signoff run --release` (1,190 s, beside the own checks): **SIGNOFF PASS**, 30 passed (record 17 of 17 figures) | +143.3 | 0 | +6.0 fast | 0 | 0 | 27,543 | 4,215.8 |
| `top-own-12` | both | `top-signoff-13` and `lane-signoff-14` | own checks in `release-8`, 1,096 s: `make check-flat-timing` **5 passed, 1 failed**: skew 80.9 ps SS (target 75; earliest `u_tx_stripe.in_block0[61]` 413.0 ps, latest `u_rx_deskew.write_address[3][0]` 493.8 ps), 63.5 ps FF; lanes -3.5, -1.7, -5.0, -2.6 ps SS and +5.2, +6.4, +8.2, +5.0 ps FF (target 10 ps); hold +20.4 ps SS, +6.0 ps FF (target +5) in both modes; setup +148.2 ps SS (`func`), +674.7 ps (`shift`). Passed: four-state 28/28, scan shift 24/24, Vt census RVT and LVT only, drop share 2.320%, dormant 3.88% SS (1.99 of 51.30 mW; lanes 2.64%, top 9.55%) and 1.31% typical, lane balance (views) -2.7 to +1.6 ps SS and +7.3 to +9.7 ps FF, hold count lane 972 (limit 1,200) and top 1,676 (limit 1,700) | +148.2 flat | 0 | +6.0 flat FF | | | | |
| `handoff-7` | both | `a7d28f3`, layouts of `release-8` | `make handoff` in `release-8`: 33 files of both levels in 190 s; `clk_lane` register mean 449.6 / 337.9 / 274.2 ps (SS / typical / FF), slow arcs 371.4 to 473.6 ps; `clk_fabric` 152.9 / 116.2 / 95.8 ps, slow arcs 135.5 to 158.3 ps | | | | | | 27,543 top, 28,132 lane | |
| `lane-release-trial-1` | pcs_lane | `7993b4b`, layout of `lane-route-3` | `signoff run --release` as a trial of the release bars, not a release: SIGNOFF PASS, 29 checks | +126 | 0 | +5.5 fast | 0 | 0 router, 0 deck | 30,479 | 4,528 |
| `handoff-1` | both | `5b5b13f`, layouts of `lane-route-3` and `top-eco-2` | `make handoff`: 32 files of both levels written and checked in 5 min 40 s on two threads; stopped at the idle power, which has no SS report yet | | | | | | 35,983 top, 30,479 lane | |
| `handoff-2` | both | `fef3fb1` and later commits of this round, layouts of `lane-route-3` and `top-eco-3` after its ECO check | `make handoff`: 33 files of both levels written and checked in about 4 minutes, idle power 3.84% at SS from the own check on `top-eco-3`; run names in the manifest left empty | | | | | | 27,850 top, 30,479 lane | |
| `lane-eco-synth-1` | pcs_lane | `0b4f4cf`, patched RTL on a copy of `release-8`'s build | synthesis of the patched lane with the frozen settings | | | | | | 27,261 | 4,329 with macros |
| `eco-bench-1` | both | `0b4f4cf` and its patches | the four new runs: fail on release 1.2's RTL and final netlists, pass on the patched RTL; the locked bench's twelve runs pass on the patched RTL (`signoff run signoff/pcs_lane_eco.toml --only lock,design,bench`: PASS) | | | | | | | |
| `lane-eco-1` to `lane-eco-4` | pcs_lane | `0b4f4cf` and the work tree | ECO edits: a crash in the sweep, then `RSZ-3009` at `scan_in[3]` in repair; 364 cells added, 78 swept | +109.1 (flow) | 0 | -10.6 before repair | | | | |
| `lane-eco-5` to `lane-eco-15` | pcs_lane | the work tree to `2149bed` | ECO through detailed route: each stopped on `DRT-1231` or ended with 462 and 603 routing violations | +109.1 (flow) | 0 | -17.3 before repair | | 462, 603 | | |
| `lane-eco-16` | pcs_lane | `2149bed` and the work tree (the nets near the router's markers routed again) | ECO to GDS: 0 routing violations | | | | | 0 | 28,420 | |
| `lane-eco-signoff-1` | pcs_lane | same, layout of `lane-eco-16` | full `signoff run signoff/pcs_lane_eco.toml`: SIGNOFF FAIL, 26 passed, failed goals (setup), gatesim (`fec`), equiv (14 undecided); not recorded | +50.0 | 0 | +6.5 fast | 0 | 0 router, 0 deck | 28,420 | 4,385 |
| `top-eco-signoff-1` | empoli_pcs | same, release top on `lane-eco-16`'s views (no cell added) | full `signoff run signoff/empoli_pcs_eco.toml`: SIGNOFF FAIL, failed frozen (start equals final), electrical (slew 321.9 ps), gatesim (`fec`); not recorded | +146.9 (flow) | | +6.0 (flow) | | | | |
| `release-9` | both | `488dfe9`, clean clone with an empty `build/` | release run, not finished in the session: every flow step passed to the top on the edited lane's views; lane synthesis 162 s, placement 537, tree 214, global route 470, detailed route 2,837 (8 threads), final 138, views 89; top tree 881, global route 608, detailed route 3,515, final 337, ECO and check 7,003, on the edited lane's views 292 (no cell added); `frozen-netlists` passed (both levels' netlists equal to `release-8`'s); the host ran each stage about 2.3 times as long as `release-8`'s | | | | | | | |
| `lane-eco-17` | pcs_lane | `488dfe9`, in `release-9` | ECO to GDS in 3,957 s: 265 cells added, 78 swept (the `except` list), 2 hold buffers, 0 routing violations; the new flops' scan enables 4 to 11 ps under hold in the flow's view, not repaired | +78.0 (flow, before route) | | -11.1 (flow, SE) | | 0 | 28,321 | |
| `lane-eco-signoff-2` | pcs_lane | `488dfe9`, layout of `lane-eco-17` | full `signoff run --record` (2,052 s): SIGNOFF FAIL, 28 passed, failed equiv (11 undecided); record rows not committed | +149.2 | 0 | +6.6 fast | 0 | 0 router, 0 deck | 28,321 | 4,375.8 |
| `equiv-probe-1`, `-2` | pcs_lane | work tree | `--only equiv`: patched synthesis against release 1.2's lane, `-C 100`, 58 undecided; against `lane-eco-17` with `patience = 16`, `-C 50000`, the same 11 undecided | | | | | | | |
| `eco-equiv-1` | pcs_lane | `9b2af40`, layout of `lane-eco-17` | `make check-eco-equiv`: 11 of 11 registers equal in 42 s; on release 1.2's lane the 16 changed registers differ or are missing (exit 1) | | | | | | | |
| `lane-eco-18` | pcs_lane | `9b2af40` before its commit, a copy of `release-9`'s lane | ECO to GDS: the scan enables on `eco_scan_enable_buffer`, worst hold before repair +2.7 ps, 2 hold buffers, 0 routing violations | +78.0 (flow, before route) | | +6.1 (flow, an old endpoint) | | 0 | | |
| `top-eco-signoff-2` | empoli_pcs | `488dfe9`, in `release-9`: release top after its ECO and check on `lane-eco-17`'s views (no cell added) | full `signoff run --record` (2,296 s): SIGNOFF FAIL, 28 passed, failed levels only (the lane's report says FAIL); slew 309.4 ps, drop 2.02%, 80.22 mW; record rows not committed | +143.3 | 0 | +6.0 fast | 0 | 0 | 27,543 | 4,215.8 |
| `lane-eco-signoff-3` | pcs_lane | `9b2af40`, layout of `lane-eco-18` | full `signoff run --record` (about 36 min beside the top's run): **SIGNOFF OPEN**, 28 passed, equiv open on its 'tool:' row (the same 11 registers); 268 cells added, 78 removed, 0 resized or moved, 11,062 nets routed again; record rows committed; `make check-eco-equiv` on it: 11 of 11 equal | +139.7 | 0 | +6.5 fast | 0 | 0 router, 0 deck | 28,322 | 4,375.9 |
| `xprop-power-up-1` | both, RTL | `6d3402b` | `make check-xprop` at the power-up reset of 64 lane and 32 fabric cycles, released at once, fabric first and lane first: 84 passed, 0 failed | | | | | | | |
| `xprop-power-up-old-1` | both, RTL | `6d3402b` | the same check at the old bring-up minimum (3 lane cycles, 1 fabric edge): 57 passed, 27 failed (link-layer, SerDes and `STATUS` outputs unknown in each order) | | | | | | | |
| `xprop-sweep-1` | both, RTL | `6d3402b` | the check from 20 to 48 lane cycles with half as many fabric cycles: fails to 22 in every order and at 24 in two, passes from 26 | | | | | | | |
| `unit-power-up-1` | top, RTL with lane stand-ins | `6d3402b` | `tests/unit/power_up.sh` at the power-up reset: two named start states and 32 random seeds, three release orders each, every counter 0: 102 passed, 0 failed | | | | | | | |
| `unit-power-up-old-1` | top, RTL with lane stand-ins | `6d3402b` | the same at the old minimum: 98 passed, 4 failed (both named states, released at once and fabric first, every counter 1) | | | | | | | |
| `lane-eco-19` | pcs_lane | `bc4f401` (the lane's scripts as at `9b2af40`), lane rebuilt from RTL on a new host | `make pcs_lane-eco`: release 1.2's lane and the ECO to GDS in 62 min (route 31 min at 8 threads, ECO 28 min); 265 cells of the patch added and 78 swept, 501 router markers with 13,748 nets near them routed again, 0 routing violations | | | | | 0 | | |
| `equiv-retry-1` | pcs_lane | `bc4f401`, layout of `lane-eco-19` | `signoff run --only equiv` with signoff 1.6d: OPEN on its 'tool:' row, the same 11 registers undecided | | | | | | | |
| `eco-equiv-2` | pcs_lane | `bc4f401`, layout of `lane-eco-19`, points of `equiv-retry-1` | `make check-eco-equiv`: 11 of 11 registers equal in 18 s | | | | | | | |

Note on the top's setup figures after the tree: the flow's copy of the constraints loses the endpoints of the
configuration bus's exception once the scan swap replaces those flops, and the exception then bounds every path from
`clk_fabric` to one lane period. The failing paths are AHB inputs with their 1.25 ns budget. Sign-off reads the
constraints afresh.

Note on `top-grt-1`: it ran on the database of `top-cts-8` with routing settings tried in the work tree: ten
congestion iterations with the overflow allowed, the clock nets at the default rule, and no repair after routing.
The stage still ended on the overflow, in the incremental route after power recovery (GRT-0116). The committed
settings (`55bdbee`) keep the ten iterations and the default clock rule and end the stage on the overflow.

Records of runs that decided something:

- [kes_pe.rst](kes_pe.rst): the first lane synthesis and the choice of `KES_PE`.
- [mutants.rst](mutants.rst): mutant runs, the tests they called for, and the survivors that remain.
- [marker_sync.rst](marker_sync.rst): the model's self-test found a false codeword lock in the first marker format.
- [lane_route.rst](lane_route.rst): the lane from placement to GDS and its first full sign-off run.
- [own_checks.rst](own_checks.rst): the project's own checks, each failing on a bad input.
- [rtl_pairing.rst](rtl_pairing.rst): the lane's `rtl` check and the synthesis that keeps register names.
- [top_clock_tree.rst](top_clock_tree.rst): the top's clock tree, balanced against the lanes' insertion delay, and
  the second round that shortened it and balanced it at both corners.
- [top_power_grid.rst](top_power_grid.rst): the top's drop and M6 pad misses of the first full run, with trials.
- [top_m7_bundle.rst](top_m7_bundle.rst): the M7 detour over `u_lane1` around FIFO 1, with global-route trials.
- [hold_buffers.rst](hold_buffers.rst): the hold buffers of `top-eco-2` and `lane-route-3` by endpoint class and
  corner, their cause in the clock skew of scan links across clock gate groups and late FIFO clocks, and the fixes
  ranked by buffers saved.
- [handoff.rst](handoff.rst): the first hand-off run, its files and what it could not build.
- [eco_codeword_lock.rst](eco_codeword_lock.rst): release 1.3's functional ECO of the codeword lock: the new runs and
  their failing lines on release 1.2, the edit list, the lane's layout trials, and the unfinished release run
  `release-9` with its sign-off runs.
- [eco_lane_balance.rst](eco_lane_balance.rst): the lanes' balance on true midpoints and the views' hold error, in
  the top's ECO, tried on `release-7`'s routed top (`top-eco-7`).
- [release.rst](release.rst): the release runs `release-8` (release 1.2) and `release-7` (its first run, which
  missed three flat timing targets, with the runs before it that did not finish),
  `release-2` (release 1.1, signed off) and `release-1` (release 1.0, with the flat misses it left): commit, threads,
  wall time per stage, verdicts.
- [flat_timing_eco.rst](flat_timing_eco.rst): the third attempt at flat timing, in the top's ECO: lane 3's clock
  repeaters, the FIFO clock window on extracted parasitics and the SerDes input hold margin, tried on `release-1`'s
  routed top.
- [power_up_reset.rst](power_up_reset.rst): the power-up reset that fills the unreset flops of the counter
  crossing, with the four-state check and the counter bench at the old and the new minimum.

Pictures: [pcs_lane_place.png](pcs_lane_place.png) (`lane-place-2`), [pcs_lane_route.png](pcs_lane_route.png)
(`lane-route-2`), [empoli_pcs_place.png](empoli_pcs_place.png) (`top-place-2`),
[empoli_pcs_route.png](empoli_pcs_route.png) (`release-8` after its ECO check). Report excerpts of `lane-route-2`:
[pcs_lane_route_paths.txt](pcs_lane_route_paths.txt), [pcs_lane_route_congestion.txt](pcs_lane_route_congestion.txt);
of `top-grt-1`: [empoli_pcs_grt_congestion.txt](empoli_pcs_grt_congestion.txt); of `top-grt-3`:
[empoli_pcs_route_congestion.txt](empoli_pcs_route_congestion.txt); of `top-signoff-7` and the flat timing of
`release-2`: [empoli_pcs_release_paths.txt](empoli_pcs_release_paths.txt). Sign-off record of the lane:
[signoff.csv](signoff.csv).

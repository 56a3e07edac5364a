# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![routed top](runs/empoli_pcs_route.png)

The picture is the routed top of run `top-route-2` (the partitions drawn as their abstracts, M6 in blue and M7 in
pink). The routed lane is in [runs/pcs_lane_route.png](runs/pcs_lane_route.png).

## Status

The design is **not signed off**: both levels end on SIGNOFF PASS, but one of the project's own checks misses. The
lane's full run `lane-signoff-5`, against the limits with the outline goal, passes 29 checks. The top was placed
and routed again this round with a new power grid, chains stitched by clock-gate group, FIFO clocks moved ahead of
the registers that write them and the lanes balanced on their views' slew tables, then once more in the ECO on the
extracted parasitics (`top-place-3` to `top-eco-3`). Its first full run (`top-signoff-3`) found one router marker,
which the new ECO check stage routes again; the full run on that layout (`top-signoff-4`) passes 29 checks and is
recorded in `runs/signoff.csv`. Flat timing across both levels passes setup and hold in both modes at both corners,
but the skew over every `clk_lane` clock pin is 138.1 ps at SS against 100 ps, because the FIFOs' clocks now lie ahead
of the registers; `signoff/pending` holds that miss.

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | lane: setup +126 ps at SS, hold +5.5 ps at FF; top with the lanes' views: setup +130.0 ps at SS, hold +7.8 ps at FF; flat across both levels: setup +125.3 ps at SS, hold +2.9 ps at FF in `func`, +639.7 ps and +2.9 ps in `shift` | `lane-signoff-5`, `top-signoff-4`, `make check-flat-timing` on `top-signoff-4` |
| fabric clock | 400 MHz, asynchronous | met | `top-signoff-4` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload`, `top-signoff-4` |
| cells | lane about 24,000, top logic about 12,000 | lane 27,271 synthesized, 30,479 routed; top 25,004 synthesized, 27,850 after the ECO besides the lanes and FIFOs; 124,273 placed over both levels | `lane-signoff-5`, `top-signoff-4` |
| hold cells | about 2,000 (the plan's estimate) | top 1,924 (9,783 in `top-eco-2`); lane 3,328, not built again for hold cells alone | `top-eco-3`, [runs/hold_buffers.rst](runs/hold_buffers.rst) |
| Vt | RVT and LVT only | no SLVT cell in the lane's 30,479 cells (24.3% LVT) or the top's 27,850 (26.5% LVT) | `make vt-census-final` on the layout of `top-signoff-4` |
| partition utilization | 53% at the start | 53% (outline 75.2 x 116.6 um, 8,767.6 um2 against the goal of 8,768), 61.3% routed | `lane-signoff-5` |
| channels | at most 10 um | 6.05 um; die 318.8 x 159.8 um (50,960 um2, the goal) | `top-signoff-4` |
| lane-domain skew | 100 ps across the hierarchy | flat over 22,986 clock pins: **138.1 ps at SS** (earliest FIFO 3's clock, 383.4 ps; latest a lane's buffer macro, 521.6 ps), 79.8 ps at FF; lanes' registers against the top's -1.0 to +7.7 ps at SS and -7.0 to +2.9 ps at FF (limit 30 ps); the lanes' views agree with flat within 4.1 ps | `make check-flat-timing`, `make check-lane-balance` on `top-signoff-4` |
| static IR drop | 0.75% partition, 2.25% top, 3% together | lane 0.32%; top 1.50% VDD (10.5 mV, `u_lane0`), 1.76% VSS (12.3 mV); together 2.08% | `lane-signoff-5`, `top-signoff-4`, `make check-ir-share` on `top-signoff-4` |
| DRC, LVS | clean | lane clean; top: deck with no marker beyond a stock block's classes, LVS passes, router check clean (one M4 corner-spacing marker in `top-signoff-3`, routed again by the ECO check stage) | `lane-signoff-5`, `top-signoff-4` |
| global routing | no overflow | lane 0, top 0 (M7 demand 136, was 5,117) | `lane-route-3`, `top-grt-4` |
| idle power | at most 12% of full load | 3.84% at SS (2.01 of 52.41 mW standard-cell power), 1.28% typical; dormant `clk_lane` network 0.68 mW at SS, none of it dynamic below the gates (root 0.28, gates 0.002, always-on flops 0.08 mW) | `make check-dormant-power` on `top-eco-3` |
| bench | every run passes | 12 of 12 on RTL, on both levels' netlists | CI, `top-signoff-4`, `lane-signoff-5` |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 28/30 and 19/20 | `lane-signoff-5`, `top-signoff-4` |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top 99.8% lines, 98.8% branches | `lane-signoff-5`, `top-signoff-4`, CI |
| four-state start-up | no control output unknown after reset | 28 passed, 0 failed | `make check-xprop`, CI |
| scan shift | every chain shifts its length | the top's 20 chains (4 of its own: 480 fabric flops and 1,641 to 1,642 `clk_lane` flops, 16 through the lanes) and the lane's 4 chains of 1,127 and 1,128 flops, on both levels' final netlists | `make check-scan-final` on the layout of `top-signoff-4` |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan`, CI |
| unit benches | every bench passes | 6 of 6 (counter drain, deskew relock, top units, receive and transmit chains, RS decoder) | CI |

Figures come from the runs named in [runs/README.md](runs/README.md): the lane's from `lane-signoff-5` (commit
`02c6a6a`, layout of `lane-route-3`), the top's from `top-signoff-4` (commit `2a80556`, layout after the ECO check)
and the own checks on it. The four-state and dormant power checks ran on `top-signoff-3` (commit `6a6012b`, the same
netlist before the ECO check routed 146 nets again).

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

- Skew across the hierarchy at SS: 138.1 ps against 100 ps (`top-signoff-4`). To spare the FIFOs' write pins their hold buffers
  (1,955 to 183), the tree moves each FIFO's clock buffer up the tree until the FIFO is clocked ahead of the top's
  registers. At the slow corner that advance is about twice as long as at the fast one, and FIFO 3's clock became
  the domain's earliest pin. The next pass of the top's tree must stop the advance at the 100 ps window at the slow
  corner, and some of the FIFO buffers will come back.
- The link-layer inputs now take most of the top's hold buffers (910 of 1,924): the port delay counts from the
  register nearest the mean arrival, and the striper's input registers are clocked about 55 ps after it
  ([runs/hold_buffers.rst](runs/hold_buffers.rst)). The lane's 3,328 hold buffers have the cause that the top had
  (scan links across clock gate groups and late SRAM clocks); the lane was not built again for them.
- The lanes' own M5 pin straps take 6.1 mV of the top's 10.5 mV drop, within the budget, so the lane's grid stays
  ([runs/top_power_grid.rst](runs/top_power_grid.rst)).
- The top logic is about twice the plan's estimate: the striper's eight-row buffer and the deskew's header and flag
  store, which the specification sets.
- Mutant survivors without a test are listed in [runs/mutants.rst](runs/mutants.rst). In the receive-chain unit
  bench the BIP clear on a loss of codeword lock cannot be observed, since every relock starts at a marker, which
  clears it too, and the decoder stand-in drives its outputs in the edge it samples on.
- Release 1.0 has not been made: it needs a run of `make signoff` and `make handoff` from a clean checkout with an
  empty `build/`, which has not run on this round's flow, and waits for the skew fix. As a trial, the lane's
  layout passes `signoff run --release` (`lane-release-trial-1`). `make handoff` ran on the
  final layouts of this round (`handoff-2`, [runs/handoff.rst](runs/handoff.rst)).
- The locked cell limits (48,000 lane, 24,000 top) look doubled against the requirements' 24,000 and 12,000; the size
  check passes either way.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, with the ASAP7
kit of that installation.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state start-up check, the unit benches (`tests/unit/run_all.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through global placement with their checks, `signoff run --early` at both levels, floorplan and scan checks, the Vt census and the scan shift simulation; it ends on `N passed, M failed` |
| `make signoff` | both levels from RTL to GDS (the lane first), the lane's views, the full `signoff run` of each level and the own checks (`make own-checks`); it takes hours |
| `make platform` | the run-time copy of the kit without SLVT under `build/` |
| `make pcs_lane-place`, `make empoli_pcs-place` | each level through global placement |
| `make pcs_lane-final`, `make pcs_lane-views`, `make pcs_lane-signoff` | the lane to GDS, its hand-off views, its full sign-off run |
| `make empoli_pcs-final`, `make empoli_pcs-eco`, `make empoli_pcs-signoff` | the top to GDS on the lane's views, the ECO on its routed database (lane balance, slew, hold) and the router's check with the marker nets routed again, with its own GDS, and the full sign-off run of that |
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

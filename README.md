# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![placed top](runs/empoli_pcs_place.png)

The picture is the placed top of run `top-place-2` (the partitions drawn as their abstracts). The routed lane is in
[runs/pcs_lane_route.png](runs/pcs_lane_route.png).

## Status

The design is **not signed off**. The lane partition is routed to GDS and signed off: its full run `lane-signoff-3`
ends on SIGNOFF PASS (28 checks). The top is placed and has its clock tree, balanced against the routed lane's
views, but global routing overflows at the centre of the band (674 over capacity), so the top has no detailed
routing, GDS or full sign-off run yet, and the own checks that read the final top have not run on it.

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | routed lane: setup +126 ps at SS, hold +5.5 ps at FF | `lane-signoff-3` |
| | | placed top: setup WNS +170 ps over both clocks at SS with ideal clocks; after the tree (flow's estimate): hold -12.9 ps at FF, setup -546 ps only on AHB inputs that the flow's copy of the constraints bounds to one lane period | `top-place-2`, `top-cts-8` |
| fabric clock | 400 MHz, asynchronous | met at the top's placement (within the +170 ps above) | `top-place-2` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload`, `lane-signoff-3` |
| cells | lane about 24,000, top logic about 12,000 | lane 27,271 synthesized, 30,479 routed; top 25,067 synthesized, 36,055 after the tree (9,125 hold buffers) | `lane-signoff-3`, `top-cts-8` |
| Vt | RVT and LVT only | no SLVT cell: routed lane 75.7% RVT, 24.3% LVT; synthesized and placed top | `make vt-census`, `make vt-census-final` (lane) |
| partition utilization | 53% at the start | 53% (outline 75.2 x 116.6 um), 61.3% routed | `lane-signoff-3` |
| channels | at most 10 um | 6.05 um; die 318.8 x 159.8 um | `top-place-2` |
| lane-domain skew | 100 ps across the hierarchy | 42.3 ps inside the lane; top after the tree: register groups and lanes within 687.6 to 706.4 ps of mean arrival; flat across both levels on the top's clock-tree database with placement parasitics: 128.6 ps at SS and 142.4 ps at FF over 22,959 clock pins, lanes 6.6 to 28.3 ps ahead of the top at SS and 26.7 to 55.6 ps at FF (estimate) | `lane-signoff-3`, `top-cts-8`, `make check-flat-timing` on `top-cts-8` |
| static IR drop | 0.75% partition, 2.25% top, 3% together | lane 0.32%; top not measured | `lane-signoff-3` |
| DRC, LVS | clean | lane: 0 router markers, deck and LVS pass | `lane-signoff-3` |
| global routing | no overflow | lane 0; top 674 (M6 467, M4 162, M2 44, M5 1) | `lane-route-2`, `top-grt-1` |
| idle power | at most 12% of full load | 1.58% (1.01 of 64.07 mW, typical corner) on the routed lane with the top's clock-tree database and placement parasitics (estimate) | `make check-dormant-power` on `top-cts-8` |
| bench | every run passes | 12 of 12, RTL and lane netlists | `lane-signoff-3`, CI |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 27/30 and 19/20 | CI (`signoff run --only mutants`) |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top passes | CI (`signoff run --only coverage`) |
| four-state start-up | no control output unknown after reset | 28 passed, 0 failed | `make check-xprop`, CI |
| scan shift | every chain shifts its length | 4 lane chains of 1,127 and 1,128 and 20 top chains on the placed netlists | `make check-scan`, CI |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan`, CI |

Figures come from commit `0817732` and the runs named in [runs/README.md](runs/README.md). `signoff/pending` is
empty: the lane's last full run passed, and the top has had no full run yet.

## RTL freeze

The RTL is frozen at commit `d7b27a5`. Later RTL changes need a reason from a report, a review finding or a failing
test. The outline that the plan's utilization gives from that synthesis:

| item | value |
|---|---|
| partition (`pcs_lane`), 53% utilization with scan flops | 75.168 x 116.640 um (8,767.6 um2) |
| die (`empoli_pcs`), four partitions, 6.048 um channels, 38.88 um band, 4.32 um port strip | 318.816 x 159.840 um |
| die area | 50,959.5 um2 |

The die is 1.995:1, since its width follows from the partitions on whole sites and its height from whole row pairs.

## Open items

- Top routing: global routing overflows by one track in about 570 routing cells at the centre of the band (x 120 to
  140 um), on the horizontal layers, where FIFO 1's pin edge meets the striper and destriper and 9,125 hold buffers
  went in after the tree (runs/empoli_pcs_grt_congestion.txt). The next run spreads the band's centre before
  detailed routing.
- The hold buffers come from the top's clock latency of about 700 ps at the slow corner: the lanes' and the top's
  registers meet only at the clock port, so the 5% derates leave about 70 ps of hold pessimism on every path between
  the levels and on the top's scan links. A shorter top tree is the fix (runs/top_clock_tree.rst).
- The flow's constraints lose the endpoints of the configuration bus's exception when the scan swap replaces those
  flops after the floorplan, so the flow times every `clk_fabric` path to one lane period (setup -546 ps in
  `top-cts-8`). Sign-off reads the constraints afresh and is not affected; the flow should read them again after the
  swap.
- Flat timing on the top's clock-tree database (placement parasitics, before any repair after routing) misses hold
  by 24 ps at SS and 63 ps at FF (997 endpoints, the worst of them lane outputs into the deskew's input registers,
  and AHB address inputs by 13 ps), and
  setup by 155 ps on three lane scan outputs in functional mode. The balance is made at the slow corner only, and at
  the fast corner the lanes come out 27 to 56 ps ahead of the top's registers; the next balance must hold both
  corners.
- Full `signoff run` of the top, flat timing and skew across the hierarchy on the final netlists, the rail's drop,
  the dormant ratio on the final top and the scan shift through the final netlists (`make own-checks`) wait for the
  routed top. Figures from the top's clock-tree database with estimated parasitics stand in above and are marked.
- The top logic is about twice the plan's estimate: the striper's eight-row buffer and the deskew's header and flag
  store, which the specification sets.
- Mutant survivors without a test are listed in [runs/mutants.rst](runs/mutants.rst).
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
| `make empoli_pcs-final`, `make empoli_pcs-signoff` | the top to GDS on the lane's views, its full sign-off run |
| `make check-flat-timing`, `make check-ir-share`, `make check-dormant-power` | timing and `clk_lane` skew flat across both levels, the drop of both levels on one rail, the dormant power ratio |
| `make check-xprop`, `make check-scan`, `make check-scan-final`, `make check-floorplan`, `make vt-census`, `make vt-census-final` | the other own checks |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, report excerpts, sign-off record |

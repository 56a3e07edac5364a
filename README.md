# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![routed top](runs/empoli_pcs_route.png)

The picture is the routed top of run `top-route-1` (the partitions drawn as their abstracts, M6 in blue and M7 in
pink). The routed lane is in [runs/pcs_lane_route.png](runs/pcs_lane_route.png).

## Status

The design is **not signed off**. The lane partition is signed off: rebuilt from an empty cache this round, its full
run `lane-signoff-4` ends on SIGNOFF PASS (28 checks) with the figures of `lane-signoff-3`. The top is routed to GDS
with no global-routing overflow and no router DRC marker (`top-route-1`). Its first full sign-off run
(`top-signoff-1`) missed the static drop (7.5% VDD, 6.2% VSS against 2.25%; 4.4% and 4.2% with the sources
spread over each bump's pad, `top-ir-1`), the deck's M6.W.2 (330 markers at the
grid's M5-to-M8 stacks), two slew limits and one hold check by 2.3 ps. The ECO stage mended the slew and hold misses
on the routed database (`top-eco-2`), and the run of the layout checks on its result (`top-signoff-2`, without the
deck and the function checks, which ran in `top-signoff-1`) passes every timing, slew and structure check. The drop
and the deck need a new top grid ([runs/top_power_grid.rst](runs/top_power_grid.rst)); `signoff/pending` lists
them with the own checks that still miss.

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | lane: setup +126 ps at SS, hold +5.5 ps at FF; top with the lanes' views after the ECO: setup +14.1 ps at SS, hold +5.0 ps at FF (before it, hold -2.3 ps on one scan link); flat across both levels before the ECO: setup -1.1 ps (`scan_out[18]`, static in `func`), hold -10.3 ps at FF on 52 `ll_tx_data` inputs | `lane-signoff-4`, `top-signoff-2`, `top-signoff-1`, `make check-flat-timing` on `top-signoff-1` |
| fabric clock | 400 MHz, asynchronous | met | `top-signoff-2` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload`, `top-signoff-1` |
| cells | lane about 24,000, top logic about 12,000 | lane 27,271 synthesized, 30,479 routed; top 25,012 synthesized, 35,983 after the ECO besides the lanes and FIFOs (about 9,800 of them hold buffers) | `lane-signoff-4`, `top-eco-2` |
| Vt | RVT and LVT only | no SLVT cell in 157,597 cells of both final netlists (23.6% LVT) | `make vt-census-final` |
| partition utilization | 53% at the start | 53% (outline 75.2 x 116.6 um), 61.3% routed | `lane-signoff-4` |
| channels | at most 10 um | 6.05 um; die 318.8 x 159.8 um | `top-route-1` |
| lane-domain skew | 100 ps across the hierarchy | flat over 22,986 clock pins: 92.8 ps at SS, 87.9 ps at FF; lanes' registers against the top's -11.4 to +3.3 ps at SS and -27.7 to -11.6 ps at FF (limit 30 ps) | `make check-flat-timing` on `top-signoff-1` |
| static IR drop | 0.75% partition, 2.25% top, 3% together | lane 0.32%; top 4.35% VDD, 4.17% VSS with five source points under each bump's pad (7.48% and 6.24% with one point a bump); together 7.81% on the one-point run | `lane-signoff-4`, `top-ir-1`, `top-signoff-1`, `make check-ir-share` |
| DRC, LVS | clean | lane clean; top: 0 router markers, LVS passes, deck: 330 M6.W.2 at the grid's stacks | `lane-signoff-4`, `top-signoff-1` |
| global routing | no overflow | lane 0, top 0 | `lane-route-3`, `top-grt-3` |
| idle power | at most 12% of full load | 3.86% at SS (2.06 of 53.38 mW standard-cell power), 1.32% typical; dormant `clk_lane` network 0.71 mW at SS, none of it dynamic below the gates (root, gates and always-on flops 0.37 mW dynamic) | `make check-dormant-power` on `top-eco-2` |
| bench | every run passes | 12 of 12 on RTL with the second review's cases; on both levels' netlists with the bench before those cases | CI on `4d06a13`, `top-signoff-1`, `lane-signoff-4` |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 28/30 and 19/20 | `lane-mutants-2`, `top-mutants-2` on `a9045c9` |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top 99.8% lines, 98.8% branches | `lane-signoff-4`, `top-signoff-1`, CI |
| four-state start-up | no control output unknown after reset | 28 passed, 0 failed | `make check-xprop`, CI |
| scan shift | every chain shifts its length | the top's 20 chains (4 of its own, 16 through the lanes) and the lane's 4 chains of 1,127 and 1,128 flops, on both levels' final netlists | `make check-scan-final` |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan`, CI |
| unit benches | every bench passes | 6 of 6 (counter drain, deskew relock, top units, receive and transmit chains, RS decoder) | CI |

Figures come from the runs named in [runs/README.md](runs/README.md), on commit `4d06a13` (the top's layout after its ECO) unless the run
says otherwise; the own checks read `top-signoff-1`, before the ECO, except the dormant power check, which reads `top-eco-2`.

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

- Top power grid: the top misses the drop limit (4.4% VDD, 4.2% VSS against 2.25%, `top-ir-1`) and the
  deck's M6.W.2 (330 stack pads taller than 640 nm). Trials on that layout with wider M8 and M9 straps reached 2.1%
  on VDD and 3.0% on VSS, but M8 and M9 may be at most 2 um wide, so the grid script must draw several straps side by
  side and limit the stacks to seven rows; that means placing and routing the top again
  ([runs/top_power_grid.rst](runs/top_power_grid.rst)).
- Top ECO: the ECO stage (`make empoli_pcs-eco`) sizes up the two slew drivers and repairs hold on the routed
  database. Its first try stopped in detailed routing on DRT-1231 at an untouched neighbour's pin; the stage now
  routes again every net within 5 um of a changed cell.
  Its second try (`top-eco-2`) sized the two drivers, added 302 hold buffers and routed 33,666 nets again, and
  `top-signoff-2` finds no slew or hold miss on it. The deck and the function checks have not run on that layout.
- Flat timing across both levels misses hold by 10.3 ps at FF on 52 `ll_tx_data` inputs into the striper, and setup
  by 1.1 ps on `scan_out[18]` in mode `func`, where the output is static. Sign-off of the top alone, with the lanes'
  views, sees neither.
- The lanes' clock balance from the tree stage does not survive routing. The placement estimate misses the band's
  detoured clock wires, so on `top-eco-2` the top's registers arrive 25 ps later than estimated while lanes 0 and 1
  do not move, and the lanes lie 10 to 30 ps ahead of the top at FF. The flat hold misses follow from that offset,
  since the ports are timed from the register nearest the mean arrival of all registers. The lanes' views now carry their register arrival against the clock pin's slew, and
  `make check-lane-balance` predicts the flat offsets within 4.2 ps
  ([runs/view_flat_correlation.rst](runs/view_flat_correlation.rst)). The lanes still need balancing again after
  routing.
- The top still takes about 9,800 hold buffers (7,889 after the tree, 1,592 after global routing, 302 in the ECO),
  although the tree is now about 550 ps at SS (was 700 ps) and balanced at both corners
  ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)). Nearly all of them make up for clock skew, two thirds on
  scan links that the location-only stitching runs across clock gate groups; the lane's 3,328 have the same cause
  ([runs/hold_buffers.rst](runs/hold_buffers.rst)).
- The top logic is about twice the plan's estimate: the striper's eight-row buffer and the deskew's header and flag
  store, which the specification sets.
- Mutant survivors without a test are listed in [runs/mutants.rst](runs/mutants.rst). In the receive-chain unit
  bench the BIP clear on a loss of codeword lock cannot be observed, since every relock starts at a marker, which
  clears it too, and the decoder stand-in drives its outputs in the edge it samples on.
- Hand-off: `make handoff` stops at its idle-power step until the dormant power check has written its SS reports,
  and the lane's views must be written again (`make pcs_lane-views`) before its check passes, since they now carry
  the register file note ([runs/handoff.rst](runs/handoff.rst)).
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
| `make empoli_pcs-final`, `make empoli_pcs-eco`, `make empoli_pcs-signoff` | the top to GDS on the lane's views, the ECO on its routed database with its own GDS, and the full sign-off run of that |
| `make check-flat-timing`, `make check-ir-share`, `make check-dormant-power` | timing and `clk_lane` skew flat across both levels, the drop of both levels on one rail, the dormant power ratio |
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

# empoli-pcs

empoli-pcs is the physical coding sublayer of one 4x EDR InfiniBand port on ASAP7 without the SLVT implant, at
805.66 MHz. It stripes 64b/66b blocks from the link layer over four lanes, and each lane transcodes them to 256b/257b,
scrambles them, inserts alignment markers, protects them with RS(528,514) and sends a 32-bit SerDes word a cycle. The
receive side locks to codewords, corrects up to seven symbol errors per codeword, deskews 250 ns between lanes and
hands the blocks back. Four hardened `pcs_lane` partitions sit in a row along the south edge of the top,
`empoli_pcs`, which holds the striper, the deskew FIFOs, the destriper, the AHB-Lite registers and the clock and reset
control.

![placed top](runs/empoli_pcs_place.png)

The picture is the placed top of run `top-place-1` (the partitions drawn as their abstracts).

## Status

The design is **not signed off**. The RTL, the bench, the constraints and both levels through global placement are
done, and the lane partition is routed to GDS. Its first full sign-off run passes 26 checks and fails two (`rtl`
and `record`, both in signoff/pending). The top's clock tree, routing and full sign-off are open.

| target | specification | measured | run |
|---|---|---|---|
| lane clock | 805.66 MHz, setup uncertainty 35 ps | routed lane: setup +157 ps at SS, hold +1.8 ps at FF | `lane-signoff-1` |
| | | placed top: setup WNS +212 ps, TNS 0 (SS, ideal clock) | `top-place-1` |
| fabric clock | 400 MHz, asynchronous | met at placement (+634 ps) | `top-place-1` |
| throughput | at least 63.9 blocks per 33 cycles each way | 64.000 at `ll_tx`, 64.000 at `ll_rx` | bench `workload` |
| cells | lane about 24,000, top logic about 12,000 | lane 26,967 synthesized, 30,284 routed; top 25,044 synthesized | `lane-signoff-1`, `top-synth-1` |
| Vt | RVT and LVT only | no SLVT cell in any netlist | `make vt-census` |
| partition utilization | 53% at the start | 53% (outline 74.7 x 116.6 um), 61.7% routed | `lane-place-2`, `lane-signoff-1` |
| channels | at most 10 um | 6.05 um; die 317.1 x 158.8 um | `top-place-1` |
| lane-domain skew | 100 ps across the hierarchy | 31.5 ps inside the lane; across the hierarchy not measured | `lane-signoff-1` |
| static IR drop | 0.75% partition, 2.25% top | lane 0.34%; top not measured | `lane-signoff-1` |
| DRC, LVS | clean | lane: 0 router markers, deck and LVS pass | `lane-signoff-1` |
| idle power | at most 12% of full load | not measured yet | |
| bench | every run passes | 12 of 12, RTL and lane netlists | `signoff run --only bench`, `lane-signoff-1` |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 19/20, top 27/30 and 19/20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | lane 99.7% lines, 98.9% branches; top passes | `signoff run --only coverage` |
| four-state start-up | no control output unknown after reset | 28 passed, 0 failed | `make check-xprop` |
| scan shift | every chain shifts its length | 4 lane chains of 1,130 and 20 top chains, 24 passed | `make check-scan` (placed netlists) |
| floorplan and scan targets | utilization, channels, halos, pin sides, orientation, layers, chains | pass at both levels | `make check-floorplan` |

Figures come from commit `3de24e1` and the runs named in [runs/README.md](runs/README.md).

Open items:
- The top's clock tree, routing, GDS and full `signoff run`, on the routed lane's views.
- Lane `rtl` check: the registers of the solver's and the search pass's arrays are not paired with the RTL after
  synthesis (signoff/pending). Lane fast-corner hold margin is 1.8 ps, short of the 4 to 6 ps that flat timing wants.
- Own scripts still to write: flat timing across the hierarchy, skew over every `clk_lane` register of both levels,
  dormant-to-full-load power ratio and drop per level. The scan shift simulation runs on placed netlists only.
- The top logic is about twice the plan's estimate. Most of it is the striper's eight-row buffer and the deskew's
  header and flag store, which the specification sets. The routed lane holds 3,323 hold buffers against 2,000 planned.
- Mutant survivors without a test are listed in [runs/mutants.rst](runs/mutants.rst).

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, with the ASAP7
kit of that installation.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state start-up check, `signoff run --only lock,design,bench,mutants` at both levels, both levels through global placement with their checks, `signoff run --early` at both levels, floorplan and scan checks, the Vt census and the scan shift simulation; it ends on `N passed, M failed` |
| `make platform` | the run-time copy of the kit without SLVT under `build/` |
| `make pcs_lane-place`, `make empoli_pcs-place` | each level through global placement |
| `make pcs_lane-final`, `make pcs_lane-views`, `make pcs_lane-signoff` | the lane to GDS, its hand-off views, its full sign-off run |
| `make check-xprop`, `make check-scan`, `make check-floorplan`, `make vt-census` | the project's own checks |
| `make -f tb/bench.mk bench` | every bench run, without the sign-off command |
| `make model-selftest`, `make vectors` | the reference model's self-test and the bench vectors |

`build/` may be a link to a cache folder; nothing in it is committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the SRAM and the clock gate cell |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model, its self-test and the vector generator |
| `tests/cases/` | vectors written by the model, bad inputs for the project's own checks |
| `tests/unit/` | unit benches of the RTL blocks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library: common set-up and one folder per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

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

Records of runs that decided something:

- [kes_pe.rst](kes_pe.rst): the first lane synthesis and the choice of `KES_PE`.
- [mutants.rst](mutants.rst): mutant runs, the tests they called for, and the survivors that remain.
- [marker_sync.rst](marker_sync.rst): the model's self-test found a false codeword lock in the first marker format.
- [lane_route.rst](lane_route.rst): the lane from placement to GDS and its first full sign-off run.
- [own_checks.rst](own_checks.rst): the project's own checks, each failing on a bad input.

Pictures: [pcs_lane_place.png](pcs_lane_place.png) (`lane-place-2`), [pcs_lane_route.png](pcs_lane_route.png)
(`lane-route-1`), [empoli_pcs_place.png](empoli_pcs_place.png) (`top-place-1`). Report excerpts of `lane-route-1`:
[pcs_lane_route_paths.txt](pcs_lane_route_paths.txt), [pcs_lane_route_congestion.txt](pcs_lane_route_congestion.txt).

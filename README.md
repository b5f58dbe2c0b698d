# Haderslev-FPD

Haderslev-FPD is the uplink interference-whitened first-path detector of a
positioning baseband, for one 100 MHz carrier. It takes one SRS occasion (8
receive ports, 3,072 tones each) from the fronthaul on a 64-bit AXI4-Stream,
whitens the SRS tones against the interference measured on the other tones
(covariance, Cholesky factor, forward substitution), transforms them to a
64-tap delay window, and reports the first path with 1/256-tap precision on a
second AXI4-Stream. It is built in ASAP7 at 1.41 GHz as four identical hardened
partitions (`fpd_part`, instances `u_part0` to `u_part3`), each holding one
quarter of the band and 10 SRAMs, and a top (`fpd_top`) with the tone router,
the coherent combiner, CA-CFAR, the pick, the report and an AHB-Lite register
slave on a 400 MHz fabric clock.

![The placed top: four partitions in the west leg, the top logic and its four SRAMs in the south-east block, the fronthaul notch at the north-east](runs/fpd_top_small.png)

**Status: not signed off.** The partition runs through clock tree, routing
and a final stage with GDS and views; the top is placed. No whole sign-off run
has been made at either level yet. What is open is listed in
`signoff/pending` and below.

## Targets and measured results

"CI run" is a run of `.ci/run` on a clean clone of commit f1a4933 (function
checks, then the layout stages, early sign-off, stage results and equivalence).
Records of the runs that decided something are in `runs/`, with the run table
in `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 315,000 | 372,347 placed (4 x 85,051 + 32,143); 90,178 per partition after routing | CI run |
| Partition setup at SS, 709 ps, placed | WNS no worse than about -35 ps | +12.6 ps, TNS 0 | CI run |
| Top setup at SS, 709 ps, placed | WNS no worse than about -35 ps | -11.9 ps, TNS -22.6 ps (ideal clocks) | CI run |
| Partition setup (SS) and hold (SS, FF), routed | >= 0 | +2.6 ps, +13.7 ps | CI run |
| Partition router violations | 0 | 0 after routing and after fill | CI run |
| Partition layout checks of sign-off (placement, macros, grid, routing) | pass | pass, utilisation 65.7% | `runs/part_route.rst` |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 64.2%, 1.70 (257.0 x 151.5 um) | CI run, `make check-floorplan` |
| Channels between partitions | 12 um at most | 11.88 um | CI run, `make check-floorplan` |
| Die | L-shaped, notch about 40% x 45% | 436.4 x 645.4 um, notch from x 271.4, y 355.0 | CI run |
| SLVT share | 32% of cells at most | 13.2% partition (routed), 5.8% top | CI run |
| occasion_cycles x lanes | 144,000 at most | 124,944 (31,236 x 4) | CI run, top bench `workload` |
| occasion_interval_cycles | 50,300 at most | 43,002 | CI run, top bench `workload` |
| Partition bench, coverage, mutants | sign-off bars | bench 11/11, lines and branches 90.8%, mutants 86.7%, control 100% | CI run |
| Top bench, coverage, mutants | sign-off bars | bench 14/14 items, lines 95.5%, branches 95.3%, mutants 93.3%, control 70% | CI run |
| Equivalence of the last netlists with the RTL | proved | proved at both levels | CI run |
| Early sign-off (constraints, taps) | PARTIAL | PARTIAL at both levels | CI run |
| Scan chains | 8 per partition, 4 at the top | 8 and 4, stitched by location | CI run |
| Static IR drop | 1% partition, 2% top | not run | |
| Hold at FF, top | >= 0 | not run (no clock tree at the top) | |
| Bus stage count against the bus plan | return 4 cycles at most and equal, occasion 3 and equal | 2 cycles each in the RTL; the routed-netlist count script is not written | |

## Using the repository

The test command is `make test`. It runs the SRAM unit bench, every run of the
top and partition benches in the simulator, and the model's tests, and
`.ci/run` calls it before the layout stages.

| Command | What it does |
| --- | --- |
| `make test` | benches and model tests |
| `make place-part`, `make place-top` | synthesis, floorplan and placement of a level, each stage saved under `build/LEVEL/STAGE` |
| `make cts-part grt-part route-part final-part` | clock tree, routing and final stage (fill, GDS, LEF, views) of the partition |
| `make budgets` | the partition's four placed contexts at the top against its port budgets |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `make ci-flow` | sign-off function checks, layout, early sign-off, stage results and equivalence |
| `make equiv` | equivalence of the last netlists with the RTL |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases/` from the model in `model/` |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder; every result can be rebuilt from the committed files.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`), OpenROAD, Verilator and Python 3 with numpy and pytest. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each runs are given in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `fpd_pkg.sv`, `lib/` (wrappers), `part/`, `top/` |
| `tb/` | benches, the project's SRAM models |
| `model/`, `tests/` | bit-exact Python model, case generator, cases, model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `mk/` | layout scripts and make stages |
| `tools/` | tool commands and their make include |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | plan, interface, design review, bus plan |
| `runs/` | run records and layout pictures |
| `scripts/` | own checks (floorplan, stage results) |

## What is open

- No clock tree, routing or final stage at the top, and no whole sign-off run
  at either level, so no IR drop, DRC, LVS, power or hold figure at the top.
- The partition's port budgets are still the bus plan's 355 ps split, which
  the `u_part2` and `u_part3` contexts exceed (`doc/bus_plan.rst`, section
  Partition budgets).
- Flat timing across both levels, the bus stage count script, the scan shift
  simulation and the four-state reset simulation of the netlist are not
  written.
- The partition is 20% over the cell estimate at 4 lanes (85,051 placed
  against 71,000, `runs/lanes.rst`),
  and its routed setup margin is 2.6 ps.
- The fakeram macros have no layout in the kit, so the GDS holds them as empty
  cells.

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

**Status: not signed off.** Both levels run from RTL to GDS (`make
final-part`, `make final-top`). The partition has had a whole sign-off run on
its latest layout; the top's whole run passed LVS but was stopped while its
DRC was still running (`runs/top_signoff.rst`). Neither is signed off: the
partition's static IR drop misses its limit, and the top's gate-level runs
stop on partition assertions before reset (see below). Every miss is listed in
`signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 9c54ee0. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. One such change is
known: the partition's assertions must stay quiet until the first reset, which
the top's gate-level runs from random register states need (`fpd_top:gatesim`).

The outline joins the locked limits with the freeze:

| Level | Die | Area |
| --- | --- | --- |
| `fpd_part` | 254.448 x 149.850 um (core 252.29 x 147.69 um) | 38,129 um2 |
| `fpd_top` | L-shaped, 436.2 x 645.4 um, notch (fronthaul block) at x >= 271.2 um, y >= 355.0 um | 233,607 um2 |

## Targets and measured results

Runs named by commit are `make` stages and `signoff run` on that commit, on
this machine; their records are in `runs/`, with the run table in
`runs/runs.rst`. "Partition run" is the whole sign-off run of the partition on
5d63a91 (`runs/part_signoff.rst`), "top run" that of the top on 0674c6f
(`runs/top_signoff.rst`), "flat run" the flat timing on 0674c6f
(`runs/flat_timing.rst`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 315,000 | 401,975 (4 x 90,637 + 39,427) after routing and fill, against the estimate | 0674c6f |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +10.2 ps (SS), hold +13.3 ps (FF) | partition run |
| Top setup and hold, routed | >= 0 | sign-off reports: setup -2.3 ps at SS on 3 endpoints from `rpt_tready` (listed), hold +10.4 ps at FF, in func; the flow read +3.5 ps and +9.6 ps | `runs/top_signoff.rst`, `runs/top_route.rst` |
| Flat timing across the partition boundary | >= 0 | setup +181.1 ps, hold +14.4 ps; top ports -38.6 ps (listed) | flat run |
| Router violations | 0 | 0 at both levels | partition run, top run |
| DRC and LVS | clean | partition: both pass; top: LVS pass, DRC stopped before its end | partition run, top run |
| Static IR drop | 1% partition, 2% top | partition 19.5% (listed); top not run, it waits on the gate-level runs (listed) | partition run, top run |
| Power | reported | partition 107.7 mW at TT on `test=part,part=0`; top not run (listed) | partition run, top run |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 65.8%, 1.70 | partition run, `make layout-targets` |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets` on 0674c6f |
| SLVT share | 32% of cells at most | 13.5% partition, 4.4% top, 12.6% in all | `make layout-targets` on 0674c6f |
| Port registers against the mean clock (DR11) | 30 ps | within 15.2 ps at SS after the tree | `runs/top_route.rst` |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages` on 0674c6f |
| Partition budgets in all four contexts | fit | placed contexts fit; flat: tone_data and tone_tag 6 to 7 ps early at FF in u_part2, u_part3 (listed) | `make budgets`, flat run |
| Scan shift through every chain | pass | 8 chains of 1,627 per partition, 36 chains at the top | `make scan-shift` on 0674c6f |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim` on 0674c6f |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | top bench `workload` on 9c54ee0 |
| occasion_interval_cycles | 50,300 at most | 43,003 | top bench `workload` on 9c54ee0 |
| Partition bench, coverage, mutants | sign-off bars | 11/11, lines and branches 90.8%, mutants 86.7%, control 100% | partition run |
| Top bench, coverage, mutants | sign-off bars | 14/14, lines 95.8%, branches 95.3%, mutants 96.7%, control 70% (exactly the bar) | top run |

## Using the repository

The test command is `make test`. It runs the SRAM unit bench, every run of the
top and partition benches in the simulator, and the model's tests.
`.ci/run` calls it, then `make ci-flow`.

| Command | What it does |
| --- | --- |
| `make test` | benches and model tests |
| `make final-part`, `make final-top` | every layout stage of a level up to fill, GDS, abstract, SPEF and per-corner views, each stage saved under `build/LEVEL/STAGE` |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks; a summary in `build/signoff/summary.txt` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level with the bus plan table in `build/handoff` |
| `make flat-timing`, `make flat-budgets` | flat timing of both levels, and the partition budgets in all four contexts |
| `make scan-shift`, `make reset-sim` | gate-level scan shift and four-state reset runs of both levels |
| `make bus-stages`, `make layout-targets` | register stages on every bus, SLVT share, utilization and channels |
| `make budgets` | the four placed contexts against the partition's port budgets |
| `make ci-flow` | sign-off function checks, layout to GDS, early sign-off, stage results, own checks and equivalence |
| `make equiv` | equivalence of the last netlists with the RTL |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder; every result can be rebuilt from the committed files.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`), OpenROAD, KLayout, Verilator and Python 3 with numpy and pytest.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each runs are given in
`tools/README.rst`. The own checks run by `scripts/run_checks.py`, which
counts a failing check as open only while `signoff/pending` lists its row.
The hand-off SDC sources the sign-off command's `sdc.tcl` for its port
reference.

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
| `scripts/` | own checks (floorplan, stage results, bus stages, layout targets, flat timing, budgets, gate-level runs) |

## What is open

Every item below stands in `signoff/pending` with its figure, or is a known
weakness that no check measures.

- **Partition IR drop** (`fpd_part:ir`): 17.2% on VDD and 19.5% on VSS against
  1%, with the partition fed only at the bump sites over it. Its grid ends on
  M6 and carries 108 mW sideways to those points. A heavier grid, or a
  partition grid that reaches the top's M7 straps, is not built.
- **Top gate-level runs** (`fpd_top:gatesim`): from random register states the
  partition's RTL assertions fire at time 0, before the first reset, and stop
  every run. The top's power and IR, which run the workload on the final
  netlist, wait on it. The assertions must be held off until a reset has been
  seen (an RTL change under the freeze rule).
- **Top setup** (`fpd_top:slack`): -2.3 ps at SS on three `rpt_tready` paths
  in sign-off's timing reports. The last violations are to be fixed by an ECO
  stage on the routed top, which is not written yet.
- **Top sign-off run unfinished**: DRC at the top runs window by window and
  was stopped after 160 of 572 windows, so the top has no sign-off DRC verdict.
- **Top levels** (`fpd_top:levels`): needs the partition's run to say PASS.
- **Flat timing at the top's ports** (`flat_timing`): the flat run takes its
  port reference from all registers, the partitions' included, and misses the
  top's ports by up to 38.6 ps; every boundary and partition path meets.
- **Partition budgets at FF** (`partition_budgets`): `tone_data` and
  `tone_tag` reach `u_part2` and `u_part3` 6 to 7 ps before the partition's
  mean clock against a 0 ps least budget; hold into those registers meets by
  14.4 ps.
- The partition is 28% over the cell estimate at 4 lanes (90,637 after routing
  and fill against 71,000), and the whole design 28% over 315,000. The top grew
  from 32,143 to 39,427 cells when its back end was pipelined for the clock
  tree.
- The station registers of `tone_tag[15]` drive partition pins that nothing
  reads, since the partition keeps only an assertion on that bit.
- Two layout scripts (the routed stage's extraction and the final stage's
  timing views) use an option of the place-and-route tool that OpenROAD does
  not have, outside `tools/`.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the Q7.8 gain (design review DR27).

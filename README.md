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
final-part`, `make final-top`), and both have had a whole sign-off run on
their latest layout (`runs/part_signoff.rst`, `runs/top_signoff.rst`): the
partition's ends SIGNOFF OPEN and the top's SIGNOFF OPEN. Neither is signed
off: the static IR drop misses its limit at both levels, and the top misses
the slew limit at its scan enable pins, the port register skew, and DRC in its
grid's via stacks and at the partition's first SRAM (see below). Every miss is
listed in `signoff/pending` with its figure. Trial layouts that fix the grid,
the scan enable tree and the DRC rules, but lose setup elsewhere, are recorded
in `runs/layout_trials.rst`.

## RTL freeze

The RTL is frozen at commit 9c54ee0. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. Two have been made,
both for the top's gate-level sign-off report, where the partitions' RTL
assertions fired from random register states before the first reset: the
partition's checks wait for a reset (124cfb7, 109623e). Neither changes the
synthesized netlist.

The outline joins the locked limits with the freeze:

| Level | Die | Area |
| --- | --- | --- |
| `fpd_part` | 254.448 x 149.850 um (core 252.29 x 147.69 um) | 38,129 um2 |
| `fpd_top` | L-shaped, 436.2 x 645.4 um, notch (fronthaul block) at x >= 271.2 um, y >= 355.0 um | 233,607 um2 |

## Targets and measured results

Runs named by commit are `make` stages and `signoff run` on that commit, on
this machine; their records are in `runs/`, with the run table in
`runs/runs.rst`. "Partition run" is the whole sign-off run of the partition on
25baefa (`runs/part_signoff.rst`), "top run" that of the top on 28b20a1
(`runs/top_signoff.rst`), "flat run" the flat timing on 0f8e71e
(`runs/flat_timing.rst`). The layouts of all three commits are those of HEAD.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 315,000 | 402,573 (4 x 90,637 + 40,025) after routing and fill, against the estimate | 0f8e71e |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +10.2 ps (SS), hold +13.3 ps (FF) | partition run |
| Top setup and hold, routed, all corners and modes | >= 0 | setup +13.9 ps (SS), hold +8.5 ps (FF) | top run |
| Flat timing across the partition boundary and at the top's ports | >= 0 | boundary setup +180.3 ps, hold +14.4 ps; top ports +9.9 ps setup, +10.1 ps hold | flat run |
| Port register skew (DR11), clock slew | 35.45 ps, 60 ps | partition 19.2 ps, pass; top 50.4 ps at SS, clock slew 63.9 ps at TT (listed) | partition run, top run |
| Signal slew | 0.32 ns | partition pass; top 250 scan enable pins over, worst 0.428 ns (listed) | partition run, top run |
| Router violations | 0 | 0 at both levels | partition run, top run |
| DRC and LVS | clean | partition: both pass on the sampled windows; top: LVS pass, DRC fails V6 spacing at 63,692 places (grid via stacks) and M4 spacing at 18 (inside the partition, at its first SRAM) (listed) | partition run, top run |
| Static IR drop | 1% partition, 2% top | partition 17.2% VDD, 19.0% VSS; top 6.5% VDD, 12.6% VSS (listed) | `--only power,ir` on e8128f7, top run |
| Power | reported | partition 107.7 mW at TT on `test=part,part=0`; top 462.7 mW with the partitions | partition run, top run |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 65.8%, 1.70 | partition run, `make layout-targets` |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets` on 0f8e71e |
| SLVT share | 32% of cells at most | 13.5% partition, 4.4% top, 12.6% in all | `make layout-targets` on 0f8e71e |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages` on 0f8e71e |
| Partition budgets in all four contexts | fit | placed contexts fit; flat: tone_data and tone_tag 6 to 7 ps early at FF in u_part2, u_part3 (listed) | `make budgets`, flat run |
| Scan shift through every chain | pass | 8 chains of 1,627 per partition, 36 chains at the top | `make scan-shift` on 0f8e71e |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim` on 0f8e71e |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | top run |
| occasion_interval_cycles | 50,300 at most | 43,003 | top run |
| Partition bench, coverage, mutants | sign-off bars | 11/11, lines and branches 90.9%, mutants 86.7%, control 100% | partition run |
| Top bench, coverage, mutants, gate-level runs | sign-off bars | 14/14, lines 95.8%, branches 95.3%, mutants 100%, control 70% (exactly the bar), gatesim 20/20 | top run |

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

- **IR drop at both levels** (`fpd_part:ir`, `fpd_top:ir`): the partition
  drops 17.2% on VDD and 19.0% on VSS against 1%, fed only at the 15 bump sites
  of each rail over it on its M6 straps; the top drops 6.5% on VDD and 12.6% on
  VSS against 2% at 462.7 mW, fed at its bump sites on M9, worst over the
  partitions. The partition grid ends on M6, and the top's M7 to M9 straps over
  the partitions are not sized for their 108 mW each. Neither grid has been
  redesigned.
- **Scan enable slew at the top** (`fpd_top:electrical`): 250 scan enable pins
  over the 0.32 ns limit at SS (worst 0.428 ns). The scan enable tree from
  placement gives buffers loads up to 120 um away; the ECO stage buffers the
  held nets, but its buffers do not hold once routed. A tree built by
  location at placement is not written yet.
- **Top clocks and DRC** (`fpd_top:clocks`, `fpd_top:drc`): the port
  registers spread to 50.4 ps around their mean at SS after routing (limit
  35.45 ps), and three clock pins reach 63.9 ps of slew at TT; the grid's M6 to
  M7 via arrays break V6 spacing at 63,692 places, and 18 M4 spacing markers
  stand over `u_part0`. Found by the top's whole run; not fixed.
- **Top levels** (`fpd_top:levels`): needs the partition's run to say PASS.
- **Partition budgets at FF** (`partition_budgets`): `tone_data` and
  `tone_tag` reach `u_part2` and `u_part3` 6 to 7 ps before the partition's
  mean clock against a 0 ps least budget; hold into those registers meets by
  14.4 ps in the flat run.
- Mutant survivors: six control mutants of the top's draw and four of the
  partition's survive. Each was applied by hand to a copy of the RTL and
  passes every run; they change no output that the interface specifies, or need
  an input that the top never gives (`runs/function.rst`). A later draw that
  picks them counts them again. The top's control figure stands at 70%, the
  bar.
- The router's timer reads the top's input paths about 13 ps better than the
  sign-off command's, which the ECO stage's 25 ps setup aim covers
  (`runs/top_route.rst`); the flow's own figures are therefore not sign-off
  figures.
- The partition is 28% over the cell estimate at 4 lanes (90,637 after routing
  and fill against 71,000), and the whole design 28% over 315,000 (402,573).
  The top grew from 32,143 to 40,025 cells when its back end was pipelined for
  the clock tree and the ECO stage buffered it.
- The station registers of `tone_tag[15]` drive partition pins that nothing
  reads, since the partition keeps only an assertion on that bit.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the Q7.8 gain (design review DR27).

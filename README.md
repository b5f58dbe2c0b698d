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
final-part`, `make final-top`). The layouts of this commit have not had a
whole sign-off run. The last whole runs are the partition's on fb80300, with a
denser partition grid that this commit does not keep (SIGNOFF FAIL on its run
record alone, which the run then updated, and OPEN on scan enable slew;
`runs/part_signoff.rst`), and the top's on 28b20a1 (`runs/top_signoff.rst`).
Since then the top has its power mesh and bump feed, a scan enable tree by
location, one clock root for the registers behind `rpt_tready` and a port
register balance in the ECO stage: on a layout of that flow the sign-off
command passed port register skew, clock slew, setup and hold, and the top's
IR drop fell to 0.95% and 1.09% (`runs/closure_trials.rst`,
`runs/top_power.rst`). Open, each in `signoff/pending`: the partition's IR
drop on its kept grid, scan enable slew at the top, M4 spacing at the
partition's first SRAM, the top's setup at the ECO stage (-3.8 ps), the
partition budgets, flat hold at one scan input and the top's levels.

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
| `fpd_top` | L-shaped, 436.2 x 645.4 um, notch (fronthaul block) at x >= 271.2 um, y >= 355.0 um | 281,523 um2 bounding box (the locked goal), 233,607 um2 inside the outline |

## Targets and measured results

Runs named by commit are `make` stages and `signoff run` on that commit, on
this machine; their records are in `runs/`, with the run table in
`runs/runs.rst`. "Partition run" is the whole sign-off run of the partition on
fb80300 (`runs/part_signoff.rst`), "top run" that of the top on 28b20a1
(`runs/top_signoff.rst`), "flow run" sign-off's slack, clocks and electrical
groups on a top layout of this session's flow (`runs/closure_trials.rst`), and
"flat run" the flat timing on 0f8e71e (`runs/flat_timing.rst`). None of these
layouts is the one this commit builds.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 210,000 at 4 lanes (315,000 at 8) | 402,573 (4 x 90,637 + 40,025) after routing and fill, 1.9 times the 4-lane estimate; partition 75,704 after synthesis | 0f8e71e, partition run, `runs/lanes.rst` |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +16.1 ps (SS), hold +10.6 ps (FF) | partition run |
| Top setup and hold, routed, all corners and modes | >= 0 | setup +20.6 ps (SS), hold +4.3 ps | flow run |
| Flat timing across the partition boundary and at the top's ports | >= 0 | func: boundary setup +73.0 ps, hold +42.2 ps, worst setup +12.5 ps, hold +6.1 ps; shift: hold -11.4 ps at scan_in[33] (listed) | `make flat-timing` on 5a9644f |
| Port register skew (DR11), clock slew | 35.45 ps, 60 ps | partition 24.2 ps, clock slew 26.6 ps; top: clocks pass | partition run, flow run |
| Signal slew | 0.32 ns | partition: pass on this commit's layout (`--only electrical` on 5a9644f), 17 clock gate SE pins over on the denser grid of the partition run; top 64 scan enable pins over, worst 0.427 ns (listed) | 5a9644f, partition run, flow run |
| Router violations | 0 | 0 at both levels | partition run, flow run |
| DRC and LVS | clean | partition: both pass on the sampled windows, and a whole-GDS run of M4.S.2 found 0 edges on its grid; top: the 80 nm cut pitch cleared V6 spacing (166,026 markers before, whole-die KLayout run); M4.S.2 at the first SRAM of each partition stays with the grid this commit keeps (listed) | partition run, `runs/part_power.rst`, `runs/top_power.rst` |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.65% on the grid of the partition run, 0.85% VDD and 1.71% VSS on the grid kept (listed); top 0.95% VDD, 1.09% VSS; both levels' worst places added: 1.80% VDD, 2.80% VSS | partition run, `runs/part_power.rst`, `runs/top_power.rst` |
| Power | reported | partition 82.1 mW at TT on its workload (39.4 mW in the SRAMs); top 355.7 mW with the partitions at 82.9 mW each | partition run, `runs/top_power.rst` |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 65.8%, 1.70 | partition run, `make layout-targets` |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets` on 0f8e71e |
| SLVT share | 32% of cells at most | 13.5% partition, 4.4% top, 12.6% in all | `make layout-targets` on 0f8e71e |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages` on 0f8e71e |
| Partition budgets in all four contexts | fit | every FF minimum fits (earliest +5 ps against -15 ps); tone_tag into u_part2 331 ps against 310 ps at SS (listed) | `make flat-budgets` on 5a9644f |
| Scan shift through every chain | pass | 8 chains of 1,627 per partition, 36 chains at the top | `make scan-shift` on 0f8e71e |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim` on 0f8e71e |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | top run |
| occasion_interval_cycles | 50,300 at most | 43,003 | top run |
| Partition bench, coverage, mutants | sign-off bars | 9/9 runs, lines 90.9%, branches 91.0%, mutants 86.7%, control 100% | partition run |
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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC of each level, each read back, with a manifest, in `build/handoff` |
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
The hand-off SDCs source nothing: `make handoff` writes each port reference as
the register clock pin nearest the mean clock arrival, at each corner of the
routed layout, and checks that the SDC read alone gives the constraints that
sign-off reads. The chip integrator's notes are in `doc/integration.rst`.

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
| `doc/` | plan, interface, design review, bus plan, integration notes |
| `runs/` | run records and layout pictures |
| `scripts/` | own checks (floorplan, stage results, bus stages, layout targets, flat timing, budgets, gate-level runs) |

## What is open

Every item below stands in `signoff/pending` with its figure, or is a known
weakness that no check measures.

- **Partition IR drop** (`fpd_part:ir`): fed where the top's M7 straps cross
  its M6 pins, the partition drops 0.85% on VDD and 1.71% on VSS (limit 1%)
  with M5 straps every 10.8 um. Straps every 6.48 um read 0.65% in the
  partition's whole run on fb80300, and also cleared the M4 spacing markers at
  the first SRAM, but every top built on that partition lost its port register
  balance at the tree stage: the mean clock arrival of all registers moved by
  about 98 ps once the port groups hung on the tree, and the rpt_tready paths
  missed setup by 78 ps or hold by 94 ps. The cause is not found, so this
  commit keeps the former grid (`runs/closure_trials.rst`).
- **Scan enable slew** (`fpd_top:electrical`): 64 pins over 0.32 ns at the top
  (worst 0.427 ns), behind buffers that the ECO stage adds to the held nets.
  The partition's layout of this commit passes sign-off's electrical group;
  on the denser grid its clock gates reached 0.42 ns, where the held enable
  is buffered through inverter pairs that the tree by location does not
  follow, so the tree is not applied in the partition.
- **M4 spacing at the partition's first SRAM** (`fpd_top:drc`): 66 edges in
  the partition's GDS with the kept grid.
- **Top levels** (`fpd_top:levels`): needs the partition's run to say PASS.
- **Partition budgets** (`partition_budgets`): every input now arrives at
  least 5 ps after the partition's mean clock at FF against a least budget of
  -15 ps, but `tone_tag` reaches `u_part2` at 331 ps at SS against the 310 ps
  that the inputs' budget was cut to (`make flat-budgets` on 5a9644f).
- **Flat timing** (`flat_timing`): hold -11.4 ps at FF in shift mode from
  `scan_in[33]` to the first register of its chain at the top; every
  functional path across the boundaries meets (`make flat-timing` on
  5a9644f).
- **Top setup at the ECO stage** (`fpd_top:slack`): this commit's top ends the
  ECO stage at -3.8 ps by the router's timer; it has had no sign-off timing
  run, and the sign-off command read an earlier layout of the flow 12 ps
  better than that stage.
- The two levels' worst IR places, added, give 1.80% on VDD and 2.80% on VSS
  against 3%, with the partition at its kept grid.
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
- The design at 4 lanes has 402,573 cells after routing and fill on 0f8e71e,
  about 1.9 times the specification's 210,000 at 4 lanes (71,000 per partition
  and 30,000 at the top at 8 lanes, about 315,000); `runs/lanes.rst` gives the
  cells by unit.
  The top grew from 32,143 to 40,025 cells when its back end was pipelined for
  the clock tree and the ECO stage buffered it.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the Q7.8 gain (design review DR27).

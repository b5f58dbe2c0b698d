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

**Status: release 1.0, not signed off.** Both levels run from RTL to GDS
(`make final-part`, `make final-top`). `make signoff SIGNOFF_ARGS=--record`
in a clean clone of commit 161e9dd, with `build/` empty, gave SIGNOFF PASS at
`fpd_part` and SIGNOFF FAIL at `fpd_top` (section Release 1.0). On the flow of
commit f5c18d4, whose ECO stage takes out the scan outputs' second drivers and
one surplus hold cell on each input path under its setup aim, the whole runs
gave SIGNOFF PASS at `fpd_part` (28 passed) and SIGNOFF FAIL at `fpd_top`
(28 passed, failed: slack), where setup at SS misses by 9.1 ps on 15 input paths
(`rpt_tready` and fronthaul, listed). `structure` and `gatesim` pass there.
Every figure below names its run.

## RTL freeze

The RTL is frozen at commit 9c54ee0. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. Two have been made,
both for the top's gate-level sign-off report, where the partitions' RTL
assertions fired from random register states before the first reset: the
partition's checks wait for a reset (124cfb7, 109623e). A third came from the
release run's gate-level report at the top, where the framing assertion
looked back into a reset: it now skips a fault seen during a reset or an open
(the commit after release 1.0). None changes the synthesized netlist.

The outline joins the locked limits with the freeze:

| Level | Die | Area |
| --- | --- | --- |
| `fpd_part` | 254.448 x 149.850 um (core 252.29 x 147.69 um) | 38,129 um2 |
| `fpd_top` | L-shaped, 436.2 x 645.4 um, notch (fronthaul block) at x >= 271.2 um, y >= 355.0 um | 281,523 um2 bounding box (the locked goal), 233,607 um2 inside the outline |

## Targets and measured results

"Release run" is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 161e9dd: both layouts built from an empty `build/`, the sign-off
command's whole run at each level, and the own checks
(`runs/part_signoff.rst`, `runs/top_signoff.rst`, `runs/flat_timing.rst`).
Other runs are named by commit; their records are in `runs/`, with the run
table in `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 210,000 at 4 lanes (315,000 at 8) | 333,117 synthesized (4 x 75,472 + 31,237), 1.6 times the 4-lane estimate; after placement and repair 89,180 per partition and 39,236 at the top | release run, `runs/lanes.rst` |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +16.1 ps (SS), hold +10.6 ps (FF) | release run |
| Top setup and hold, routed, all corners and modes | >= 0 | setup -9.1 ps (SS, 15 `rpt_tready` and fronthaul inputs, listed), hold +9.9 ps; release run: setup -11.9 ps on 34 fronthaul inputs, hold +9.9 ps | f5c18d4 whole run |
| Flat timing across the partition boundary and at the top's ports | >= 0 | func: boundary setup +123.1 ps, hold +10.3 ps; top ports setup -4.0 ps on two `rpt_tready` paths (listed); shift meets | `make own-checks` on f5c18d4 (`runs/flat_timing.rst`) |
| Port register skew (DR11), clock slew | 35.45 ps, 60 ps | partition 24.3 ps and 26.6 ps, top 30.1 ps and 35.7 ps | release run |
| Signal slew | 0.32 ns | pass at both levels | release run |
| Router violations | 0 | 0 at both levels | release run |
| DRC and LVS | clean | pass at both levels (the kit's deck on the sampled windows) | release run |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.65%, top 0.89%, 1.54% added at their worst places | release run |
| Power | reported | partition 82.1 mW at TT on its workload (39.4 mW in the SRAMs); top 352.5 mW | release run |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 65.3%, 1.70 | release run |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets`, release run |
| SLVT share | 32% of cells at most | 4.9% top, 15.5% top and partitions | `make layout-targets`, release run |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages`, release run |
| Partition budgets in all four contexts | fit | every group fits; latest input 267 ps against 310 ps at SS, earliest 34 ps against -15 ps at FF | `make flat-budgets`, release run |
| Scan shift through every chain | pass | 8 chains per partition, 36 at the top | `make scan-shift`, release run |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim`, release run |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | release run |
| occasion_interval_cycles | 50,300 at most | 43,003 | release run |
| Partition bench, coverage, mutants, gate-level runs | sign-off bars | 12/12, lines 90.9%, branches 91.0%, mutants 86.7%, control 100%, gatesim 18/18 | release run |
| Top bench, coverage, mutants, gate-level runs | sign-off bars | 14/14, lines 95.8%, branches 95.3%, mutants 100%, control 70% (exactly the bar); gatesim 0/20 on the release RTL, 20/20 on f5c18d4 | release run, f5c18d4 whole run, `runs/top_signoff.rst` |

## Release 1.0

Release 1.0 is commit 161e9dd, tagged `v1.0` on the commit that records its
run. `make signoff SIGNOFF_ARGS=--record` ran once in a clean clone of it with
`build/` empty, on 2026-12-24, and every figure of this README's table comes
from that run:

| Step | Verdict |
| --- | --- |
| `fpd_part` | SIGNOFF PASS: 27 passed |
| `fpd_top` | SIGNOFF FAIL: 26 passed; failed: gatesim, structure; open: slack |
| Own checks | OWN CHECKS PASS, flat-timing open as listed |
| `signoff run signoff/fpd_part.toml --release` | SIGNOFF PASS: 29 passed |
| `signoff run signoff/fpd_top.toml --release` | not run: the top fails its whole run, and the release bars admit nothing open |

`make handoff` in the same clone built every view of both levels, read each
back and checked the stand-alone SDCs (every check passed); its manifest is
`runs/handoff_manifest.tsv` (written by `scripts/handoff_manifest.py`), and
`runs/handoff.rst` records the run. `make handoff-doc` failed on these views
while tracing the partition's scan chain from `scan_in[4]`, which passes a
clock inverter cell that the trace did not follow. With the trace mended,
`doc/integration.rst` is written from the views of f5c18d4 (`runs/handoff.rst`).
The release run wrote `runs/signoff.csv`, and the whole runs on f5c18d4
wrote it again. Release 1.0 is not signed off.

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

- **Top setup** (`fpd_top:slack`): -9.1 ps at SS on 15 input paths, eight
  from `rpt_tready` into the report registers and seven fronthaul inputs
  (`rpt_tdata[0]` at worst), each with hold delay cells and +23 to +39 ps of
  hold at FF. The ECO stage takes such a cell off only
  where the router's timer reads the path under its 25 ps aim, and on these
  paths it reads 14 to over 34 ps more setup than sign-off
  (`runs/closure_trials.rst`).
- **Flat timing** (`flat_timing`): -4.0 ps at SS on two `rpt_tready` paths of
  the same kind; every path across a partition boundary meets.
- Mutant survivors: six control mutants of the top's draw and four of the
  partition's survive. Each was applied by hand to a copy of the RTL and
  passes every run; they change no output that the interface specifies, or need
  an input that the top never gives (`runs/function.rst`). A later draw that
  picks them counts them again. The top's control figure stands at 70%, the
  bar.
- The router's timer reads the top's input paths up to 34 ps away from the
  sign-off command's (+2.1 ps against -11.9 ps on `fh_tdata[51]` of the
  release layout, 25 ps or more against -9.1 ps on `rpt_tdata[0]` of
  f5c18d4), so the flow's own figures are not sign-off figures.
- The design at 4 lanes has 333,117 synthesized cells in the release run,
  about 1.6 times the specification's 210,000 at 4 lanes (71,000 per partition
  and 30,000 at the top at 8 lanes, about 315,000), and 402,573 after routing
  and fill on 0f8e71e; `runs/lanes.rst` gives the cells by unit.
  The top grew from 32,143 to 40,025 cells when its back end was pipelined for
  the clock tree and the ECO stage buffered it.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the Q7.8 gain (design review DR27).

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


![The routed top of release 1.2 (commit 7ff2399): four partitions in the west leg, the top logic and its four SRAMs in the south-east block, the fronthaul notch at the north-east](runs/fpd_top_final_7ff2399.png)

**Status: release 1.2 is signed off at both levels.** Release 1.2 mends the
whitening at quiet input levels and the port handshakes at a core reset. In a
clean clone of commit 7ff2399, with `build/` empty, `make signoff
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `fpd_part` and for `fpd_top`,
and every own check passed with `signoff/pending` empty (section Release
1.2); `signoff run --release` then passed at both levels in the same clone.
Release 1.1 (commit 2eb9d2c) was signed off likewise;
release 1.0 (commit 161e9dd) was not (section Release 1.0). Every figure below
names its run.

## Targets and measured results

"7ff2399 run" is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 7ff2399: both layouts built from an empty `build/`, the sign-off
command's whole run at each level, and the own checks
(`runs/part_signoff.rst`, `runs/top_signoff.rst`, `runs/flat_timing.rst`).
Other runs are named by commit; their records are in `runs/`, with the run
table in `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 210,000 at 4 lanes (315,000 at 8) | 354,080 synthesized logic cells, buffers and ties aside (4 x 80,679 + 31,364; 80,982 and 31,372 with them), 1.7 times the 4-lane estimate; after placement and repair 93,535 per partition and 39,074 at the top | 7ff2399 run, `runs/lanes.rst` |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +17.7 ps (SS), hold +10.7 ps (FF) | 7ff2399 run |
| Top setup and hold, routed, all corners and modes | >= 0 | setup +18.4 ps (SS), hold +9.2 ps (FF) | 7ff2399 run |
| Flat timing across the partition boundary and at the top's ports | >= 0 | func: worst setup +17.5 ps at SS (top ports and inside the partitions); boundary setup +120.4 ps, hold +18.9 ps; worst hold +9.7 ps at FF (+9.4 ps in shift); shift meets | `make flat-timing`, 7ff2399 run (`runs/flat_timing.rst`) |
| Port register skew (DR11), clock slew | 35.45 ps, 60 ps | partition 22.2 ps and 31.8 ps, top 16.4 ps and 34.1 ps | 7ff2399 run |
| Signal slew | 0.32 ns | pass at both levels | 7ff2399 run |
| Router violations | 0 | 0 at both levels | 7ff2399 run |
| DRC and LVS | clean | pass at both levels (the kit's deck on the sampled windows) | 7ff2399 run |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.996%, top 0.89%, 1.89% added at their worst places | 7ff2399 run |
| Power | reported | partition 82.1 mW at TT on its workload (39.4 mW in the SRAMs); top 352.8 mW | 7ff2399 run |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 66.7%, 1.70 | 7ff2399 run |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets`, 7ff2399 run |
| SLVT share | 32% of cells at most | 5.2% top, 15.0% partition, 14.1% top and partitions | `make layout-targets`, 7ff2399 run |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages`, 7ff2399 run |
| Partition budgets in all four contexts | fit | every group fits; latest input 291 ps against 310 ps at SS (`occ_cmd` into `u_part3`), earliest 31 ps against -15 ps at FF | `make flat-budgets`, 7ff2399 run |
| Scan shift through every chain | pass | 8 chains per partition, 36 at the top | `make scan-shift`, 7ff2399 run |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim`, 7ff2399 run |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | 7ff2399 run |
| occasion_interval_cycles | 50,300 at most | 43,003 | 7ff2399 run |
| Partition bench, coverage, mutants, gate-level runs | sign-off bars | 12/12, lines 99.7%, branches 99.3%, mutants 86.7%, control 100%, gatesim 18/18 | 7ff2399 run |
| Top bench, coverage, mutants, gate-level runs | sign-off bars | 16/16, lines 99.4%, branches 98.5%, mutants 100%, control 75%, gatesim 24/24 | 7ff2399 run |

## Release 1.2

Release 1.2 changes the RTL for two faults of release 1.1, each shown by a
failing test (`runs/whitening_level.rst`, `runs/core_reset_ports.rst`):

- The whitening level fell with the input level, and a partial-band
  interferer over a quiet floor was not removed. Every subband is now
  normalized up or down from the exact covariance sum (ed3ae5e), the pivot
  floor is the subband's load where that exceeds 8 (8a40a77), and the gain g
  is Q6.9 (23648a3). The plan's Partition arithmetic gives the arithmetic.
- `fh_tready` and `rpt_tvalid` were still 1 on the first edge at which the
  logic behind them was in reset. The core logic now takes the synchronized
  reset one register later than the two port registers (ae2b28a).

The tests that show them are the top bench's `quiet` and `reset_ports` runs,
the partition cases `subband_levels` and `word_limits`, and the model tests.
The release's layouts are those of commit 7ff2399. Against release 1.1 the
top's tree stage hangs the leaves of the partition bus stations within 60 ps
of the mean clock arrival, the top's ECO stage balances the port registers and
checks slew on OpenROAD's extraction and timer, and the final stage of both
levels writes its SPEF and timing views from OpenROAD's extraction
(`runs/top_route_repairs.rst`). In one clean clone of 7ff2399, with `build/`
empty:

| Step | Verdict |
| --- | --- |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_part` | SIGNOFF PASS: 27 passed (`runs/part_signoff.rst`) |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_top` | SIGNOFF PASS: 28 passed; setup +18.4 ps at SS, hold +9.2 ps at FF, port register skew 16.4 ps against 35.45 ps, 39,074 placed cells, 352.8 mW (`runs/top_signoff.rst`) |
| `make signoff SIGNOFF_ARGS=--record`: own checks | OWN CHECKS PASS: scan-shift, reset-sim, bus-stages, layout-targets, flat-timing, flat-budgets (`runs/flat_timing.rst`) |
| `signoff run signoff/fpd_top.toml --release` (own `--out`, same clone) | SIGNOFF PASS: 29 passed; `record` compared 19 figures with `runs/signoff.csv` (`runs/top_signoff.rst`) |
| `signoff run signoff/fpd_part.toml --release` (own `--out`, same clone) | SIGNOFF PASS: 28 passed; `record` compared 14 figures with `runs/signoff.csv` (`runs/part_signoff.rst`) |
| `make handoff`, `make handoff-doc`, `make bus-routes`, `make budgets` (same clone) | every hand-off check passed, 95 files (`runs/handoff.rst`); `doc/integration.rst`, `doc/bus_routes.rst` and `doc/budget_tables.rst` written from that build; bus routes and the placed budgets pass (`doc/bus_plan.rst`) |

The `--record` run wrote `runs/signoff.csv`, and `signoff/pending` is empty.
The flow finds by query every cell that its ECO stage changes. The clock net
split and the three hold pads that the ECO stage of commit b3600eb made by
name, for that layout's tree alone, stand in `flow/eco_listed_patches.tcl`,
which neither the build nor CI sources; they run at commit b3600eb.

## Release 1.1

Release 1.1 is the layouts of commit 2eb9d2c, tagged `v1.1` on the commit
that records its runs; the commits between change only records (`doc/`,
`runs/`, this file). In one clean clone of 2eb9d2c, with `build/` empty:

| Step | Verdict |
| --- | --- |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_part` | SIGNOFF PASS: 28 passed |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_top` | SIGNOFF PASS: 29 passed |
| `make signoff SIGNOFF_ARGS=--record`: own checks | OWN CHECKS PASS: scan-shift, reset-sim, bus-stages, layout-targets, flat-timing, flat-budgets |
| `signoff run signoff/fpd_part.toml --release` (own `--out`) | SIGNOFF PASS: 29 passed |
| `signoff run signoff/fpd_top.toml --release` (own `--out`) | SIGNOFF PASS: 30 passed |
| `make handoff` | every view of both levels built from that build, read back and checked; 95 files |
| `make handoff-doc`, `make bus-routes`, `make budgets` | `doc/integration.rst`, the as-routed and budget tables of `doc/bus_plan.rst` |

The sign-off runs are recorded in `runs/part_signoff.rst` and
`runs/top_signoff.rst`, the flat timing in `runs/flat_timing.rst`, the
hand-off in `runs/handoff.rst`, and the hand-off manifest (file, bytes,
sha256, origin) in `runs/handoff_manifest.tsv`. The `--record` run wrote
`runs/signoff.csv`, and both `--release` runs compared their figures with it.
The partition's layout is byte-identical to release 1.0's, and the top's up to
its routed stage; the top differs in its ECO stage (`runs/closure_trials.rst`).
`signoff/pending` was empty for that release. The hand-off record, its
manifest, `doc/integration.rst` and `runs/signoff.csv` now hold release 1.2's
run; release 1.1's stand at commit 391b312.

## Release 1.0

Release 1.0 is commit 161e9dd, tagged `v1.0` on the commit that records its
run. `make signoff SIGNOFF_ARGS=--record` ran once in a clean clone of it with
`build/` empty, on 2026-12-24; the table's figures marked "161e9dd run" come
from that run:

| Step | Verdict |
| --- | --- |
| `fpd_part` | SIGNOFF PASS: 27 passed |
| `fpd_top` | SIGNOFF FAIL: 26 passed; failed: gatesim, structure; open: slack |
| Own checks | OWN CHECKS PASS, flat-timing open as listed |
| `signoff run signoff/fpd_part.toml --release` | SIGNOFF PASS: 29 passed |
| `signoff run signoff/fpd_top.toml --release` | not run: the top fails its whole run, and the release bars admit nothing open |

`make handoff` in the same clone built every view of both levels, read each
back and checked the stand-alone SDCs (every check passed, 95 files; its
record is now replaced by release 1.1's). `make handoff-doc` failed on these views
while tracing the partition's scan chain from `scan_in[4]`, which passes a
clock inverter cell that the trace did not follow; the trace has since been
mended. Release 1.0 is not signed off.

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
| `make budgets` | the four placed contexts against the partition's port budgets; `scripts/budget_table.py` then writes `doc/budget_tables.rst` from it and `make flat-budgets` |
| `make bus-routes` | the routed top's bus wires, layers, repeaters and stations beside the bus plan in `build/checks/bus_routes.rst`, kept as `doc/bus_routes.rst` |
| `make handoff-doc` | the generated tables of `doc/integration.rst`, from `build/handoff` and the sign-off reports |
| `make ci-flow` | sign-off function checks, layout to GDS, early sign-off, stage results, own checks and equivalence |
| `python3 tests/quiet_sweep.py FIRST LAST --floor F` | misses of the quiet-floor scene over a range of seeds, at its level and 16 times it (`--root` takes another checkout's model) |
| `python3 tests/level_table.py` | whitened level of white interference from 1 to 3000 LSB rms |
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

`signoff/pending` is empty. Each item below is a known weakness that no
check measures, or a run not made.

- Margins: the partition's IR drop is 0.996% against its 1% limit; the top's
  setup margin is +18.4 ps at SS and its hold margin +9.2 ps at
  FF, and the latest partition input arrives 291 ps after the partition's
  clock at SS against its 310 ps budget (`occ_cmd` into `u_part3`). A change
  to either layout needs its own whole run.
- The router's timer read one long net's slew at 41 ps where sign-off's timer
  read 331.5 ps (`tools/README.rst`); the top's ECO stage now checks slew on
  OpenROAD's timer, but the stages before it and the partition's flow judge
  slew by the router's timer alone (the partition's sign-off found no pin over
  the limit).
- In the top of 7ff2399 24 tone bus nets cross `u_part1` (14) or `u_part2`
  (10) on M7, from repair buffers in channel C (`doc/bus_plan.rst`, Wire over
  the partitions); sign-off's DRC, LVS and routing pass with them, but nothing
  in the floorplan keeps the top's wires off the partitions.
- The partition of release 1.2 has 80,982 synthesized cells, 5,278 more than
  release 1.1's, from the two-way normalization.
- Mutant survivors: in release 1.1, six control mutants of the top's draw
  and four of the partition's survived. Each was applied by hand to a copy of
  the RTL and passes every run; they change no output that the interface
  specifies, or need an input that the top never gives (`runs/function.rst`).
  On release 1.2's RTL five of those six survive at the top, and at the
  partition three of the four and a new one (30) that can change no output.
  A later draw that picks them counts them again.
- The router's timer reads the top's input paths against one port reference
  register for both corners, where sign-off takes one a corner; the ECO stage
  reads input paths against each corner's own reference and keeps a 25 ps
  setup aim for its repair rounds (`runs/closure_trials.rst`). The flow's
  own figures are not sign-off figures.
- The design at 4 lanes has 354,080 synthesized logic cells (buffers and
  ties aside, as the sign-off command counts them) in the 7ff2399 run, about
  1.7 times the specification's 210,000 at 4 lanes (71,000 per partition and
  30,000 at the top at 8 lanes, about 315,000), and 413,214 placed after
  routing (4 x 93,535 + 39,074, fill aside); `runs/lanes.rst` gives the cells
  by unit. Release 1.1 had 333,117.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the 16-bit gain, now Q6.9 (design review
  DR27): 2.1% RMS against a floating-point reference, 4.7% in the worst
  subband. The quiet-floor sweep found no miss over 100 draws at 2, 4 and 8
  LSB floors, but it ran on the model, and the RTL only on the two occasions
  of the quiet_floor case.
- An all-zero subband has no scale (plan, Loading and normalization).
- The top bench's runs take about 76 s together in Verilator (7ff2399 run),
  over the 40 s that the sign-off command advises for its gate-level and
  mutant runs.

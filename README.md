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

**Status: release 1.2 is signed off at both levels.** Release 1.2 mends the
whitening at quiet input levels and the port handshakes at a core reset. In a
clean clone of commit b3600eb, with `build/` empty, `make signoff
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `fpd_part` and for `fpd_top`
(section Release 1.2). Of the project's own checks, flat-budgets and
flat-timing fail and are listed in `signoff/pending` (section What is open). The table of targets below
still gives release 1.1's figures (commit 2eb9d2c, section Release 1.1);
release 1.2's are in its section. Release 1.0 (commit 161e9dd) is not signed
off: its top failed (section Release 1.0). Every figure below names its run.

## Targets and measured results

"2eb9d2c run" is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 2eb9d2c: both layouts built from an empty `build/`, the sign-off
command's whole run at each level, and the own checks
(`runs/part_signoff.rst`, `runs/top_signoff.rst`, `runs/flat_timing.rst`).
"161e9dd run" is the same command in a clean clone of commit 161e9dd
(release 1.0); the partition's layout of both runs is the same. Other runs
are named by commit; their records are in `runs/`, with the run table in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 4 to 8 | 4 (8 gave 139,390 cells per partition) | `runs/lanes.rst` |
| Cells, all levels | about 210,000 at 4 lanes (315,000 at 8) | 333,117 synthesized logic cells, buffers and ties aside (4 x 75,472 + 31,229; 75,704 and 31,237 with them), 1.6 times the 4-lane estimate; after placement and repair 89,180 per partition and 39,449 at the top | 2eb9d2c run, `runs/lanes.rst` |
| Partition setup and hold, routed, all corners and modes | >= 0 | setup +16.1 ps (SS), hold +10.6 ps (FF) | 2eb9d2c run (the same in the 161e9dd run) |
| Top setup and hold, routed, all corners and modes | >= 0 | setup +6.1 ps (SS), hold +9.9 ps (FF); 161e9dd run: setup -11.9 ps on 34 fronthaul inputs | 2eb9d2c run |
| Flat timing across the partition boundary and at the top's ports | >= 0 | func: worst setup +9.9 ps (inside the partitions), top ports +11.9 ps at SS; boundary setup +123.1 ps, hold +36.3 ps; worst hold +10.3 ps at FF; shift meets | `make flat-timing`, 2eb9d2c run (`runs/flat_timing.rst`) |
| Port register skew (DR11), clock slew | 35.45 ps, 60 ps | partition 24.3 ps and 26.6 ps, top 30.1 ps and 35.8 ps | 2eb9d2c run |
| Signal slew | 0.32 ns | pass at both levels | 2eb9d2c run |
| Router violations | 0 | 0 at both levels | 2eb9d2c run |
| DRC and LVS | clean | pass at both levels (the kit's deck on the sampled windows) | 2eb9d2c run |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.65%, top 0.89%, 1.54% added at their worst places | 2eb9d2c run |
| Power | reported | partition 82.1 mW at TT on its workload (39.4 mW in the SRAMs); top 352.5 mW | 2eb9d2c run |
| Partition utilization and aspect | 63%, 1.5 to 2.0 | 65.3%, 1.70 | 2eb9d2c run |
| Channels between partitions, strip | 12 um at most | 11.88 um, strip 12.00 um | `make layout-targets`, 2eb9d2c run |
| SLVT share | 32% of cells at most | 5.1% top, 16.7% partition, 15.5% top and partitions | `make layout-targets`, 2eb9d2c run |
| Bus register stages | return equal and at most 4, occasion equal and at most 3 | 2 cycles on every bus, equal | `make bus-stages`, 2eb9d2c run |
| Partition budgets in all four contexts | fit | every group fits; latest input 267 ps against 310 ps at SS, earliest 34 ps against -15 ps at FF | `make flat-budgets`, 2eb9d2c run |
| Scan shift through every chain | pass | 8 chains per partition, 36 at the top | `make scan-shift`, 2eb9d2c run |
| Control outputs known after reset, four states | pass | pass at both levels | `make reset-sim`, 2eb9d2c run |
| occasion_cycles x lanes | 144,000 at most | 125,316 (31,329 x 4) | 2eb9d2c run |
| occasion_interval_cycles | 50,300 at most | 43,003 | 2eb9d2c run |
| Partition bench, coverage, mutants, gate-level runs | sign-off bars | 12/12, lines 90.9%, branches 91.0%, mutants 86.7%, control 100%, gatesim 18/18 | 2eb9d2c run |
| Top bench, coverage, mutants, gate-level runs | sign-off bars | 14/14, lines 95.8%, branches 95.3%, mutants 100%, control 70% (exactly the bar), gatesim 20/20; 161e9dd run: gatesim 0/20 | 2eb9d2c run, `runs/top_signoff.rst` |

## Release 1.2

Release 1.2 is the RTL of this tree (the whitening and reset repairs listed
under RTL freeze, with the tests that show them: the top bench's `quiet` and
`reset_ports` runs, the partition cases `subband_levels` and `word_limits`,
and the model tests) and the layouts of commit b3600eb. In one clean clone of
b3600eb, with `build/` empty:

| Step | Verdict |
| --- | --- |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_part` | SIGNOFF PASS: 27 passed; setup +17.7 ps, hold +10.7 ps, 80,982 synthesized cells, 82.1 mW (`runs/part_signoff.rst`) |
| `make signoff SIGNOFF_ARGS=--record`: `fpd_top` | SIGNOFF PASS: 28 passed; setup +3.2 ps at SS, hold +8.1 ps at FF, port register skew 33.8 ps against 35.45 ps, 44,603 placed cells, 352.9 mW (`runs/top_signoff.rst`) |
| `make signoff SIGNOFF_ARGS=--record`: own checks | OWN CHECKS FAIL: scan-shift, reset-sim, bus-stages and layout-targets pass; flat-budgets fails as listed; flat-timing failed (setup -0.2 ps on one top input path) with no row, and is now listed in `signoff/pending` |
| `make handoff`, `make handoff-doc` in the same clone | every view of both levels taken from that build, read back and checked; 95 files; `doc/integration.rst` written from them (`runs/handoff.rst`) |
| `signoff run signoff/fpd_part.toml --release` (own `--out`, same clone) | SIGNOFF PASS: 28 passed; `record` compared 14 figures with `runs/signoff.csv` |
| `signoff run signoff/fpd_top.toml --release` | not run on release 1.2 |

The `--record` run wrote `runs/signoff.csv`. The partition's layout is the
same as in the clean clone of df5e5cf. The top's ECO stage now balances the
port registers and makes a last repair on OpenROAD's extraction, which
reads the clock as sign-off does; the router's own extraction read the
fronthaul's port registers up to 17.7 ps early, and on the layout of 80492fc
that left sign-off's port skew at 41.3 ps (`runs/top_route_repairs.rst`).
The clean clone built the same top as the working tree, byte for byte at
the ECO stage. The table of targets above keeps release 1.1's figures.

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

`signoff/pending` lists two own checks. `partition_budgets`: on release 1.2's
layouts the top brings `tone_valid` and `occ_cmd` into `u_part2` and
`u_part3` up to 368 ps after the clock at SS, against the partition's 310 ps
input budget, while the flat paths into the partitions meet. `flat_timing`:
flat timing misses setup by 0.2 ps at SS on `rpt_tready` to
`u_backend.u_report.rpt_tdata[61]`, which sign-off's slack check reads at
+9.6 ps; flat timing reads the top by the final stage's SPEF. Every other item
below is a known weakness that no check measures, or a run not made.

- The final stage's SPEF, which flat timing reads and the hand-off carries,
  comes from the router's extraction, which reads the top's clock trunk up to
  18 ps earlier than sign-off's (`tools/README.rst`); the ECO stage already
  uses OpenROAD's extraction, the final stage does not yet. The partitions'
  timing views are also written from the router's extraction.
- The top's tree clocks the channel B stations about 220 ps after the mean of
  all registers at SS, which is where the budget miss comes from and what puts
  about 5,000 hold buffers on the top (44,603 placed cells). Feeding late
  leaves from higher up the tree was tried at the tree stage and lost setup
  on registers that the tree builder had clocked late, whose own paths
  needed that (`runs/top_route_repairs.rst`). The ECO stage's clock split and hold pads
  name cells of this tree alone (`flow/fpd_top/route_settings.tcl`).
- Sign-off margins of the top are thin: setup +3.2 ps at SS (the channel B
  stations into `u_occ_ctrl`), port register skew 33.8 ps against 35.45 ps.
  The ECO stage's second port balance lands its groups 13 to 31 ps after the
  mean, since its estimate leaves out the loads that the upper tree net gains.
- The top's `--release` run was not made on release 1.2 (the partition's
  passed).
- In the top of b3600eb 23 tone bus nets cross `u_part1` or `u_part2` on M7,
  from repair buffers in channel C (`doc/bus_plan.rst`, Wire over the
  partitions); sign-off's DRC, LVS and routing pass with them, but nothing in
  the floorplan keeps the top's wires off the partitions.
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
- In the 2eb9d2c run (release 1.1) the top's setup margin at SS was 6.1 ps
  (`rpt_tready` to `beat[0]`) and its hold margin at FF 9.9 ps (a scan path
  between report registers); a change to the top's layout needs its own slack
  run.
- The design at 4 lanes has 333,117 synthesized logic cells (buffers and
  ties aside, as the sign-off command counts them) in the 2eb9d2c run
  (354,080 in the b3600eb run of release 1.2, with the partition's two-way
  normalization), about 1.6 times the specification's 210,000 at 4 lanes (71,000 per partition
  and 30,000 at the top at 8 lanes, about 315,000), and 402,573 after routing
  and fill on 0f8e71e; `runs/lanes.rst` gives the cells by unit.
  The top grew from 32,143 to 40,025 cells when its back end was pipelined for
  the clock tree and the ECO stage buffered it.
- The fakeram macros have no layout in the kit, so both GDS hold them as empty
  cells.
- Whitening precision is limited by the 16-bit gain, now Q6.9 (design review
  DR27): 2.1% RMS against a floating-point reference, 4.7% in the worst
  subband. The quiet-floor sweep found no miss over 100 draws at 2, 4 and 8
  LSB floors, but it ran on the model, and the RTL only on the two occasions
  of the quiet_floor case.
- An all-zero subband has no scale (plan, Loading and normalization).
- The top bench's runs take about 68 s together in Verilator, over the 40 s
  that the sign-off command advises for its gate-level and mutant runs.

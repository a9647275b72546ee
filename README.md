# Gorlitz-HIU

Gorlitz-HIU is the cubic hair-curve intersection unit of a ray-tracing core. The
traversal unit sends it a hair segment already transformed into the ray's frame,
the top parks the segment in one of 512 slots, and twelve lane tiles advance it by
one phantom-ray iteration per visit (curve and derivative, the cone around the tube,
a Newton step on the distance). A segment leaves as a 128-bit hit record once it has
converged, missed or used its 16 iterations. Each lane runs two rays on a hardwired
96-step program over two binary32 FMA pipelines, so twelve lanes retire one
iteration every four cycles on ASAP7, at 1.05 GHz or, in the second speed grade
with the same footprint and pins, at 1.2 GHz.

![Placed and routed top](doc/images/hiu_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the arithmetic in
[doc/arithmetic.rst](doc/arithmetic.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Targets and results

Release 2.0 (commit 859f3ef) adds a 1.2 GHz speed grade beside the 1.05 GHz
grade, in the same footprint and with release 1.1's function. One run of
`make signoff` on a clean checkout of 859f3ef gave SIGNOFF PASS for all five
configurations, each whole run with `--record`: the 1.2 GHz lane and top
(`signoff/hiu_lane_1200.toml`, `signoff/hiu_top_1200.toml`, each with a
`[frozen]` table that keeps the 1.05 GHz level's pins, pin order and
outline), and the 1.05 GHz lane, 1.0 top and release 1.1's ECO top, whose
three final DEFs were rebuilt byte for byte equal to release 1.1's. The
project's own checks passed on all five layouts, and every bad input failed
as it must ([runs/release_2_0.rst](runs/release_2_0.rst)). Each figure below
comes from that run unless the row names another. The 1.05 GHz grade's
figures are those of its lane and ECO top (release 1.1's, unchanged), and
the 1.0 top's are the same except where a row names it. Of `make release`, only what
[runs/release_2_0.rst](runs/release_2_0.rst) lists was run (below). The
1.2 GHz grade's trial and closure are in [runs/grade_1200.rst](runs/grade_1200.rst).

| Target (specification) | Limit | 1.05 GHz grade | 1.2 GHz grade | Source in the make signoff run | State |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5%, setup uncertainty 30 ps | 952 ps / 833 ps | setup slack: lane +41.2 ps, top +157.8 ps, flat +30.8 ps | lane +15.5 ps, top +65.0 ps, flat +4.2 ps | lane and top sign-off; flat timing of each grade | closed |
| Lane alone, margin for flat timing (1.2 GHz) | 12 ps setup, 5 ps hold | | +15.5 ps, +6.2 ps | 1.2 GHz lane sign-off | closed |
| Hold at FF, uncertainty 10 ps | 0 ps | lane +5.8 ps; top +9.2 ps; flat +6.1 ps inside a lane, +16.2 ps across the boundary | lane +6.2 ps; top +5.3 ps; flat +4.2 ps inside a lane, +19.2 ps across the boundary | lane and top sign-off; flat timing | closed |
| Slew, capacitance, fanout limits | Liberty's and the SDC's | clean at both levels | clean at both levels | electrical check | closed |
| Ring clock 200 MHz, asynchronous | 5 ns | timed in both modes, every crossing listed | the same; crossing bounds of one core period, 833 ps | top sign-off | closed |
| Scan shift 100 MHz | 10 ns | shift timed; every chain shifts in the lane, 1.0 top and ECO netlist | shift timed; every chain shifts in the lane and top | sign-off; `scan-shift-*` | closed |
| Port budgets: requests 380 ps in, hits 430 ps out, ring 2.5 ns, absolute | locked | sdc and constrained checks pass | the same (423 ps and 373 ps left inside) | top sign-off | closed |
| Throughput, window_cycles x lanes / iterations | at most 48 | 48.0 | 48.0, so 300 million iterations a second at 12 lanes | top sign-off, bench run workload | closed |
| Footprint: outline, pins, pin order | the 1.05 GHz grade's | lane 72.036 x 75.87 um, top 520.398 x 271.35 um | the same: `[frozen]` pins, pin order and outline kept at both levels | goals and frozen checks | closed |
| Lane utilization (1.2 GHz) | 75% placed, 78% routed | 68.7% placed, 73.6% routed | 69.4% placed, 74.7% routed | lane flow reports; sign-off utilisation | closed |
| Channels, keep-out, pin edges, layers | as stated | as stated | as stated | `check-floorplan-top` of each grade; routing check | closed |
| Static IR drop, 3% per rail (1.0% lane, 2.0% top) | 1.0% / 2.0% | lane 0.39%; top 1.15% at 221.1 mW | lane 0.45% at 14.7 mW; top 1.34% at 251.7 mW | lane and top sign-off | closed |
| DRC, LVS | kit's rules | no judged marker; LVS traced | no judged marker; LVS traced | sign-off, windows drawn | closed on the windows drawn |
| Mutants caught, all and control logic | at least 85% and 70% | lane 100% and 90%; top 90% and 90% | lane 100% and 90%; top 90% and 90% | sign-off | closed, survivors listed |
| Coverage, lines and branches | at least 90% | lane 100% and 100%; top 99.3% and 98.8% | the same | sign-off (bench at each grade's period) | closed |
| SLVT share, final database of every level | at most 35% | lane 1.4%; 1.0 top 0.2%; ECO top 0.2% | lane 2.5%; top 4.9% | `check-routed-*` | closed |
| FMA stage balance, routed lane | 10% of the period (95 ps / 83 ps) | spread 38.7 and 48.9 ps | spread 55.3 and 66.4 ps (worst stage 771.1 ps) | `report-stage-balance-routed-lane` | closed |
| Lane register fanout after placement | at most 24 sinks | 23 | 23 | `report-fanout-lane` | closed |
| Lane cells (limit 50,000) | 50,000 | 19,034 synthesized, 22,248 placed | 19,125 synthesized, 22,727 placed | lane sign-off | closed |
| Top cells (limit 60,000) | 60,000 | 45,574 placed | 46,096 placed, 31,163 synthesized from the patched RTL | top sign-off | closed |
| Placed instances, LANES = 12 | about 330,000 | 312,549 | 12 x 22,727 + 46,096 = 318,820 | size check | LANES at its largest value |
| 1.05 GHz grade unchanged | release 1.1's final DEFs | lane, 1.0 top and ECO top byte for byte equal | | `check-release-1-1` | closed |
| Release 1.1: CONTROL resets to 0 | interface specification | ECO top: bench of 12 runs, equivalence proved | synthesized from the patched RTL: the same bench at 833 ps, equivalence proved | top sign-off; `equiv-eco`, `equiv-top-1200` | closed |
| Global routing of the top | no overflow | 2 tracks over on 2 edges, bank 0's west channel | 6 tracks over on 6 edges, along the spine | route stage; detailed routing clean in both | open, listed as `top-route-overflow` |

The 1.05 GHz grade's sign-off figures were measured again in this run on
DEFs unchanged from release 1.1, with the period now a setting of the
constraints, and equal release 1.1's. Open and listed: the tops' global
routing ends a few tracks over its derated capacity (above). Fourteen trials
on the 1.05 GHz top moved the overflow but did not remove it, the cause is
the spine's height, fixed with the outline, and detailed routing is clean.
The overflow is not a limit of the sign-off command, so the verdicts stand
with it. The DRC deck checks a draw of windows in each run. `signoff/pending`
lists the bench's limits, the bench's run time, the mutants that no run can
reach and a reading of the RTL on single-edge ring resets that no run
exercises, each with its reason. Figures that rest on the SRAM's
typical-only Liberty or on the project's behavioural SRAM model are
estimates.

RTL freeze: the RTL of commit 817c18c, unchanged since. From then on an RTL
change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It checks the program table against the model, runs the sign-off command's
lock, design, bench, coverage and mutant checks on the lane and on the patched
top that release 1.1 ships, and the lock, design and bench checks on the 1.0
top, takes the lane, the 1.0 top and the ECO top of the 1.05 GHz grade and
the lane and top of the 1.2 GHz grade through the flow at full size to GDS,
runs the early sign-off on each placed layout and the 1.05 GHz lane's layout
checks, and runs the project's own checks on all five layouts, among them
equivalence of each last netlist with its RTL, flat timing of both grades,
and `check-routed-*`, which holds each routed level to the router's and the
timer's own reports (no router violation, no net without wires, every supply
pin on its rail, macros legal, at most 35% SLVT, no negative slack). It also
compares the 1.05 GHz grade's three final DEFs with release 1.1's SHA-256 sums
(`check-release-1-1`). The 1.2 GHz grade has the same RTL, bench and vectors
as release 1.1, so its bench, coverage and mutant checks at 833 ps run only in
`make signoff`. The sign-off command's layout checks of the tops took 38
minutes on their own (2,289 s at 952 ps, `--only` all layout and timing
checks but routing, 8 jobs) and the routing check 61 minutes in a whole run,
more than CI's aim of 30 minutes, so they run in `make signoff` and not in
CI. Targets run six at a time at pinned thread counts, and the layout flow at
8 threads, the count that built release 1.0. The measured CI times are in
[runs/release_2_0.rst](runs/release_2_0.rst).

Both speed grades come from the same scripts and constraints. `GRADE=1200`,
or a target name ending in `-1200` (`finish-lane-1200`, `grade-finish-1200`,
`project-checks-1200`, `handoff-1200`), builds the 1.2 GHz grade into
`build/hiu_lane_1200` and `build/hiu_top_1200`; the constraints take the
period from `HIU_CORE_PERIOD_PS`, which make and the sign-off modes set. Put
every 1.2 GHz target of one call into one such name, because two makes must
never share a build folder.

`make signoff` rebuilds every level of both grades to GDS, the ECO included,
and runs the whole sign-off of the 1.2 GHz lane and top and of the 1.05 GHz
lane, 1.0 top and ECO top, one after another and each with `--record`,
beside the project's checks of both grades. `make release` runs `make
signoff`, then the five whole runs again at the release bars, each in its own
folder (`build/signoff/NAME.release`), beside `make handoff` and `make
handoff-1.0`. `make handoff` writes release 2.0's views of both grades:
GDS, abstracts, netlists, per-corner Liberty, SPEF and self-contained SDC of
the lane and the top, with the lane's stage-balance and fanout reports, and a
manifest that names the release and the grade. The 1.05 GHz set (release
1.1's lane and ECO top) goes to `build/handoff/` and the 1.2 GHz set to
`build/handoff-1200/` (alone, `make handoff-1200`). `make handoff-1.0` writes
release 1.0's set, with the 1.0 top, in `build/handoff-1.0/`
([doc/integration.rst](doc/integration.rst), [runs/handoff.rst](runs/handoff.rst)).
Other targets: `make vectors` (the model's test vectors), `make synth-lane`,
`place-lane`, `route-lane`, `eco-lane`, `finish-lane`, `views-lane`,
`place-top`, `route-top`, `eco-top`, `finish-top`, for release 1.1
`eco-sources` (the patched copy of the sources), `synth-eco`, `eco-eco` and
`finish-eco`, and `check-designs`, which holds the 1.2 GHz grade's design
descriptions to `scripts/grade_designs.py`.

The project needs the machine's `signoff` command (version 1.6d), OpenROAD, Yosys,
Verilator, KLayout and Python 3, and the four flow tools that
[tools/README.rst](tools/README.rst) names with their versions and the step each
one runs. The flow reads the ASAP7 platform of OpenROAD-flow-scripts from
`$FLOW_HOME` (default `/opt/orfs/flow`). `build/` holds every result and is never
committed.

## Release 2.0

Release 2.0 is commit 859f3ef for the sign-off; later commits change the
hand-off and picture rules, documents and records. It adds the 1.2 GHz
grade: release 1.1's RTL synthesized and laid out again for an 833 ps core
clock in the 1.05 GHz grade's footprint, so the chip can take either grade
in the same place with the same pins ([doc/plan.rst](doc/plan.rst), section
"The 1.2 GHz grade"; [doc/integration.rst](doc/integration.rst), section
"Speed grades"). Crossing counts and times for each grade are in
[doc/interface.rst](doc/interface.rst). `make signoff SIGNOFF_JOBS=10` ran on
a clean checkout of 859f3ef ([runs/release_2_0.rst](runs/release_2_0.rst)):

| Run | Verdict |
|---|---|
| 1.2 GHz lane, whole run with `--record` | SIGNOFF PASS, 27 passed |
| 1.2 GHz top, whole run with `--record` | SIGNOFF PASS, 29 passed |
| 1.05 GHz lane, whole run with `--record` | SIGNOFF PASS, 26 passed |
| 1.05 GHz 1.0 top, whole run with `--record` | SIGNOFF PASS, 28 passed |
| 1.05 GHz ECO top (release 1.1), whole run with `--record` | SIGNOFF PASS, 29 passed |
| the project's checks of both grades | all pass, and each fails its bad input |
| 1.2 GHz lane, whole run with `--release` (run on its own after make signoff, same build) | SIGNOFF PASS, 29 passed |
| 1.2 GHz top, whole run with `--release` (the same way) | SIGNOFF PASS, 31 passed |
| 1.05 GHz lane, 1.0 top and ECO top, whole runs with `--release` | not run at 859f3ef: the five whole runs of make signoff took 3 hours 13 minutes, and these did not fit the time left; see [runs/release_2_0.rst](runs/release_2_0.rst) |

The clone lay outside the folder that holds the source of the locked limits,
so each run's `lock` check read N/A (hence one check fewer than in release
1.1); `signoff lock` passes in the working tree.

## Release 1.1

Release 1.1 is commit 85277f2. `CONTROL` resets to `0x00000000`, so software
writes `TOLERANCE` and then `CONTROL` = 1 after reset, and reads `CONTROL`
back after a ring reset ([doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst)). The change is an ECO on the
signed-off 1.0 top: the RTL and testbench changes are patches in
`eco/control_reset/`, which make applies to a copy in `build/`, and the ECO
stage copies the two changed registers' cones into the routed 1.0 database
(4 cells added in filler sites, 3 removed, 22 nets routed again). `make
release SIGNOFF_JOBS=12 CI_JOBS=4` ran on a clean checkout of it
([runs/release_1_1.rst](runs/release_1_1.rst)):

| Run | Verdict |
|---|---|
| `make signoff`: lane, whole run with `--record` | SIGNOFF PASS, 27 passed |
| `make signoff`: 1.0 top, whole run with `--record` | SIGNOFF PASS, 29 passed |
| `make signoff`: ECO top, whole run with `--record` | SIGNOFF PASS, 30 passed |
| `make signoff`: the project's checks on all three layouts | all pass, and each fails its bad input |
| lane, whole run with `--release` | SIGNOFF PASS, 28 passed |
| ECO top, whole run with `--release` (run on its own after CI, same build) | SIGNOFF PASS, 31 passed |
| 1.0 top, whole run with `--release` | not run at 85277f2: stopped four minutes in, for lack of time |
| `make handoff` and `make handoff-1.0` | 23 files each, with their manifests |

## Release 1.0

Release 1.0 is commit e2617a7, built and signed off from a clean checkout by
`make release SIGNOFF_JOBS=10 THREADS=8 CI_JOBS=3` in 8,899 s
([runs/release.rst](runs/release.rst)):

| Run | Verdict |
|---|---|
| `make signoff`: lane, whole run with `--record` | SIGNOFF PASS, 27 passed |
| `make signoff`: top, whole run with `--record` | SIGNOFF PASS, 29 passed |
| `make signoff`: the project's checks | all pass, and each fails its bad input |
| lane, whole run with `--release` | SIGNOFF PASS, 28 passed |
| top, whole run with `--release` | SIGNOFF PASS, 30 passed |
| `make handoff` from the clean checkout | 23 files at commit e2617a7, every check on the way passed |

The hand-off views are the GDS, LEF abstract, netlist and netlist with supply
pins, Liberty at SS, TT and FF, SPEF and self-contained SDC of each level,
with the lane's stage-balance and fanout reports, all under `build/handoff/`
and listed with commit, script and corner in `build/handoff/MANIFEST.csv`.
The same set now comes from `make handoff-1.0`, in `build/handoff-1.0/`.
[doc/integration.rst](doc/integration.rst) is written for the chip team. The
open items above stay listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and the wrappers in `common/` |
| `model/` | the reference model (Python) and the vector generator |
| `tb/` | the lane and top benches, simulation models of the SRAM and clock gate |
| `eco/` | release 1.1: the RTL and bench patches, the ECO stage and its make rules |
| `tests/cases/` | generated vectors and the deliberately bad inputs of the project's checks |
| `constraints/` | SDC by level and mode, with the core period as a setting |
| `designs/` | design descriptions for the sign-off command; the 1.2 GHz grade's (`*_1200.json`) are generated by `scripts/grade_designs.py` |
| `flow/` | the layout flow, per level, in OpenROAD Tcl |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both grades, the locked limits and the open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | specification, integration notes, run records |

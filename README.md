# Gorlitz-HIU

Gorlitz-HIU is the cubic hair-curve intersection unit of a ray-tracing core. The
traversal unit sends it a hair segment already transformed into the ray's frame,
the top parks the segment in one of 512 slots, and twelve lane tiles advance it by
one phantom-ray iteration per visit (curve and derivative, the cone around the tube,
a Newton step on the distance). A segment leaves as a 128-bit hit record once it has
converged, missed or used its 16 iterations. Each lane runs two rays on a hardwired
96-step program over two binary32 FMA pipelines, so twelve lanes retire one
iteration every four cycles at 1.05 GHz on ASAP7.

![Placed and routed top](doc/images/hiu_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the arithmetic in
[doc/arithmetic.rst](doc/arithmetic.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Targets and results

Release 1.1 (commit 85277f2) is signed off at the specification's targets:
one run of `make signoff` on a clean checkout gave SIGNOFF PASS for the lane
(`signoff/hiu_lane.toml`), the 1.0 top (`signoff/hiu_top.toml`) and the 1.1
top, which is the 1.0 top with an ECO that makes `CONTROL` reset to 0
(`signoff/hiu_top_control_reset.toml`, with its `[frozen]` table against the
1.0 database and its own goals), each whole run with `--record`, and the
project's own checks on all three layouts (flat timing, scan shift,
four-state, equivalence, floorplan, abstract, fanout, stage balance and the
routed-level check), which all pass ([runs/release_1_1.rst](runs/release_1_1.rst)).
The lane and the 1.0 top are built from the 1.0 sources, and their final DEFs
are byte for byte those of release 1.0. Every figure below comes from that
run unless the row names another; where release 1.0's top differs, its
figure follows in parentheses. Of `make release`, the lane's run at the
release bars and both hand-off sets were done, the ECO top's release run was
run on its own in the same build and passed, and the 1.0 top's release run
was not run at this commit (below). One item of the closure work is still open, the
top's global-route overflow in the last row, which is no limit of the
sign-off and stays listed in `signoff/pending`. The project's own checks are
described in [doc/verification.rst](doc/verification.rst), and the ECO in
[runs/eco_control_reset.rst](runs/eco_control_reset.rst).

| Target (specification) | Limit | Measured, release 1.1 | Source in the make signoff run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5%, setup uncertainty 30 ps | 952 ps | setup slack: lane +41.2 ps, top +157.8 ps (1.0 the same), flat +30.8 ps | lane and ECO top sign-off; flat timing of the ECO top | closed |
| Hold at FF, uncertainty 10 ps | 0 ps | lane +5.8 ps; top +9.2 ps (1.0 the same); flat +6.1 ps (inside a lane), +16.2 ps across the lane boundary | lane and ECO top sign-off; flat timing of the ECO top | closed |
| Slew, capacitance, fanout limits | Liberty's and the SDC's | clean at both levels | lane and top sign-off | closed |
| Ring clock 200 MHz, asynchronous | 5 ns | timed in both modes, every crossing listed with its scheme | top sign-off | closed |
| Scan shift 100 MHz | 10 ns | shift mode timed at both levels; every chain shifts in the lane, the 1.0 top and the ECO netlist | lane and top sign-off; `make scan-shift-lane scan-shift-top scan-shift-eco` | closed |
| Port budgets: requests 380 ps in, hits 430 ps out, ring 2.5 ns | locked | sdc and constrained checks pass | top sign-off | closed |
| Throughput, window_cycles x lanes / iterations | at most 48 | 48.0 (576 iterations in 2,304 cycles, 12 lanes) | ECO top sign-off, bench run workload | closed |
| Outline near 2:1, long side east-west, fixed at RTL freeze | lane 5,460-5,470 um2, top 141,100-141,300 um2 | lane 72.036 x 75.87 um (5,465.4 um2), top 520.398 x 271.35 um (141,210 um2, 1.92:1) | goals check of both runs | closed |
| Utilization at RTL freeze | lanes 68%, top 62% | lane 68.1% and top 62.0% after scan insertion | scan stage of the closure build, whose layouts the release rebuilt unchanged ([runs/rtl_freeze.rst](runs/rtl_freeze.rst) derives them) | closed |
| Channels between lanes | at most 12 um | 8.03 um | `make check-floorplan-top` | closed |
| Keep-out 40 x 40 um north-east, no cells or signal routing | none inside | none inside | `make check-floorplan-top`; route stage | closed |
| Edges: links west, ring north | as stated | as stated | `make check-floorplan-top` | closed |
| Layers: lanes M1-M6, top M1-M7, M8-M9 power | as stated | as stated | routing check of both runs | closed |
| Static IR drop, 3% per rail (1.0% lane, 2.0% top) | 1.0% / 2.0% | lane 0.39%; top 1.15% VDD, 0.97% VSS at 221.1 mW (1.0: the same drop at 221.3 mW) | lane and ECO top sign-off | closed |
| DRC, LVS | kit's rules | no judged marker; LVS traced | lane, 1.0 top and ECO top sign-off, and further draws of 1.0 (below) | closed on the windows drawn |
| Mutants caught, all and control logic | at least 85% and 70% | lane 100% and 90%; top 90% (27 of 30) and 90% (18 of 20), the same survivors in 1.0 and 1.1 | lane and ECO top sign-off | closed, survivors listed |
| SLVT share | at most 35% | lane 1.4%, top 0.2% | ECO stage reports of the closure build, whose layouts the release rebuilt unchanged | closed |
| FMA stage balance, worst routed paths | within 95 ps | spread 38.7 ps (FMA 0), 48.9 ps (FMA 1) | `make report-stage-balance-routed-lane` | closed |
| Lane register fanout after placement | at most 24 sinks | 23 | `make report-fanout-lane` | closed |
| Coverage, lines and branches | at least 90% | lane 100% and 100%; top 99.3% and 98.8% (1.0 the same) | lane and ECO top sign-off | closed |
| Lane cells (planned 25,000; limit 50,000) | 50,000 | 19,034 synthesized, 22,248 placed | lane sign-off | closed |
| Top cells (planned 30,000; limit 60,000) | 60,000 | 45,574 placed (1.0: 45,573); 30,993 synthesized from the 1.0 RTL, whose netlist the ECO edits, and 32,314 from the patched RTL, the equivalence reference | ECO and 1.0 top sign-off | closed |
| Placed instances, LANES = 12 | about 330,000 | 12 x 22,248 + 45,573 = 312,549, the planned size in [doc/plan.rst](doc/plan.rst) | size check of both runs | LANES at its largest value |
| Release 1.1 ECO: pins, pin order, outline, placement and clock tree of 1.0 kept | `[frozen]` | 0 changes; 3 gates removed, each named under `except` | ECO top sign-off, frozen check | closed |
| Release 1.1 ECO: its own goals | 4 cells added, 3 removed, 0 resized or moved, 22 nets rerouted | 4, 3, 0, 0, 22 | ECO top sign-off, goals check | closed |
| Release 1.1: CONTROL resets to 0, both copies | interface specification | bench of 12 runs passes on the patched RTL and fails on 1.0; equivalence of the ECO netlist with the patched RTL proved | ECO top sign-off; `make equiv-eco` | closed |
| Global routing of the top | no overflow | 2 tracks over the derated capacity on 2 edges, in bank 0's west channel; detailed routing clean | route stage | open, listed as `top-route-overflow` ([runs/top_closure.rst](runs/top_closure.rst)) |

Open and listed: the top's global routing ends 2 tracks over its derated
capacity on 2 edges (above). Fourteen trials over two rounds moved the
overflow but did not remove it. The cause is the spine's east-west capacity at
the west end of bank 0, where the dispatcher, the return arbiter and the
request beats meet and only M6 crosses the SRAMs, and a taller spine needs a
new outline. The overflow is not a limit of the sign-off command, so the
verdicts stand with it. The DRC deck checks a draw of windows in each run.
Further draws on the same layouts (`--only drc --seed N`) have checked all 64
of the lane's windows (nine draws) and, with seeds 2 and 3, about 513 of the
top's 1,484 windows (three draws), with no judged marker. `signoff/pending`
lists the bench's limits, the bench's run time, the mutants that no run
can reach and a reading of the RTL on single-edge ring resets that no run
exercises, each with its reason. Figures that rest on the SRAM's typical-only
Liberty or on the project's behavioural SRAM model are estimates.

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

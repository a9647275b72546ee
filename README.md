# Gorlitz-HIU

Gorlitz-HIU is the cubic hair-curve intersection unit of a ray-tracing core. The
traversal unit sends it a hair segment already in the ray's frame, the top parks
the segment in one of 512 slots, and twelve lane tiles advance it by one
phantom-ray iteration per visit until it leaves as a 128-bit hit record. Each lane
runs two rays on a hardwired 96-step program over two binary32 FMA pipelines, so
the lanes retire one iteration every four cycles. It is built on ASAP7 in two
speed grades with one footprint, 1.05 GHz and 1.2 GHz.

![Placed and routed top](doc/images/hiu_top.png)

Release 2.3 keeps every packet on `ring_out` whole across a ring reset, and holds
release 2.2's `CONTROL.idle` and ID revision 2, all in spare cells and the M1 to M5
and V1 to V4 masks of release 2.1's tops ([runs/release_2_3.rst](runs/release_2_3.rst)):

![Changed area of the 1.05 GHz top](doc/images/hiu_top_idle_status.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the arithmetic in
[doc/arithmetic.rst](doc/arithmetic.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the checks beyond sign-off in
[doc/verification.rst](doc/verification.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Targets and results

Release 2.3 keeps release 2.1's lanes, footprint, pins, limits and targets, and
changes the tops in metal alone. Each figure comes from `make signoff` of commit
5187d9d, whose top bench judges every counter read by the interface's rules
([runs/bench_counters.rst](runs/bench_counters.rst)), in a clean clone whose build
folder held the layouts of release 2.3's run of 6a97811, so make rebuilt only the
patched sources. Hand-off is release 2.3's ([runs/release_2_3.rst](runs/release_2_3.rst)).
The tops are the ECO tops `hiu_top_idle_status` and `hiu_top_1200_idle_status`.

| Target (specification) | Limit | 1.05 GHz | 1.2 GHz | Source | State |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5%, setup uncertainty 30 ps | 952 / 833 ps | lane +49.6 ps, top +130.7 ps, flat +43.3 ps | lane +17.1 ps, top +30.4 ps, flat +8.3 ps | sign-off; `flat-timing` | closed |
| Lane margin for flat timing (1.2 GHz) | 12 ps setup, 5 ps hold | | +17.1 ps, +6.5 ps | lane sign-off | closed |
| Hold at FF, uncertainty 10 ps | 0 ps | lane +5.9 ps, top +9.0 ps, flat +6.6 ps, +24.9 ps across the lane boundary | lane +6.5 ps, top +5.4 ps, flat +6.6 ps, +19.6 ps across the boundary | sign-off; `flat-timing` | closed |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's | clean at both levels | clean at both levels | electrical check | closed |
| Ring clock 200 MHz, asynchronous | 5 ns | 140 crossings, all listed | the same | top sign-off | closed |
| Scan shift 100 MHz | 10 ns | every chain shifts, 4,625 to 4,629 flops | the same | sign-off; `scan-shift-*` | closed |
| Port budgets: 380 ps in, 430 ps out, ring 2.5 ns | locked | sdc and constrained checks pass | the same | top sign-off | closed |
| Throughput, window_cycles x lanes / iterations | at most 48 | 48.0 | 48.0 | top sign-off, `workload` | closed |
| Footprint contract: pins, pin order, outline | `footprint/` (release 2.0) | every item passes | the same; `[frozen]` against 1.05 GHz passes | `check-footprint-*` | closed by the project's check |
| Spare cells | 25 groups a lane, 64 at the top | 7 items pass; farthest 10.5 um (lane), 30.75 um (top) | the same; 10.6 um (lane) | `check-spares-*` | closed |
| Lane utilization (1.2 GHz) | 75% placed, 78% routed | 69.4% placed, 74.3% routed | 69.9% placed, 75.3% routed | flow reports | closed |
| Channels, keep-out, pin edges, layers | as stated | as stated | as stated | `check-floorplan-top`; routing | closed |
| Static IR drop, 3% per rail | 1.0% lane, 2.0% top | lane 0.41%; top 1.16 (VDD), 0.98 (VSS)% at 220.4 mW | lane 0.67%; top 1.35 (VDD), 1.14 (VSS)% at 251.6 mW | sign-off | closed |
| DRC, LVS | kit's rules | no judged marker; LVS traced | the same | sign-off, windows drawn | closed on the windows drawn |
| Mutants caught, all and control | 85% and 70% | lane 100% and 90%; top 90% and 90% | lane 100% and 90%; top 90% and 90% | sign-off | closed, survivors listed |
| Coverage, lines and branches | 90% | lane 100.0% and 100.0%; top 99.3% and 98.8% | lane 100.0% and 100.0%; top 99.3% and 98.8% | sign-off | closed |
| SLVT share, final database | at most 35% | lane 1.7%; top 0.4% | lane 2.7%; top 3.4% | `check-routed-*` | closed |
| FMA stage balance, routed lane | 95 ps / 83 ps | spread 46.2 ps | spread 72.1 ps, worst stage 762.6 ps | `report-stage-balance-routed-lane` | closed |
| Lane register fanout, placed | 24 sinks | 23 | 23 | `report-fanout-lane` | closed |
| Lane cells | 50,000 | 19,034 synthesized, 22,731 placed | 19,125, 22,959 | lane sign-off | closed |
| Top cells | 60,000 | 31,100 synthesized (patched RTL), 46,387 placed | 31,308, 46,667 | top sign-off | closed |
| Placed instances, LANES = 12 | about 330,000 | 12 x 22,731 + 46,387 = 319,159 | 12 x 22,959 + 46,667 = 322,175 | size check | LANES at its largest value |
| Whole packets across a ring reset | interface specification, section Resets | each ring reset run cuts 6 kinds of packet at 8 phases, 5 leave whole and 3 are dropped whole; both runs fail on release 2.2's RTL in the simulator | the same at 833 ps | sign-off bench | closed |
| Counter reads, age and resets | interface specification, sections Crossing times and Idle | every read judged from its response header: at most 771 Tc + 12 Tr old (834 cycles), and by the reset rules after each reset; oldest seen 774 cycles; a bad input fails | 843 cycles; oldest seen 778 | sign-off bench | closed |
| CONTROL.idle, ID 0x48495502 | interface specification, section Idle | 12 bench runs pass; netlist equal to the patched RTL in both proofs | the same at 833 ps | sign-off; `equiv-eco` | closed |
| Metal-only change | cells 0 added, removed, resized, moved; M6 to M9 and V5 to V8 kept | 127 nets rerouted, 60 spares; only M1 to M5, V1 to V4 changed | the same | `[frozen]`, goals; `layer-diff-eco` | closed |
| Base layers of release 2.1 | final DEFs' SHA-256 | lane and top equal | equal | `check-base-*` | closed |
| Global routing | no overflow | lane 1 track on 1 edge; top 28 on 28 after the repair | lane 1 on 1; top 5 on 5 | route stage | open, listed; detailed routing clean |

All four configurations passed their whole runs, with the same figures as release
2.3's run of 6a97811. Of the release runs only the 1.05 GHz lane's was run for
release 2.3 (PASS), and none with the present bench. Every
target is met but global routing's overflow of release 2.1's base, which the
sign-off command does not judge (causes in `signoff/pending`). The footprint
contract rests on the project's check, because the command cannot start
`[frozen]` from a pins-only DEF (`footprint-frozen` in `signoff/pending`, which
also lists what no run reaches). The DRC deck checks a draw of windows. Figures
that rest on the SRAM's typical-only Liberty are estimates.

## Building and testing

CI runs `.ci/run` on a clean checkout: the tools check (`make tools-present`, also
a plain `make`) and the test command, `make ci`. That checks the program table,
runs the sign-off command's function checks on the 1.05 GHz lane and release 2.3's
top, takes all four levels and both ECO tops to GDS with the early sign-off on each
placed layout and the 1.05 GHz lane's layout checks, and runs the project's checks
on all six layouts, each with its bad input
([doc/verification.rst](doc/verification.rst)). The tops' whole runs and the
1.2 GHz grade's function checks run in `make signoff`. A `.ci/run` of 17a6a93 on a
clean clone passed in 1,610 s on a quiet machine (aim 1,800 s); CI of 23598bc took
1,971 s and release 2.2's 1,073 s, since release 2.3's sweep makes the two ring
reset runs about three times longer and the function checks repeat them. CI needs up to 18 GB of memory and 16 GB of
free disk.

`make signoff` builds every level of both grades to GDS, then runs the whole
sign-off of the four configurations (`signoff/hiu_lane.toml`,
`hiu_top_idle_status.toml`, `hiu_lane_1200.toml`,
`hiu_top_1200_idle_status.toml`) one after another, each with `--record`, beside
the project's checks of both grades. `make release` adds the four whole runs at
the release bars (`build/signoff/NAME.release`) and `make handoff`, which writes
release 2.3's views of both grades to `build/handoff/` and `build/handoff-1200/`
([doc/integration.rst](doc/integration.rst)).

The 1.2 GHz grade builds into `build/hiu_lane_1200` and `build/hiu_top_1200` with
`GRADE=1200` or a target ending in `-1200`. Two makes must never share a build
folder, so put all 1.2 GHz targets of one call into one make (`make GRADE=1200
finish-lane project-checks`).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD, Yosys, KLayout, Verilator and Python 3, and four
flow tools for synthesis, the router, the simulator and the equivalence checker.
[tools/README.rst](tools/README.rst) names them, their versions and the steps that
they run in place of the open tools. The flow reads the ASAP7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME` (default `/opt/orfs/flow`). The SRAM is
the kit's `fakeram_256x128`, simulated with the project's own model in
`tb/models/` in place of the kit's.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | e2617a7 | the 1.05 GHz grade |
| 1.1 | 85277f2 | `CONTROL` resets to 0, as an ECO on the 1.0 top |
| 2.0 | 859f3ef | the 1.2 GHz grade in the same footprint |
| 2.1 | 171ede2 | the `CONTROL` reset in `rtl/`, spare cells, the footprint contract |
| 2.2 | 364cdb8 | `CONTROL.idle` and ID revision 2, metal-only on 2.1's tops (`eco/idle_status/`) |
| 2.3 | 6a97811 | whole packets on `ring_out` across a ring reset, with 2.2's change, metal-only on 2.1's tops |

Each earlier release is built from its own commit ([runs/releases.rst](runs/releases.rst)).
RTL freeze was commit 817c18c; releases 2.2 and 2.3 patch copies of `rtl/` and `tb/`.
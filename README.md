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

Both levels give SIGNOFF PASS. The lane's whole run of `signoff/hiu_lane.toml`
(*lane sign-off*) ran at commit bb3484f, and the top's whole run of
`signoff/hiu_top.toml` (*top sign-off*) at commit a2118b5 on the same build,
with the lane's run standing beside it ([runs/signoff_lane.rst](runs/signoff_lane.rst),
[runs/signoff_top.rst](runs/signoff_top.rst)). *Flat timing* and the project's
other checks are `make project-checks` on a clean checkout of a2118b5. One item
stays open: flat timing of the whole hierarchy, on the flow's own extraction,
misses hold at FF by 0.4 ps on one request-port input, where the top's sign-off
reads +0.45 ps (`signoff/pending`). The project's own checks are described in
[doc/verification.rst](doc/verification.rst).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5%, setup uncertainty 30 ps | 952 ps | setup slack: lane +41.2 ps, top +173.9 ps, flat +30.8 ps | lane sign-off; top sign-off; flat timing | closed |
| Hold at FF, uncertainty 10 ps | 0 ps | lane +5.8 ps; top +0.45 ps; flat -0.4 ps on one request-port input, +16.1 ps across the lane boundary | lane sign-off; top sign-off; flat timing | open in flat timing |
| Slew, capacitance, fanout limits | Liberty's and the SDC's | clean at both levels | lane and top sign-off | closed |
| Ring clock 200 MHz, asynchronous | 5 ns | timed in both modes, every crossing listed with its scheme | top sign-off | closed |
| Scan shift 100 MHz | 10 ns | shift mode timed at both levels; every chain shifts at both levels | lane and top sign-off; `make scan-shift-lane scan-shift-top` | closed |
| Port budgets: requests 380 ps in, hits 430 ps out, ring 2.5 ns | locked | sdc and constrained checks pass | top sign-off | closed |
| Throughput, window_cycles x lanes / iterations | at most 48 | 48.0 (576 iterations in 2,304 cycles, 12 lanes) | top sign-off, bench run workload | closed |
| Outline near 2:1, long side east-west | near 2:1 | 520.398 x 271.35 um, 1.92:1 | [runs/rtl_freeze.rst](runs/rtl_freeze.rst) | closed |
| Utilization at RTL freeze | lanes 68%, top 62% | lane 68.1% and top 62.0% after scan insertion | runs/rtl_freeze.rst | closed |
| Channels between lanes | at most 12 um | 8.028 um | `make check-floorplan-top` | closed |
| Keep-out 40 x 40 um north-east, no cells or signal routing | none inside | none inside | `make check-floorplan-top`; route stage | closed |
| Edges: links west, ring north | as stated | as stated | `make check-floorplan-top` | closed |
| Layers: lanes M1-M6, top M1-M7, M8-M9 power | as stated | as stated | routing check of both sign-off runs | closed |
| Static IR drop, 3% per rail (1.0% lane, 2.0% top) | 1.0% / 2.0% | lane 0.39%; top 1.15% VDD, 0.97% VSS at 221.2 mW | lane and top sign-off ([runs/top_grid.rst](runs/top_grid.rst)) | closed |
| DRC, LVS | kit's rules | no judged marker; LVS traced | lane and top sign-off | closed |
| SLVT share | at most 35% | lane 1.5%, top 0.2% | the flow's reports | closed |
| FMA stage balance, worst routed paths | within 95 ps | spread 38.7 ps (FMA 0), 48.9 ps (FMA 1) | `make report-stage-balance-routed-lane` | closed |
| Lane register fanout after placement | at most 24 sinks | 23 | `make report-fanout-lane` | closed |
| Lane cells (planned 25,000; limit 50,000) | 50,000 | 19,034 synthesized, 22,248 placed | lane sign-off; runs/rtl_freeze.rst | closed |
| Top cells (planned 30,000; limit 60,000) | 60,000 | 30,993 synthesized, 45,308 placed | top sign-off; route stage | closed |
| Placed instances, LANES = 12 | about 330,000 | 12 x 22,248 + 45,308 = 312,284 | runs/rtl_freeze.rst; route stage | LANES at its largest value |

Global routing of the top ends 2 tracks over the derated capacity on 2 edges
at the spine's west edge, and detailed routing is clean. The DRC deck runs on
a sample of windows (297 of the top's 1,484). Figures that rest on the SRAM's
typical-only Liberty or on the project's behavioural SRAM model are estimates.

RTL freeze: the RTL of commit 817c18c, unchanged since. From then on an RTL
change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It checks the program table against the model, runs the sign-off command's lock,
design, bench, coverage and mutant checks on both levels, takes both levels
through the flow as far as it goes at full size, runs the early sign-off on each
placed layout, and runs the project's own floorplan, scan, fanout and stage-balance
checks. It took about 85 minutes on this 15-core machine, most of it the sign-off
command's mutant and layout checks. `make signoff` rebuilds every level to GDS and runs
the whole sign-off.
Other targets: `make vectors` (the model's test vectors), `make synth-lane`,
`place-lane`, `finish-lane`, `views-lane`, `place-top`, `finish-top`.

The project needs the machine's `signoff` command (version 1.6d), OpenROAD, Yosys,
Verilator, KLayout and Python 3, and the four flow tools that
[tools/README.rst](tools/README.rst) names with their versions and the step each
one runs. The flow reads the ASAP7 platform of OpenROAD-flow-scripts from
`$FLOW_HOME` (default `/opt/orfs/flow`). `build/` holds every result and is never
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and the wrappers in `common/` |
| `model/` | the reference model (Python) and the vector generator |
| `tb/` | the lane and top benches, simulation models of the SRAM and clock gate |
| `tests/cases/` | generated vectors and the deliberately bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, per level, in OpenROAD Tcl |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | specification, integration notes, run records |

Release 2.1
===========

Release 2.1 is a new base of both grades. It puts release 1.1's ``CONTROL``
reset into ``rtl/`` and the bench, so both tops are synthesized from one RTL,
and it adds spare cells to every level of both grades (*Gorlitz-HIU
specification*, sections "Spare cells" and "Footprint contract"). The
footprint, pins, function, limits and targets are release 2.0's.

Closure
-------

Both grades went from synthesis to GDS at the first attempt with the flow
of release 2.0, the spare cells added in the scan stage, and no setting
changed. No ECO of the release's own was needed. The four layouts were
built twice, once in the development build with ``THREADS=6`` and once in
the release run's clean clone at the pinned 8 threads, and their final DEFs
came out byte for byte the same. The figures are the flow's own timing at
SS (setup) and the worse of SS and FF (hold), in ps, from
``build/LEVEL/reports/STAGE.summary``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - 1.05 GHz lane
     - 1.2 GHz lane
     - 1.05 GHz top
     - 1.2 GHz top
   * - Placed: WNS, utilization
     - +34.4, 69.4%
     - +35.7, 69.9%
     - +135.2, 63.1%
     - +74.2, 63.3%
   * - Clock tree: WNS, hold WNS
     - +25.6, +5.1
     - +16.9, +5.2
     - +99.1, +10.0
     - +34.2, +10.0
   * - Global route: WNS, hold WNS
     - +27.4, +2.4
     - +5.9, +3.3
     - +38.4, -3.5
     - -48.5, -8.1
   * - Repair on global routes
     - +42.4, +7.1
     - +9.2, +6.3
     - +96.8, +7.5
     - +31.1, +8.5
   * - Routed and extracted
     - +43.3, +5.8
     - +8.3, +6.8
     - +137.4, +5.2
     - +29.3, +6.6
   * - Routed: cells, utilization, SLVT
     - 22,680, 74.3%, 1.7%
     - 22,908, 75.3%, 2.7%
     - 46,078, 62.9%, 0.4%
     - 46,503, 63.0%, 3.4%

Against release 2.0 the 1.2 GHz lane placed 0.5 points fuller (69.9%
against 69.4%) and routed at 75.3% against 74.7%, within its 75% and 78%.
Its routed worst path is again FMA 1's stage 1 to stage 2 shift
(``stage1_addend[3]`` to ``stage2_fine_shift[1]``), +8.3 ps against +9.9 ps
in release 2.0, and its worst FMA stage is 762.6 ps (771.1 ps in release
2.0). The 1.2 GHz top's worst path is now a request bit into its beat
register (``req_data[238]`` to ``u_intake.first_data_q[238]``, +29.3 ps),
where release 2.0's was ``hit_ready`` at +62.5 ps. The 1.05 GHz top, now
synthesized from the RTL with release 1.1's reset, routed at +137.4 ps,
its worst path from bank 0's return arbiter into the ``ITERATIONS`` counter.
The spare flops appear in the hold reports as the launch of scan paths
(``spare_r04c01_flop`` to an FMA 0 stage 2 flop at +6.9 ps in the 1.2 GHz
lane), which hold repair buffers like any other chain link.

Global routing of the lanes now ends a track or two over the derated
capacity at the first route, where release 2.0's lanes had none, and the
1.05 GHz top rises from 1 track over at the first route to 28 after the
repair. Detailed routing is clean in all four layouts. The section `Global
routing overflow`_ gives the figures and the cause, and ``signoff/pending``
lists both (``lane-route-overflow``, ``top-route-overflow``).

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``check-spares-*``, both grades)
     - Lane
     - Top
   * - Groups and cells
     - 25, 300
     - 64, 768
   * - Fitted pitch, largest residual
     - 13.86 x 14.74 um, 1.08 um
     - 32.39 x 29.32 um, 1.67 um
   * - Largest distance to a group (limit)
     - 10.54 um at 1.05 GHz, 10.60 um at 1.2 GHz (13 um)
     - 30.75 um (31.5 um)
   * - Spare flops on ``core_clk``, ``ring_clk``
     - 25, 0
     - 63, 1 (group ``r03c00``)
   * - Cell area
     - 32.4 um², 0.63 points of the core
     - 83.1 um²
   * - Power, estimated
     - 0.041 mW (1.05 GHz), 0.046 mW (1.2 GHz)
     - 0.104 mW (1.05 GHz), 0.111 mW (1.2 GHz)

The top's largest distance is from the output buffers at the west edge of
the spine (x 1.3 um) to the first column of groups at x 28.3 um. The ring
node's placed cells centre at (27.1, 188.5) um in the 1.05 GHz top and
(26.3, 189.3) um in the 1.2 GHz top, so group ``r03c00`` at (28.3, 179.7)
um takes ``ring_clk``, and the next group does not stand among the ring
node's cells. The power is the router's ``report_power`` of the spare
instances at SS with its default activity on the final netlists and SPEF,
95% of it the spare flops' clock pins; it is an estimate, since the sign-off
power run reports whole levels only.

Global routing overflow
-----------------------

We read the global router's congestion reports and the route and ECO logs of
the four layouts of release 2.1's build, and of release 2.0's lane and top.
We then ran the route stage of each again up to the repaired global route,
in a scratch session that read its clock-stage database, with the flow's own
scripts at 4 threads, and had the router write its route guides and its
per-layer congestion table after the repair as well as after the first
route. Every rerun gave the build's overflow counts and slacks exactly, and
its congestion reports, where the build has them, are byte for byte the
build's. The layers below come from those tables and the wires at each edge
from the guides. We also ran the 1.05 GHz top's ECO stage again up to its
global route.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 50

   * - Layout
     - First route
     - After the repair
     - Where (um)
   * - 1.05 GHz lane
     - 1 (M4)
     - none
     - x 28.5, y 27.9 to 28.5, between the two M5 straps at x 28.3 to 28.6
   * - 1.2 GHz lane
     - 2 (M2)
     - 1 (M4)
     - x 33.6 and 34.2, y 30.2 to 32.0, either side of the M5 straps at
       x 33.7 to 34.0
   * - 1.05 GHz top
     - 1 (M4)
     - 28 (M2 9, M4 9, M6 10)
     - 16 in the north mouth of the channel between bank 0's first two
       coefficient SRAMs (x 124.8 to 133.4, y 183.0 to 194.4, under lane 2's
       clock and return pins), 2 in its south mouth (x 133.4, y 91.8 to
       94.1), 10 on M6 across SRAM walls at y 144 to 169 (bank 1's state
       SRAM 7, its first coefficient SRAM 2, bank 0's last coefficient SRAM 1)
   * - 1.2 GHz top
     - 5 (M2 1, M4 1, M6 3)
     - 5 (M4 1, M6 4)
     - M6 across the west walls of bank 0's first two coefficient SRAMs
       (y 144 to 172), M4 under lane 8's return pins (x 363.7, y 193.8 to
       194.4)
   * - 2.0 lane
     - none
     - none
     -
   * - 2.0 top
     - 2 (M2 1, M4 1)
     - 9 (M2 4, M4 5)
     - 8 in the two mouths of the same channel, 1 under lane 0's return pins
       west of bank 0's state SRAM

The counts are tracks, each on its own edge, except one router cell of the
1.05 GHz top that is over on M2 and M4 at once. In the 1.05 GHz lane the
repair removes the overflow. Its route stage's report after the repair,
``6_route.congestion_repair.rpt``, is a byte copy of the first route's,
because the router writes the markers stored in the database when a route
stores none, and the log says so. The pending row had read that copy as one
track left after the repair.

In the lanes each overflow edge lies beside a pair of M5 supply straps in
the middle of the lane. Each strap has a via stack down to the M2 rail of
every row, and the stacks' landings on M2 and M4 take horizontal tracks from
the edges beside the pair. By the guides, 5 wires cross the 1.05 GHz lane's
edge on M4 and 7 cross the 1.2 GHz lane's edge after the repair, where edges
away from the straps carry up to 9. Among the wires there are the clock root
(1.05 GHz) or the trunks of gated clocks and a branch of the scan enable
tree (1.2 GHz), and the operand file's read-port select lines (12 to 22 pins
each). No net at an edge touches a spare cell, no spare net runs east-west
within about 1.7 um of one, and the nearest group is 5.9 to 7.0 um away. The
lane's synthesis netlist and floorplan database are byte for byte release
2.0's, so the spare groups are the only change, and they act through the
placement. The router's total demand did not grow (210,998 against 211,778
at the first route of the 1.05 GHz lane), and release 2.0's tightest area,
(30.8, 23.9) to (33.1, 26.2) um, lay between two strap columns. With the
groups fixed first the placement shifted, and the middle's busiest wiring
now crosses a strap column.

In the 1.05 GHz top the rise comes in the route stage's repair. It adds
2,230 hold buffers and 21 other buffers, resizes 801 cells in the setup
repair (758 of them up) and 271 more in its other passes, and the global
route of the changed nets leaves 289 tracks over, which the router's passes
around the congestion bring down to 28. Of the 27 router cells, 20 were
exactly full after the first route and 7 one track short, and all but one
take one or two more wires in the repair. On the M6 edges 11 of the 12
added wires belong to nets that existed before the repair, 8 of them driven
by slew-repair buffers (``load_slew``) of the earlier stages. The hold
buffers are not new either. The repair puts 295 of them into the north
mouth, in chains that end at register data and scan inputs, against 293 in
release 2.0. What differs is the placement that the repair starts from.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Before the repair
     - 2.0 top
     - 1.05 GHz top
     - 1.2 GHz top
   * - North mouth, cells and area at the clock stage
     - 825, 161 um²
     - 909, 179 um²
     - 683, 125 um²
   * - North mouth, wires across its horizontal edges at the first route (M4)
     - 13,475 (5,746)
     - 14,029 (6,052)
     - 13,653 (5,557)
   * - Beside bank 1's state SRAM (x 290 to 330, y 140 to 170), cells and
       area at the clock stage
     - 773, 94 um²
     - 1,325, 194 um²
     - 705, 65 um²
   * - M6 wires across the west wall of bank 1's first coefficient SRAM at
       the first route
     - 691
     - 767
     - 676

The 1.05 GHz top places 11% more cell area in the north mouth than release
2.0, and 91 of bank 1's state-data registers and 90 cells of its dispatcher
and return arbiter beside bank 1's state SRAM, where release 2.0 placed 5
and 3. More wires then cross that SRAM and its neighbour on M6, the only
east-west layer over the SRAMs. The top's grid puts a spare group in both
mouths of every SRAM channel (``r03c03`` at x 123.1 to 127.9 um, y 179.6 um
in the north mouth). No net at any of the 27 edges touches a spare cell,
the groups lie 4.5 to 13.4 um from them, and nets on spare cells make 96 of
the 14,303 wire crossings in the north mouth after the repair. As in
release 1.0, the spine's height, fixed with the outline at RTL freeze,
leaves the mouths and the M6 over the SRAMs no room to spare (*Top
closure*).

The ECO stage does not add to the count. Its global route of the 342 nets
whose wires the ``req_last`` port buffer and its hold repair removed ended
with no overflow on any layer in the rerun, and ``7_eco.congestion.rpt`` is
again a byte copy of the route stage's report after the repair (both
sha256 9d482e00...). Detailed routing left no violation in any of the four
layouts. Lines of the reports, with the per-layer tables of the route log
(lane) and of the rerun (top, after the repair)::

  hiu_lane, first route       capacity:19 usage:17 congestion:1
                              bbox = (27.9300, 27.9300) - (28.5000, 28.5000) on Layer -
                              M4  141464  56486  39.93%  1 / 0 / 1
  hiu_top, after the repair   capacity:19 usage:21 congestion:2
                              bbox = (130.5300, 189.8100) - (131.1000, 190.3800) on Layer -
                              capacity:1 usage:2 congestion:1
                              bbox = (311.7900, 147.0600) - (312.3600, 147.6300) on Layer -
                              M2  1613332  221044  13.70%  1 / 0 / 9
                              M4  1548353  382708  24.72%  1 / 0 / 9
                              M6  1506392  441329  29.30%  1 / 0 / 10

No trial placement was run, so the top's change of placement is not divided
between the spare groups and the new top RTL, and nothing in the layouts was
changed. The router reports capacity per router cell, not per layer, so the
tracks that the strap vias take were not counted. They are inferred from
the shapes in the database and from the wires that the guides place there.
The 1.2 GHz top's edges were located and their layers read, but not studied
further, and the detailed router's wiring at the edges was not examined
beyond its violation count.

The make release run
--------------------

The first release run
~~~~~~~~~~~~~~~~~~~~~

We cloned commit 64a20f3 into a clean folder beside the working checkout,
with an empty ``build/``, and ran ``make release SIGNOFF_JOBS=12`` there at
22:30. The four layouts were built to GDS by 22:35, and the whole runs
followed one after another, the 1.2 GHz grade's first, beside the project's
checks of both grades, which all passed, every bad input failing as it must.
Three whole runs passed and the 1.05 GHz top's failed::

  hiu_lane_1200: SIGNOFF PASS, 28 passed (22:40, 7 minutes)
    figures: synth_cells=19125 power_mw=14.80 setup_slack_ns=0.017109 hold_slack_ns=0.006513
  hiu_top_1200: SIGNOFF PASS, 30 passed (23:20, 40 minutes)
    figures: synth_cells=31212 power_mw=253.9 setup_slack_ns=0.030939 hold_slack_ns=0.005373
             lane_iteration_interval=48.0
  hiu_lane: SIGNOFF PASS, 27 passed (23:26, 6 minutes)
    figures: synth_cells=19034 power_mw=12.66 setup_slack_ns=0.049649 hold_slack_ns=0.005949
  hiu_top: SIGNOFF FAIL, 28 passed, failed: electrical (00:04, 38 minutes)
    FAIL electrical  port_buffers: 1 ports meet logic with no buffer or pad between: req_last

Setup repair in the clock stage had rebuilt the cone behind ``req_last``
up to its pin and dropped the port's buffer, so the pin fed an ``INVx2`` and
an ``AND2x2``. The release stopped after ``make signoff`` failed, before its
release runs and hand-off. Every other check of the 1.05 GHz top passed
(setup +147.9 ps, hold +5.9 ps, 221.7 mW, drop 1.16% on VDD).

The fix is a scripted step of the ECO stage (commit 5ed1664). A port whose
net meets any cell but a buffer or inverter now counts as a miss, like a
setup or hold miss, and the stage's repair puts a ``BUFx4`` beside each such
pin after its timing repairs, places it among the locked cells and routes
the changed nets. In the 1.05 GHz top it buffered ``req_last``, changed 178
cells (145 added, 28 resized, 5 moved) and routed 342 nets again, with no
router violation and no miss left (routed WNS +128.8 ps, hold +9.3 ps). The
other three layouts have no such port, so their ECO stages found nothing to
do, and their final DEFs came out byte for byte as in the first run. The
project's checks of the new 1.05 GHz top all passed (flat timing +43.3 ps
setup and +6.6 ps hold, +24.9 ps across the lane boundary). Commit 171ede2
then put the 1.05 GHz grade's whole runs first in ``make signoff``, so that
the changed top's run comes second.

The release run
~~~~~~~~~~~~~~~

We cloned commit 171ede2 into a second clean folder beside the working
checkout, so that each run's lock check could compare the lock, with an
empty ``build/``, and ran ``make release SIGNOFF_JOBS=12`` there at 00:32.
The four layouts were built to GDS by 00:34, and their final DEFs are byte
for byte those of the development build above. ``make signoff`` ran the
whole runs one after another, each with ``--record``, beside the project's
checks of both grades, which all passed, every bad input failing as it
must. It ended at 01:55, 1 hour 23 minutes after the start::

  hiu_lane: SIGNOFF PASS, 27 passed (00:40)
    figures: synth_cells=19034 power_mw=12.66 setup_slack_ns=0.049649 hold_slack_ns=0.005949
  hiu_top: SIGNOFF PASS, 29 passed (01:13)
    figures: synth_cells=30997 power_mw=221.74 setup_slack_ns=0.130704 hold_slack_ns=0.009036
             lane_iteration_interval=48.0
  hiu_lane_1200: SIGNOFF PASS, 28 passed (01:18)
    figures: synth_cells=19125 power_mw=14.80 setup_slack_ns=0.017109 hold_slack_ns=0.006513
  hiu_top_1200: SIGNOFF PASS, 30 passed (01:55)
    figures: synth_cells=31212 power_mw=253.91 setup_slack_ns=0.030939 hold_slack_ns=0.005373
             lane_iteration_interval=48.0

The checks that read N/A are those with nothing to judge: ``frozen`` in
the 1.05 GHz configurations, which carry no ``[frozen]`` table
(``footprint-frozen`` in ``signoff/pending``), ``macros`` and ``levels`` in
the lanes, ``antenna``, ``rebuilt`` and ``faults`` everywhere, and
``record``, which a run with ``--record`` writes rather than compares. The
lock check passed in every run (20 locked files, none missing or changed).

Lines of the reports::

  hiu_top       setup/func/SS  0.1307 ns, req_last to u_intake.req_ready_q
                drop/VDD 1.1587 %, drop/VSS 0.97686 % (at most 2), power 221.7 mW (workload, TT)
                port_buffers   0 ports meet logic with no buffer or pad between
  hiu_top_1200  setup/func/SS  0.030939 ns, req_data[238] to u_intake.first_data_q[238]
                hold/func/FF   0.005373 ns, u_slot_table.ready_q[77] to bank 1's state_data_q[21]/SI
                drop/VDD 1.3531 %, drop/VSS 1.1414 % (at most 2), power 253.9 mW (workload, TT)
                frozen         pins, pin_order, outline: 0 changes (against the 1.05 GHz top)
  hiu_lane_1200 setup/func/SS  0.017109 ns (12 ps needed), FMA 0 stage 2 to stage 3
                drop/VDD 0.58543 %, drop/VSS 0.66629 % (at most 1), power 14.8 mW
  both tops     mutants 90 % all, 90 % control; the deck ran on 297 of 1484 windows
  both lanes    mutants 100 % all, 90 % control; the deck ran on 36 of 64 windows

The mutant survivors are those of releases 1.1 and 2.0, each listed in
``signoff/pending``. The power runs clock ``core_clk`` at 0.834 ns in the
1.2 GHz grade, as in release 2.0, because the bench rounds its half period
to whole picoseconds.

The four release runs followed, each in ``build/signoff/NAME.release``,
beside ``make handoff``, which wrote both grades' views by 01:57::

  hiu_lane.release: SIGNOFF PASS, 28 passed (02:00)
  hiu_top.release: SIGNOFF PASS, 30 passed (02:34)
  hiu_lane_1200.release: SIGNOFF PASS, 29 passed (02:39)
  hiu_top_1200.release: SIGNOFF PASS, 31 passed (03:14)

Each release run also passed ``record``, its figures within 2% of those
that ``make signoff`` had just recorded. ``make release`` ended with exit 0
at 03:14, 2 hours 42 minutes after the start, with SIGNOFF PASS for all four
configurations in the whole runs and the release runs.

Each manifest lists 23 files of release 2.1 with its grade (1.05 GHz and
1.2 GHz) and names the clean commit 171ede27c966. ``runs/signoff.csv`` of
this commit holds the figures that the release's ``make signoff`` recorded.

CI
--

A complete ``.ci/run`` of commit 171ede2 on a clean clone outside the
working folder passed in 1,527 s (25.5 minutes), against the aim of 30
minutes. It ran at nice 19 beside the release run's whole sign-off runs,
with a load of about 20 on the 15 cores. The same run of 64a20f3, beside the
first release run, passed in 1,701 s. A time on a quiet machine was not
measured.

Open
----

- Global routing ends a few tracks over the derated capacity after the
  repair in three of the four layouts, and in all four at the first route
  (``lane-route-overflow``, ``top-route-overflow``). Detailed routing is
  clean.
- The footprint contract is held by ``check-footprint-*`` alone, since the
  sign-off command cannot start ``[frozen]`` from a pins-only DEF
  (``footprint-frozen``).
- The 1.2 GHz lane's own setup margin is +17.1 ps (12 ps needed) and flat
  timing +8.3 ps, so a later change has little room.
- The top's spare-cell distance limit (31.5 um) lies 0.75 um above the
  largest distance measured and 0.6 um below what one missing column gave.

Top route: clock tree to GDS
============================

These runs take hiu_top from its placed database to a routed database, DEF,
netlists, SPEF and GDS, through the two new stages ``flow/hiu_top/clock.tcl``
and ``flow/hiu_top/route.tcl`` and the GDS merge in ``flow/hiu_top/gds.py``.
The last run was ``make finish-top image-top`` on six threads. From the placed
database to the GDS and the picture it took 1 minute 54 seconds, 24 s of it in
detailed routing. The placement is that of *Top trial: synthesis to placement*, remade
against the new lane views and the present top RTL (9,996 flops).

Both stages read SS and FF together, so setup is repaired at SS and hold at
FF in one session. Figures below come from the flow's own timing (estimated
wires before detailed routing, the platform's extraction after it) unless
they are marked as sign-off's. Every path that touches an SRAM rests on the
macro's typical-only Liberty and is an estimate.

Lane views
----------

The lane's LEF and Liberty now come from its routed database. The views
script ran with propagated clocks (``flow/hiu_top/lane_views.tcl``), so each
Liberty carries the lane's insertion delay on its clock pin. Written from the
ideal-clocked views, those tables were zero and the top's tree would have had
nothing to balance against. The lane's parasitics in these views are still
estimated from placement, not read from its SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - min_clock_tree_path at 20 ps of slew (ps)
     - max_clock_tree_path at 20 ps of slew (ps)
     - Taken as the lane's registers, over the twelve lanes (ps)
   * - SS
     - 157.4
     - 176.6
     - 167.6 to 168.6
   * - FF
     - 95.6
     - 109.4
     - 101.9 to 102.2

The last column is the midpoint of the rising min and max tables at the slew
that the top delivers to each lane, which ``scripts/report_clock_tree.tcl`` uses for the
boundary skew.

Clock tree
----------

core_clk grows from its pin at the middle of the west edge. The tree builder
takes each lane's clock pin as a sink with the lane's insertion delay, and
reaches it about 170 ps before the top's registers at SS, which puts the
registers on both sides of every lane boundary within 30 ps at both corners
without any hand edits. ring_clk gets its own small tree over the ring node.
The tree is bounded to 20 ps of skew and sized for M5 wires.

The first clock stage read 34.3 ps at lane 9 (SS), which the report marked
OVER, because the SRAM hookup described below had dragged one leaf net out to
a macro 184 um away and made its registers late.

The SRAM clock pins are taken off core_clk before the tree and joined after
it, each through a buffer of its own beside the pin. That buffer is a twin of
the nearest ungated leaf buffer and hangs on the same net, so the macro is
clocked at the leaf level of the registers around it.

Final run, extracted, from ``build/hiu_top/reports/6_route.clock_tree.rpt``
(a register's arrival is the midpoint of its early and late arrival, and skew is
the spread over all registers of the clock)::

    clock      corner registers      min     mean      max     skew
    core_clk   SS         9747    431.1    448.7    492.6     61.5
    core_clk   FF         9747    264.8    276.6    295.1     30.2
    ring_clk   SS          225    147.4    151.4    152.7      5.3
    ring_clk   FF          225     86.4     88.0     89.6      3.2

    worst lane boundary skew 24.8 ps, within the 30 ps limit

The worst lane is lane 7 at SS (24.8 ps), and at FF no lane exceeds 17.3 ps.
Sign-off's own clock figures are under `Sign-off`_.

SRAM clocks and hold buffers
----------------------------

The first clock stage joined each SRAM to the leaf that clocks its wrapper's
access register. The bank 0 state SRAM's access register stands 184 um away
from the macro, near the units that share it, so its clock wire took 180.6 ps
at SS, the macro was clocked about 120 ps after its input registers, and
hold at its write data missed by 239.6 ps. Hold repair then added 10,037
buffers. Joining each SRAM to the nearest ungated leaf instead cut that to
8,059, but stretched leaf nets to macros up to 36 um away. The twin buffer
beside each pin, together with freeing the kit's HB1xp67 to HB4xp67 hold
cells for hold repair (the platform bars every xp cell, yet an HB4xp67 gives
about 30 ps at FF for the area of a BUFx4 that gives 17), brought it to
3,744.

In the final run the clock stage added 2,622 hold buffers and the repair on
global routes 3,169 more. The final netlist holds 5,787 of them (3,111
HB1xp67, 1,385 HB2xp67, 578 HB3xp67, 315 HB4xp67 and 398 BUFx2 and BUFx4),
about 400 um2. Their chains end at 1,622 scan inputs (the shift path from one
flop's QN to the next flop's SI keeps its hold check in functional mode), 709
flop data inputs, 596 SRAM inputs and some gates. The plan counted about
2,760 buffers for the SRAM inputs alone. The scan-input share follows the
skew between neighbouring flops on a chain, which the placement-ordered
chains do not take into account.

Repair against crosstalk
------------------------

The first route failed. On global routes the layout tool's repair buffered
every net into or over a hardened block against the pull of switching
neighbours, a repair that no limit of the specification asks for and that
sign-off's timing does not model. It added 26,319 buffers, setup fell to
-65.7 ps and hold to -104.9 ps, the incremental reroute overflowed, and
detailed routing stopped after 497 s with 5,427 violations, most of them
above the bank 0 SRAMs (x 120 to 160 um, y 160 to 200 um). With that repair
turned off (``noise_repairs_off`` in the tool layer), repair on global routes
added 71 buffers and 3,310 hold buffers, and detailed routing finished in
23 s with no violation.

Global routing
--------------

Signals route on M2 to M7, clocks too. With a quarter of every layer held
back, the router ended with 4,635 tracks over that derated capacity on 4,392
gcell edges, all of them with free tracks left, mostly on M2, M4 and M6 above
the SRAM row and in the strips between the SRAMs and the lane rows. East-west
wires over an SRAM have M6 alone, because the macro blocks M1 to M4 and M5
and M7 run north-south. M5 to M7 reach no cell pin, so they now keep a tenth
of their tracks and M2 to M4 a quarter. That left 144 tracks over the derated
capacity on 129 edges, again all with free tracks, in the cell areas of the
spine. Detailed routing was clean either way.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Tracks over derated capacity
     - Tightest gcell (share of what detailed routing can fill)
     - Router violations
   * - 0.25 on M2 to M7
     - 4,635
     - 114%
     - 0
   * - 0.25 on M2 to M4, 0.10 on M5 to M7
     - 144
     - 125%
     - 0

Two more settings tried on global routing alone (0.15 everywhere, and 0.20 on
M2 to M4 with 0.10 above) ended at 706 and 409 tracks. The remaining overflow
comes from cell density in the spine, mostly the intake's request registers,
which the placement puts in the middle of bank 0 between the link pins and
the coefficient SRAMs of both banks.

Results
-------

Final run. WNS and TNS are setup at SS, hold the worst of SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - placed
     - +177.3
     - 0
     - +15.0 (ideal clocks)
     -
     -
     - 41,875
     - 7,113.7
     - 63.0%
   * - clock tree
     - -25.4
     - -25.4
     - +10.0
     -
     -
     - 43,176
     - 6,637.0
     - 62.7%
   * - global route, before repair
     - -44.8
     - -65.1
     - -15.3
     - 150
     -
     - 43,176
     - 6,637.0
     -
   * - global route, after repair
     - -44.8
     - -44.8
     - +7.1
     - 144
     -
     - 46,454
     - 6,867.2
     -
   * - routed, extracted
     - +27.8
     - 0
     - +8.1
     -
     - 0
     - 46,454
     - 6,867.2
     - 62.9%

Cells leave out taps, fillers and the 22 macros, and utilization counts
cells, taps and macros over the core less the keep-out. Setup repair in the
clock stage sized 13,000 cells down, so the cell area falls after the tree.
The negative WNS before routing is one path, ``scan_in[0]`` into the ring
node's first chain flop (see below). After extraction the worst setup path
has 27.8 ps, the next ones over 120 ps.

No signal wire lies in the keep-out or above M7. The route stage checks the
wires and stops otherwise. Both this check and the supply check below failed,
as they must, in a scratch run on the final database with the keep-out box
moved into the spine (8,565 nets found) and with M7 to M8 vias asked of the
lanes (all twelve found unjoined). Every lane takes both rails from the M7
straps through 78 to 91 vias per rail onto its M6 supply pins, and VDD and
VSS each have 12 straps on M8 and 24 on M9
(``build/hiu_top/reports/6_route.grid.rpt``).

The GDS holds the kit's cells, the lane's own GDS in each of the twelve lane
places and the ten SRAMs as empty cells, since the kit ships that macro
without a layout. KLayout ends a Python script that calls ``sys.exit`` with
status 0, so a failed merge looked like a success once. The script now raises
instead, and it stopped with status 1 on a missing lane GDS. The lane's via
cells carry the same names as the top's and are prefixed with the lane's
name, or the reader would have renamed them with a suffix.

Scan stitching moves each ``scan_out`` port onto the net of a new buffer, and
the net that the lane chains drive keeps the port's name. In the Verilog
netlist that net joined the port and gave each ``scan_out`` two drivers,
which sign-off's structure check found on all 16. The route stage now renames
such nets (``scan_out_0_inner`` and so on) before it writes the final views.

Sign-off
--------

``signoff run signoff/hiu_top.toml --only slack,electrical,clocks,placement,routing,grid,macros,structure -j 4``
passed all eight checks on the final build, in 22 minutes, and ``--only
design`` passed on ``designs/hiu_top.json``::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  macros       11 of 11 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 645 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  clocks       16 of 16 items passed, 1185 s
    PASS  routing      6 of 6 items passed, 1319 s
    figures: ... setup_slack_ns=0.031284 hold_slack_ns=0.007625

The structure check lists the ring's lockup latch and the 25 hit record bits
that the interface holds at zero, each under ``[[allow]]`` with its reason.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func SS
     - +31.3
     - +23.0
   * - func TT
     - +165.7
     - +13.8
   * - func FF
     - +238.6
     - +7.6
   * - shift SS
     - +427.7
     - +23.0
   * - shift FF
     - +631.8
     - +7.6

The worst setup path at SS is again ``scan_in[0]`` into the ring node, and
the worst hold at FF is between two of the core configuration's registers.
Sign-off reads 449 ps of core_clk latency and 150 ps of ring_clk latency at
SS, 32.6 ps of skew between registers joined by a path, 17.3 ps of port skew
and 23.6 ps of clock slew. It counts 46,490 placed cells, 6,868.8 um2 of
cells and 932,235 um of signal wire, none of it on M8 or M9, and a
utilization of 73.2%, because it takes the core from the rows, which stop
short of the lane rows. The same seven checks had also passed on the run
before (0.25 on every routing layer), with +36.3 ps of setup and +8.7 ps of
hold.

Overflow in bank 0
------------------

Runs 4 and 5 use the outline fixed at RTL freeze (*RTL freeze*), the lane
views written from the routed lane and its SPEF, and the frozen top RTL. Run
4 has the placement of run 3 in the new outline. Its global routing ended
132 tracks over the derated capacity, and 113 after the repair's reroute.
All of it lay in bank 0's north strip, the 16.7 um of spine between the
SRAMs and the north lane row, at x 100 to 160 um, where the congestion
report names the return arbiter's nets, the dispatcher's beat nets to lanes
0, 2 and 4 and the request registers' nets::

    violation type: Horizontal congestion
        comment: capacity:16 usage:19 congestion:3
        bbox = (119.7000, 180.6900) - (120.2700, 181.2600) on Layer -

The placement showed why. The 512 request beat registers take their bits
from the west pins and each drives a write pin in both banks, so the placer
put them midway, in bank 0's north strip at x 100 to 180 um, on top of
return arbiter 0's 678 holding registers, which crowd the strip under the
pins of lanes 0 and 2. The overflowing gcell edges are those that an M5
strap crosses, where the strap's via stacks from the M1 rails take a share
of the M2 and M4 tracks.

The fix has three parts, all in the floorplan and placement scripts:

- A region (``request_beats`` in ``flow/hiu_top/floorplan.tcl``) holds the
  beat registers and their two clock gates in the west end of the spine,
  between the SRAMs' south edge and the middle of the spine. In the routed
  top 0.1% of their outputs' wire lies in the north strip, and the rest
  runs at the height of the SRAMs, over them on M6 and in the channels.
  A region in the north half of the west end made it much worse, since the
  512 outputs then ran east along the north strip.
- Bank 0 stands half an SRAM pitch (16.2 um) east of the middle column of
  its lanes, so the west end of the spine is 52.9 um wide and holds the
  intake, the hit engine and the ring node without spilling into bank 0.
- Each return arbiter's registers get four sites of padding on either side
  during placement (``flow/hiu_top/place.tcl``), which spreads them along
  the north strip.

Scan insertion replaces every flop by a new instance, which at first lost
the region's registers, so ``swap_scan_flops`` now keeps each flop's group.

We tried the steps one by one on the frozen netlist in scratch copies of
the flow, which stopped after the repair on global routes. Overflow is in
tracks over the derated capacity, after the first global route and after the
repair's reroute, and the wire length is that of the first global route.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, first
     - Overflow, after repair
     - Wire (um)
   * - as in run 4, with this run's clock stage
     - 271
     - 191
     - 1,021,606
   * - beat registers in the north half of the west end
     - 631
     - 522
     - 1,047,860
   * - beat registers in the south half of the west end
     - 48
     - 62
     - 1,056,434
   * - and bank 0 half a pitch east
     - 4
     - 4
     - 1,036,740
   * - and the return arbiters padded (run 5)
     - 0
     - 1
     - 1,037,092

Other settings did less well. Without the region, a placement density of
0.6 gave 278 and 370 tracks. With the region, a 40% density limit over
bank 0's north strip during placement gave 7 and 6 for 4.5% more wire, and
regions that put each lane's holding registers at its return pins gave 79
and 77. With bank 0 east as well, padding on every cell gave 1 and 1, and 13
and 17 with another placer seed. The numbers move with small changes. Run 4
and the first row differ in the clock stage's walk to the SRAMs' leaf
buffers (see below), and read 132 and 271 tracks. The final settings left 3
and 17 tracks with another placer seed, and bank 0 east without the padding
left 0 and 6, and 3 and 3, with two other seeds.

Run 5 rebuilt both levels from synthesis with these settings. Its first
global route ends with no overflow. The repair on global routes then adds
2,355 cells, 2,089 of them hold buffers, and the reroute ends one track
over on one gcell edge, at the pin edge of bank 1's state SRAM, where only
M6 crosses the macro::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
        comment: capacity:7 usage:8 congestion:1
        bbox = (294.6900, 152.1900) - (295.2600, 152.7600) on Layer -

Detailed routing was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - die (um)
     - 520.398 x 260.82
     - 520.398 x 271.35
     - 520.398 x 271.35
   * - WNS, routed and extracted (ps)
     - +27.8
     - +106.7
     - +156.3
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - +8.1
     - +2.4
     - +6.2
   * - overflow, first and after repair
     - 150, 144
     - 132, 113
     - 0, 1
   * - router violations
     - 0
     - 0
     - 0
   * - cells
     - 46,454
     - 45,625
     - 44,551
   * - cell area (um²)
     - 6,867.2
     - 6,788.7
     - 6,699.3
   * - utilization
     - 62.9%
     - 62.9%
     - 62.8%

The worst setup path of run 5 is ``hit_ready`` into the hit engine's output
clock gate, at +156.3 ps, and the worst hold is in the shift path between two
of dispatcher 1's read capture registers at FF, at +6.2 ps. Flat timing
across the lane boundary (``make flat-timing``) passed in both modes at SS
and FF. Its worst setup, +30.8 ps at SS, and worst hold, +6.1 ps at FF, lie
inside the lane, and across the boundary it read +203.8 ps of setup and
+17.3 ps of hold.

Other changes in runs 4 and 5
-----------------------------

``scan_in[0]`` is now a ring_clk input in the functional constraints, since
chain 0 starts at the ring node's flops. Its path into the ring node's first
chain flop has 4,389 ps of setup slack at SS and 51.5 ps of hold at FF, and
the bound that stays, from the ring node's lockup latch into lane 0, has
924.5 ps to spare. Scan stitching now moves the lane chains' end onto a net
of its own (``scan_out0_lanes`` and so on) and leaves each ``scan_out`` port
on its own net, driven by the chain's last buffer, so the route stage no
longer renames nets. The lane views are written by one script,
``flow/hiu_lane/views.tcl``, which reads the routed lane's SPEF. The clock
stage's walk down the core_clk tree to the SRAMs' leaf buffers passes the
kit's CKINVDC clock inverters too. Without them it found no leaf on some
placements and stopped the stage.

Open items
----------

- Global routing in run 5 ends one track over on one gcell edge after the
  repair's reroute, and 3 to 17 with other placer seeds (see `Overflow in
  bank 0`_). Detailed routing is clean.
- Not run for runs 1 to 3: ir, power, antenna, drc, lvs, the function
  group, the logic group other than structure, levels, and flat timing
  across the lane boundary. Run 5 had flat timing, and the layout checks of
  sign-off are listed under `Sign-off of run 5`_. The whole sign-off run of
  the top is in *Top sign-off, first whole run*.
- The figures of the first, failed route come from its log as it ran. Later
  runs overwrote that log, and the cell area of that run was not kept.
- In run 3 the hold buffers, 5,787, are twice the plan's SRAM figure, mostly on scan
  shift paths. The cell count (46,454) stays within the 60,000 that the
  specification's limits allow the top.

Integration notes
=================

Gorlitz-HIU is delivered as one hardened top, ``hiu_top``, that contains twelve
copies of the hardened lane tile ``hiu_lane`` and ten SRAM macros
(``fakeram_256x128``). The chip places and connects the top only. The lane's
views are delivered as well, because the top's netlist instantiates the lane
and flat timing needs it. The ports and their behaviour are specified in
*Gorlitz-HIU interface*, and the design in *Gorlitz-HIU specification*. The
block comes in two speed grades, 1.05 GHz and 1.2 GHz, which differ only in
the period of the core clock (see `Speed grades`_).

Every measured figure on this page belongs to the 1.05 GHz grade and comes
from the closure run of commit c158956 (*Closure run*), which built both
levels from a clean checkout and gave SIGNOFF PASS at both, or from a report
of that build, and each figure names its report. "Lane sign-off" and "top
sign-off" below mean the sign-off runs of the two levels within the closure
run. The release run of commit e2617a7 (*Release 1.0*) rebuilt both levels
from a clean checkout with the same final DEFs and gave the same figures.
Figures that rest on the SRAM's typical-only Liberty or on our behavioural
SRAM model are estimates, and are marked so here (see `Estimates`_).

Release 2.1 synthesizes both grades from one RTL, with release 1.1's
``CONTROL`` reset in it, and lays them out again with spare cells for later
metal-only fixes (*Gorlitz-HIU specification*, section "Spare cells"). Its
footprint and pins are release 2.0's (see `Footprint contract`_), and its
function and configuration registers are release 1.1's. Its cells, wires,
clock trees, timing, power and drop are its own. Figures on this page that
come from a closure run name their release and run, most of them release
2.0's 1.05 GHz grade, and release 2.1's sign-off figures of both grades are
in *Release 2.1* (``runs/release_2_1.rst``). Release 2.2 adds
``CONTROL.idle`` and ID revision 2 to release 2.1's tops as a metal-only
change and leaves the rest of this page as it is (see `Release 2.2`_).
Release 2.3 adds, in the same way, the mend that keeps packets whole on
``ring_out`` across a ring reset (see `Release 2.3`_).

Outline and pins
----------------

The top is 520.398 by 271.35 um (141,210 um²) with its long side east-west,
and the lane tile is 72.036 by 75.87 um. Both outlines have been fixed since
RTL freeze. The lanes stand in two rows of six, north and south of a spine
that holds the ten SRAMs and the top's logic. The north row is placed upright
(N) and the south row flipped (FS), so every lane's pin edge faces the spine.
The top routes signals on M2 to M7 and the lanes on M2 to M6, and M8 and M9
carry power only.

The top's pins below were read from its final DEF in the closure build
(``build/hiu_top/final/hiu_top.def``). Spans run along the edge, in um from
the die's south-west corner, and every signal pin is 0.4 um deep from the die
edge.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports of ``hiu_top``
     - Edge
     - Layer
     - Span (um)
   * - ``hit_data[127:0]``, ``hit_ready``, ``hit_valid``
     - west
     - M4 and M6 alternately
     - y 110.316 to 135.120
   * - ``core_clk``, ``core_rst_n``
     - west
     - M6, M4
     - y 135.504, 135.660
   * - ``req_valid``, ``req_last``, ``req_ready``, ``req_data[255:0]``
     - west
     - M4 and M6 alternately
     - y 136.044 to 185.580
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[31:0]``,
       ``ring_out_valid``, ``ring_out_data[31:0]``
     - north
     - M7
     - x 8.016 to 42.320
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M7
     - x 116.048 to 123.728
   * - ``scan_en``
     - south
     - M7
     - x 260.176
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - south
     - M7
     - x 356.240 to 363.920
   * - ``VDD``, 71 straps
     - whole die
     - M9
     - x 8.68 to 512.68
   * - ``VSS``, 72 straps
     - whole die
     - M9
     - x 5.08 to 516.28

The supply straps run north-south from y 1.071 to 270.279 um. Each is 1.6 um
wide, and the straps of each rail stand 7.2 um apart, VDD and VSS alternating.
Their spans are given by strap centre.

The lane's pins were read from its LEF (``build/hiu_lane/views/hiu_lane.lef``)
and are given in the lane's own frame, in which every signal pin is on the
south edge. The LEF obstructs M1 to M6 over the whole tile and leaves M7 free,
which is the only layer on which the top crosses the lanes.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports of ``hiu_lane``
     - Edge
     - Layer
     - Span (um)
   * - ``disp_valid``, ``disp_data[127:0]``, ``disp_open[1:0]``
     - south
     - M5
     - x 1.212 to 26.172
   * - ``cfg_tolerance[31:0]``
     - south
     - M5
     - x 26.364 to 32.316
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x 36.012, 36.204
   * - ``ret_data[127:0]``, ``ret_valid``
     - south
     - M5
     - x 36.444 to 67.164
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - M5
     - x 67.404 to 69.324
   * - ``VDD``, ``VSS``, 14 straps each
     - whole tile
     - M6
     - y 1.449 to 72.321

Footprint contract
~~~~~~~~~~~~~~~~~~

The outline and pins above are release 2.0's, and every later release keeps
them. They are written down as two pins-only DEFs, ``footprint/hiu_top.def``
and ``footprint/hiu_lane.def``, each with the die area, the rows and the pins
of its level and no components or nets. ``scripts/footprint_def.py`` wrote
them from release 2.0's final DEFs of the 1.05 GHz lane and top (built from
commit 859f3ef, byte for byte those of release 1.1, whose top kept the pins
of release 1.0), and they are committed with it. They are the footprint that
the chip holds, not a routed database, and the chip's floorplan and bump
plan can be drawn from them. Every span in the two tables above agrees with
the contract: the top's 494 pins with ``footprint/hiu_top.def``
(``core_clk`` at y 135.504 um, ``ring_clk`` at x 8.016 um, ``scan_en`` at
x 260.176 um, for example) and the lane's 305 with
``footprint/hiu_lane.def``.

The project's footprint check (``check-footprint-lane``,
``check-footprint-top``) compares each level's final DEF of both grades with
its contract, die area, rows, pins and the pin order along each edge, so a
layout whose pins or outline moved fails it. The sign-off command cannot
start its own ``[frozen]`` comparison from a pins-only DEF, which is listed
in ``signoff/pending`` (``footprint-frozen``), so in sign-off only the
1.2 GHz grade is compared, against the 1.05 GHz grade's final layout.

Keep-out
--------

The north-east corner of the top, x 480.398 to 520.398 um and y 231.35 to
271.35 um, is a keep-out of 40 by 40 um for the chip's droop detector and
process monitor. The chip may place those cells there and route their signals
on M1 to M7. The block has a placement blockage, routing blockages on M1 to
M7 and no rows in the corner. We read the final DEF of the closure build with
a short script of our own and found no instance of the block placed in the
corner and no wire of any of its nets, signal or supply, on M1 to M7 crossing
it. The floorplan check of the same build (``make check-floorplan-top``)
reports 0 instances, 0 rows and 0 wires inside on its placed layout.

Only the block's M8 and M9 supply straps pass over the corner. The chip's
detector can take its supply from them through its own vias from M7. The
chip's own wiring in the corner should stay on M1 to M7, because M8 and M9
there hold the block's straps. The straps below were read from the
SPECIALNETS of the same DEF, and each is 1.6 um wide.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Rail
     - Layer
     - Straps over the keep-out, by centre (um)
   * - ``VDD``
     - M8, east-west
     - y 239.08, 246.28, 253.48, 260.68, 267.88, and y 231.88 partly inside at
       the south side
   * - ``VSS``
     - M8, east-west
     - y 235.48, 242.68, 249.88, 257.08, 264.28
   * - ``VDD``
     - M9, north-south
     - x 483.88, 491.08, 498.28, 505.48, 512.68
   * - ``VSS``
     - M9, north-south
     - x 487.48, 494.68, 501.88, 509.08, 516.28, and x 480.28 partly inside at
       the west side

The M8 straps end at x 513.48 (VDD) and 517.08 um (VSS), short of the east
edge. Two of the bump pads of the feed-point model (next section) lie over
the keep-out, a VSS pad at (485.2, 260.7) um and a VDD pad at (510.2,
260.7) um.

Supplies and static drop
------------------------

The top's supply pins are its M9 straps of ``VDD`` and ``VSS``, and the chip
connects its bumps to them. A lane's supply pins are its M6 straps, on which
the top's M7 straps land. The chip never connects to a lane directly.

The top's static drop is computed from feed points that stand for the chip's
bumps. They are written by ``scripts/feed_points.py`` (``make feed-points``)
into ``power.sources`` of the top's sign-off configuration
(``signoff/hiu_top.toml``), from the floorplan's M9 straps. Each bump is a
16 um square pad, the bumps of each rail stand 50 um apart in both
directions, and VDD and VSS bumps alternate every 25 um along x, centred on
the die. On this outline that makes 21 columns of six pads, 66 VDD and 60 VSS
pads, with the first column at x 10.199 um and the rows at y 10.675 um and
every 50 um above. Each pad lands on the two M9 straps of its rail under it
and gets four feed points on each, 4 um apart along the strap. That gives
528 VDD and 480 VSS points, at which the supply is ideal. The chip's
bumps must be at least as dense over the block and land on the same straps,
or the top's drop figure does not apply. The drop in the chip's grid above
M9, in its bumps and in the package is not part of these figures. How this
model replaced a single point per bump is recorded in *Top grid*.

The specification allows a static drop of 3% on each rail, of the kit's
nominal 0.7 V. It is shared out as 2.0% at the top, from the feed points to
the top's cells and the lanes' M6 pins, and 1.0% in a lane, from its M6 pins
to its cells, and each level is judged on its own share. The lane's drop is
computed with the supply ideal on its 14 M6 pin shapes of each rail.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Level (report)
     - Share
     - VDD, 1.05 GHz
     - VSS, 1.05 GHz
     - VDD, 1.2 GHz
     - VSS, 1.2 GHz
   * - lane (lane sign-off, ir)
     - 1.0%
     - 0.41% (2.88 mV)
     - 0.36% (2.52 mV)
     - 0.59% (4.10 mV)
     - 0.67% (4.66 mV)
   * - top (top sign-off, ir), estimate
     - 2.0%
     - 1.16% (8.11 mV)
     - 0.98% (6.84 mV)
     - 1.35% (9.47 mV)
     - 1.14% (7.99 mV)
   * - both levels added
     - 3.0%
     - 1.57%
     - 1.34%
     - 1.94%
     - 1.81%

The figures are those of release 2.1's release run (*Release 2.1*). The
top's worst points lie over ``g_lane[7]`` (VDD) and ``g_lane[10]`` (VSS) in
both grades. The top's drop is an estimate because it is computed at the
top's workload power, 221.7 mW at 1.05 GHz and 253.9 mW at 1.2 GHz, which
includes the SRAMs' estimated power (see `Power at the workload`_).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 12 28

   * - Clock
     - Pin
     - Functional
     - Shift
     - Registers
   * - ``core_clk``
     - west edge, M6, y 135.504 um
     - 952 ps (1.05 GHz grade), 833 ps (1.2 GHz grade)
     - 10 ns
     - 9,747 in the top, 5,309 in each lane
   * - ``ring_clk``
     - north edge, M7, x 8.016 um
     - 5 ns (200 MHz)
     - 10 ns
     - 225 in the top

The two clocks are asynchronous in functional mode. Every crossing between
them is inside the block, through synchronizers, and the chip needs no
constraint between them. In shift mode the tester drives both pins from one
10 ns clock in phase, and the shift constraints time the two together.

The insertion delays below are from the top's clock-tree report of the
closure build (``build/hiu_top/reports/7_eco.clock_tree.rpt``, which
``scripts/report_clock_tree.tcl`` writes at the ECO stage). They count from
the clock pin, with 5% OCV, and each register's figure is the midpoint of its
early and late arrival. The lane rows give, for each of the twelve lanes, the
lane's clock pin plus the lane's own insertion delay from its Liberty.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - Sinks
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - ``core_clk``, top registers
     - SS
     - 415.0
     - 438.3
     - 481.6
     - 66.7
   * - ``core_clk``, top registers
     - FF
     - 255.0
     - 263.7
     - 282.1
     - 27.1
   * - ``core_clk``, lane registers, per lane
     - SS
     - 425.6
     -
     - 434.3
     - 8.7
   * - ``core_clk``, lane registers, per lane
     - FF
     - 262.3
     -
     - 269.8
     - 7.5
   * - ``ring_clk``, top registers
     - SS
     - 144.2
     - 146.9
     - 148.6
     - 4.4
   * - ``ring_clk``, top registers
     - FF
     - 84.1
     - 86.0
     - 87.2
     - 3.1

The registers on the two sides of a lane boundary differ by at most 25.2 ps
(``g_lane[7]`` at SS, against a limit of 30 ps) in the same report. The
SRAMs' clock pins are not registers and are left out of the table. They are
the latest pins of the ``core_clk`` tree, at up to 512.1 ps at SS with the
late derate (``7_eco.latency_SS.rpt`` of the top). The top's skew reports of
the same stage (``7_eco.skew_SS.rpt`` and ``_FF.rpt``) give 248.0 and
155.6 ps for ``core_clk`` and 42.7 and 38.1 ps for ``ring_clk``, with the
30 ps uncertainty included. Their ``core_clk`` figure is taken between a top
register and a lane's clock pin, without the lane's own insertion delay behind
that pin, which the table above counts.

Inside a lane, the lane's own reports
(``build/hiu_lane/reports/7_eco.latency_SS.rpt`` and ``_FF.rpt``) give 157.2 to 196.2 ps at SS and 90.9 to 117.2 ps at FF from
the lane's clock pin. These are the earliest arrival with the early derate
and the latest with the late one, and their spread includes the 10% between
the derates. The lane's mean arrival at its registers is 174.4 ps at SS and
103.5 ps at FF (lane sign-off, clocks). The project's clock-tree report is
run on the top only.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Minimum
   * - ``req_valid``, ``req_last``, ``req_data``
     - core_clk
     - 380 ps
     -
     - 0
   * - ``req_ready``
     - core_clk
     -
     - 430 ps
     - 0
   * - ``hit_valid``, ``hit_data``
     - core_clk
     -
     - 430 ps
     - 0
   * - ``hit_ready``
     - core_clk
     - 380 ps
     -
     - 0
   * - ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - 2.5 ns
     -
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     -
     - 2.5 ns
     - 0
   * - ``scan_in[15:1]``, ``scan_out`` (functional mode)
     - core_clk
     - 380 ps
     - 430 ps
     - 0
   * - ``scan_in[0]`` (functional mode)
     - ring_clk
     - 380 ps
     -
     - 0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - core_clk
     - 5 ns
     - 5 ns
     - 0

The budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. In each timing session the constraints take the mean
of the registers' midpoint arrivals and use the register nearest to it as the
reference pin of every input and output delay (``at_mean_arrival`` of the
sign-off command's SDC helper). In the top sign-off that mean is 438.3 ps at
SS, 327.5 ps at TT and 264.7 ps at FF for ``core_clk``, over 667 port
registers within 23.8 ps of it at SS, and 146.5, 108.5 and 86.6 ps for
``ring_clk``, over 66 port registers within 2.1 ps. A chip whose own registers
are balanced to that mean therefore has 380 ps from its launch edge to a
request pin and 430 ps from a hit pin to its capture edge. The minimum
delays of 0 mean that the chip's inputs must not change before that mean
edge, and that the block holds its outputs only up to it, so the chip's
capture must need no hold time beyond it.

The constraints (``constraints/hiu_top.func.sdc`` and ``.shift.sdc``) assume
a ``BUFx4_ASAP7_75t_L`` driving every input and a load of 4 fF on every
output, a setup uncertainty of 30 ps and a hold uncertainty of 10 ps on both
clocks, and 5% OCV. ``scan_en`` is held at 0 in functional mode. The raw
resets have no budget. Each is bounded to one core period (952 ps, or 833 ps
in the 1.2 GHz grade) into the first stage of its synchronizer, with no hold
check, because the pin may change at any time.

In the top sign-off the worst setup path of the whole top starts at
``hit_ready`` (+157.8 ps at SS), the worst output path ends at ``req_ready``
(+243.0 ps at SS), and the worst output hold is +43.9 ps at FF
(``hit_data[47]``). No path of the top, those from inputs included, holds by
less than +9.2 ps at FF. Every functional port has a register at the pin
except ``req_valid``, ``req_last`` and ``hit_ready``, which act through a few
gates at the edge at which they arrive.

The lane's own constraints give each lane port 460 ps on either side of the
boundary, counted from the lane's mean arrival, with a minimum input delay of
-6 ps for the 30 ps of skew allowed across the boundary. They matter only to
a team that times the lane views inside the top.

Resets
------

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``,
which the chip may assert and release at any time. Each passes through a
two-stage synchronizer and acts two to three cycles of its own clock after
the pin changes. A reset of one domain leaves the other running. No port
takes a transfer while the logic behind it is in reset.

While the core is in reset every ray in the block is dropped without a hit
record, every slot is freed, ``req_ready`` and ``hit_valid`` are 0, the lanes
are held in reset, and ``ITERATIONS`` and ``RETIRED`` restart from 0. After
its release the core asks the ring node for its configuration and keeps
``req_ready`` at 0 until that has arrived. The lanes of each bank leave reset
one after another, eight cycles apart. The ring keeps running throughout, and
its registers keep their values.

While the ring is in reset the ring node drops any packet inside it and
``ring_out_valid`` is 0, and the core keeps its configuration and its
traffic. After its release ``CONTROL`` and ``TOLERANCE`` are reloaded from the
core's configuration within 20 ``ring_clk`` cycles, the two counters read 0
until the core's next sample arrives, and a packet whose header arrives in
the first cycle in which the node sees the reset released, or later, is
served.

The full behaviour is in *Gorlitz-HIU interface*, section "Resets". The top
bench's runs ``core_reset_odd``, ``core_reset_even``, ``ring_reset_odd`` and
``ring_reset_even`` reset one domain alone and passed in the top sign-off.

From release 1.1 on, ``CONTROL`` resets to 0, so after both resets the block
takes no request until software has written ``CONTROL`` = 1 (see `Release
1.1`_).

Configuration registers
-----------------------

The registers are read and written over the configuration ring, as packets
described in *Gorlitz-HIU interface*, section "Configuration ring". Every
register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 14 46

   * - Address
     - Register
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ``ID``
     - read
     - ``0x48495502`` (up to release 2.1: ``0x48495501``)
     - Block identifier. Bits 7:0 are the revision.
   * - 0x01
     - ``CONTROL``
     - read, write
     - ``0x00000000`` (release 1.0: ``0x00000001``)
     - Bit 0 ``enable``, new requests are taken. Bit 1 ``idle``, read only,
       from release 2.2 (see `Release 2.2`_). Other bits read 0.
   * - 0x02
     - ``TOLERANCE``
     - read, write
     - ``0x38800000``
     - Convergence tolerance on ``|du|``, binary32 (2^-14).
   * - 0x03
     - ``ITERATIONS``
     - read
     - 0
     - Iterations returned by all lanes since the core's reset, modulo 2^32.
   * - 0x04
     - ``RETIRED``
     - read
     - 0
     - Hit records taken since the core's reset, modulo 2^32.
   * - 0x05
     - ``LANES``
     - read
     - 12
     - Number of lane tiles.

Scan
----

The top has 16 scan chains with one ``scan_en`` for both clock domains, and
each lane has four chains of its own, which the top's chains pass through.
Every flop of the block is a scan flop except the eight first stages of the
synchronizers, and the clock gates are open while ``scan_en`` is 1. The final
DEF carries no SCANCHAINS section, so the chains below were read from the
trace that the scan-shift check of the closure run made of the final
netlists (``build/verification/scan_top/chains.txt``, by
``scripts/scan_shift.py``). The same check shifted a pattern through every
chain of both levels in simulation. A chain is inverting when its output is
the complement of what entered it.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 12 16

   * - Chains
     - Lane chains passed through
     - Top flops after them
     - Length
     - Inverting
   * - 0
     - chain 0 of lanes 0, 2 and 4
     - 401, after 221 ring flops and the lockup latch ahead of the lanes
     - 4,603
     - yes
   * - 1, 2
     - chains 1 and 2 of lanes 0, 2 and 4
     - 622
     - 4,603
     - yes
   * - 3
     - chain 3 of lanes 0, 2 and 4
     - 622
     - 4,606
     - no
   * - 4 to 6
     - chains 0 to 2 of lanes 1, 3 and 5
     - 622
     - 4,603
     - yes
   * - 7
     - chain 3 of lanes 1, 3 and 5
     - 623
     - 4,607
     - yes
   * - 8 to 10
     - chains 0 to 2 of lanes 6, 8 and 10
     - 622
     - 4,603
     - yes
   * - 11
     - chain 3 of lanes 6, 8 and 10
     - 622
     - 4,606
     - no
   * - 12 to 14
     - chains 0 to 2 of lanes 7, 9 and 11
     - 622
     - 4,603
     - yes
   * - 15
     - chain 3 of lanes 7, 9 and 11
     - 623
     - 4,607
     - yes

A lane's chains 0 to 2 hold 1,327 flops each and invert, and its chain 3
holds 1,328 and does not. The block has 73,662 scan flops, and a full load
takes 4,607 shift cycles, 46.1 us at 100 MHz.

Release 2.1 adds the spare flops to the chains (*Gorlitz-HIU
specification*, section "Spare cells"): 25 in each lane and 64 in the top,
364 in all. Each top chain then holds four more top flops, and each lane
chain six or seven more, so a full load takes about two dozen more shift
cycles. In release 2.1 a lane's chains hold 1,333, 1,334, 1,333 and 1,334
flops, the top's chains 4,625 to 4,629, and the block 74,026 scan flops, so
a full load takes 4,629 shift cycles, 46.3 us at 100 MHz, in both grades
(project checks of release 2.1's ``make signoff`` run, *Release 2.1*).

Chain 0 starts with the ring node's 221 ``ring_clk`` flops. They are followed
by the lockup latch ``scan_lockup_ring`` (``DLLx1_ASAP7_75t_L`` on
``ring_clk``, open while ``ring_clk`` is low) and then by lane 0's first
chain on ``core_clk``. The latch passes the ring node's last bit half a
period after it was launched, which makes that step safe whatever the skew
between the two trees.

Shift is timed at 100 MHz on both clocks, with the chain ends given half the
period (5 ns) on each side, and it closed in both sign-offs. The top's worst
shift paths are +442.1 ps for setup at SS and +9.2 ps for hold at FF.
``scan_en`` itself is held by case analysis in both modes, at 0 in the
functional constraints and at 1 in the shift constraints. No path from it is
timed in sign-off, and it has no budget. We timed it once in a session of our own on the closure
build's sign-off database and extraction, with 10 ns clocks, a zero input
delay on ``scan_en`` at the pin and no case analysis. This session is not
part of any check. At SS, ``scan_en`` reached the top's scan flops at up to
613.0 ps, while the flop on the worst hold path was reached at 158.5 ps
with its clock at 444.3 ps. At FF the figures were 416.7, 90.0 and 269.6 ps.
A change of ``scan_en`` at a rising clock edge would therefore land on both
sides of that edge. The tester should change it near a falling edge of the
10 ns shift clock, which leaves more than 4 ns on either side. The lanes'
internal ``scan_en`` trees were not timed in that session.

Power at the workload
---------------------

Power is the sign-off's figure at TT in functional mode, with activity from
the bench run named below, taken from a simulation without cell delays (so
glitch power is left out) and averaged over the whole run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 18 18

   * - Level
     - Power
     - Bench run
     - Length
     - Energy
   * - lane
     - 12.6 mW
     - ``back_to_back`` of the lane bench
     - 35,828.6 ns
     - 451.6 nJ
   * - top, estimate
     - 221.3 mW
     - ``workload`` of the top bench
     - 5,981.3 ns
     - 1,323.9 nJ

The table and the split below are the 1.05 GHz grade's of release 1.0.
In release 2.1's release run (*Release 2.1*) the lane takes 12.66 mW and the
top 221.7 mW at 1.05 GHz, and 14.8 mW and 253.9 mW at 1.2 GHz, on the same
bench runs.

The top's workload keeps all twelve lanes at their full rate. In its
measured window of 2,304 core cycles, from 2,276.3 ns, the lanes returned 576
iterations, which is 48.0 cycles per iteration per lane. The top's figure
splits as follows, from the instance table of the top sign-off's power run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the top's 221.3 mW
     - Power
   * - Twelve lanes, each at the 12.6 mW of the lane's own run
     - 151.3 mW
   * - Ten SRAMs, estimate
     - 54.7 mW
   * - The top's own cells, of which 4.3 mW in the clock network
     - 15.4 mW

The SRAMs' figure is the 29.7 mW that their typical Liberty gives at the
workload's activity and the 2.5 mW a macro of the sign-off configuration
(``power.macro_mw``) together. Note that the lanes count with the activity
of the lane bench, not with that of the top's workload.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x128``. Its Liberty exists at the
typical corner only and is used at every corner with its arcs derated by 10%
each way. The kit's simulation model ORs writes into the stored word, so the
block is simulated with our own behavioural model of the macro
(``tb/models/fakeram_256x128.sv``). The kit ships no layout for the macro, so
each SRAM streams into the top's GDS as an empty cell of that name at its
place, and DRC and LVS take it as a black box. The chip must supply the
macro's layout.

These figures rest on the SRAM's Liberty or model and are estimates:

* the timing of every path that touches an SRAM pin, including the hold
  buffers at the SRAM inputs and the SRAMs' clock pin arrival,
* the SRAMs' power (54.7 mW), with the top's power (221.3 mW) and the top's
  static drop (1.15% and 0.97%) that include it,
* the workload's activity and the power of the top's own cells computed from
  it, because the bench ran with the behavioural model,
* the function of the block in simulation wherever data passes through an
  SRAM, including the throughput figure of 48.0 cycles per iteration and the
  scan shift of the top.

None of the lane's own figures is an estimate, because the lane contains no
SRAM.

Hand-off views
--------------

Each release is handed off as one folder a grade, with the lane's views and
the top's views in ``hiu_lane/`` and ``hiu_top/``. The file names are the same
in every release and grade, and the top is always the module ``hiu_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Make target
     - Folder
     - Built from
   * - ``make handoff``
     - ``build/handoff/`` and ``build/handoff-1200/``
     - both grades of release 2.3, each from its own lane and ECO top
   * - ``make handoff-1200``
     - ``build/handoff-1200/``
     - the 1.2 GHz grade alone

Earlier releases are built from their own commits. Release 2.2's sets come
from ``make handoff`` at 364cdb8. Release 2.1's sets
come from ``make handoff`` at 171ede2, with the tops that are release
2.2's start. Release 1.0's set comes
from ``make handoff`` at e2617a7, or ``make handoff-1.0`` at later commits up
to release 2.0. Release 1.1's comes from ``make handoff`` at 85277f2, where
the top is release 1.0's routed top with the ECO that makes
``CONTROL.enable`` reset to 0. Release 2.0's sets were made with the
hand-off rules that followed 859f3ef (*Hand-off views*, section "Release
2.0").

``MANIFEST.csv`` in each folder lists every file with its size, SHA-256, the
commit it was built from (marked ``-dirty`` where the checkout had changes),
the script that made it, its corner or mode, the release, the build folders
it came from and the grade. The release and build columns are new in release
1.1 and the grade column in release 2.0, and the manifest delivered with
release 1.0 ends after the corner or mode. From release 2.2 a last column
names the masks that changed against release 2.1, read from the layer
comparison of the top (see `Release 2.2`_): M1 to M5 and V1 to V4 for the
top's files, and none for the lane's. The targets start from the routed
levels, so from an empty ``build/`` they first lay out the grade's lane and
top. On a finished build each took about two minutes in the run record
*Hand-off views*.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - View
     - File in ``build/handoff/LEVEL/``
     - Made by
     - Notes
   * - layout
     - ``LEVEL.gds``
     - ``flow/LEVEL/gds.py``
     - merged with the kit's cells, and at the top with the lane's GDS
   * - netlist
     - ``LEVEL.v``, and ``LEVEL.pwr.v`` with supply pins for LVS
     - ``flow/LEVEL/eco.tcl``
     - final routed netlist
   * - parasitics
     - ``LEVEL.spef``
     - ``flow/LEVEL/eco.tcl``
     - one extraction, since the kit has a single rule set, for every corner
   * - abstract
     - ``LEVEL.lef``
     - ``flow/LEVEL/views.tcl``
     - pins, M6 (lane) or M9 (top) supply pins, and blockages
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``flow/LEVEL/views.tcl``
     - one Liberty per corner, each from a session of its own
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``scripts/handoff_sdc.tcl``
     - one file per mode, self-contained
   * - lane reports
     - ``hiu_lane.stage_balance.rpt``, ``hiu_lane.fanout.rpt``
     - ``scripts/report_stage_balance.tcl``, ``scripts/report_fanout.tcl``
     - FMA stage balance of the routed lane, register fanout after placement

The views come from the ECO stage after routing (``flow/LEVEL/eco.tcl``),
which extracts the routed level and repairs any setup, hold, slew,
capacitance or fanout miss in place before it writes ``build/LEVEL/final/``.
In releases 1.1 and 2.0 the 1.05 GHz top's netlists and SPEF came from
release 1.1's own ECO stage, which edited the final 1.0 database. Against
release 1.0 only the top's netlists, SPEF, GDS and Liberty differed, as the
run record *Hand-off views* (section *Release 1.1*) shows file by file. From
release 2.1 both grades' tops come from ``flow/hiu_top/eco.tcl`` like the
lanes. In release 2.2 the tops' netlists, SPEF and models come from the
ECO's own last stage (``eco/idle_status/finish.tcl``), which extracts and
times the changed top and repairs nothing.
Each timing model is written with only its own corner loaded and from the
functional constraints without ``set_driving_cell``, because the driver would
be counted into every arc. Its delays carry no derate, so the chip's own
derate applies to them as to any cell. The top's models read the lane models
of the same corner. The lane is modelled with propagated clocks, so its
Liberty gives the insertion delay that the top's tree balances against.

The top's abstract blocks M1 to M7 over the whole block except the keep-out,
which it leaves open on those layers, and M8 and M9 everywhere. The lane's
blocks M1 to M6 over the whole tile. ``scripts/check_abstract.py`` holds the
top's abstract to the keep-out, the M9 supply pins and the pin edges of
`Outline and pins`_ before it is copied.

The constraints in ``build/handoff`` are the project's SDC as the timer
resolved them on the routed level. The port budgets count from the register
nearest the mean clock arrival, which the project's SDC finds at run time,
and the copy names that register as ``-reference_pin``. It was chosen with
SS and FF loaded together. The copy sources no file and gives the same slacks
as the project's SDC when it is read back.

The corners are those of the kit: SS (0.63 V, 100 C), TT and FF. Setup is
checked at SS and hold at SS and FF, with 5% OCV. The SRAM macro's Liberty
exists only at the typical corner, so it is used at every corner (see
`Estimates`_).

The comparison of each level's slow and fast model with flat timing at its
boundary is recorded in the run record *Hand-off views*, with the differences per arc.

Release 1.1
-----------

Release 1.1 changes one thing at the ports: ``CONTROL`` resets to
``0x00000000`` in place of ``0x00000001``, in the ring node and in the core's
copy of the enable. After both resets, in either order or together,
``req_ready`` stays 0 until a write of ``CONTROL`` = 1 has reached the core,
and a ``TOLERANCE`` write alone never enables the block. Software must
therefore, after every power-up or reset of both domains:

1. write ``TOLERANCE`` if the reset value is not wanted,
2. write ``CONTROL`` = 1,
3. after a ring reset, read ``CONTROL`` and ``TOLERANCE`` back and write
   again any that differs from what was written, because a ring reset
   asserted within a few ``ring_clk`` cycles after a write's response has
   left the node can lose that write.

A ring reset alone and a core reset alone need no write: the two domains
reload each other's configuration as in release 1.0. Where the two resets
overlap, the registers read exactly what the core uses, and software writes
both again if ``CONTROL`` reads 0. The cycle counts and times of each case,
for each speed grade, are in *Gorlitz-HIU interface*, sections
"Configuration ring" and "Resets".

In releases 1.1 and 2.0 the 1.05 GHz top carried the change as an ECO on
the routed 1.0 top: four cells added in filler sites and three gates
removed, in the ring node and the core configuration, and 22 nets routed
again (*Release 1.1 ECO*). The outline, pins, pin order, supply straps,
every other cell and the clock tree were those of release 1.0. From release
2.1 the change is part of the RTL, and both grades are synthesized and laid
out from it in release 2.0's footprint (see `Footprint contract`_). The
software sequence above holds for every release from 1.1 on.

Speed grades
------------

Release 2.0 added a 1.2 GHz grade beside the 1.05 GHz grade, and release
2.1 ships both from one RTL, with release 1.1's function. The 1.2 GHz grade
is synthesized and laid out for a core clock of 833 ps inside the same
footprint, so the chip can place either grade in the same place with the
same floorplan, abstract and bump plan. In release 2.0 the 1.05 GHz grade's
lane and top were release 1.1's. In release 2.1 both grades are laid out
again, with spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - 1.05 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period
     - 952 ps
     - 833 ps
   * - ``ring_clk`` period
     - 5 ns
     - 5 ns
   * - Scan shift clock
     - 10 ns
     - 10 ns

Each grade has its own cells, wires and clock trees, so its netlists, SPEF,
GDS and timing models are its own. The 1.2 GHz grade's Liberty models at SS,
TT and FF are characterized with ``core_clk`` at 833 ps, its SPEF is
extracted from its own layout, and its top is built on the 1.2 GHz lanes.
Use one grade's views together and do not mix them with the other's. The
constraints are the same SDC with the core period set to 833 ps, which also
sets the one-period bounds on the crossings and the raw resets. The
reference register of each port budget is chosen on the grade's own layout.

The 1.2 GHz grade's power is expected to rise roughly with the clock,
because each cycle does the same work. The figures in `Power at the
workload`_ are the 1.05 GHz grade's, and the measured figures are in the
README's table.

Everything else is the same in both grades:

* the footprint, with the top's outline of 520.398 by 271.35 um, the lane's
  of 72.036 by 75.87 um and the keep-out (`Outline and pins`_, `Keep-out`_),
* the pins, their order and their edges, which the project's footprint check
  compares with the contract in both grades,
* the function and the configuration registers, because the RTL is the same,
* the port budgets, which are absolute times (380 ps in and 430 ps out on
  both links, 2.5 ns on the ring), so the chip keeps its own share of each
  link and the shorter period comes out of the block's share,
* scan, with the same ports and shift at 100 MHz, and the behaviour of both
  resets,
* the spare cells' grids, although the groups whose flops are on
  ``ring_clk`` follow each grade's placement of the ring node.

Crossings between the two clocks behave the same, but a count of core cycles
that spans ring cycles is larger in the 1.2 GHz grade, because a ring cycle
holds 6.0 core cycles in place of 5.25. After a core reset, for example,
``req_ready`` rises 20 to 26 core edges after the start of the core's first
cycle out of reset in the 1.05 GHz grade and 23 to 29 in the 1.2 GHz grade,
about 19 to 25 ns in both (3 edges in either grade when the node's offer was
up at the release, see *Gorlitz-HIU interface*, section "Crossing times"). A
controller that waits a fixed count of core cycles must use its grade's count. *Gorlitz-HIU interface*, section "Crossing times", gives
every such count and time for each grade.

Release 2.2
-----------

Release 2.2 adds an idle bit to ``CONTROL`` and raises the ID revision to
2, in both grades. It is made in the metal layers on release 2.1's routed
top, by connecting spare cells that release 2.1 already placed
(*Gorlitz-HIU specification*, section "Release 2.2 ECO").

Against release 2.1 only the top's M1 to M5 and V1 to V4 masks change.
The top's cells and their places, its base layers, M6 to M9, V5 to V8,
clock tree, pins and outline are release 2.1's, and so are the lanes,
whose final DEFs are held to release 2.1's checksums and whose views are
written from them by the same scripts. The chip's floorplan, abstract,
bump plan and keep-out therefore stay as they are. In the development
build the changed shapes lie within x 16 to 289 um and y 149 to 193 um of
the spine in both grades (*Release 2.2*). The top's GDS, netlists, SPEF,
timing models and constraints are new files, and ``MANIFEST.csv`` names
the changed masks on each of them.

Registers
~~~~~~~~~

``ID`` reads ``0x48495502``. ``CONTROL`` bit 1 is ``idle``, read only,
which is 1 when the core's last sample found the block holding no ray
with ``enable`` off. Bit 0 is ``enable`` as before, and a write to bit 1
changes nothing. A response to a ``CONTROL`` write carries the idle bit
as well, so software that reads ``CONTROL`` back after a ring reset (see
`Release 1.1`_) must compare bit 0 alone. The exact rule of the bit, its
age and the resets' effect on it are in *Gorlitz-HIU interface*, section
"Idle".

Draining the block
~~~~~~~~~~~~~~~~~~

To empty the block, software:

1. writes ``CONTROL`` = 0,
2. waits the drain time of its grade after the write's response header
   (*Gorlitz-HIU interface*, section "Idle"),
3. reads ``CONTROL`` until ``idle`` reads 1. If a read shows ``enable`` =
   1, a ring reset has lost the write, and software goes back to step 1.

Meanwhile the requester must deliver the second beat of any request
whose first beat was taken, and the hit link must go on taking records,
because a ray leaves the block only when its record is taken. A read of
``idle`` = 0 is never conclusive, since the sample may be older than the
drain, and a read before the wait can return a sample from before the
write. Once ``idle`` has read 1, the block stays empty until ``enable`` is
set again.

Constraints and test
~~~~~~~~~~~~~~~~~~~~

The idle bit crosses from ``core_clk`` to ``ring_clk`` inside the top,
with the counters' sample and under the same handshake. The resolved
constraints of both modes bound it like the counters, to one core period
(952 ps, or 833 ps in the 1.2 GHz grade) from ``core_clk`` into the D pin
of ``spare_r03c00_flop``, the ring node's copy, with clock latency ignored
and no hold check. The path lies inside the top, so the timing models do
not show it and the chip needs no constraint of its own for it.

The change adds no flop and leaves every scan connection as it was, so
the chains, their order and their lengths are release 2.1's. Three spare
flops that captured 0 in release 2.1 now capture the idle logic
(``spare_r03c06_flop``, ``spare_r03c01_flop`` and ``spare_r03c00_flop``),
so test patterns must be generated again from release 2.2's netlist.

Release 2.3
-----------

Release 2.3 mends a fault of the ring node that releases 1.0 to 2.2 have.
When ``ring_rst_n`` fell in the cycle in which a packet's header reached
the node, the header left on ``ring_out`` and its data beat did not, so the
next node on the ring took a lone header. In a chip simulation the RTL
assertion of the next HIU fires on it, and in silicon that node passes the
header on or answers it. In release 2.3 the node takes its reset one edge later when a
header has just left, so the data beat follows and every packet leaves
whole or not at all, and ``ring_in`` therefore only ever sees whole packets
from a node of release 2.3 (*Gorlitz-HIU interface*, section "Resets").
A chain of nodes is only as good as its oldest node, so a ring that mixes
releases can still carry a lone header from an older one.

The change is made like release 2.2's, in spare cells and the M1 to M5 and
V1 to V4 masks of release 2.1's top, and release 2.3's top holds both
changes (*Gorlitz-HIU specification*, section "Release 2.3 ECO"). Against
release 2.2 the same masks change again, because both changes' nets are
routed together. The ID still reads ``0x48495502``, so software cannot tell
release 2.3 from release 2.2 by the register. Test patterns must be
generated again from release 2.3's netlist, whose scan chains are release
2.1's.

Open items and what was not read
---------------------------------

Two items of the closure run stay open (*Closure run*). The top's global
routing ends 2 tracks over its derated capacity on two edges, although
detailed routing finished with no router violation. The DRC deck checks a
draw of windows in each run. Its draws together have covered all 64 of the
lane's windows, while at the top three draws of 297 of the 1,484 windows each
have been checked, about 513 windows together. No draw found a judged
marker.

The lane has no clock-tree report of the top's kind, and its insertion
spread is given from its latency reports only. The sign-off does not time
``scan_en``, and its figures above come from one session of our own, at the
top's own flops only. No worst slack per port group was read beyond the
worst paths named in `Port budgets`_.

The top's timing model leaves out the constraints that the project's SDC
sets with ``-through`` or ``-to`` on resets and crossings, because the model
writer drops them (``core_rst_n``, for example, gets a hold check of about
413 ps that the SDC removes). Take those exceptions from the self-contained
SDC. Its reference registers for the port budgets were chosen with SS and FF
loaded together, while the sign-off chooses them per corner.

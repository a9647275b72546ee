Top trial: synthesis to placement
=================================

The first runs of hiu_top at full size, with twelve lanes and ten SRAMs, from
the RTL in ``rtl/top`` and ``rtl/common`` through synthesis, floorplan, scan
insertion and placement, with core_clk at 952 ps and ring_clk at 5 ns from
the start. Timing is at SS (0.63 V, 100 C) with the functional constraints
(``constraints/hiu_top.func.sdc``): 5% derates early and late, 10% on the
SRAM, 30 ps setup uncertainty, ideal clocks and wires estimated from
placement.

The lanes are hardened blocks here. Their abstract and their SS, TT and FF
Liberty were written from the lane's placed database (``make views-lane``,
``flow/hiu_lane/views.tcl``), each corner in a session of its own and from
the lane's functional constraints without the driving cells. A lane view made
before the clock tree and routing has ideal clocks and estimated wires, so
every figure below that crosses a lane boundary is an estimate. So is every
figure that rests on the SRAM, whose Liberty is typical only.

Two things were not yet in place, and the runs worked round them in the
build folder. The Makefile does not include ``flow/hiu_top/rules.mk`` yet, so
the targets ran from a copy of the Makefile that does. The synthesis script
in ``tools/`` reads no macro Liberty, so synthesis ran from a copy that reads
the files named in ``SYNTH_MACRO_LIBS`` after the standard cells, which
``rules.mk`` sets to the lane's SS view and the SRAM's Liberty. The commands
were ``make views-lane synth-top place-top check-floorplan-top
check-top-floorplan-bad-input`` on six threads. From the lane's placed
database to the placed top took 26 seconds.

The lane changed while the trial ran. The first two runs below used views of
a lane placement with 19,521 cells (3,370.4 um2), the last one views of the
lane's placement with 19,695 cells (3,523.2 um2).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Item
     - First lane views
     - Last lane views
   * - Standard cells
     - 32,818
     - 34,126
   * - Flops (41 clock gates aside)
     - 10,198
     - 10,198
   * - Cell area (um2)
     - 5,003.6
     - 5,064.5
   * - SLVT share
     - 0.4%
     - 0.3%
   * - Report with longer wires, no repair (ps)
     - -115.9
     - -102.0

Both times synthesis took its own estimate of the layout to meet 952 ps
with 4 ps to spare. Its report without repair shows the longest RTL paths of
the top, which placement then closed:

.. list-table::
   :header-rows: 1

   * - Path
     - Synthesis report (ps)
     - Placed (ps)
     - Placed slack (ps)
   * - Slot finder search, ``u_ready_finder.group_after_q`` to ``member_select_q``
     - 1,004.6
     - 751.2
     - +134.3
   * - Bank choice, ``free_count_q`` of one bank to the other bank's
       ``free_count_q``, through the intake's reservation
     - 1,003.4
     - 775.3
     - +115.9
   * - Dispatch decision, ``u_dispatcher.done_q`` through the state SRAM's
       port priority and the intake's write grant to ``loading_q``
     - 1,030.4 (first run)
     - 704.2
     - +193.7
   * - ``hit_ready`` to ``u_hit_engine.reserved_q``, after 380 ps outside
     - 
     - 872.9
     - +29.7

The dispatch path had two unbuffered nets of 38 and 40 loads in synthesis,
which repair buffered. The ``hit_ready`` path is the worst of the last
placement: 493 ps of the 542 ps that the port leaves inside, mostly a full
adder of the 2-bit reservation count, one of whose outputs drove 6.7 fF with
a 195 ps slew.

Outline
-------

The width follows the lane rows and the keep-out: a 4.032 um strip for the
link pins, six lanes of 72.036 um with five channels of 8.028 um, 4 um to the
keep-out and the 40 um keep-out. The lane pitch of 80.064 um is a whole number
of M5 tracks, so every lane's pins sit on the top's tracks. With a 1.08 um
margin and whole sites the die is 520.398 um wide.

The height holds two lane rows of 71.82 um and the spine, whose height was
set so that the first netlist after scan insertion fills 62% of the core less
the keep-out, macros included:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Twelve lanes, 72.036 x 71.82 um
     - 62,083.4
   * - Ten SRAMs, 16.72 x 84 um
     - 14,044.8
   * - Top cells after scan insertion (``3_scan``, first lane views)
     - 5,793.2
   * - Taps and end caps
     - 301.7
   * - Total
     - 82,223.1

The core less the keep-out must then hold 82,223.1 / 0.62 = 132,618 um2. The
keep-out takes 38.92 x 38.92 = 1,514.8 um2 of the core, so the core is
134,133 um2, and at a core width of 518.238 um it is 258.83 um tall. Less the
two lane rows (143.64 um) the spine would be 115.19 um. It was rounded to
whole rows, 115.02 um, which gives a die of 520.398 by 260.82 um (2.0 to 1)
and 62.0% after scan insertion, 62.1% with the last netlist. The first
estimate of a 100 um spine with 78 um tiles gave 260 um, and the lane tile
came out 6.2 um lower (``runs/lane_trial.rst``). Growing the spine rather
than the width keeps the die at 2 to 1, and the SRAMs get 15.5 um of spine
above and below them for the bank logic instead of 8 um.

Each bank's five SRAMs stand R0, with their pin edge to the west, at a pitch
of 32.4 um (six M5 strap pitches, a 15.68 um channel), centred on the middle
column of their lanes. The state SRAM is the westmost of each bank.

Results
-------

The last run, with the last lane views:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at SS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - floorplan
     - +78.6
     - 0
     - -16.0
     - 34,125
     - 5,064.5
     - 61.5%
     - 0.3%
   * - scan
     - -184.3
     - -21,236.0
     - -10.5
     - 34,587
     - 5,854.1
     - 62.1%
     - 0.3%
   * - placed
     - +29.7
     - 0
     - +15.0
     - 43,967
     - 7,271.7
     - 63.2%
     - 3.8%

Cells are standard cells without the 10,348 taps and end caps and without
the 22 macros. Utilization counts cells, taps and macros over the core less
the keep-out. The floorplan stage has no wires, and the scan stage has an
untimed placement without buffers, which explains its slack. The target for
this stage was a WNS no worse than -48 ps, which every placement met. The
worst hold at SS, with ideal clocks, is at the SRAMs' write data inputs.

Scan insertion turned 10,190 flops into scan flops and left the eight
synchronizer first stages plain. The 9,969 core_clk flops were cut into
sixteen stripes and put behind the lane chains of each top chain, and the
221 ring_clk flops lead chain 0, ahead of a lockup latch on ring_clk. Every
chain holds 636 or 637 top flops and three lane chains of its half. The
scan enable tree has 445 buffers.

Other groups of the last placement, by slack: the intake's req_ready
register +108.4 ps, req_ready at its port +181.4 ps, the hit engine's capture
of a state word +276.5 ps, SRAM write data +414.7 ps, the return holding
registers +531.8 ps and the dispatch links into the lanes +730.2 ps. The
crossings and the raw resets have over 500 ps under their 952 ps bound.

Buffers of the placer's own repair
----------------------------------

In the first placement the placer's timing mode ran its own repair while the
cells were still heaped, and added 17,403 buffers::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1731.856 um^2 (+29.89%)

Most of them sat behind 6,667 inverters, 4,374 flops, the lanes' return pins
(2,868) and the SRAMs' read data (570). The second placement, on the same
netlist, leaves those passes out (``-keep_resize_below_overflow 0``) and lets
repair on the spread placement buffer what the limits need:

.. list-table::
   :header-rows: 1

   * - Placement of the first netlist
     - Buffers added
     - WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - placer's repair on
     - 17,403, then 468 and 1,346 less 1,918 removed
     - +86.6
     - 50,933
     - 7,587.3
     - 63.4%
   * - placer's repair off
     - 9,704, then 3,136 less 386 removed
     - +100.1
     - 45,634
     - 7,411.7
     - 63.3%

The top's own cells are limited to 60,000, and the clock tree and the hold
buffers at the SRAMs and lane links are still to come, so the flow keeps the
placer's repair off.

Checks
------

``scripts/check_top_floorplan.tcl`` (``make check-floorplan-top``) passed on
the last placement: no cell, row, pin or wire in the keep-out and its
placement and M1 to M7 routing blockages in place, twelve lanes R0 in the
north row and MX in the south row with bank 0 to the west, rows ending
4.01 um west of the keep-out, channels of 8.03 um, every SRAM upright with
at least 12 um free at its pin edge, 63.2% utilization, routing settings
within M2 to M7 and no signal above M7, pins on their edges and supply pins
on M9, 10,190 scan flops and eight plain first stages, sixteen chains traced
from scan_in to scan_out through three lane chains of their half each, and
every SE and lane scan_en pin driven from scan_en through buffers. It failed,
as it must, on ``tests/cases/check_top_floorplan`` with sixteen failures
(``make check-top-floorplan-bad-input``).

Sign-off's early check ran on the placed DEF of the second run from a
configuration in the build folder. Lock, placement (taps), constrained,
exceptions and sdc passed in both modes, once that configuration gave port
entries for what the specification's limits leave open: the scan ports in
both modes, the link and ring ports in shift mode, and the
BUFx4_ASAP7_75t_L driver and 4 fF load at every port. Without them the sdc
check fails, so the top's sign-off configuration must carry them. A DEF
holds no core outline, and a core taken from its rows stops short of the
lane rows. The floorplan check read 73.9% on the first placement while it
took the core that way, so it now takes the box round the rows and macros,
and sign-off's own utilization figure, if it takes the rows, will not be the
floorplan's.

Not run or not checked
----------------------

- Clock tree, hold repair at FF (the SRAM inputs need about 50 ps of hold),
  routing and the power grid's static drop. The grid was built but not
  analysed, and the flow ends at placement.
- Timing in shift mode was checked for constraints only, by the early check.
  The lane views are functional only, so shift paths inside the lanes and
  the lanes' scan_en are not seen at the top.
- The lane views come from the lane's placed database. They must be made
  again from the routed lane, whose clock insertion delay the top's tree has
  to match.
- Equivalence of the placed netlist with the RTL and a scan shift simulation
  through the chains were not run.
- The spread of the worst slack between the runs (+29.7 to +100.1 ps) comes
  from synthesis of the same RTL against two lane views, and was not
  studied further.

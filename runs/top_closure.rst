Top closure: input hold, ECO stage and global-route overflow
============================================================

Hold at the request inputs
--------------------------

The top's whole sign-off run at a2118b5 read +0.45 ps on its worst hold path,
and flat timing missed by 0.4 ps at FF on the same kind of path, from
``req_data[82]`` into ``u_intake.second_data_q[82]``. The flow's own report of
that layout read +4.7 ps on it. The three reports agree on the data path and
on the capture clock (288.0 ps at FF), and differ only in the clock network
delay that the input delay counts from:

.. list-table::
   :header-rows: 1

   * - Report
     - Input reference at FF
     - Slack
   * - route stage, lane views
     - 251.9 ps
     - +4.7 ps
   * - flat timing, lanes' own netlists
     - 246.8 ps
     - -0.4 ps

The port budgets count from the register nearest the mean clock arrival. With
the lane views, each lane counts as one register at its clock pin. Flat timing
counts the lanes' own registers, so the mean and the register chosen move, by
5.1 ps in this layout, and sign-off's extraction lands in between (4.25 ps).
Estimated against extracted wires, by contrast, moved the same path by only
0.3 ps (global route +5 ps target, +4.7 ps extracted), and across the lane
boundary the flow and flat timing differ by 0.2 ps (16.3 and 16.1 ps).

The route stage now repairs hold with the functional inputs' minimum delay
10 ps early (``widen_input_hold`` in ``flow/hiu_top/corners.tcl``): the 5.1 ps
shift of the reference, plus the 5 ps that the repair keeps on every path for
wires. The clock stage keeps its 10 ps margin on every path, and widening the
inputs there as well put a hold buffer on ``hit_ready`` (already at +17 ps)
and cost 26 ps of setup at the output clock gate, so only the route stage
does it.

.. list-table::
   :header-rows: 1

   * - Figure, flow extraction at FF unless named
     - a2118b5 flow, rebuilt at 4a972dc
     - 560f267
   * - worst request input, hold
     - +4.7 ps
     - +23.3 ps
   * - worst input of any port (ring), hold
     - not read
     - +14.4 ps
   * - worst lane-boundary path, hold
     - +16.3 ps
     - +16.3 ps
   * - top, setup at SS
     - +160.0 ps
     - +155.8 ps
   * - flat timing, hold at FF, func and shift
     - -0.4 ps (request input)
     - +6.1 ps (inside lane 5)
   * - flat timing, setup at SS, func
     - +30.8 ps
     - +30.8 ps

The 4 ps of top setup went to the extra hold buffers on request inputs. The
top's setup margin stays over 150 ps, and the flat figure, which is the
lane's, is unchanged.

ECO stage
---------

The route stage now ends with the routed database, and ``flow/BLOCK/eco.tcl``
follows it at both levels (``make eco-lane``, ``make eco-top``). It extracts
the routed block, reads the parasitics at SS and FF, and counts setup misses,
hold below 2 ps (the top's functional inputs 10 ps more, as above), and slew,
capacitance and fanout violations. Where there are any, it repairs them in
place: fillers out, repair on the incremental global route, every unchanged
cell locked through detailed placement, the wires of each net on a changed
cell removed and routed again, and fill back in. It then writes the final
database, DEF, netlists and SPEF, and ``build/BLOCK/reports/7_eco.*`` lists the
misses before and after and every cell that was added, resized or moved.

On 560f267 neither level had a miss after routing (``misses before the ECO:
setup 0 hold 0 slew 0 capacitance 0 fanout 0`` in both logs), so the stage
wrote the routed views unchanged and the repair branch did not run. It has
not been exercised on a layout with a miss.

Global-route overflow
---------------------

Global routing of the top ends 2 tracks over the derated capacity, on two
edges, and detailed routing is clean. The edges lie in router cells that
straddle an SRAM's edge, where the macro leaves part of the cell's tracks:
at 560f267 the south-east corner of bank 0's first coefficient SRAM
(117.4, 93.5 um, 6 tracks of capacity) and the strip under lane 2's link
pins (130.5, 192.7 um), where bank 0's return arbiter and dispatcher fan out
to the lanes. Six trials, each from the placement or the floorplan of
560f267, moved the overflow but did not remove it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after global route
     - Where
     - Top setup, final
   * - 560f267
     - 2 tracks, 2 edges
     - bank 0, SRAM corner and north strip
     - +155.8 ps
   * - routability-driven global placement
     - placement unchanged
     - 
     - 
   * - placement density 0.7 to 0.55
     - 1 track, 1 edge (M4)
     - bank 0, south strip (114.0, 90.6 um)
     - not routed to the end
   * - density 0.55, M4 derated as M5 to M7 (0.10)
     - 1 track, 1 edge (M3)
     - bank 0, SRAM corner (100.9, 92.9 um)
     - +139.5 ps
   * - as above, macro halo of four rows north and south
     - 1 track, 1 edge
     - bank 0, SRAM corner (117.4, 93.5 um)
     - +73.4 ps
   * - SRAM row on the router's 0.57 um cell grid (2.06 um north)
     - 231 tracks, 201 edges
     - bank 1, north strip, now 14.6 um tall
     - not judged
   * - padding 6 sites on return arbiters, 2 on dispatchers
     - 1 track, 1 edge
     - bank 1, SRAM top edge (327.2, 177.3 um)
     - +142.6 ps

The SRAM trial shows that the north strip between the SRAMs and the north
lanes (16.7 um) is the tight one, so the row cannot move north. The others
left one track over somewhere along an SRAM edge and gave away 13 to 82 ps of
setup. The layout of 560f267 stays, with the two edges listed as open in the
README. The remaining ways are wider strips (a taller spine, so a new
outline) or the south strip's share of the return traffic moved north, and
neither was tried.

The repair branch was exercised once by hand on the lane of 560f267, with
the hold threshold raised from 2 to 9 ps in a scratch copy of
``flow/hiu_lane/eco.tcl``: 104 endpoints under 9 ps, 401 cells added, 35
resized and 11 moved, 912 nets routed again in 11 s, the router's 42
violations of its first pass down to 0, one endpoint left at 8.9 ps, and
setup unchanged at +30.8 ps. That database was thrown away.

Global-route overflow, second round
-----------------------------------

We read the global routes of the c158956 layout again, from its clock-tree
database with the route stage's settings, and counted the demand of every
horizontal router cell edge by layer from the routing guides. The two edges
over the derated capacity, and the nine after the repair on global routes,
all lie around the channel between bank 0's first and second coefficient
SRAMs (x 117.7 to 133.4 um) and at its two mouths into the north and south
strips. Tracing the nets through those edges back through their buffers
names the traffic:

* bank 0's dispatcher builds each beat from the five SRAMs' read data in and
  south of that channel, and sends it to the data registers of all six
  lanes. For the three north lanes every bit climbs the channel and turns
  east or west in the top rows of the north strip, next to the lanes' M5
  pins;
* bank 0's return arbiter gathers the six lanes' return links in the same
  place (185 and 141 of its cells in the 16 um bins at x 112 to 144 um of the
  north strip, 151 in the channel), and its output runs west to the state
  SRAM;
* the lane configuration registers, whose copies run the length of the north
  strip to lanes 6, 8 and 10.

The strips carry this on M2, M4 and M6, and across the SRAMs only M6 is left
for east-west wires. There the request beats take most of it: 834 nets cross
the first coefficient SRAM of bank 0 on M6 and 614 cross the state SRAM of
bank 1, where M6 reads 8 of its 8 tracks in most router rows. In the north
strip between x 100 and 190 um, M4 averages 5 to 7.5 of its 9 tracks and M6
5 to 6 of 8 in every row. So the horizontal capacity of the spine is nearly
used up at the west end of bank 0, and the overflow is the last one or two
tracks of it, which moves with every small change. Detailed routing has
closed it in every layout that the router finished.

Eight more trials, each a full top layout from the c158956 databases, tested
the causes that this reading left open:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over, first route / after repair
     - Top setup, ECO stage
     - Top hold, ECO stage
   * - c158956 as closed
     - 2 / 9
     - +155.8 ps
     - +9.2 ps
   * - M4 adjustment 0.25 to 0.15 (M4 reaches only the SRAMs' pins)
     - 2 / 9
     - +156.1 ps
     - +9.2 ps
   * - as above, M2 0.20
     - 1 / 4
     - +138.3 ps
     - +9.2 ps
   * - as above, M2 and M3 0.20
     - 1 / 3
     - +145.1 ps
     - +7.5 ps
   * - M4 0.15, M6 straps 0.288 to 0.160 um wide (5% more M6 tracks)
     - 7 / 28
     - 144 router violations left
     - 
   * - soft placement blockages over the channel mouths
     - placement unchanged
     - 
     - 
   * - M4 0.15, M2 0.20, each return arbiter held in the channel east of its
       bank's state SRAM
     - 1,373 / 1,494
     - +82.4 ps after the repair on global routes
     - 
   * - M4 0.15, M2 and M3 0.20, 2 sites of padding on dispatcher cells
     - 4 / 5
     - +105.2 ps
     - +6.8 ps
   * - M4 0.15, M2 and M3 0.20, placement density 0.6
     - 5 / 6
     - +141.5 ps
     - +8.2 ps

Lower adjustments on the pin layers came nearest, with one edge over at the
first route and three after the repair, for 10 to 18 ps of setup, and the
placement changes only moved the overflow or made it worse. The thinner M6
straps freed tracks where they are not short and left the router with
violations at the strap vias. The placer ignores soft blockages, and holding
a return arbiter in one channel crowded it at once. No change that the
outline allows removed the overflow, so the layout of c158956 stays and the
overflow stays listed in ``signoff/pending`` (``top-route-overflow``). The
cause is the spine's height: 117.5 um between the lane rows, fixed at RTL
freeze, of which the SRAMs take 84 um with M6 alone above them. A taller
spine, or a floorplan that takes part of the east-west traffic off the west
end of bank 0, needs a new outline.

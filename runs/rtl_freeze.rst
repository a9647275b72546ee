RTL freeze
==========

The RTL was frozen at commit e1eff71 of the earlier history. The present
history holds the same RTL from commit 817c18c on, and no later commit
touches ``rtl/``.
The outline of both levels was then fixed from the frozen netlists, at the
point of the flow where the trials derived it: after scan insertion, when
every flop is a scan flop and the scan enable tree is in, and before the
placer's repairs, the clock trees and hold buffers. The figures below are the
flow's own reports (``build/BLOCK/reports/3_scan.summary`` and later stages)
from ``make finish-lane finish-top`` in a clean checkout of commit 73ebdce of the earlier history.
The top's placed and routed figures are those of top route run 5, which adds
the return arbiters' padding to that commit and leaves the scan stage as it
was.

Lane
----

The width stays at the 72.036 um lane pitch of the top's rows. The core is
69.876 um wide with a 1.08 um margin, so a row of 0.27 um holds 18.867 um2.
After scan insertion the frozen lane has 19,267 cells (5,364 flops) of
3,482.0 um2 and 23.9 um2 of taps, so 68% needs

  rows = (3,482.0 + 23.9) / (0.68 x 18.867) = 273.3, taken as 273

and the die is 72.036 x 75.87 um (273 rows of 0.27 um plus the margins).
With 274 rows the scan netlist would fill 67.8%. The tile is 0.95 times as
wide as it is tall; its width is set by the lane pitch, so the near-2:1 rule
applies to the top's outline only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Taps (um2)
     - Core (um2)
     - Utilization
   * - after scan insertion
     - 19,267
     - 3,482.0
     - 23.9
     - 5,150.6
     - 68.1%
   * - placed
     - 19,586
     - 3,517.0
     - 23.9
     - 5,150.6
     - 68.7%
   * - routed (sign-off's count, with the tree and hold buffers)
     - 22,248
     - 3,768.5
     - 23.9
     - 5,150.6
     - 73.6%

The earlier outline, 72.036 x 71.82 um, was derived from a netlist before the
register copies for fanout. The frozen lane placed at 72.8% and routed at 78%
in it.

Top
---

The width is fixed by the lane rows: a 4.032 um strip, six lanes at a pitch of
80.064 um (72.036 um and an 8.028 um channel), 4 um to the keep-out and the
40 um keep-out. The height is two lane rows of 75.87 um and the spine, whose
height was set in whole rows so that the top's cells, taps and macros fill
62% of the core less the keep-out after scan insertion.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after scan insertion (31,444 cells, 9,996 flops)
     - 5,622.8
   * - Taps
     - 311.7
   * - Macros: ten SRAMs and twelve lane tiles
     - 79,629.3
   * - Core less the 1,514.8 um2 keep-out
     - 137,989.7
   * - Utilization after scan insertion
     - 62.0%

The twelve lanes take 12 x 72.036 x 75.87 = 65,584.5 um² of the macro area
and the ten SRAMs 14,044.8 um², so the total is 85,563.8 um². The core less
the keep-out must hold 85,563.8 / 0.62 = 138,006.1 um², the core with the
38.92 x 38.92 um of keep-out inside it 139,520.9 um², and at the core width of
518.238 um that is 269.22 um tall. Less the two lane rows (151.74 um) the
spine would be 117.48 um, taken as 435 whole rows, 117.45 um. The die is
520.398 x 271.35 um, an aspect ratio of 1.92 with the long side east-west.

The taps depend on the floorplan: 303.9 um² with the old spine, 307.1 um²
with the new one and bank 0 centred, and 311.7 um² once bank 0 moved east
(*Top route: clock tree to GDS*, section "Overflow in bank 0"). Each gives
the same 435 rows.

Before and after
----------------

The old outlines with the frozen netlists (*Lane route: clock tree to GDS*,
run 3, and *Top route: clock tree to GDS*, run 3) against the new ones
(top route run 5). Utilization is the flow's, with taps counted, and at the
top with macros counted over the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - die (um)
     - 72.036 x 71.82
     - 72.036 x 75.87
     - 520.398 x 260.82
     - 520.398 x 271.35
   * - rows or spine
     - 258 rows
     - 273 rows
     - spine 115.02 um
     - spine 117.45 um
   * - width to height
     - 1.00
     - 0.95
     - 2.00
     - 1.92
   * - after scan insertion
     - 72.0%
     - 68.1%
     - 61.9%
     - 62.0%
   * - placed
     - 72.8%
     - 68.7%
     - 63.0%
     - 63.0%
   * - routed
     - 78.2%
     - 73.6%
     - 62.9%
     - 62.8%
   * - WNS and hold WNS, routed (ps)
     - +42.0, +6.5
     - +30.8, +6.1
     - +27.8, +8.1
     - +156.3, +6.2

The top read 61.9% after scan insertion before because its lane tiles were
smaller than the frozen lane needs, not because its own cells changed. The
routed top has 44,551 cells.

Sizing
------

At twelve lanes the placed instances, taps and fill aside, are 12 x 22,248
routed lane cells plus 44,551 top cells, 311,527 in all, 6% under the
specification's 330,000. LANES stays at 12, its largest allowed value.

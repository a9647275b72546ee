Top grid
========

The top's first whole sign-off run failed on static drop (4.21% on VDD and
5.47% on VSS against 2.0%) and on 163 V1 corner spacing markers. Both came
from the grid.

The V1 cuts of the M1-to-M5 connection sat on bare M1 rails, and a cell's or
signal's V1 on the first M2 track stood 27 nm away corner to corner, against
the kit's 30 nm. The lane had cleared the same rule with M2 rails over its M1
rails, and the top now has them too (``flow/hiu_top/floorplan.tcl``).

The drop was worst over the lanes farthest from a feed point. The M8 and M9
straps were 1.6 um wide with one of each rail every 21.6 um, and each bump was
a single feed point on one strap, so a bump's current crowded into a few um of
thin M9. The kit allows no M8 or M9 wider than 2 um, so the straps now stand
every 7.2 um per rail, and each bump is modelled as the 16 um pad it is, with
feed points on every strap of its rail under the pad
(``scripts/feed_points.py``, ``make feed-points``). The bump pitch of 50 um
per rail is unchanged, and ``doc/integration.rst`` states it for the chip.

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - Power
     - Drop VDD
     - Drop VSS
     - V1.S.3
   * - 73ebdce (earlier history), whole run
     - M8, M9 at 21.6 um, one point a bump
     - 222.3 mW
     - 4.21%
     - 5.47%
     - 163
   * - 475a530, ``--only power,ir``, lanes without their own power
     - M8, M9 at 21.6 um, one point a bump
     - 69.5 mW
     - 1.92% (worst rail)
     -
     - not run
   * - cf68fba, ``--only power,ir``, lanes without their own power
     - M8, M9 at 7.2 um, pads
     - 70.0 mW
     - 0.44% (worst rail)
     -
     - 0 (``--only drc``)
   * - a2118b5, whole run
     - M8, M9 at 7.2 um, pads
     - 221.2 mW
     - 1.15%
     - 0.97%
     - 0

The two ``--only`` runs had no whole lane run in their build, so each lane
counted only with its Liberty's power. They compare the grids at the same
activity. The route stage's figures at cf68fba: setup WNS +160.0 ps, hold
WNS +4.7 ps, global route 2 tracks over the derated capacity on 2 edges at
the spine's west edge (x = 117 to 131 um), and no router violation after
detailed routing. The M2 rails cost no overflow elsewhere.

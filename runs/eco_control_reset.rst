Release 1.1 ECO: CONTROL.enable resets to 0
===========================================

Release 1.1 changes the reset value of both copies of ``CONTROL.enable``: the
ring node's ``control_q`` and bit 32 of the core's ``config_q``
(``CONFIG_RESET``). The change is ``eco/control_reset/rtl.patch``, which make
applies to a copy of ``rtl/`` under ``build/hiu_top_control_reset/src/``. The
ECO stage (``eco/control_reset/eco.tcl``) starts from the routed 1.0 top's
final database, ``build/hiu_top/final/hiu_top.odb``, which make rebuilds
unchanged from the 1.0 sources, and the lane is not touched.

Netlist change
--------------

Synthesis of the patched top with the 1.0 script and views gave 32,336 cells
against 31,015 for the 1.0 RTL, so synthesis rebuilt far more than the two
registers, and the ECO copies only their cones. ``scripts/eco_cones.py``
simulates both netlists from the same random register states and inputs
(256 patterns) and compares every register input, macro input and output
port, 13,482 in all, scan paths aside. Exactly the two enable registers
differ, which the stage requires. Each register's new cone is copied from the
patched netlist and cut where a net of the routed 1.0 netlist already has the
same function, and the 1.0 gates that then drive nothing are removed. The
edit, from ``build/hiu_top_control_reset/eco/edit.rpt``:

.. list-table::
   :header-rows: 1

   * - Change
     - Cell
     - Connections
   * - added
     - ``eco_control_reset_1`` AO32x1
     - A1 ``_16443_``, A2 and A3 ``_16247_``, B1 ``_16511_``, B2 ``eco_control_reset_net2``; drives ``config_q[32]``/D
   * - added
     - ``eco_control_reset_2`` INVx1
     - A ``_16445_``
   * - added
     - ``eco_control_reset_3`` AO32x1
     - A1 ``eco_control_reset_net4``, A2 and A3 ``_27941_``, B1 ``_16552_``, B2 ``_27942_``; drives ``control_q``/D
   * - added
     - ``eco_control_reset_4`` AO32x1
     - A1 ``_16246_``, A2 ``_27943_``, A3 ``_15511_``, B1 ``_15532_``, B2 ``_27940_``
   * - removed
     - ``_37506_`` OA22x2
     - the 1.0 input of ``config_q[32]`` (``_16512_``)
   * - removed
     - ``_48917_`` OA331x1, ``_48918_`` AO21x1
     - the 1.0 input of ``control_q`` (``_27945_``)

Both registers stay the 1.0 scan flops, under their 1.0 names, in their
places and on their chains: only the D pin moves to the new cone. No cell is
resized or moved.

Placement and routing
---------------------

Each new cell takes the nearest run of filler-only sites within 20 um of the
register or new cell that it drives, placed from the register back. The four
cells sit 0.16 to 0.81 um from their loads. Five fillers were removed and one
filler fills the site left over, and the frozen check does not count fillers.

The nets on the removed gates' pins and the new nets lose their wires: the
two old input nets and the net between the two removed gates of
``control_q`` are gone, four nets are new, and twelve 1.0 nets that lost a
pin were routed again from scratch. The router then ran on the whole
database with all other wiring in place and left no violation. A comparison
of the 1.0 and ECO DEFs net by net (``NETS`` section) found wiring changed on
15 surviving nets: the twelve above, two nets that only gained a pin on a new
cell (``_15511_`` and ``_16443_``, extended by the router from their 1.0
wires), and one neighbour, ``net89899`` (a repair buffer's net beside
``eco_control_reset_4``), whose M5 via moved 0.048 um along its M4 wire. No
clock net changed, so the clock tree's wires are those of 1.0, and the
sign-off run times the clocks again on the ECO layout in any case. The
sign-off command counts 22 nets rerouted (15 changed, 4 new, 3 removed),
which is the goal in ``signoff/hiu_top_control_reset.toml``, taken from this
run. Rerunning the stage gave byte-identical DEF and netlists.

Timing of the changed paths
---------------------------

From ``reports/eco.paths_before.rpt`` (the 1.0 database with its SPEF) and
``reports/eco.paths_after.rpt`` (the ECO database, extracted again), the
worst path of each kind through the two register inputs, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - 1.0
     - ECO
   * - ``snapshot_q[96]`` to ``control_q``, setup
     - SS
     - 786.0
     - 783.6
   * - ``offer_data_q[32]`` to ``config_q[32]``, setup
     - SS
     - 810.2
     - 804.1
   * - core reset synchronizer to ``config_q[32]``, setup
     - SS
     - 294.9
     - 323.5
   * - ``config_q[32]`` to itself, hold
     - FF
     - 52.2
     - 46.0
   * - ``control_q`` to itself, hold
     - FF
     - 41.7
     - 40.2

None of these is near the block's worst path, so the stage's worst setup and
hold slack are 1.0's (155.8 ps and 9.2 ps in the flow's own timing), and it
needed no repair.

Equivalence
-----------

The sign-off command's equiv check compares the ECO netlist with the patched
synthesis and passes. The equivalence tool proved the ECO netlist against
the patched RTL in two runs (``make equiv-eco``): the patched synthesis
against the patched RTL with the synthesis's stages as hints (12 s), and the
ECO netlist against the patched synthesis (40 s). A single run of the ECO
netlist against the patched RTL gave no answer within its 900 s budget, once
with the patched synthesis's stages as hints and once with the 1.0
synthesis's (no verdict, exit 2), because the ECO netlist has the 1.0
synthesis's structure, which neither ladder of stages describes. The bad
input, the 1.0 netlist against the patched synthesis, is found not
equivalent, as it must be.

What went wrong on the way
--------------------------

- The first edit removed a 1.0 inverter whose output the new cone still
  read, because the sweep did not count the new cells' loads. The ECO stage
  stopped on it (``_27942_ still has loads``), and the sweep was mended.
- A cell that feeds another new cell cannot be placed before it; the stage
  now places the cones from the register back.

Sign-off against the 1.0 top
----------------------------

From the whole runs of both tops in ``make signoff`` of 85277f2
(*Release 1.1*), both SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - ECO top
   * - Setup slack (func, SS) and hold slack (func, FF)
     - +157.8 ps, +9.2 ps
     - +157.8 ps, +9.2 ps
   * - Flat timing, setup and hold inside a lane
     - +30.8 ps, +6.1 ps
     - +30.8 ps, +6.1 ps
   * - Power at the workload
     - 221.34 mW
     - 221.12 mW
   * - Static drop, VDD and VSS
     - 1.15%, 0.97%
     - 1.15%, 0.97%
   * - DRC, judged markers in the windows drawn
     - 0
     - 0
   * - Frozen items changed; cells added, removed, resized, moved; nets rerouted
     - (start)
     - 0; 4, 3, 0, 0; 22

The margins did not move, because no path through the changed registers is
near the worst ones. The power differs because the patched bench's workload
run powers up with the enabling writes, so its activity differs slightly
over the same window.

The bench on both RTLs
----------------------

The patched top bench (``eco/control_reset/tb.patch``) was also run on the
unpatched 1.0 RTL, through a scratch design file, and every one of its twelve
runs failed where 1.0 behaves differently, first on the power-up read of
``CONTROL``::

  ERROR at 81.300 ns, core cycle 84, ring cycle 16: register 01 reads 00000001, expected 00000000

The other failures, and the run with only the ring node's half of the patch
(review finding R1), are listed in *Verification beyond sign-off*, section
"Release 1.1 top bench". On the patched RTL all twelve runs pass, in the
sign-off run above as well.

Project checks on the ECO
-------------------------

Scan shift through all 16 chains of the ECO netlist passes, and fails when
``control_q``'s scan input is tied off (review finding R4). Flat timing in
both modes at SS and FF gives the 1.0 figures: setup +30.8 ps and hold
+6.1 ps inside a lane, +200.1 ps and +16.2 ps across the lane boundary. The
four-state run of the patched RTL passes. ``make check-routed-eco`` finds no
router violation, no net without wires, no supply pin off its rail, the 22
macros legal and no negative slack.

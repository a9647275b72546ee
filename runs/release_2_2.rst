Release 2.2
===========

Release 2.2 adds ``CONTROL.idle`` and ID revision 2 (*Gorlitz-HIU
interface*, section "Idle") to release 2.1's routed tops of both grades, as
a metal-only change in spare cells (*Gorlitz-HIU specification*, section
"Release 2.2 ECO"). The lanes are release 2.1's.

Figures in the sections up to "Sign-off" come from the development
build of commit 7a6d2ce (``build/hiu_top_idle_status`` and
``build/hiu_top_1200_idle_status``), whose databases are those that make
builds again from that commit, unless it names another run. The release run's figures are in "Sign-off" and the check table.

The change
----------

The edit applies ``eco/idle_status/changes.txt`` to the grade's release
2.1 top after its final DEF has passed the comparison with release 2.1's
checksum. In both grades it reported::

  ECO: 54 spare cells used, 119 nets changed, 42 of them tapped

The 119 nets are 51 new nets (``eco_idle_*``), 42 tapped nets that keep
their wiring and gain a branch, the former D nets of
``u_ring_node.out_data_q[0]`` and ``[1]``, and 24 tie nets that a used pin
left or joined. The same 54 cells are used in both grades.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Group
     - Cells used
     - Function
   * - ``r02c00``
     - ``nor0``, ``ao22``, ``nand1``
     - data beat of a response for the node, address 0 or 1
   * - ``r02c01``
     - ``nand0``, ``nand1``, ``nor0``, ``ao22``
     - address bits 7:5, response bit 1 (ID's 1, ``CONTROL``'s idle)
   * - ``r02c02``
     - ``ao22``
     - the node's capture
   * - ``r02c06``
     - ``nor0``, ``nor1``
     - each bank at 256 free slots with a slot reserved
   * - ``r02c07``
     - ``nor0``, ``nor1``, ``nand0``
     - bank 0's count bits 7:4 all ones
   * - ``r02c08``
     - ``nor0``, ``nor1``, ``nand0``, ``buf``
     - bank 1's count bits 7:4 all ones
   * - ``r03c00``
     - ``inv0``, ``inv1``, ``nor0``, ``nor1``, ``ao22``, ``xor``, ``flop``
     - the node's copy on ``ring_clk`` with its reset and hold loop, ID
       response, response bit 0
   * - ``r03c01``
     - ``buf``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``ao22``, ``xor``, ``flop``
     - enable copy carried east, snapshot bit 97 on ``core_clk``, address
       bits 4:1, ``CONTROL`` response, ID's bit 1
   * - ``r03c02``
     - ``nand1``, ``ao22``
     - snapshot load and hold multiplexer of bit 97
   * - ``r03c04``
     - ``nand0``, ``nor0``, ``buf``
     - the sample, driven west
   * - ``r03c05``
     - ``buf``, ``inv0``, ``inv1``, ``nor0``, ``nand0``
     - intake taps (``expect_second_q``, ``req_ready_q``), slots free and
       reserved
   * - ``r03c06``
     - ``buf``, ``nor0``, ``nor1``, ``ao22``, ``flop``
     - ``reserve_valid_q`` tap, the slot term registered on ``core_clk``
   * - ``r03c07``
     - ``nor0``, ``nor1``, ``nand0``, ``nand1``
     - bank 0's count bits 3:0, bank 1's count bits 3:0 all ones
   * - ``r03c08``
     - ``nor0``, ``nor1``
     - bank 1's count bits 3:0

Route
-----

``flow/eco/route.tcl`` routed the 119 nets on M2 to M5 with every other
net held. In each grade a branch moved four times to the next nearest old
pin of its tapped net, twice because the pin had no access left and twice
because the branch broke a rule with a neighbour. The router's last report
listed 8 violations in the 1.05 GHz top and 7 in the 1.2 GHz top, every one
with a tapped net or a branch among its sources. The route step leaves
those to the rule check of the whole result, because the scratch design
holds a tapped net and its branch as two nets, and that check found
none::

  hiu_top       router violations: 8, of which 8 of tapped nets and branches
                rule violations in the result: 0
                held nets compared: 48979, changed nets skipped: 77, tapped nets with every old wiring element kept: 42 of 42
                ECO route: 119 nets in 47 s
  hiu_top_1200  router violations: 7, of which 7 of tapped nets and branches
                rule violations in the result: 0
                held nets compared: 49255, changed nets skipped: 77, tapped nets with every old wiring element kept: 42 of 42
                ECO route: 119 nets in 43 s

The finish stage extracted and timed both tops without repair and found no
miss (``7_eco.misses.rpt``)::

  after: setup 0 hold 0 slew 0 capacitance 0 fanout 0 port_buffers 0

Masks changed
-------------

``make layer-diff-eco`` compared each ECO top's GDS with the GDS of the
grade's release 2.1 top (``reports/layer_diff.tsv``). Both passed with
changes on M1 to M5 and V1 to V4 only. The changes on M1 and V1 are the
landings of vias on cell pins, since the change's nets have no M1 wire.
Shapes are counted per layer, and the area is that of the difference
between the two masks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Added, 1.05 GHz
     - Removed, 1.05 GHz
     - Area, 1.05 GHz (um²)
     - Added, 1.2 GHz
     - Removed, 1.2 GHz
     - Area, 1.2 GHz (um²)
   * - M1
     - 197
     - 124
     - 0.127
     - 195
     - 119
     - 0.124
   * - V1
     - 197
     - 124
     - 0.104
     - 195
     - 119
     - 0.102
   * - M2
     - 826
     - 313
     - 1.232
     - 792
     - 330
     - 1.218
   * - V2
     - 333
     - 35
     - 0.119
     - 304
     - 42
     - 0.112
   * - M3
     - 1,243
     - 83
     - 1.122
     - 1,185
     - 89
     - 1.144
   * - V3
     - 461
     - 16
     - 0.206
     - 453
     - 12
     - 0.201
   * - M4
     - 2,123
     - 29
     - 42.856
     - 2,217
     - 19
     - 43.829
   * - V4
     - 923
     - 2
     - 0.533
     - 993
     - 0
     - 0.572
   * - M5
     - 1,388
     - 3
     - 28.648
     - 1,495
     - 0
     - 29.020
   * - V5 to V8, M6 to M9, every base layer and text layer
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The changes lie within x 16.7 to 289.0 um and y 149.7 to 192.1 um in the
1.05 GHz top, and x 26.0 to 289.0 um and y 149.5 to 190.5 um in the
1.2 GHz top. In both, every placed instance (1,436,853 and 1,434,629 with
fill and taps), every master and every via cell are those of release 2.1.
The comparison also found two M2 shapes in each top, and one M3 shape in
the 1.05 GHz top, that are the same on both sides but for their net's
name.

Timing
------

The flow's own figures of the finish stage, in ps, against those of the
grade's release 2.1 top as make rebuilds it (``reports/7_eco.summary`` of
each):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.05 GHz, release 2.1
     - 1.05 GHz, ECO
     - 1.2 GHz, release 2.1
     - 1.2 GHz, ECO
   * - Setup WNS at SS
     - +128.8
     - +128.9
     - +29.3
     - +30.6
   * - Hold WNS, SS and FF
     - +9.3
     - +9.3
     - +6.6
     - +6.6
   * - Cells
     - 46,223
     - 46,223
     - 46,503
     - 46,503

Release 2.1's sign-off gave +130.7 ps (1.05 GHz) and +30.9 ps (1.2 GHz) for
the tops' setup slack (*Release 2.1*). The ECO's sign-off figures are in
"Sign-off" below.

The worst paths through the change's new nets
(``reports/7_eco.change_paths.rpt``, one path an endpoint), in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Grade
     - Corner
     - Worst setup
     - Worst hold
   * - 1.05 GHz
     - SS
     - +256.5, ``u_intake.expect_second_q`` to ``spare_r03c01_flop``
     - +125.4, ``u_core_config.snapshot_request_q`` to ``spare_r03c01_flop``
   * - 1.05 GHz
     - FF
     - +542.3, ``u_core_config.config_q[32]`` to ``spare_r03c01_flop``
     - +59.5, ``u_core_config.snapshot_request_q`` to ``spare_r03c01_flop``
   * - 1.2 GHz
     - SS
     - +83.3, ``u_intake.reserve_valid_q`` to ``spare_r03c01_flop``
     - +111.2, ring reset synchronizer to ``spare_r03c00_flop``
   * - 1.2 GHz
     - FF
     - +419.1, ``u_intake.reserve_valid_q`` to ``spare_r03c01_flop``
     - +54.2, ring reset synchronizer to ``spare_r03c00_flop``

The slot term reaches ``spare_r03c06_flop`` with +460.6 ps (1.05 GHz) and
+326.3 ps (1.2 GHz) at SS, and the crossing into the node's copy uses 189.6
of its 952 ps in the 1.05 GHz top (+734.3 ps) and leaves +575.1 ps of its
833 ps in the 1.2 GHz top. The 1.2 GHz top's worst path runs the whole
sample from the intake along the spine::

  Fanout    Cap   Slew  Delay   Time   Description
       5   10.6  138.9  122.0  618.1 ^ u_intake.reserve_valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       3   19.1  123.2   87.8  705.9 ^ spare_r03c06_buf/Y (BUFx2_ASAP7_75t_L)
       1    1.5   45.3   42.1  748.1 v spare_r03c05_nor0/Y (NOR2x1_ASAP7_75t_L)
       1   11.6  152.2   78.6  826.6 ^ spare_r03c05_nand0/Y (NAND2x1_ASAP7_75t_L)
       1    0.7   36.9   34.6  861.3 v spare_r03c04_nor0/Y (NOR2x1_ASAP7_75t_L)
       1   26.3  131.4   63.4  924.7 v spare_r03c04_buf/Y (BUFx2_ASAP7_75t_L)
       1    8.5   84.2  127.9 1052.6 v spare_r03c01_ao22/Y (AO22x1_ASAP7_75t_L)
       1    8.8   85.8   81.3 1133.8 v spare_r03c02_ao22/Y (AO22x1_ASAP7_75t_L)
                  86.4    4.2 1138.0 v spare_r03c01_flop/D (SDFHx1_ASAP7_75t_L)
                              1221.3   data required time
                                83.3   slack (MET)

The report covers paths through the new nets only. The tapped nets' own
paths to their old loads are in the top's whole timing above.

Picture
-------

``doc/images/hiu_top_idle_status.png`` and
``doc/images/hiu_top_1200_idle_status.png`` were made by ``make
image-eco`` (``scripts/eco_image.py``) from the development build's GDS of
each top. They show the used spares, outlined and labelled by group, and
the change's metal on M1 to M5 in magenta, over the spine from x 8 um
(1.05 GHz) or 17 um (1.2 GHz) to 298 um, in two panels. 118 of the 119 change nets have wires.
``spare_r03c01_hi`` has none, because every pin that it fed is used and
moved off it, so only its tie cell is left on it.

Failed attempts
---------------

1. The first change computed the slot term without a register. At
   1.05 GHz it missed setup by 45.4 ps (``free_count_q[5]`` to
   ``spare_r03c01_flop``), with slews up to 293 ps on the spares' x1
   drivers over 65 um. At 1.2 GHz the router left 3 end-of-line
   violations between two change nets on the B pins of ``r03c01``'s
   ``AO22x1``. Two pin swaps did not clear them, and that use of the
   ``AO22x1`` was moved.
2. With the slot term registered and the intake tapped through ``r03c03``
   and ``r03c04``, the 1.2 GHz top had 398 setup misses, worst
   -195.7 ps. The intake's registers lie at x 216 um in that top and at
   x 130 um in the 1.05 GHz top, and the tap on ``reserve_valid_q``'s QN
   93 um away gave that existing critical net a slew of 648 ps.
3. The taps moved to ``r03c05`` and ``r03c06``, beside the 1.2 GHz top's
   intake and 55 to 90 um east of the 1.05 GHz top's, with the sample computed east and driven west by a
   spare buffer and the enable copy brought east through ``r03c01``'s
   buffer. Neither grade had a miss.
4. The layer comparison then found shapes on M6, M7, V5 and V6 lost in the
   1.05 GHz top, on tapped nets that release 2.1 had routed partly on M6
   and M7 (``reserve_valid_q``'s QN, ``in_valid_q``'s QN and a spare flop's
   scan net). The data beat was then taken from ``out_valid_q``'s D net
   instead of ``in_valid_q``, ``r03c01``'s flop was used in place of the
   spare flop whose scan net ran on M6 and M7, and the route was changed to
   keep every tapped net's wiring and add only a branch. That is the
   change above.

Project checks
--------------

The development build holds results of the project's checks for some of
the ECO's targets. Those of flat timing and the spare, routed-level, scan
and equivalence checks are older than the build's final ECO databases,
which an edit with a later change list replaced (the spare check's log
counts 56 used spares, the final list 54), so they belong to an earlier
change. The table gives flat timing of that change for orientation only.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Development build
     - Release run
   * - ``flat-timing-eco``, 1.05 GHz
     - func SS setup +43.3 ps, FF hold +6.6 ps, on the earlier change
     - func SS setup +43.3 ps, FF hold +6.6 ps, +24.9 ps across the lane
       boundary, shift passes
   * - ``flat-timing-eco``, 1.2 GHz
     - no result in the development build
     - func SS setup +8.3 ps, FF hold +6.6 ps, +19.6 ps across the boundary
   * - ``layer-diff-eco``, both grades
     - PASS, M1 to M5 and V1 to V4 changed (above)
     - PASS in both grades, M1 to M5 and V1 to V4 changed; the ECO DEFs
       equal the development build's byte for byte
   * - ``four-state-eco``, ``equiv-eco``, ``scan-shift-eco``,
       ``check-spares-eco``, ``check-routed-eco``
     - results of the earlier change only
     - pass in both grades (both equivalence proofs equivalent, every chain
       shifts, 54 used spares as listed)
   * - Bad inputs of the project's checks
     - not read for this record
     - each fails for its own reason (17 of them in the log, the ECO's
       among them)

Release 2.1's flat timing of the 1.05 GHz grade was +43.3 ps setup and
+6.6 ps hold (*Release 2.1*). The patched bench's new checks fail on release
2.1's RTL, and ``workload``'s drain sequence fails on
``tests/cases/idle_status/idle_ignores_req_ready.patch`` (review R16), as
the commit of the patches records. Their logs are not in the development
build.

Sign-off
--------

The configurations ``signoff/hiu_top_idle_status.toml`` and
``signoff/hiu_top_1200_idle_status.toml`` hold each ECO top to the locked
top limits, freeze its pins, pin order, outline, base layers, clock tree,
M6 to M9 and V5 to V8 against the grade's release 2.1 top, and set goals
of 0 cells added, removed, resized or moved and exactly 119 nets rerouted.

A partial sign-off run of an earlier 1.2 GHz ECO build, whose change list
was not yet the final one, passed the ``[frozen]`` check on all 13 items
with 0 cells added, removed, resized or moved. Its equivalence check passed
without a register map. That run does not stand for the release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``hiu_top_idle_status``
     - ``hiu_top_1200_idle_status``
   * - Whole run (``--record``), release run
     - SIGNOFF PASS, 30 passed; release SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed; release SIGNOFF PASS, 31 passed
   * - Setup slack, hold slack
     - +131.9 ps, +9.0 ps
     - +31.1 ps, +5.4 ps
   * - ``[frozen]`` items (pins, pin order, outline, base layers, clock
       tree, eight layers)
     - 13 of 13, 0 changes each
     - 13 of 13, 0 changes each
   * - Goals: cells added, removed, resized, moved, nets rerouted
     - 0, 0, 0, 0, 119
     - 0, 0, 0, 0, 119
   * - Crossings, with the idle bit's qualified entry
     - 140, every one listed
     - 140, every one listed
   * - Bench, coverage and mutants of the patched bench
     - 12 runs pass; lines 99.3%, branches 98.8%; mutants 90% and 90%
     - the same at 833 ps
   * - Power, drop
     - 220.4 mW; 1.16% (VDD), 0.98% (VSS)
     - 251.6 mW; 1.35% (VDD), 1.14% (VSS)
   * - Lanes (``hiu_lane``, ``hiu_lane_1200``)
     - PASS 27, release PASS 28; +49.6 ps, +5.9 ps
     - PASS 28, release PASS 29; +17.1 ps, +6.5 ps

These come from ``make release`` of commit 364cdb8 on a clean clone beside
the working checkout. Its first step, ``make signoff``, built every level of
both grades, passed the four whole runs with ``--record`` and the project's
checks of both grades (the rebuilt release 2.1 DEFs equal to the committed
checksums, every bad input failing for its own reason). Its second step
started with the default of four sign-off jobs; it was stopped at its start
and the same targets were run again in the same build as ``make -j 2
THREADS=8 SIGNOFF_JOBS=12 release-runs handoff``, which changes only how many
checks run at once, so that it ended within the working session. The four
release runs passed, and the hand-off wrote both grades, 23 files each, with
release 2.2, the grade, the changed masks and clean commit 364cdb8 in each
manifest. Every figure in the table equals that of the earlier ``make
release SIGNOFF_JOBS=12`` of commit 39487f2, whose design inputs are the
same; of the project checks' figures, the 1.2 GHz flat hold across the lane
boundary reads +19.6 ps here where +19.7 ps was recorded from that run,
whose build is no longer kept, and the project checks table above gives
this run's figures. That earlier run passed its whole and release runs and the project's
checks, but its hand-off stopped on an empty extra SDC in the lanes' rules,
which the script took for a file; commit b564466 fixed that script.

CI
--

A CI run of 7ad287a ended with exit 2 after 628 s: the compiles of the
top's coverage and mutant benches failed with no compiler message, and the
1.2 GHz grade's part ended in an error as well. The machine's disk then had
about 5 GB free, the rest held by the build folders of two release runs and
a clone, so the likely cause is a full disk; that run's logs are not kept,
so this is not confirmed. With 92 GB free and nothing else running,
``.ci/run`` of 7ad287a on a clean clone passed in 1,046 s, with at most
18 GB of memory in use and 16 GB of disk written. That is within the
30-minute aim, so both grades' ECOs stay in CI.

Open
----

- A mutant in which idle ignores the core's enable copy would probably
  survive, because no run aims a sample at the edge after an enabling
  offer. It was not drawn or run.
- The clearing of the node's copy by a ring reset is seen at the ports only
  with the core held in reset.
- The interface's age bound of the counters was corrected to
  770 T\ :sub:`c` + 9 T\ :sub:`r` with this release. The bench's counter
  checks keep their own, looser limit (``top-bench-counter-age`` in
  ``signoff/pending``).

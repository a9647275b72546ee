Hand-off views
==============

``make handoff THREADS=4`` was run on commit a7f23b6, on the routed build of
commit 6d42933. That build holds both levels from ``make finish-lane
finish-top``, and every stage checksum in it matched its inputs, so no layout
stage ran again. The flow's files are the same at 6d42933 as at c158956, the
commit of *Closure run*. The final databases had the SHA-256 prefixes
``6a0252701ccf0c52`` (``hiu_lane.odb``) and ``6ff2a35478428dd4``
(``hiu_top.odb``), and ``build/handoff/MANIFEST.csv`` gives those of every
hand-off file.

With the top's views, the resolved constraints, the lane reports and the
flat runs all still to be made, the target took 2 min 37 s (5 min 17 s of
processor time). Called again with nothing to do it took 23 s, which is the
checksums of the large databases and the manifest.

Files
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Bytes
     - Corner or mode
   * - ``hiu_lane/hiu_lane.gds``
     - 32,168,560
     -
   * - ``hiu_lane/hiu_lane.lef``
     - 47,144
     - SS
   * - ``hiu_lane/hiu_lane.v``, ``hiu_lane.pwr.v``
     - 5,008,076 and 6,873,206
     -
   * - ``hiu_lane/hiu_lane.spef``
     - 23,262,589
     - every corner
   * - ``hiu_lane/hiu_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 775,860, 781,002 and 811,561
     - SS, TT, FF
   * - ``hiu_lane/hiu_lane.func.sdc``, ``hiu_lane.shift.sdc``
     - 151,817 and 151,827
     - func, shift
   * - ``hiu_lane/hiu_lane.stage_balance.rpt``
     - 1,872
     - SS, func
   * - ``hiu_lane/hiu_lane.fanout.rpt``
     - 480,385
     -
   * - ``hiu_top/hiu_top.gds``
     - 210,253,574
     -
   * - ``hiu_top/hiu_top.lef``
     - 82,240
     - SS
   * - ``hiu_top/hiu_top.v``, ``hiu_top.pwr.v``
     - 61,756,346 and 96,619,046
     -
   * - ``hiu_top/hiu_top.spef``
     - 110,499,973
     - every corner
   * - ``hiu_top/hiu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1,303,403, 1,300,012 and 1,305,786
     - SS, TT, FF
   * - ``hiu_top/hiu_top.func.sdc``, ``hiu_top.shift.sdc``
     - 272,457 and 272,363
     - func, shift
   * - ``model_vs_flat.csv``, ``MANIFEST.csv``
     - 3,515 and 3,852
     - SS, FF

The kit has one set of extraction rules, and sign-off's corners read the same
rules at SS, TT and FF, so each level has one SPEF.

Abstract and constraints
------------------------

The top's abstract is written with every used layer blocked over the whole
block. The blockages on M1 to M7 (and the cuts between them) are then cut
around the 40 um keep-out, after the script has found no cell, supply shape
or signal wire below M8 there. ``scripts/check_abstract.py`` passed it::

  PASS build/hiu_top/views/hiu_top.lef: keep-out free on M1 to M7, VDD and VSS on M9, 492 signal pins on their edges

The same check failed the abstract as the layout tool writes it, before the
cut (seven blockages from M1 to M7 in the keep-out), and
``make check-abstract-bad-input`` fails it on
``tests/cases/check_abstract/keepout_obstruction.lef``::

  FAIL obstruction on M3 at (0.0, 0.0, 520.398, 271.35) lies in the keep-out
  FAIL VSS has shapes on M8, not on M9 alone

The guard before the cut stopped with "the keep-out holds 30585 shapes below
M8" when it was run once by hand with a 60 um square in place of 40 um.

Each resolved SDC was read back on its routed level in a session of its own,
and gave the same worst slacks at SS and FF as the project's SDC, in ps:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Endpoints
   * - lane, func
     - 30.77
     - 14.46
     - 246.79
     - 6.13
     - 10,792
   * - lane, shift
     - 4,780.33
     - 14.46
     - 4,873.17
     - 6.13
     - 10,792
   * - top, func
     - 155.79
     - 27.72
     - 321.56
     - 9.20
     - 23,562
   * - top, shift
     - 440.80
     - 27.72
     - 647.78
     - 9.20
     - 23,562

These are the ECO stage's own figures with the lanes as models, not flat
timing, and the same as in *Top closure*.

Both guards were seen to fail once by hand. With the lane's resolved copy
changed to a setup uncertainty of 20 ps, the read-back gave 40.77 ps and
256.79 ps of setup slack and make stopped ("the resolved hiu_lane func
constraints time differently"). The search for a ``source`` line or the
sign-off procedures finds both in the project's own SDC.

Timing models against flat timing
---------------------------------

We compared each model's boundary arcs with flat timing of the top, in which
every lane is its routed netlist with its own SPEF
(``scripts/flat_boundary.tcl``). Both sides use the models' constraints, the
functional SDC without ``set_driving_cell``. The lane's model is judged in
place, on lanes 0 and 11: for an input we take the latest (setup) or earliest
(hold) time at which the top's driver of the lane pin may switch, and for an
output the arrival at the top pin that it reaches, once with the lane as its
model and once flat. The difference between the two is the model's error,
added here to the model's own constraint or clock-to-output arc from the lane
clock pin. The top's model is read from its Liberty at zero slew and at the
pin's own capacitance plus the 4 fF load. Its flat side is the required time
at an input, less the uncertainty that the model leaves to the chip, or the
arrival time at an output. The pins compared are those in
``scripts/boundary_arcs.tcl`` (17 of each lane, 19 of the top's ports), each
rising and falling. Each figure is in ps, at the pin and edge with the
largest difference in its group at that corner, which
``build/handoff/model_vs_flat.csv`` names together with the mean difference.

Lane model (``hiu_lane_SS.lib`` and ``hiu_lane_FF.lib``) against the flat top:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - dispatch
     - hold
     - 77.0
     - 76.4
     - -0.6
     - 58.4
     - 58.1
     - -0.2
   * - dispatch
     - setup
     - -25.5
     - -25.0
     - +0.5
     - -28.8
     - -28.6
     - +0.2
   * - configuration
     - hold
     - 67.6
     - 66.9
     - -0.6
     - 50.0
     - 49.7
     - -0.2
   * - configuration
     - setup
     - -12.6
     - -12.1
     - +0.5
     - -18.4
     - -18.2
     - +0.2
   * - dispatch credit
     - clock to output (early)
     - 293.9
     - 293.2
     - -0.7
     - 168.0
     - 167.2
     - -0.8
   * - dispatch credit
     - clock to output (late)
     - 335.5
     - 334.5
     - -1.0
     - 193.5
     - 192.5
     - -1.0
   * - return
     - clock to output (early)
     - 266.1
     - 264.9
     - -1.1
     - 153.4
     - 152.4
     - -1.0
   * - return
     - clock to output (late)
     - 311.4
     - 309.7
     - -1.6
     - 178.0
     - 176.7
     - -1.2

Top model (``hiu_top_SS.lib`` and ``hiu_top_FF.lib``) against the flat top:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - request
     - hold
     - 255.3
     - 255.3
     - +0.0
     - 194.0
     - 194.0
     - +0.0
   * - request
     - setup
     - -129.4
     - -129.6
     - -0.2
     - -82.9
     - -83.0
     - -0.1
   * - hit ready
     - hold
     - 313.7
     - 313.7
     - +0.0
     - 201.0
     - 201.0
     - +0.0
   * - hit ready
     - setup
     - -69.2
     - -69.2
     - -0.0
     - -58.6
     - -58.6
     - +0.0
   * - ring in
     - hold
     - 64.5
     - 64.5
     - +0.0
     - 41.5
     - 41.5
     - +0.0
   * - ring in
     - setup
     - -24.1
     - -24.1
     - +0.0
     - -19.2
     - -19.2
     - +0.0
   * - request ready
     - clock to output (early)
     - 613.7
     - 614.2
     - +0.6
     - 356.2
     - 356.3
     - +0.1
   * - request ready
     - clock to output (late)
     - 702.3
     - 701.6
     - -0.7
     - 405.7
     - 405.1
     - -0.6
   * - hit
     - clock to output (early)
     - 546.5
     - 547.0
     - +0.5
     - 316.8
     - 317.1
     - +0.3
   * - hit
     - clock to output (late)
     - 625.3
     - 624.6
     - -0.7
     - 369.3
     - 368.8
     - -0.5
   * - ring out
     - clock to output (early)
     - 278.3
     - 278.5
     - +0.2
     - 160.6
     - 160.7
     - +0.1
   * - ring out
     - clock to output (late)
     - 317.6
     - 317.8
     - +0.2
     - 179.7
     - 179.7
     - +0.0

Every difference is within 1.6 ps. At the lane inputs the models ask up to
0.5 ps less setup and 0.6 ps more hold than flat timing does. At the lane
outputs they are up to 1.6 ps late on the late edge, which is safe for setup
at the top, and up to 1.1 ps late on the early edge, which is that much
optimistic for hold at the top's capture registers. The top's own hold
margin at FF (9.2 ps) covers it, and the flat check of *Closure run* met hold
at +6.1 ps. The top's models are within 0.7 ps of flat timing everywhere.

The model's delays carry no derate. Read raw, the top's clock-to-output
arcs came out 5% short of flat (ring_out_data, for example, 268.4 ps
against 327.7 ps late at SS), until the comparison put the constraints' own
5% on them, as the chip's timer does on any cell. The figures above include
it. A chip that times the block without a derate must add it.

Lane reports
------------

Stage balance of the routed lane at SS, worst path into each FMA stage, in
ps (``hiu_lane.stage_balance.rpt``):

.. list-table::
   :header-rows: 1

   * - FMA
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Spread
   * - ``g_fma[0]``
     - 856.1
     - 843.3
     - 856.4
     - 817.7
     - 38.7
   * - ``g_fma[1]``
     - 831.4
     - 836.0
     - 842.3
     - 793.4
     - 48.9

Both spreads are within 10% of the period (95.2 ps). The report script holds
them to 95.0 ps, a little tighter.

Register fanout of the placed lane (``hiu_lane.fanout.rpt``)::

  PASS fanout: 0 of 5309 registers above 24 sinks, the most 23 (u_operand_file.g_fma[0].g_port[0].u_read_port.g_line[14].g_built.select_q[0]$_DFF_P_)

Of the 86 registers above 20 sinks, 36 drive 23, 20 drive 22 and 30 drive 21.
They are the operand file's read-line selects (55), the FMAs'
``stage1_shift_amount`` copies (19), the return unit's ``select_q`` (11) and
one ``u_step_counter.table_step_q`` bit. The report lists each of them.

Open
----

- The top's model keeps no path exception with ``-through`` or ``-to`` (the
  writer warns of it in each corner). The raw resets and the crossings'
  bounds are therefore modelled as plain inputs. ``core_rst_n``, for one,
  gets a hold constraint of about 413 ps at SS that the project's SDC drops.
  The chip must take the resets' exceptions from the resolved SDC.
- The resolved SDC fixes each port budget's reference register as the timer
  chose it with SS and FF loaded together. Sign-off chooses it in each
  corner's own session, so a chip run may differ from sign-off by the spread
  between those registers. The copies were not run through sign-off's own
  constraint checks.
- The reset and scan ports, and the lane's constant pins
  (``cfg_tolerance[31]``, ``ret_data[127:112]``) and the top's
  (``hit_data[127:103]``), were not compared. The lane's model was compared
  on two of the twelve lanes.
- The top's abstract blocks all of M8 and M9, its own straps included, and
  its supply pins lie under the M9 blockage. The netlist with supply pins
  was not run through LVS here.
- The SRAM model is typical only, so the top's models are estimates at the
  SRAM pins. The kit has no layout of the SRAM, which stays an empty cell in
  the top's GDS.

From a clean checkout
---------------------

The release run (*Release 1.0*) ran ``make handoff`` from a clean checkout of
e2617a7 after ``make signoff``. It took under two minutes and gave the same
23 files, each with the SHA-256 above but for the top's GDS, whose GDS dates
differ.

Release 1.1
-----------

Release 1.1 is the 1.0 top with the ECO that makes ``CONTROL.enable`` reset
to 0, beside the same lane. ``make handoff-1.0 THREADS=6`` and then ``make
handoff THREADS=6`` were run on commit dce2b4a, in a build that held the
lane, the 1.0 top and the ECO top (``make finish-eco``). Every stage checksum
matched its inputs, so no synthesis or layout stage ran again. The ECO top's
final database had the SHA-256 prefix ``66e34c6e210f73aa``.

Because commit 2282959 changed the scripts that write the top's views, the
resolved SDC and the flat runs, ``make handoff-1.0`` wrote all of them again
for the 1.0 top, together with both levels' constraints and the lane reports,
in 2 min 21 s (5 min 6 s of processor time). ``make handoff`` then wrote the
ECO top's views, constraints and flat runs and took the lane's from the same
build, in 1 min 52 s (4 min 36 s). Called again with nothing to do, both
targets with ``views-top``, ``views-eco`` and ``check-abstract-bad-input``
took 43 s.

Checks
~~~~~~

The ECO top's abstract passed the same check as the 1.0 top's::

  PASS build/hiu_top_control_reset/views/hiu_top.lef: keep-out free on M1 to M7, VDD and VSS on M9, 492 signal pins on their edges

Its resolved SDC gave the same slacks when read back, and these are the same
figures as for the 1.0 top in `Abstract and constraints`_, in ps:

.. list-table::
   :header-rows: 1

   * - ECO top, mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Endpoints
   * - func
     - 155.79
     - 27.72
     - 321.56
     - 9.20
     - 23,562
   * - shift
     - 440.80
     - 27.72
     - 647.78
     - 9.20
     - 23,562

The read-back is now a make target of its own in each level's build folder,
so we saw it fail once on a changed copy. With the ECO top's func copy set to
a core_clk setup uncertainty of 20 ps, the read-back gave 165.79 ps and
331.56 ps of setup slack and make stopped ("the resolved hiu_top func
constraints of build/hiu_top_control_reset time differently"). With the copy
restored it read back as in the table. The manifest script stopped on a row
whose build folder does not exist ("no build folder ... for
hiu_top/hiu_top.v") and on a row without one.

The comparison of the models with flat timing of the ECO top compared 272
lane arcs and 152 top arcs, as for 1.0, and its ``model_vs_flat.csv`` is the
same file as 1.0's byte for byte. The tables in `Timing models against flat
timing`_ therefore hold for release 1.1 as they stand: every lane arc within
1.6 ps of flat timing and every top arc within 0.7 ps, at the CSV's 0.1 ps
resolution.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Before the run, the ``build/handoff/`` that release 1.0 wrote at e2617a7 was
copied aside. Every one of its 23 files is the same byte for byte (``cmp``)
as the file of that name in ``build/handoff-1.0/``. The lane's and the top's
GDS, netlists and SPEF are copies of the same final files. The Liberty, LEF,
SDC, lane reports and ``model_vs_flat.csv`` were written again and came out
the same. The 1.0 manifest's rows have the same file, size, SHA-256, script
and corner as before. Its commit column names dce2b4a in place of e2617a7,
and it has the two new columns (release ``1.0``, and ``build/hiu_lane`` or
``build/hiu_top``).

The 1.1 set was then compared with the 1.0 set file by file. The netlists,
SPEF and GDS were read with short scripts of our own, and the Liberty table by
table:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files in ``build/handoff/``
     - Against ``build/handoff-1.0/``
   * - all 12 in ``hiu_lane/``
     - the same
   * - ``hiu_top.lef``, ``hiu_top.func.sdc``, ``hiu_top.shift.sdc``,
       ``model_vs_flat.csv``
     - the same
   * - ``hiu_top.v``, ``hiu_top.pwr.v``
     - 4 cells added (``eco_control_reset_1`` to ``_4``, three AO32x1 and an
       INVx1), the 3 gates of the ECO's ``[frozen]`` table removed
       (``_37506_``, ``_48917_``, ``_48918_``), 5 fillers removed and 1
       added, and the D pins of ``u_ring_node.control_q`` and
       ``u_core_config.config_q[32]`` on the new cones. Nothing else
       differs, and the netlist with supply pins differs in the same
       instances.
   * - ``hiu_top.spef``
     - the 3 removed nets gone and the 4 new ones added. 15 nets whose wires
       changed in the final DEF (the 12 that the ECO routed again, the two
       that gained a pin on a new cell, and ``net89899``, whose wires the
       router changed) change by up to 0.58 fF. 379 more nets with the same wires
       change through their coupling to those, 17 of them by over 0.1 fF
       and at most by 1.43 fF (``net90589``, of 12.58 fF). The 15 clock nets
       among them change by 0.026 fF at most.
   * - ``hiu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``ring_clk``'s minimum period 0.33, 0.18 and 0.06 ps shorter (700.34
       ps at SS), and the area 0.015 um² larger. In 210, 168 and 117 other
       table rows some entry moves by 0.01 ps at most, the last digit
       written. No arc is added or removed.
   * - ``hiu_top.gds``
     - in the top cell, the cell instances above, 17 vias more (V1 to V3,
       V5) and 23 shapes more on M2 to M6. The 177 cells and the number of
       every other instance, the lanes and SRAMs among them, are the same.
   * - ``MANIFEST.csv``
     - the SHA-256 and size of the files above, release ``1.1``, the ECO top's
       build folder, and ``eco/control_reset/eco.tcl`` as the script of the
       top's netlists and SPEF

We also timed both tops at SS in a session of our own with the views'
constraints. The worst setup path into ``u_ring_node.control_q`` went from
786.03 to 783.65 ps of slack, and that into ``u_core_config.config_q[32]``
from 810.25 to 804.10 ps. We did not trace which path sets ``ring_clk``'s
minimum period in the model.

Not checked
~~~~~~~~~~~

- Release 1.1's sign-off (``signoff/hiu_top_control_reset.toml``) was not
  run in this build, nor were the ECO's project checks (``scan-shift-eco``,
  ``four-state-eco``, ``flat-timing-eco``, ``equiv-eco``). The hand-off
  here rests on the ECO stage's own timing, with no miss at SS or FF.
- The GDS was compared by counts of instances, vias and shapes, not by an
  XOR of the layouts. The 1.1 GDS was not run through DRC or LVS here.
- The open items of the 1.0 hand-off above apply to 1.1 unchanged.

Release 2.0
-----------

Release 2.0 ships both speed grades. ``make handoff`` now writes the 1.05 GHz
grade's set to ``build/handoff/`` and ``make handoff-1200`` the 1.2 GHz
grade's to ``build/handoff-1200/``, from the grade's own lane and top, with
the same 23 files in each. Each manifest row carries the release (``2.0``)
and the grade (``1.05 GHz`` or ``1.2 GHz``). The commit in a manifest is
marked dirty only where a file that the build reads differs from it, and
run records under ``runs/`` are left out of that comparison, because
sign-off's ``--record`` rewrites ``runs/signoff.csv`` before the hand-off is
made.

Both sets were first made in the development build of commit 859f3ef with
uncommitted changes (so both manifests named ``859f3ef...-dirty``). With
``make handoff handoff-1.0`` again in the same build at commit 1713e20, on a
clean tree, every view was current and only the three manifests were
written, each naming 1713e20 with no dirty mark. The sets were not made from
a clean checkout; the development build's layouts are those of the same
scripts, and its 1.05 GHz DEFs are release 1.1's. The
1.05 GHz set's 22 view files were compared with release 1.1's hand-off by
SHA-256: 21 are equal, and the top's GDS differs in 708 bytes, which we took
to be the dates that KLayout writes into each cell of a GDS it streams
again. We did not compare the two GDS by XOR; the DEF it comes from is byte
for byte release 1.1's (``check-release-1-1``).

The 1.2 GHz grade's timing models against flat timing (``model_vs_flat.csv``)
agree within 0.9 ps on every port group of both levels, at SS and FF.

Closure run
===========

One run of ``make signoff SIGNOFF_JOBS=8 THREADS=8 CI_JOBS=3`` on a clean
checkout of commit c158956: both levels built from the committed files to
GDS (ECO stages included), the lane's whole sign-off run and then the top's,
each with eight cores and ``--record``, and the project's checks beside
them. Other jobs shared the machine during the top's run (further DRC draws
and a CI run), so its times are longer than on a quiet machine.

Verdicts and figures::

  hiu_lane: SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            faults, record
    figures: synth_cells=19034 die_area_um2=5465.4 cell_area_um2=3768.5 power_mw=12.605
             setup_slack_ns=0.041229 hold_slack_ns=0.005828 ir_drop_pct=0.39
  hiu_top: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=30993 die_area_um2=1.4121e+05 cell_area_um2=6773.2 power_mw=221.34
             setup_slack_ns=0.157794 hold_slack_ns=0.009163 ir_drop_pct=1.15

Lines of the reports::

  lane  PASS  mutants      2 of 2 items passed, 794 s
          note: survivor 102 (control): rtl/lane/hiu_write_port.sv:62: ... valid_q[4] stuck at 1
          note: survivor 105 (control): rtl/lane/hiu_operand_file.sv:125: ... core_rst_n stuck at 1
  lane  PASS  drc          3 of 3 items passed, 747 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
  lane  PASS  goals        (die area 5465.4 um2, between 5460 and 5470)
  top   PASS  slack        36 of 36 items passed, 1768 s
          setup/func/SS: 0.15779 ns, hit_ready to u_hit_engine.u_output_gate.u_cell/ENA
  top   PASS  ir           2 of 2 items passed, 3652 s
          drop/VDD: 1.1533 % (at most 2), 8.07 mV at g_lane[7].u_lane (280.242, 39.873)
          drop/VSS: 0.97257 % (at most 2), 6.81 mV at g_lane[10].u_lane (440.37, 231.093)
  top   PASS  drc          3 of 3 items passed, 4607 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
  top   PASS  mutants      2 of 2 items passed, 3352 s
          note: survivor 0, 11, 21, 26, 94, 96 (each listed in signoff/pending)
  top   PASS  levels       1 of 1 items passed, 0 s
  top   PASS  goals        3 of 3 items passed, 0 s

The project's checks, from the same run::

  PASS func SS: setup WNS 30.8 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps, across the lane boundary setup 200.1 ps hold 27.4 ps
  PASS func FF: setup WNS 322.6 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, across the lane boundary setup 352.7 ps hold 16.2 ps
  PASS shift SS: setup WNS 449.1 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps, across the lane boundary setup 4631.7 ps hold 27.4 ps
  PASS shift FF: setup WNS 647.3 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, across the lane boundary setup 4780.7 ps hold 16.2 ps
  every chain of hiu_lane shifts
  every chain of hiu_top shifts
  FOUR-STATE PASS
  PASSED hiu_top floorplan and scan check, 0 failures

Each of the project's checks also failed its bad input, as it must, in the
same run (equivalence, scan shift, four-state, flat timing and both floorplan
checks).

Against the earlier runs
------------------------

The earlier figures are the lane's whole run at bb3484f and the top's at
a2118b5 (``runs/signoff_lane.rst``, ``runs/signoff_top.rst``), and flat timing
on a clean checkout of a2118b5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier
     - Closure run
   * - lane setup, hold (ps)
     - +41.2, +5.8
     - +41.2, +5.8
   * - lane power, IR drop
     - 12.6 mW, 0.39%
     - 12.6 mW, 0.39%
   * - lane mutant survivors
     - 6, 102, 105
     - 102, 105 (both listed: no port can show them)
   * - lane coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - top setup, hold (ps)
     - +173.9, +0.45
     - +157.8, +9.2
   * - top power, IR drop VDD and VSS
     - 221.2 mW, 1.15% and 0.97%
     - 221.3 mW, 1.15% and 0.97%
   * - top coverage, lines and branches
     - not recorded
     - 99.3%, 98.8%
   * - top mutant survivors
     - 0, 11, 26 (all); 94, 96 (control)
     - 0, 11, 21, 26 (all); 94, 96 (control): 26 of 30 and 18 of 20 caught
   * - throughput (cycles per iteration, 12 lanes)
     - 48.0
     - 48.0
   * - flat timing, setup at SS, hold at FF
     - +30.8 ps, -0.4 ps (request input, listed)
     - +30.8 ps, +6.1 ps (inside a lane)
   * - hold across the lane boundary, flat
     - +16.1 ps
     - +16.2 ps
   * - placed cells, lane and top
     - 22,248 and 45,308
     - 22,247 and 45,537
   * - global-route overflow of the top
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges (``runs/top_closure.rst``)

The lane's layout is the same as at bb3484f: its flow did not change apart
from the ECO stage, which found no miss. The top gained the wider hold margin
on its functional inputs (``runs/top_closure.rst``), which took its worst
hold from +0.45 to +9.2 ps at sign-off. It gave away 16.1 ps of the top's
setup slack, for a reason that the report shows: the worst setup path now
runs from ``hit_ready`` through a hold buffer (``hold100204``, 37 ps at SS)
into the hit engine's output clock gate, a buffer that the route stage added
to bring ``hit_ready`` up to the widened input margin. The top keeps 157.8 ps,
well over the lane's 41.2 ps, which sets the block's margin.

Further DRC draws
-----------------

The deck checks a draw of windows in each run, so the same layouts were
checked again with ``--only drc --seed N``, each run in its own folder, on a
build of the same flow whose final DEFs equal the closure run's (the top's
GDS differs from it only in the dates that GDS records carry). The
lane took eight further draws (seeds 1 to 8) beside the closure run's own.
Mapping each checked window to its cell of the lane's 8 x 8 grid by the
centre of its cell shapes, the nine draws together cover all 64 windows. The
top took two further draws of 297 windows (seeds 2 and 3) beside the closure
run's own, seed 3 in 3,633 s on five cores. Mapped the same way onto a grid of
53 x 28 cells over the die, the three draws fall on 289, 287 and 289 cells,
and on 513 of the 1,484 together. The mapping puts a few windows of each draw
on a cell that another of its windows already holds, so the count is close
but not exact. No draw found a judged marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Judged markers
   * - lane
     - closure run and seeds 1 to 8
     - 36 each, 64 of 64 together
     - 0
   * - top
     - closure run
     - 297 of 1,484
     - 0
   * - top
     - seed 2
     - 297 of 1,484
     - 0
   * - top
     - seed 3
     - 297 of 1,484, about 513 of 1,484 with the two above
     - 0

What was not covered
--------------------

The top's global routing still ends 2 tracks over its derated capacity on two
edges. The ECO stage's repair branch ran on neither level in this run, since
neither had a miss. The top's survivor in lane 2's alignment shifter changes
results at the ports but no run aims at it (``top-bench-lane-align``). The
top bench's eleven runs took more than the 40 s that the bench aims at when
the machine was loaded (``top-bench-run-time``).

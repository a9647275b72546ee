Release 1.0
===========

Release 1.0 is commit e2617a7. We cloned it into an empty folder with an
empty ``build/`` and ran ``make release SIGNOFF_JOBS=10 THREADS=8
CI_JOBS=3`` there. The target runs ``make signoff`` (both levels from RTL to
GDS, ECO stages included, the whole sign-off of the lane and then of the top
with ``--record``, and the project's checks beside them), then the whole
sign-off of both levels again at the release bars (``--release``, each run in
a folder of its own), and ``make handoff`` beside those. A complete
``.ci/run`` of the same commit ran on another clean clone at the same time,
so both shared the machine (load average 12 to 18).

Since the closure run of c158956, the flow and RTL are unchanged. The commit
adds the aimed alignment-shifter cases to the top bench, the hand-off views
and their checks, the integration notes, ``make release``, and eight more
records of the top's overflow trials.

The make signoff run
--------------------

The two levels were built to GDS in 4 minutes 15 seconds. The lane's run
took 10 minutes 19 seconds and the top's 61 minutes 23 seconds, and the whole
target about 79 minutes. Both final DEFs are byte for byte those of the
closure run, and the top's GDS differs from it only in the dates that GDS
records carry, so the closure run's further DRC draws (seeds 2 and 3 at the
top, 1 to 8 at the lane) were taken on this layout. ``runs/signoff.csv``
came out unchanged.

Verdicts and figures::

  hiu_lane: SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            faults, record
    figures: synth_cells=19034 placed_cells=22248 power_mw=12.605 setup_slack_ns=0.041229
             hold_slack_ns=0.005828 ir_drop_pct=0.39
  hiu_top: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=30993 placed_cells=45573 power_mw=221.34 setup_slack_ns=0.157794
             hold_slack_ns=0.009163 ir_drop_pct=1.15 lane_iteration_interval=48.0

Lines of the reports::

  lane  PASS  mutants      2 of 2 items passed, 618.5 s
          all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
          control pass 90 % (at least 70), 18 of 20 caught
  top   PASS  bench        15 of 15 items passed
          note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
  top   PASS  coverage     lines 99.308 %, 861 of 867; branches 98.77 %, 241 of 244
  top   PASS  mutants      2 of 2 items passed, 2178.5 s
          all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control pass 90 % (at least 70), 18 of 20 caught
          note: survivor 0, 11, 26 (all); 94, 96 (control)
  top   PASS  slack        setup/func/SS 0.15779 ns, hit_ready to u_hit_engine.u_output_gate.u_cell/ENA
                           hold/func/FF 0.009163 ns
  top   PASS  ir           drop/VDD 1.1533 %, drop/VSS 0.97257 % (at most 2)

The project's checks, from the same run::

  PASS func SS: setup WNS 30.8 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps, across the lane boundary setup 200.1 ps hold 27.4 ps
  PASS func FF: setup WNS 322.6 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, across the lane boundary setup 352.7 ps hold 16.2 ps
  PASS stage_balance: g_fma[0].u_fma stages 1 to 4 at 856.1, 843.3, 856.4, 817.7 ps, spread 38.7 ps
  PASS stage_balance: g_fma[1].u_fma stages 1 to 4 at 831.4, 836.0, 842.3, 793.4 ps, spread 48.9 ps
  PASS fanout: 0 of 5309 registers above 24 sinks, the most 23
  every chain of hiu_lane shifts
  every chain of hiu_top shifts
  FOUR-STATE PASS
  PASSED hiu_lane floorplan and scan check, 0 failures
  PASSED hiu_top floorplan and scan check, 0 failures

Equivalence of both levels' final netlists passed, and each check also failed
its bad input, as it must (both floorplan checks, the abstract check, scan
shift, four-state, flat timing and equivalence).

Against the closure run
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run, c158956
     - Release, e2617a7
   * - lane setup, hold (ps)
     - +41.2, +5.8
     - +41.2, +5.8
   * - top setup, hold (ps)
     - +157.8, +9.2
     - +157.8, +9.2
   * - flat timing, setup at SS, hold at FF (ps)
     - +30.8, +6.1
     - +30.8, +6.1
   * - power, IR drop (lane; top VDD and VSS)
     - 12.6 mW, 0.39%; 221.3 mW, 1.15% and 0.97%
     - the same
   * - coverage, lines and branches (lane; top)
     - 100%, 100%; 99.3%, 98.8%
     - the same
   * - top mutants caught, all and control
     - 26 of 30, 18 of 20 (survivors 0, 11, 21, 26; 94, 96)
     - 27 of 30, 18 of 20 (survivors 0, 11, 26; 94, 96)
   * - top bench, RTL simulation of the eleven runs
     - 91.7 s
     - 80.3 s
   * - placed cells, lane and top
     - 22,248 and 45,573
     - 22,248 and 45,573

The one change is the mutant in lane 2's alignment shifter (survivor 21 of
the closure run), which the directed run's aimed cases now catch. The mutant
check draws the same mutants from the same seed, so it is the same fault that
was caught.

The release runs
----------------

Both release runs ran after ``make signoff`` with ten cores each, the lane's
from 04:50:54 to 04:59:33 and the top's from 04:59:38 to 05:59:35 on the
machine's clock, and the whole ``make release`` ended with exit 0 after
8,899 s. At the release bars the record check compares each run's figures
with ``runs/signoff.csv``, so both runs judged 28 and 30 checks where the
recording runs judged 27 and 29, and no figure moved::

  hiu_lane: SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  hiu_top:  SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: setup_slack_ns=0.157794 hold_slack_ns=0.009163 ir_drop_pct=1.15 power_mw=221.34
             mutants_percent=90.0 control_mutants_percent=90.0

Nothing in ``signoff/pending`` names an item of the sign-off command, so the
release bars found nothing open. The project's own rows (the bench's limits,
the listed survivors, the bench's run time and the top's overflow) stay
listed.

The hand-off views
------------------

``make handoff`` ran from the clean checkout beside the lane's release run,
after ``make signoff``, and took under two minutes (04:50:35 to 04:52:27 on
the machine's clock). It wrote the 23 files of ``build/handoff/`` at commit
e2617a7, with no ``-dirty`` mark in the manifest, and the abstract check, the
read-back of each resolved SDC and the two lane reports passed on the way.
Every file has the SHA-256 of the hand-off record's build (*Hand-off views*)
except the top's GDS, whose GDS dates differ, and the comparison of the
models with flat timing (``model_vs_flat.csv``) is the same file.

CI
--

The ``.ci/run`` of e2617a7 on its own clean clone passed in 3,956 s (66
minutes) beside the release runs above. The landing CI of commit 9b441c2,
with its targets one after another, passed in 3,043 s, and that of 6d42933,
four at a time and with more bench runs and the ECO stage, in 3,397 s. So
running the targets side by side has not shortened CI measurably. The aim of
30 minutes is not met: the top's mutant check (36 minutes) and the top's
routing check (61 minutes) each took longer than that on their own in the
make signoff run above.

What is open
------------

The top's global routing ends 2 tracks over its derated capacity on 2 edges
(``top-route-overflow`` in ``signoff/pending``, ``runs/top_closure.rst``).
The top bench's eleven runs take longer than the 40 s at which the sign-off
command notes that gate simulation and mutants slow down
(``top-bench-run-time``). The remaining mutant survivors and the bench's
limits are listed in ``signoff/pending`` with their reasons. The DRC deck
checked every one of the lane's 64 windows over nine draws, and about 513 of
the top's 1,484 over three draws, with no judged marker.

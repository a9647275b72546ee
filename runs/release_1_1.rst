Release 1.1
===========

Release 1.1 is commit 85277f2. It resets ``CONTROL`` to 0 by an ECO on the
routed 1.0 top (*Release 1.1 ECO*). We cloned it into an empty folder with an
empty ``build/`` and ran ``make release SIGNOFF_JOBS=12 CI_JOBS=4`` there. The
target runs ``make signoff`` (the lane, the 1.0 top and the ECO from RTL to
GDS, then the whole sign-off of the lane, the 1.0 top and the ECO top, one
after another and each with ``--record``, with the project's checks beside
them), then the three whole runs again at the release bars (``--release``,
each in a folder of its own), beside ``make handoff`` and ``make
handoff-1.0``. Commits after 85277f2 change only documents and records.

The make signoff run
--------------------

The three layouts were built to GDS in 6 minutes 30 seconds (09:11 to
09:17), the ECO stage included. The final DEFs of the lane and of the 1.0 top
are byte for byte those of release 1.0 (``make release`` of e2617a7), and so
is the lane's GDS, and the ECO top's DEF and netlists equal those of the ECO
stage's trial run. The whole runs went one after another with 12 jobs, with
the project's checks beside them, which held the two job slots of make for
the first quarter of an hour, so the lane's run began only after them and
ended at 09:36. The 1.0 top's run took 70 minutes (to 10:46) and the ECO
top's 63 minutes (to 11:49). ``make signoff`` ended at about 11:52, 2 hours
41 minutes after the start. ``runs/signoff.csv`` gained the ECO top's 19
figures; the lane's and the 1.0 top's came out unchanged.

Verdicts and figures::

  hiu_lane: SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            faults, record
  hiu_top: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=30993 power_mw=221.34 setup_slack_ns=0.157794 hold_slack_ns=0.009163
  hiu_top_control_reset: SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: synth_cells=32314 power_mw=221.12 setup_slack_ns=0.157794 hold_slack_ns=0.009163
             lane_iteration_interval=48.0

Lines of the reports::

  eco  PASS  bench        16 of 16 items passed, 269 s
          note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
  eco  PASS  mutants      all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                          control 90 % (at least 70), 18 of 20 caught
  eco  PASS  frozen       pins, pin_order, outline, placement, clock_tree: 0 changes;
                          0 frozen.except names that match no change
  eco  PASS  goals        cells_added 4 (at most 4), cells_removed 3 (at most 3),
                          cells_resized 0, cells_moved 0, nets_rerouted 22 (at most 22)
  eco  PASS  equiv        6 of 6 items passed (against the patched synthesis)
  eco  PASS  gatesim      24 of 24 items passed
  eco  PASS  slack        setup/func/SS 0.15779 ns, hit_ready to u_hit_engine.u_output_gate.u_cell/ENA
  eco  PASS  ir           drop/VDD 1.1533 %, drop/VSS 0.97257 % (at most 2)
  eco  PASS  drc          the deck ran on 297 of the die's 1484 windows, no judged marker
  eco  PASS  routing      6 of 6 items passed, 3808 s

The project's checks, from the same run::

  PASS func SS: setup WNS 30.8 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps, across the lane boundary setup 200.1 ps hold 27.4 ps
  PASS func FF: setup WNS 322.6 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, across the lane boundary setup 352.7 ps hold 16.2 ps
  PASS slack: setup 155.8 ps, hold 9.2 ps (build/hiu_top_control_reset/reports/eco.summary)
  PASSED: build/hiu_top_control_reset/final/hiu_top.odb
  every chain of hiu_top shifts
  FOUR-STATE PASS
  Verdict: EQUIVALENT (exit 0), four times (lane, 1.0 top, patched synthesis, ECO netlist)

The flat timing lines are the same for the 1.0 top and the ECO top. Every
project check passed on the lane, the 1.0 top and the ECO top, and each bad
input failed as it must, the new ones included (the 1.0 netlist against the
patched synthesis, the ECO netlist with ``control_q``'s scan input tied off,
the edit planned from the unpatched synthesis, and the spoiled top of the
routed-level check).

The release runs
----------------

``make release`` went on to the release runs. The lane's gave SIGNOFF PASS,
28 passed, at the release bars (``build/signoff/hiu_lane.release``), and
``make handoff`` and ``make handoff-1.0`` built both sets of views, 23 files
each with their manifests. We stopped the target at 12:05, four minutes into
the 1.0 top's release run, because the two top runs would have taken about
another 2 hours 15 minutes. After the CI measurement below, the ECO top's
release run was started by hand in the same build, with the same command
line as ``make release`` gives it (``signoff run
signoff/hiu_top_control_reset.toml -j 14 --release --out
build/signoff/hiu_top_control_reset.release``), from 12:32 to 13:32::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hiu_top_control_reset: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 top's release run was not run at commit 85277f2. Its release run of
e2617a7 (*Release 1.0*) passed on the same DEF, RTL and bench, but does not
stand for one of this commit. The manifests name the commit with
``-dirty``, because the ``--record`` runs had rewritten ``runs/signoff.csv``
in the clone.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - ECO top
   * - Setup slack, func SS
     - +157.8 ps
     - +157.8 ps
   * - Hold slack, func FF
     - +9.2 ps
     - +9.2 ps
   * - Clock latency, skew, port skew (SS)
     - 438.3, 39.2, 23.8 ps
     - 438.3, 39.2, 23.8 ps
   * - Flat timing, setup and hold inside a lane
     - +30.8, +6.1 ps
     - +30.8, +6.1 ps
   * - Power at the workload
     - 221.34 mW
     - 221.12 mW
   * - Static drop, VDD and VSS
     - 1.15%, 0.97%
     - 1.15%, 0.97%
   * - DRC, judged markers
     - 0 (297 windows)
     - 0 (297 windows)
   * - Placed cells, cell area
     - 45,573, 6,773.21 um2
     - 45,574, 6,773.23 um2
   * - Wire length
     - 931,214.8 um
     - 931,217.5 um
   * - Synthesized cells
     - 30,993
     - 32,314 (the patched synthesis, the equivalence reference)
   * - Coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Bench runs, simulated time in the bench check
     - 11 runs, 84 s
     - 12 runs, 92 s

Power differs by 0.22 mW because the workload run of the patched bench
powers up with the enabling writes, so its activity is not the same; the
window it is taken over is the same (2,276.3 to 4,476.3 ns). The clock
figures are equal because the ECO changed no clock net. Both DRC checks drew
the same number of windows, which need not be the same windows, and we did
not look whether the ECO's four cells lay in a drawn window.

CI
--

CI dropped the sign-off command's layout checks of the top, which took
2,289 s on their own (``--only`` every layout and timing check but routing,
8 jobs, on the 1.0 top, with two other jobs on the machine) against CI's aim
of 1,800 s, and the routing check, 61 minutes in release 1.0's whole run,
which the requirements do not give CI. In their place ``check-routed-*``
holds every routed level to the router's and the timer's reports, and the
early runs keep the constraint checks. The top's function checks run on the
patched top that release 1.1 ships, and the 1.0 top keeps its lock, design
and bench checks and its flow through routing, whose database the ECO
starts from.

A complete ``.ci/run`` of commit b7764a3, whose code is that of 85277f2
(only records and documents differ), ran on a clean clone from 12:11 to
12:28 with nothing else on the machine::

  real	17m4.770s
  user	155m16.859s
  EXIT 0

That is 1,025 s against the aim of 1,800 s. The last target to end was the
patched top's function check (bench 193 s, coverage 261 s, mutants 1,014 s,
7 jobs), and the three layouts had reached GDS long before. The lane's
function check took 189 s for its mutants.

Release 2.0
===========

Release 2.0 adds the 1.2 GHz grade (*1.2 GHz grade*) beside the 1.05 GHz
grade. We cloned commit 859f3ef into an empty folder with an empty
``build/`` and ran ``make signoff SIGNOFF_JOBS=10`` there. The target builds
every level of both grades to GDS, the 1.1 ECO included, then runs the whole
sign-off of the 1.2 GHz lane and top and of the 1.05 GHz lane, 1.0 top and
ECO top, one after another and each with ``--record``, with the project's
checks of both grades beside them. Commits after 859f3ef change the
hand-off rules, the picture targets, documents and records, and no file that
the make signoff run read.

The make signoff run
--------------------

The five layouts were built to GDS in about 5 minutes (16:26 to 16:31), two
makes side by side, the 1.2 GHz grade's in its own. The three final DEFs of
the 1.05 GHz grade are byte for byte release 1.1's (``check-release-1-1``).
The whole runs started at 16:31 and ran one after another with 10 jobs:
the 1.2 GHz lane's ended at 16:40, the 1.2 GHz top's at 17:33 (53 minutes),
the 1.05 GHz lane's at 17:42, the 1.0 top's at 18:38 and the ECO top's at
19:38. The project's checks of both grades ran beside the first two and had
all passed by about 17:15. ``make signoff`` ended with exit 0 at about 19:39,
3 hours 13 minutes after the start. ``runs/signoff.csv`` gained the 1.2 GHz
lane's and top's figures, and the 1.05 GHz grade's came out unchanged.

Verdicts::

  hiu_lane_1200: SIGNOFF PASS, 27 passed; not applicable: lock, macros, antenna, rebuilt,
                 levels, faults, record
    figures: synth_cells=19125 power_mw=14.666 setup_slack_ns=0.015546 hold_slack_ns=0.006167
  hiu_top_1200: SIGNOFF PASS, 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    figures: synth_cells=31163 power_mw=251.69 setup_slack_ns=0.064953 hold_slack_ns=0.005254
             lane_iteration_interval=48.0
  hiu_lane: SIGNOFF PASS, 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
            levels, faults, record
    figures: synth_cells=19034 power_mw=12.605 setup_slack_ns=0.041229 hold_slack_ns=0.005828
  hiu_top: SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: synth_cells=30993 power_mw=221.34 setup_slack_ns=0.157794 hold_slack_ns=0.009163
  hiu_top_control_reset: SIGNOFF PASS, 29 passed; not applicable: lock, antenna, rebuilt,
            faults, record
    figures: synth_cells=32314 power_mw=221.12 setup_slack_ns=0.157794 hold_slack_ns=0.009163

Lines of the 1.2 GHz top's report::

  PASS  bench        the twelve runs of release 1.1's bench at 833 ps, 86 s in all
  PASS  mutants      all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                     control 90 % (at least 70), 18 of 20 caught
  PASS  frozen       pins, pin_order, outline: 0 changes (against the ECO top's final DEF)
  PASS  slack        setup/func/SS 0.064953 ns, hit_ready to u_hit_engine.read_pointer_q[3]
  PASS  power        251.7 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD 1.3409 %, drop/VSS 1.131 % (at most 2)
  PASS  drc          the deck ran on 297 of the die's 1484 windows, no judged marker
  PASS  levels       build/signoff/hiu_lane_1200/report.json says PASS
  PASS  goals        lane_iteration_interval 48 (at most 48), die area 1.4121e+05 um2

The mutant survivors of both 1.2 GHz levels are those of release 1.1, each
listed in ``signoff/pending``. The power run clocks ``core_clk`` at 0.834 ns,
because the bench's half period is rounded to whole picoseconds, and the
sign-off command took that as the 833 ps of the mode.

The project's checks of the 1.2 GHz grade, from the same run::

  PASS func SS: setup WNS 4.2 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps, across the lane boundary setup 114.4 ps hold 60.4 ps
  PASS func FF: setup WNS 216.3 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, across the lane boundary setup 235.5 ps hold 19.2 ps
  PASS stage_balance: g_fma[1].u_fma stages 1 to 4 at 756.7, 771.1, 762.6, 704.7 ps, spread 66.4 ps, limit 83.0 ps
  PASS slvt: 2.5% SLVT, 557 of 22726 cells, at most 35%        (lane, final database)
  PASS slvt: 4.9% SLVT, 2275 of 46060 cells, at most 35%       (top, final database)
  the three final DEFs of the 1.05 GHz grade are release 1.1's

Equivalence of both 1.2 GHz netlists with their RTL was proved, and every
chain of both levels shifts. Every bad input of the 1.05 GHz grade's checks
failed as it must, among them the three new ones (``check-routed-bad-input``
with SLVT at 99.0%, ``check-release-1-1-bad-input``,
``check-designs-bad-input``).

The clone lay outside the folder that holds the locked limits' source, so
every run's ``lock`` check had nothing to compare and read N/A. ``signoff
lock`` in the working tree of the same commit passed (21 locked files, no
pending row off the list).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.05 GHz (ECO top, lane)
     - 1.2 GHz
   * - Setup slack, lane and top
     - +41.2 ps, +157.8 ps
     - +15.5 ps, +65.0 ps
   * - Hold slack, lane and top
     - +5.8 ps, +9.2 ps
     - +6.2 ps, +5.3 ps
   * - Flat timing, setup and hold inside a lane
     - +30.8 ps, +6.1 ps
     - +4.2 ps, +4.2 ps
   * - Power, lane and top
     - 12.6 mW, 221.1 mW
     - 14.7 mW, 251.7 mW
   * - IR drop, lane and top
     - 0.39%, 1.15%
     - 0.45%, 1.34%
   * - Placed cells, lane and top
     - 22,248, 45,574
     - 22,727, 46,096

Power rose by 16% at the lane (12.6 to 14.7 mW) and by 14% at the top
(221.1 to 251.7 mW), about the clock ratio (1.14) and a little more where
the lane's SLVT share rose, so the plan's estimate of 260 to 280 mW for the
top was a little high. The top's drop rose from 1.15% to 1.34%, within its 2.0%.

CI
--

A complete ``.ci/run`` of commit 7d6ac56 (the code of 859f3ef with the
hand-off and picture rules of release 2.0) on a clean clone passed in
1,731 s, within the aim of 1,800 s. It ran at the lowest scheduling
priority beside the whole sign-off runs above (load average 21 to 23 on 15
cores), so on a quiet machine it would take less; that was not measured.

Not run
-------

``make release`` was not run as a whole at 859f3ef. The five whole runs of
make signoff took 3 hours 13 minutes, and the five release runs would take
about as long again, which did not fit the time left. After make signoff we
ran the 1.2 GHz grade's two release runs by hand, with make release's
command line and 12 jobs, in the same build from a checkout of 859f3ef that
holds make signoff's ``runs/signoff.csv``. The 1.2 GHz lane's gave SIGNOFF
PASS, 29 passed (its ``lock`` and ``record`` checks passed there); not
applicable: macros, antenna, rebuilt, levels, faults. The 1.2 GHz top's gave SIGNOFF PASS, 31 passed, in about 55 minutes (lock, levels and record among them); not applicable: antenna, rebuilt, faults. The
1.05 GHz grade's three release runs were not run at this commit; release
1.1's lane and ECO top passed theirs on the same DEFs. The hand-off sets of both grades and of release 1.0 were made in the
development build, with manifests naming commit 1713e20 on a clean tree
(*Hand-off views*, section "Release 2.0"), not from the clean checkout.

Top bench counter checks
========================

The top bench now judges every counter read by the interface's rules
(*Gorlitz-HIU interface*, sections "Crossing times" and "Idle"), which
*Verification beyond sign-off*, section "Counter reads in the top bench",
sets out.
The design, its layouts and release 2.3's masks are unchanged. Only
``tb/top/hiu_top_tb.sv`` changed (commit 5187d9d), and both tops'
configurations run it through release 2.3's patches, which apply to it
without fuzz.

The cause
---------

The bench allowed a read to be 1,200 core cycles old, counted from the end
of the read, where the interface gives 771 T\ :sub:`c` + 12 T\ :sub:`r`
from the response header (834 cycles at 952 ps, 843 at 833 ps). It skipped
every counter check for 1,536 cycles after either reset and while the core
was in reset. A design whose copies were up to 1,200 cycles stale, that no
longer cleared them on a ring reset, or that showed a wrong value soon
after a reset would have passed it.

The check
---------

Each read is matched against the samples that the rules allow at its
header edge H. A sample loaded at core edge L holds the records taken up to
edge L - 2, and the node captures it at the third ring edge after L (both
read from the RTL). The greatest age is computed from the run's own
``+period_ns``. In the simulator, with a probe outside the repository that
followed the node's captures, the oldest sample that any run returned was
well inside the bound:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Period
     - Greatest age seen at H (run ``workload``, seed 1)
     - Bound, 771 T\ :sub:`c` + 12 T\ :sub:`r`
   * - 952 ps
     - 736.8 ns, 774 core cycles
     - 794.0 ns, 834 core cycles
   * - 833 ps
     - 648.1 ns, 778 core cycles
     - 702.2 ns, 843 core cycles

The first version judged each read in place. Verilator builds a task into
every place that calls it, and reads are made from many nested tasks, so
its conversion of the bench took 646 s instead of 71 s and the bench check
took 2,488 s. The reads are now judged in one process of their own, and the
conversion takes 71 s (78 s for the bench before the change).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Run
     - Result
   * - The twelve runs of the patched bench on release 2.3's RTL, seed 1,
       at 952 and 833 ps, in the simulator, before the last two edits (the
       judging moved into one process, and the two release bursts of the
       ring reset runs into one task)
     - 24 of 24 BENCH PASS
   * - After those edits, in the simulator: ``reset_overlap``,
       ``core_reset_odd``, ``ring_reset_odd`` and ``ring_reset_even`` at
       952 ps
     - BENCH PASS
   * - The unpatched bench on release 2.1's RTL, ``core_reset_odd``,
       ``reset_overlap`` and ``ring_reset_odd`` at 952 ps
     - BENCH PASS
   * - Sign-off bench check (Verilator), ``--only bench``, both tops'
       configurations side by side at -j 6, after those edits
     - PASS, 16 of 16 items each, 303 s and 301 s; the runs took 144 s in
       all in each
   * - Bad input ``tests/cases/idle_status/ring_reset_keeps_counters.patch``,
       ``reset_overlap`` at 952 ps
     - BENCH FAIL, first ``RETIRED reads 16 with its response header at ring
       edge 1099 (5493.800 ns), after both resets: 0 allowed``
   * - The same at 833 ps
     - BENCH FAIL, first ``RETIRED reads 16 with its response header at ring
       edge 1015 (5073.800 ns), after both resets: 0 allowed``
   * - The same bad input with the bench before the change
     - BENCH PASS
   * - Samples loaded every 1,024 cycles instead of 768 (an edit of the
       package, not kept), ``counters`` at 952 ps, with an earlier version
       of the change
     - BENCH FAIL, ``RETIRED reads 76 with its response header at ring edge
       568 (2838.800 ns), the age rule: 77 to 125 (loaded at core edges 2148
       to 2970) allowed``

The new reads add 162 core cycles to the twelve runs at 952 ps (97,787 in
all) and 760 at 833 ps (108,090), by the logs of the sign-off bench checks.

Whole runs
----------

``make signoff SIGNOFF_JOBS=12`` of 5187d9d ran in a clean clone whose build
folder held the layouts of release 2.3's run of 6a97811. Make found every
layout stage up to date by the content of its inputs and rebuilt only the
patched sources of both tops. The four whole runs were recorded with
``--record`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Configuration
     - Verdict
     - Figures
   * - ``hiu_lane``
     - PASS, 27
     - setup +49.6 ps, hold +5.9 ps, as at 6a97811
   * - ``hiu_top_idle_status``
     - PASS, 30
     - setup +130.7 ps, hold +9.0 ps, IR 1.16% (VDD) and 0.98% (VSS) at
       220.4 mW, coverage 99.3% of lines (868 of 874) and 98.8% of branches
       (244 of 247), mutants 27 of 30 and 18 of 20 in control logic with
       release 2.2's survivors; the twelve runs took 163 s in all
   * - ``hiu_lane_1200``
     - PASS, 28
     - setup +17.1 ps, hold +6.5 ps, as at 6a97811
   * - ``hiu_top_1200_idle_status``
     - PASS, 30
     - setup +30.4 ps, hold +5.4 ps, IR 1.35% (VDD) and 1.14% (VSS) at
       251.6 mW, coverage and mutants as at 1.05 GHz; the twelve runs took
       176 s in all

Every figure but the bench's run time is the same as at 6a97811, and the
record wrote ``runs/signoff.csv`` unchanged. The tops' whole runs took 80
and 73 minutes, against 61 and 64 at 6a97811, and their twelve runs 163 s
and 176 s in all, against 96 s and 151 s, so the mutant and gate-level
checks, which repeat them, took longer too. Alternate runs of the two benches'
``workload`` and ``ring_reset_odd`` beside the 1.2 GHz top's whole run took
15 to 26 s each for either bench, with no steady difference between them,
so the cause of the longer run was not found. The project's checks of both
grades passed, with every bad input failing as it must.

What was not run
----------------

Other seeds, the bad inputs in Verilator, and the runs of the unpatched
bench other than the three above. The bad input's failure is seen only in
``reset_overlap`` (``directed`` passes on it, see *Verification beyond
sign-off*, section "Counter reads in the top bench").

Lane sign-off
=============

The whole sign-off run of ``signoff/hiu_lane.toml`` on the lane of the frozen
RTL, in the 72.036 x 75.87 um outline fixed at RTL freeze, from the layout that
``make finish-lane`` builds (commit 6a7bd04 of the earlier history). It ran with four cores and
``--record``, which wrote ``runs/signoff.csv``, and took about 17 minutes.

Verdict and figures, as the command printed them::

  figures: synth_cells=19034 die_area_um2=5465.4 core_area_um2=5150.6 cell_area_um2=3768.5
           wire_length_um=1.2163e+05 power_mw=12.606 period_ns=0.952 setup_slack_ns=0.041229
           hold_slack_ns=0.005828 timed_endpoints=21584 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS hiu_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
           goals, faults, record

Lines of the report that the run noted::

  PASS  drc          3 of 3 items passed, 635 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
          note: 16261 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 71 s
  PASS  ir           2 of 2 items passed, 449 s
  PASS  mutants      2 of 2 items passed, 668 s
          note: survivor 6 (all): rtl/lane/hiu_fma_lza.sv:35: ... both_set[18] stuck at 0
          note: survivor 102 (control): rtl/lane/hiu_write_port.sv:62: ... valid_q[4] stuck at 1
          note: survivor 105 (control): rtl/lane/hiu_operand_file.sv:125: ... core_rst_n stuck at 1
  PASS  structure    7 of 7 items passed, 28 s

What was not covered
--------------------

The DRC deck ran on 36 of the lane's 64 windows, as the command draws them;
the other 28 were not checked in this run. The V1 spacing rule that failed in
the second lane route was checked over the whole die by hand then (see
*Lane route*). LVS on ASAP7 traces metal to the cells' pins and extracts no
device. The three surviving mutants stand within the command's bars; each is
listed in ``signoff/pending`` with the test that answers it or the reason none
can. IR drop is judged on the lane alone, fed over its M6 pins, against the
1.0% share of the specification's 3%.

Run at commit bb3484f
---------------------

The lane's files are unchanged in the present history, and the whole run was
repeated on the layout that ``make finish-lane`` builds at commit bb3484f,
with four cores, so that the top's ``levels`` check finds it::

  PASS  ir           2 of 2 items passed, 234 s
          drop/VDD 0.36929 % (at most 1), drop/VSS 0.39257 % (at most 1)
  PASS  slack        30 of 30 items passed, 288 s
  PASS  drc          3 of 3 items passed, 544 s
  PASS  record       14 of 14 items passed, 0 s
  figures: synth_cells=19034 die_area_um2=5465.4 core_area_um2=5150.6 cell_area_um2=3768.5
           wire_length_um=1.2163e+05 power_mw=12.605 period_ns=0.952 setup_slack_ns=0.041229
           hold_slack_ns=0.005828 timed_endpoints=21584 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS hiu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
           goals, faults

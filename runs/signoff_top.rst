Top sign-off, first whole run
=============================

The first whole run of ``signoff/hiu_top.toml``, on the top built by
``make signoff`` from a clean checkout of commit 73ebdce of the earlier history (twelve lanes as
hardened blocks, whose own whole run in the same build gave SIGNOFF PASS with
every figure within 2% of ``runs/signoff.csv``). It ran with four cores.

Lines of the report::

  FAIL  crossings    1 of 2 items passed, 387 s
          fail unlisted/func: 139 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
          to u_reset_control.u_reset_sync.sync_first_q (core_clk), ring_rst_n ..., scan_lockup_ring
          (ring_clk) to g_lane[0].u_lane.scan_in[0] (core_clk) and 8 more
  FAIL  gatesim      0 of 20 items passed, 451 s
          fail synth/test=directed: fails from seed1, seed2, seed3, ones: Assertion failed in
          hiu_top_tb.dut.u_g_lane[1].u_lane.u_operand_file.single_writer (at 1 ns)
  FAIL  equiv        5 of 6 items passed, 587 s
          fail macros: 1 of 3406 macro inputs differ from the synthesised netlist:
          g_lane[0].u_lane/scan_in[0]
  FAIL  rtl          5 of 6 items passed, 612 s   (the same input)
  FAIL  electrical   11 of 13 items passed, 1172 s
          fail slew/func/SS: 2 pins over; worst hold99331/Y 0.3518 ns (at most 0.32),
          g_lane[5].u_lane/scan_en 0.2806 ns (at most 0.2622)
  FAIL  slack        34 of 36 items passed, 1174 s
          fail hold/func/FF: -0.002653 ns (at least 0), req_data[243] to
          u_intake.second_data_q[243]$_DFF_P_/D; 3 of 23269 endpoints miss, by 0.005733 ns in all
  FAIL  ir           0 of 2 items passed, 1993 s
          fail drop/VDD: 4.2139 % (at most 2), 29.5 mV at g_lane[0].u_lane (40.05, 231.477)
          fail drop/VSS: 5.4729 % (at most 2), 38.3 mV at g_lane[5].u_lane (200.178, 40.257)
  FAIL  drc          3 of 4 items passed, 3302 s
          fail rule/V1.S.3: 163 of 'Min. corner-to-corner spacing between two V1 instances ...: 30nm'
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
  FAIL  record       (no figures of the top in runs/signoff.csv)
  PASS  design, bench, coverage, mutants, size, structure, placement, grid, lvs, parasitics,
        corners, power, macros, clocks, constrained, exceptions, sdc, routing, levels, goals
  figures: synth_cells=30993 die_area_um2=1.4121e+05 cell_area_um2=6760.1 power_mw=222.29
           period_ns=0.952 setup_slack_ns=0.14835 hold_slack_ns=-0.002653
  SIGNOFF FAIL hiu_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings,
           ir, drc, slack, electrical, record

Causes and what followed
------------------------

* crossings, equiv, rtl. The configuration listed no crossings, and the ring's
  lockup latch rewires lane 0's first chain input, which the RTL feeds from the
  scan port. Commit 71cad79 of the earlier history lists each crossing with its scheme and reason and
  holds that lane pin at 0 for the equivalence checks, since the lane reads it
  only with scan_en at 1 (``make equiv-lane`` proves the lane equal with
  scan_en at 0). On the same build, ``--only crossings`` then passed 8 of 8
  items, and ``--only equiv,rtl`` 6 of 6 each.
* gatesim. From a random start the lanes' registers hold any value until the
  top's lane reset registers have taken the reset, and the lanes' assertions
  judged that state at the first edge. The top bench now holds the design's
  assertions off with ``$assertoff`` until both resets have been low for six
  ring cycles. On the same build, ``--only gatesim`` then passed 20 of 20.
* slack and electrical. Three request-port hold paths at FF miss by 2.7 ps in
  sign-off's extraction, where the flow's own read 5 ps of margin, and two pins
  exceed their slew limit. Both are listed in ``signoff/pending`` for an ECO
  on the routed top.
* ir. The static drop is 4.2% on VDD and 5.5% on VSS against the top's 2.0%
  share, worst at the lanes farthest from the feed points. The top's grid over
  the lane rows needs more M7 to M9 straps; it stays listed in
  ``signoff/pending``.

* drc. The grid's V1 cuts on the top's bare M1 rails stand 27 nm from signal
  vias, as they did in the lane before M2 rails were added over its M1 rails
  (*Lane route*); the top's grid needs the same. Listed in ``signoff/pending``.
* record. The top's figures go into ``runs/signoff.csv`` once its run passes.

Not run for this record: a second whole run after the fixes. The DRC deck ran
on 297 of the die's 1,484 windows.

Second whole run, commit a2118b5
--------------------------------

The top's grid was changed before this run (*Top grid*): M2 rails over the M1
rails, M8 and M9 straps of each rail every 7.2 um instead of 21.6 um, and feed
points for 16 um bump pads. The run used eight cores and ``--record``, which
added the top's figures to ``runs/signoff.csv``, and took about 35 minutes,
34 of them in the DRC deck. The lane's whole run at commit bb3484f stood in
the same build.

.. list-table::
   :header-rows: 1

   * - Item
     - First run (73ebdce)
     - Second run (a2118b5)
   * - Setup slack at SS
     - +148.4 ps
     - +173.9 ps
   * - Hold slack at FF
     - -2.7 ps (3 request-port paths)
     - +0.45 ps
   * - Slew
     - 2 pins over
     - clean
   * - Static drop, VDD and VSS
     - 4.21% and 5.47%
     - 1.15% and 0.97%
   * - V1.S.3 markers
     - 163
     - 0
   * - Verdict
     - SIGNOFF FAIL, 20 passed
     - SIGNOFF PASS, 29 passed

Lines of the report::

  PASS  slack        36 of 36 items passed, 985 s
  PASS  ir           2 of 2 items passed, 1662 s
          note: static, with ideal supplies: VDD at the 528 points of power.sources;
          VSS at the 480 points of power.sources
  PASS  drc          3 of 3 items passed, 2024 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1621 s
          note: survivor 0, 11, 26, 94, 96 (listed in signoff/pending)
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_lanes=12 bench_iterations=576 bench_window_cycles=2304 synth_cells=30993
           die_area_um2=1.4121e+05 cell_area_um2=6757.8 wire_length_um=9.3035e+05
           power_mw=221.24 period_ns=0.952 setup_slack_ns=0.17392 hold_slack_ns=0.00045
  SIGNOFF PASS hiu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hold slack of +0.45 ps leaves no margin on the request-port inputs, and
the project's flat timing of the same layout, on the flow's own extraction,
reads -0.4 ps on one of them (``req_data[82]``), listed in
``signoff/pending``. The DRC deck ran on a fifth of the windows. The record
check compares nothing on the run that writes the record, so the top's
figures are compared from the next whole run on.

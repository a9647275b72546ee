Lane trial: synthesis to placement
==================================

The first runs of hiu_lane at full size, from the RTL in ``rtl/lane`` through
synthesis, floorplan, scan insertion and placement, with core_clk at 952 ps
from the start. Timing is at SS (0.63 V, 100 C) with the functional
constraints (``constraints/hiu_lane.func.sdc``): 5% derates early and late,
30 ps setup uncertainty, scan flops and the RTL's 55 clock gates in, ideal
clocks and wires estimated from placement.

The runs were made with ``make synth-lane``, ``make place-lane`` and
``make check-floorplan-lane``, with six threads. The lane RTL was still being
written and changed twice during the trial. After the first synthesis the
program table moved into a package and the read and write ports were
rebuilt, which took a fifth of the area away, so the outline was derived
twice. Each run from the netlist to the placed database took about ten
seconds.

Outline
-------

The width stays at the 72 um lane pitch of the top's rows, so the spacing of
the rows and the dispatch distances at the top stay as planned. Only the
height follows the area, in whole rows of 0.27 um, with a 1.08 um margin
between core and die on every side. The core is then 69.876 um wide, so each
row holds 18.867 um2, of which the taps and end caps take 0.0877 um2.

The area that the outline must hold at 68% is the synthesized netlist after
scan insertion: every flop grows by 0.0729 um2 from DFFHQNx to SDFHx, and the
scan enable tree and the four scan-out buffers come in. For the second
synthesis, which the flow now uses:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells (18,644 cells, 4,797 flops, 55 clock gates)
     - 2,916.8
   * - Scan flops (4,797 x 0.0729)
     - 349.7
   * - Scan enable tree (212 BUFx4) and scan-out buffers, less the ties
     - 21.6
   * - Cells after scan insertion (``3_scan``)
     - 3,288.1

Rows = 3,288.1 / (0.68 x 18.867 - 0.0877) = 258.05, so the core has 258 rows,
69.66 um, and the die is 72.036 by 71.82 um. The scan stage then reads
(3,288.1 + 22.6 of taps) / 4,867.6 = 68.0%.

The first synthesis (23,305 cells, 5,440 flops, 3,681.5 um2) had given 322
rows and a die of 72.036 by 89.10 um, which held that netlist at 68.1% after
scan and 70.0% after placement. The second netlist is 21% smaller, and in the
old outline it placed at 55.6%, which the floorplan check failed (it allows 64
to 75%). The outline must be derived once more at RTL freeze.

Both outlines differ from the first estimate of 72 by 78 um. With the
100 um spine, a 71.82 um tile makes the die 100 + 2 x 71.82 = 243.6 um tall,
within the 260 um of the first estimate, where the first outline would have
needed 278 um.

Results
-------

The RTL changed a third time (the FMA moved work into stage 2) before the last
run, which used the outline above unchanged: 18,732 cells, 4,855 flops and
2,938.9 um2 from synthesis, 68.6% after scan insertion.

.. list-table::
   :header-rows: 1

   * - RTL, outline
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at SS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - first, 72.036 x 89.10
     - placed
     - +73.3
     - 0
     - -16.1
     - 24,827
     - 4,224.0
     - 70.0%
     - 1.5%
   * - second, 72.036 x 89.10
     - placed
     - +60.3
     - 0
     - -16.1
     - 19,437
     - 3,350.1
     - 55.6%
     - 2.0%
   * - second, 72.036 x 71.82
     - placed
     - +35.9
     - 0
     - -16.1
     - 19,446
     - 3,354.9
     - 69.4%
     - 1.2%
   * - third, 72.036 x 71.82
     - floorplan
     - +90.7
     - 0
     - -22.0
     - 18,731
     - 2,938.8
     - 60.8%
     - 3.8%
   * - third, 72.036 x 71.82
     - scan
     - +70.5
     - 0
     - -19.7
     - 18,945
     - 3,314.6
     - 68.6%
     - 3.8%
   * - third, 72.036 x 71.82
     - placed
     - +40.2
     - 0
     - -16.1
     - 19,521
     - 3,370.4
     - 69.7%
     - 1.4%

Cells exclude the 776 taps and end caps; utilization counts them. The target
for this stage was a WNS no worse than -48 ps, which every run met. Timing
repair after placement found no setup violation, and resized 1,526 cells
(223 up, 252 down and 1,051 to another threshold) for area and slack.

The worst path of the last placement ends in the rounding of FMA 1::

    Startpoint: g_fma[1].u_fma.stage3_fine_shift[4]$_DFF_P_
    Endpoint: g_fma[1].u_fma.stage4_result[11]$_DFF_P_
                                  40.2   slack (MET)

156 endpoints miss hold at SS, by up to 16 ps: 154 input registers
(``disp_data_q`` and ``cfg_tolerance_q``), whose -6 ps minimum input delay
carries the boundary skew, and two scan inputs. Hold is repaired after the
clock tree, at FF, which this trial did not reach.

The floorplan and scan check passed on the last placement: 69.7% utilization,
signal pins on M5 at the south edge, supply pins on M6, routing layers M2-M6,
4,855 scan flops and no plain flop, four chains of 1,213 to 1,214 flops
traced from scan_in to scan_out, and every SE pin driven from scan_en through
the tree of 214 buffers. The check failed once, as it must, on
``tests/cases/check_floorplan`` (``make check-floorplan-bad-input``), with
ten failures.

FMA stages at placement
-----------------------

The worst setup slack of the registers that each stage loads, from the last
placement. Path delay is about 892 ps less the slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - FMA 0 slack (ps)
     - FMA 1 slack (ps)
   * - stage 1
     - 53.5
     - 50.2
   * - stage 2
     - 44.5
     - 48.5
   * - stage 3
     - 43.8
     - 43.9
   * - stage 4
     - 51.2
     - 40.2

The stages lie within 10 ps of each other in both pipelines, against the
95 ps that the stage balance allows on routed paths. With the second RTL,
stage 2 had been 183 ps (FMA 0) and 217 ps (FMA 1) shorter than the longest
stage, with 222.7 and 253.5 ps of slack.

Register fanout at placement
----------------------------

Sinks of each register's output in the last placement, counted through
buffers and inverters, scan inputs left out. 250 of the 4,855 registers drive
more than 24.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Sinks
   * - ``g_fma[*].u_fma.stage4_result``
     - 64
     - 39 to 88
   * - ``u_compare_unit.from_q``
     - 3
     - 39 to 70
   * - ``u_return_unit.select_q``
     - 6
     - 26 to 40
   * - ``u_row_register.row_compare_context_q``
     - 2
     - 30 to 40
   * - write port ``write_low_q`` and ``write_high_q``
     - 45
     - 25 to 33
   * - read port ``select_high_q`` and ``select_low_q``
     - 128
     - 25 to 32
   * - ``g_fma[*].u_fma.operand_b_q``
     - 2
     - 25

These counts were made by a script in the build folder, not by a committed
check; the fanout report of the hand-off is still to be written.

Not run or not checked
----------------------

- Clock tree, routing, hold at FF and the shift mode in layout: the flow ends
  at placement, and ``make clock-lane`` and ``make route-lane`` fail with a
  message to say so.
- Equivalence of the placed netlist with the RTL was not run.
- Sign-off's early check (``signoff run signoff/hiu_lane.toml --early
  build/hiu_lane/4_place.def``) passed lock, placement (taps), exceptions and
  constrained, and failed sdc in both modes, because the lane's sign-off
  configuration gives no ``[[timing.port]]`` budgets, driver or load::

      fail input_delay/func: cfg_tolerance[0], cfg_tolerance[10], cfg_tolerance[11] and 162 more:
          no [[timing.port]] gives input_ns (the SDC has [-0.006, 0.46] ns as written at SS)

  With entries for the budgets of the plan (inputs -6 to 460 ps, outputs 0 to
  460 ps, scan ports 5 ns in shift mode, BUFx4_ASAP7_75t_L and 4 fF), written
  into a copy of the configuration in the build folder, all five checks
  passed.
- The power grid was only checked for connection, by ``check_power_grid`` in
  a session of its own, and its static drop was not computed.

Runs
====

Every run that reached a new stage or decided a setting, one row each. WNS
and TNS are setup at SS and hold WNS is the worst of SS and FF, all in ps
from the flow's own timing at the last stage reached: estimated wires before
detailed routing, and the platform's extraction after it. Overflow counts
tracks over the derated capacity after global routing, and the DRC count is
the router's own after detailed routing. Cell area leaves out taps and
fillers. Each record under ``runs/`` gives the sign-off figures of its runs.

Commits named in the rows and records up to *Lane at RTL freeze* and *top
route 5* belong to an earlier history of this repository, which was not kept.
The present history starts from the same files (the RTL of commit 817c18c is
the frozen RTL unchanged), and the runs from *Top grid* on name its commits.

The targets, results and verdicts of releases 1.0 to 2.0 are gathered in
*Releases 1.0 to 2.0* (``releases.rst``), with a pointer to each release's
own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
     - Commit
   * - lane trial, third RTL
     - placed
     - +40.2
     - 0
     - -16.1 (SS only)
     - not run
     - not run
     - 3,370.4
     - ``lane_trial.rst``
     - 49a8ca9
   * - lane route 1 (4,910 flops)
     - GDS
     - +38.8
     - 0
     - +4.7
     - 0
     - 0
     - 3,640.1
     - ``lane_route.rst``
     - uncommitted
   * - lane route 2 (5,340 flops, input buffers)
     - GDS
     - +38.5
     - 0
     - +5.9
     - 0
     - 0
     - 3,798.7
     - ``lane_route.rst``
     - uncommitted
   * - lane route 3 (5,364 flops, M2 rails)
     - GDS
     - +42.0
     - 0
     - +6.5
     - 1
     - 0
     - 3,784.7
     - ``lane_route.rst``
     - uncommitted
   * - top route 1 (10,240 flops, repair against crosstalk on)
     - detailed route, failed
     - -65.7
     - -543.4
     - -104.9
     - overflowed in the reroute
     - 5,427
     - not kept
     - ``top_route.rst``
     - uncommitted
   * - top route 2 (9,996 flops, a quarter held back on every layer)
     - GDS
     - +33.3
     - 0
     - +8.9
     - 4,635
     - 0
     - 6,849.7
     - ``top_route.rst``
     - uncommitted
   * - top route 3 (a tenth held back on M5 to M7)
     - GDS
     - +27.8
     - 0
     - +8.1
     - 144
     - 0
     - 6,867.2
     - ``top_route.rst``
     - uncommitted
   * - lane at RTL freeze (273 rows)
     - GDS
     - +30.8
     - 0
     - +6.1
     - 0
     - 0
     - 3,768.4
     - ``rtl_freeze.rst``
     - 6a7bd04
   * - top route 4 (outline at RTL freeze)
     - GDS
     - +106.7
     - 0
     - +2.4
     - 113
     - 0
     - 6,788.7
     - ``top_route.rst``
     - uncommitted
   * - top route 5 (beat register region, bank 0 east, padded return arbiters)
     - GDS
     - +156.3
     - 0
     - +6.2
     - 1
     - 0
     - 6,699.3
     - ``top_route.rst``
     - uncommitted
   * - top grid (M2 rails, M8 and M9 at 7.2 um)
     - GDS
     - +160.0
     - 0
     - +4.7
     - 2
     - 0
     - 6,756.2
     - ``top_grid.rst``
     - cf68fba
   * - top closure (input hold margin 10 ps more, ECO stage)
     - GDS
     - +155.8
     - 0
     - +9.2
     - 2
     - 0
     - 6,771.6
     - ``top_closure.rst``
     - 560f267
   * - top overflow trials (six, placement or floorplan changed)
     - GDS or global route
     - +73.4 to +142.6
     - 0
     - +5.8 to +8.5
     - 1 to 231
     - 0
     - not kept
     - ``top_closure.rst``
     - uncommitted
   * - top overflow trials, second round (eight, adjustments, straps, placement)
     - GDS or global route
     - +82.4 to +156.1
     - 0
     - +6.8 to +9.2
     - 1 to 1,373
     - 0 or 144
     - not kept
     - ``top_closure.rst``
     - uncommitted
   * - closure run (both levels, one commit)
     - sign-off
     - +155.8
     - 0
     - +9.2
     - 2
     - 0
     - 6,771.6
     - ``signoff_closure.rst``
     - c158956
   * - release 1.0 (make release, both levels, one commit)
     - sign-off
     - +155.8
     - 0
     - +9.2
     - 2
     - 0
     - 6,771.6
     - ``release.rst``
     - e2617a7
   * - release 1.1 ECO trial (top, ``CONTROL`` reset)
     - GDS, ECO stage
     - +155.8
     - 0
     - +9.2
     - 2 (1.0's routing)
     - 0
     - 6,771.7
     - ``eco_control_reset.rst``
     - 47bbdfb
   * - release 1.1 (make signoff of lane, 1.0 top and ECO top, one commit)
     - sign-off
     - +155.8
     - 0
     - +9.2
     - 2 (1.0's routing)
     - 0
     - 6,771.7
     - ``release_1_1.rst``
     - 85277f2
   * - 1.2 GHz lane trial (synthesis mapped for 833 ps)
     - placed
     - +40.5
     - 0
     - -16.1 (SS only)
     - not run
     - not run
     - 3,552.0
     - ``grade_1200.rst``
     - 859f3ef
   * - 1.2 GHz lane, first build to GDS
     - GDS, ECO stage
     - +9.9
     - 0
     - +6.1
     - 0
     - 0
     - 3,821.7
     - ``grade_1200.rst``
     - 859f3ef
   * - 1.2 GHz top, first build to GDS
     - GDS, ECO stage
     - +62.5
     - 0
     - +4.4
     - 6
     - 0
     - 6,861.6
     - ``grade_1200.rst``
     - 859f3ef
   * - release 2.0 (make signoff of both grades, five configurations, one commit), 1.2 GHz top
     - sign-off
     - +65.0
     - 0
     - +5.3
     - 6
     - 0
     - 6,863.2
     - ``release_2_0.rst``
     - 859f3ef
   * - release 2.1, 1.05 GHz lane with spare cells, first build to GDS
     - GDS, ECO stage
     - +43.3
     - 0
     - +5.8
     - 1
     - 0
     - 3,805.1
     - ``release_2_1.rst``
     - 7120753
   * - release 2.1, 1.2 GHz lane with spare cells, first build to GDS
     - GDS, ECO stage
     - +8.3
     - 0
     - +6.8
     - 1 (2 at the first route)
     - 0
     - 3,857.0
     - ``release_2_1.rst``
     - 7120753
   * - release 2.1, 1.05 GHz top from ``rtl/`` with spare cells, first build to GDS
     - GDS, ECO stage
     - +137.4
     - 0
     - +5.2
     - 28 (1 at the first route)
     - 0
     - 6,906.0
     - ``release_2_1.rst``
     - 7120753
   * - release 2.1, 1.2 GHz top with spare cells, first build to GDS
     - GDS, ECO stage
     - +29.3
     - 0
     - +6.6
     - 5
     - 0
     - 6,982.8
     - ``release_2_1.rst``
     - 7120753
   * - release 2.1 (make release of both grades, four configurations, one commit), 1.2 GHz top
     - sign-off
     - +30.9
     - 0
     - +5.4
     - 5
     - 0
     - 6,982.8
     - ``release_2_1.rst``
     - 171ede2
   * - release 2.3, first netlist change (data beat term's reset input tied low), 1.05 GHz top; refused by the equivalence proof
     - ECO stage
     - +128.9
     - 0
     - +9.3
     - release 2.1's route
     - 0
     - 6,906.0
     - ``release_2_3.rst``
     - 5b3cc9e with the change, not committed
   * - release 2.3, gated ring reset, 1.05 GHz ECO top, development build
     - ECO stage
     - +128.7
     - 0
     - +9.3
     - release 2.1's route
     - 0
     - 6,906.0
     - ``release_2_3.rst``
     - 7a8be7d
   * - release 2.3, gated ring reset, 1.2 GHz ECO top, development build
     - ECO stage
     - +30.5
     - 0
     - +6.6
     - release 2.1's route
     - 0
     - 6,982.8
     - ``release_2_3.rst``
     - 7a8be7d
   * - release 2.3 (make signoff of both grades, four configurations), 1.05 GHz ECO top
     - sign-off
     - +130.7
     - 0
     - +9.0
     - release 2.1's route
     - 0
     - 6,906.0
     - ``release_2_3.rst``
     - 6a97811
   * - release 2.3 (make signoff of both grades, four configurations), 1.2 GHz ECO top
     - sign-off
     - +30.4
     - 0
     - +5.4
     - release 2.1's route
     - 0
     - 6,982.8
     - ``release_2_3.rst``
     - 6a97811
   * - top bench counter checks (make signoff of both grades, four configurations), 1.05 GHz ECO top
     - sign-off
     - +130.7
     - 0
     - +9.0
     - release 2.1's route
     - 0
     - 6,906.0
     - ``bench_counters.rst``
     - 5187d9d
   * - top bench counter checks (make signoff of both grades, four configurations), 1.2 GHz ECO top
     - sign-off
     - +30.4
     - 0
     - +5.4
     - release 2.1's route
     - 0
     - 6,982.8
     - ``bench_counters.rst``
     - 5187d9d

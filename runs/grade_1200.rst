1.2 GHz grade
=============

The 1.2 GHz grade is release 1.1's RTL built again for ``core_clk`` at 833 ps
in the 1.05 GHz grade's footprint. Both grades come from the same scripts and
constraints at commit 859f3ef: ``make GRADE=1200`` sets the period
(``HIU_CORE_PERIOD_PS``) and the build folders, and nothing else differs.
Every run used eight layout threads. Figures are from the flow's own reports
(``build/hiu_lane_1200/reports``, ``build/hiu_top_1200/reports``) unless a
row says sign-off.

Trial
-----

The plan asked for a trial from synthesis to placement first, because the
lane's outline is fixed and the worst FMA stage had to fall from 856 ps to
about 770 ps. The first trial used the flow unchanged, with synthesis mapped
for 833 ps by the same script. It reached placed timing with room, well inside
the 5% the plan allowed, so no second trial was needed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Lane, stage
     - 1.05 GHz
     - 1.2 GHz trial
     - Bound
   * - Synthesis: cells, SLVT
     - 19,034, 5.2%
     - 19,125, 10.5%
     -
   * - Synthesis: cell area
     - 3,071.1 um2
     - 3,082.0 um2
     -
   * - After scan: utilization, WNS
     - 68.1%, +44.4 ps
     - 68.3%, +35.2 ps
     -
   * - Placed: WNS (ideal clocks), utilization
     - +41.7 ps, 68.7%
     - +40.5 ps, 69.4%
     - within 5%, 75%
   * - Placed: SLVT
     - 1.5%
     - 11.7%
     - 35%
   * - Clock tree: WNS, utilization, SLVT
     - +22.2 ps, 73.2%, 1.4%
     - +16.8 ps, 74.1%, 3.8%
     -
   * - Routed and extracted: WNS, hold WNS
     - +30.8 ps, +6.1 ps
     - +9.9 ps, +6.1 ps
     -
   * - Routed: utilization, SLVT
     - 73.6%, 1.4%
     - 74.7%, 2.5%
     - 78%, 35%

Synthesis mapped for 833 ps doubled the SLVT share and kept the area (+0.4%).
The placed worst path is an FMA 1 stage 1 to stage 2 shift path, 734 ps of
arrival against 775 ps required, mostly in SLVT. The clock tree's hold repair
at FF swapped most SLVT cells back to LVT, which hold needs, and the lane
shipped with 2.5% SLVT. It grew 6.4 points from scan to routing, against 5.5
at 952 ps.

Closure
-------

Both levels went on from the trial to GDS with the flow unchanged, and met
their targets at the first attempt, so no ECO of the grade's own was needed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, stage
     - WNS
     - Hold WNS
     - Cells
   * - Placed
     - -128.3 ps (one path)
     - +9.8 ps
     - 44,608
   * - Clock tree
     - +30.7 ps
     - +10.0 ps
     - 44,939
   * - Global route
     - -42.1 ps
     - -9.6 ps
     - 44,939
   * - Repair on global routes
     - +50.6 ps
     - +5.8 ps
     - 46,060
   * - Routed and extracted
     - +62.5 ps
     - +4.4 ps
     - 46,060

The top's one placed miss ran from ``u_intake.second_data_q[219]`` through a
chain of seven buffers to bank 1's ``state_data_q[27]``, and the tree
stage's repair took it away. As at 952 ps (61 ps), setup read about 73 ps worse at
global route than after the tree and came back after extraction. Global
routing ended 6 tracks over the derated capacity on 6 edges, at the first
route and after the repair, one track each and spread along the spine (x 68
to 353 um), where the 1.05 GHz top had 2 edges in bank 0's west channel
(pending row ``top-route-overflow``). Detailed routing was clean.

Worst paths, 1.05 GHz against 1.2 GHz, at SS after extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - 1.05 GHz
     - 1.2 GHz
   * - Lane: worst FMA stage (arrival from the launching clock)
     - 856.4 ps, stage 2 of FMA 0
     - 771.1 ps, stage 2 of FMA 1
   * - Lane: spread of the FMA stages (limit 95 and 83 ps)
     - 48.9 ps
     - 66.4 ps
   * - Lane: worst endpoint
     - +30.8 ps, FMA 0 operand to stage 1
     - +9.9 ps, FMA 1 stage 1 to stage 2
   * - Top: worst endpoint
     - +155.8 ps, ``hit_ready``
     - +62.5 ps, ``hit_ready``
   * - Top: ``req_data`` into the beat registers
     - +176.3 ps
     - +66.4 ps
   * - Top: SRAM read into the hit engine
     - +206.8 ps
     - +135.0 ps

Sign-off and project checks
---------------------------

Before make signoff, whole or partial sign-off runs in the development build
of the same commit gave these figures. The lane's run passed every check but
``record``, which needs the ``--record`` run of make signoff. The top's run
(``--only slack,electrical,clocks,sdc,constrained,exceptions,frozen``)
passed every check it ran.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Setup slack, sign-off
     - +15.5 ps (12 ps needed)
     - +65.0 ps
   * - Hold slack, sign-off
     - +6.2 ps (5 ps needed)
     - +5.3 ps
   * - Flat timing, func SS and FF (``project-checks-1200``)
     - setup +4.2 ps, hold +4.2 ps across both levels
     -
   * - Power, IR drop
     - 14.67 mW, 0.45%
     - in make signoff
   * - SLVT, final database (``check-routed-*``)
     - 2.5%
     - 4.9%
   * - Register fanout, most sinks
     - 23 (limit 24)
     -
   * - Frozen against the 1.05 GHz level
     - pins, pin order, outline kept
     - pins, pin order, outline kept

Flat timing read 11.3 ps worse inside a lane than the lane alone (+4.2
against +15.5 ps), about as the plan expected from 952 ps (10.4 ps), so the
12 ps margin was needed and held. Every project check of the grade passed:
floorplan and scan, fanout, stage balance, routed levels, scan shift through
all 16 top chains, flat timing and equivalence of both final netlists.

The 1.05 GHz grade, rebuilt from the same commit with the period now a
setting, gave three final DEFs byte for byte equal to release 1.1's.

Not run or open: the top's whole sign-off run, its drop and power, and the
release runs of the grade are in *Release 2.0*.

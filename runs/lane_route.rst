Lane route: clock tree to GDS
=============================

These runs take hiu_lane from its placed database to a routed database, its
netlists, SPEF and GDS, and through sign-off. The stages are ``make
clock-lane`` (``flow/hiu_lane/clock.tcl``), ``make route-lane``
(``route.tcl``) and ``make gds-lane`` (``gds.py``), or ``make finish-lane``
for all three. Each stage writes its own database and reruns only when its
inputs change. On six threads run 3 took 26 seconds from the floorplan to
the GDS.

The clock and route stages load the SS and the FF Liberty in one session
(``flow/hiu_lane/corners.tcl``), so setup is repaired at SS and hold at FF
together. The flow's own timing uses the functional constraints with their
5% derates, wires estimated from placement and global routes, and after
detailed routing the platform's extraction rules. Sign-off figures come from
``signoff run signoff/hiu_lane.toml``: the layout checks with ``--only
slack,electrical,clocks,placement,routing,grid`` after each run, and a whole
run after runs 2 and 3.

The lane RTL changed twice while these runs were made, as register copies
for fanout came in, and make rebuilt from synthesis each time. Run 1 had
4,910 flops, run 2 had 5,340 and run 3 had 5,364. After run 3 the RTL was
committed with the register copies, and a rebuild from it gave the same
netlist and a DEF and GDS equal to run 3's byte for byte. A second whole
sign-off run on that build, with the committed RTL, gave the same verdict
and figures as the first.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Why
   * - clock
     - a buffer behind every switching input (``buffer_ports -inputs``)
     - sign-off wants no port to meet logic directly (run 1)
   * - clock
     - clock wire priced as M5 (``set_wire_rc -clock -layer M5``)
     - the trunks run on M5, at 19 ohm/um against the platform's 51
   * - clock
     - tree skew bounded to 20 ps
     - port registers must stay within 30 ps of the mean arrival
   * - clock
     - SDC read again with the tree built
     - port delays then count from the register nearest the mean arrival
   * - clock, route
     - hold margin 5 ps
     - covers estimated against extracted wires at 15% fewer buffers than 10 ps
   * - route
     - M2 to M6 for signals and clock, adjustment 0.25
     - M1 carries the rails, M7 and up belong to the top
   * - route
     - six router threads, fixed
     - the router's result depends on the thread count
   * - route
     - fillers of both thresholds, no decap
     - decap cells after routing can break spacing to wires
   * - gds
     - LEF paths absolute, cells from the kit's GDS, pins copied to drawn metal
     - the platform's layer map counts LEF paths from the DEF's folder

The GDS step fails if a placed cell streams empty or if the route's vias
(VIA12, VIA23) are missing. It was seen to fail once, on run 2's DEF read
without any LEF::

    error: build/hiu_lane/trial/gdstest2/final/hiu_lane.def: the route's vias VIA_VIA12 VIA_VIA23 did not stream

Hold repair and the input registers
-----------------------------------

The input minimum delay of -6 ps, the 10 ps hold uncertainty and the derates
leave the input registers up to 40 ps short of hold at FF once the tree is
built. After the tree of run 1 the worst of them read as below, with the
launch counted from the reference register's early arrival and the capture
at the register's late one::

    Startpoint: cfg_tolerance[30] (input port clocked by core_clk)
    Endpoint: cfg_tolerance_q[30]$_DFF_P_
    Corner: FF
      89.45   89.45   clock network delay (propagated)
      -6.00   83.45 v input external delay
              84.34   data arrival time
     103.47  103.47   clock network delay (propagated)
      10.00  113.47   clock uncertainty
       6.25  119.72   library hold time
             -35.37   slack (VIOLATED)

At FF 160 input registers were 15 to 40 ps short. Another 1,079 scan inputs
(``SI``) had less than 5 ps of hold, most of them between -10 and +5 ps. The
scan chains join neighbouring flops directly, so a QN-to-SI hop meets hold
only by the clock skew between the two. We compared three settings on run 1's
tree:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Cells for hold
     - Hold buffers
     - Utilization
     - Setup WNS (ps)
   * - 10 ps
     - as synthesis (no ``*xp*``)
     - 2,771
     - 75.7%
     - +41.3
   * - 5 ps
     - as synthesis
     - 2,402
     - 75.1%
     - +41.3
   * - 5 ps
     - HB delay cells freed
     - 1,979
     - 73.8%
     - +29.2

We kept 5 ps and the synthesis bars. Sign-off then found 5 to 7 ps of hold at
FF in every run, so the margin was enough, and the delay cells would have
saved 1.3% of utilization for 12 ps of setup. In run 3 the tree stage added
1,887 hold buffers and the route stage 168. Each input path carries about
three buffers, for example (sign-off, FF, run 3)::

    -0.0060    0.0917 v input external delay
     0.0079    0.0995 v scan_in[1] (in)
     0.0131    0.1126 v hold647/Y (BUFx2_ASAP7_75t_L)
     0.0136    0.1262 v hold2291/Y (BUFx4_ASAP7_75t_L)
     0.0138    0.1400 v hold2292/Y (BUFx4_ASAP7_75t_L)
                                        0.0068   slack (MET)

On run 3's placement the tree had 10.0 ps of skew with the bound and
21.0 ps without it, at 187 to 197 ps and 151 to 172 ps of latency at SS.
Sign-off put every one of the 529 port registers within 4.3 ps of the mean
arrival at every corner.

Port buffers (run 1)
--------------------

The layout checks of run 1 passed slack, clocks, placement, routing and grid,
and failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, disp_valid

The other inputs reach registers directly. The clock stage now puts a buffer
behind every switching input before the tree is built (159 BUFx3 in run 3),
and electrical passed from run 2 on.

Strap vias against V1 spacing (run 2)
-------------------------------------

The whole sign-off run of run 2 failed drc on one rule that stock blocks do
not break, and ir on both rails. It also failed structure and record, as
run 3 does below::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1056 % (at most 1), 7.74 mV at g_fma[1].u_fma.stage3_significand[16]$_DFF_P_ (69.957, 53.19)
            fail drop/VSS: 1.0706 % (at most 1), 7.49 mV at g_fma[1].u_fma.stage3_significand[16]$_DFF_P_ (69.957, 52.92)
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 41 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm'

Every marker lay at an M5 strap. The grid dropped its V1 cuts straight onto
the bare M1 rails, where their M2 pad ends 2 nm past the cut. A V1 on the
first M2 track above the rail, 3 nm to the side and 27 nm up, is then 27.2 nm
away corner to corner. The router keeps only the technology LEF's spacing, so
it put signal vias there, and some scan flops (SDFHx1) hold a V1 of their own
at that place.

We counted the kit's V1 rules on the whole die with the deck's V1 lines
alone. Run 2's GDS had 70 V1.S.3 markers. V1 obstructions over the strap vias
during routing cut that to 23, all of them against the V1 inside an SDFHx1,
which routing can't move. The fix went into the grid instead
(``flow/hiu_lane/floorplan.tcl``): the rails are doubled on M2, as in the
platform's own grid, and the straps reach them from M2. The cuts then lie
under an M2 rail and are held to 27 nm. Run 3 had no V1 marker on the whole
die, and the doubled rails took the static drop from 1.11% to 0.46%. The M2
rails took a fifth of the M2 routing resource, and global routing ended with
one track over the derated capacity on one M2 edge, where the router found
free tracks.

Results
-------

Flow figures at each stage. WNS and TNS are setup at SS, hold is the worst of
SS and FF, all in ps. Cell area leaves out the 776 taps and the fillers, and
utilization counts the taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Cells
     - Cell area (um2)
     - Utilization
   * - 1
     - clock
     - +24.2
     - 0
     - +5.7
     - 22,255
     - 3,624.0
     - 74.9%
   * - 1
     - global route
     - +31.0
     - 0
     - +4.2
     - 22,255
     - 3,624.0
     - 74.9%
   * - 1
     - routed, extracted
     - +38.8
     - 0
     - +4.7
     - 22,434
     - 3,640.1
     - 75.2%
   * - 2
     - placed
     - +51.7
     - 0
     - -16.1
     - 19,621
     - 3,518.5
     - 72.7%
   * - 2
     - clock
     - +33.6
     - 0
     - +5.5
     - 22,500
     - 3,775.7
     - 78.0%
   * - 2
     - routed, extracted
     - +38.5
     - 0
     - +5.9
     - 22,761
     - 3,798.7
     - 78.5%
   * - 3
     - placed
     - +42.0
     - 0
     - -16.1
     - 19,695
     - 3,523.2
     - 72.8%
   * - 3
     - clock
     - +35.9
     - 0
     - +5.6
     - 22,166
     - 3,771.2
     - 77.9%
   * - 3
     - global route
     - +28.3
     - 0
     - +4.3
     - 22,166
     - 3,771.2
     - 77.9%
   * - 3
     - routed, extracted
     - +42.0
     - 0
     - +6.5
     - 22,334
     - 3,784.7
     - 78.2%

Global routing ended with no overflow in runs 1 and 2 and one track in run
3, and the router left 0 violations in every run. Sign-off figures before and
after the fixes:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 1
     - Run 2
     - Run 3
   * - setup slack, func SS (ps)
     - 46.8
     - 50.4
     - 53.2
   * - hold slack, func FF (ps)
     - 5.4
     - 6.1
     - 6.6
   * - clock slew at TT (ps, limit 60)
     - 23.1
     - 23.6
     - 23.7
   * - port registers from the mean, worst corner (ps)
     - 6.7
     - 6.1
     - 4.3
   * - port buffers
     - 2 ports without
     - pass
     - pass
   * - V1.S.3 markers (36 of 64 windows)
     - not run
     - 41
     - 0
   * - static drop, VDD (limit 1%)
     - not run
     - 1.11%
     - 0.46%
   * - router violations
     - 0
     - 0
     - 0

Both whole runs of run 3 ended::

    SIGNOFF FAIL hiu_lane (not signed off): 25 passed; failed: structure, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: synth_cells=19034 die_area_um2=5173.6 core_area_um2=4867.6 cell_area_um2=3784.8 wire_length_um=1.2429e+05 power_mw=12.915 period_ns=0.952 setup_slack_ns=0.053217 hold_slack_ns=0.006646 timed_endpoints=21584 exceptions=2 excepted_endpoints=0

Open and not checked
--------------------

- structure fails on the design, not the layout: ``ret_data[112]`` to
  ``ret_data[127]`` are constant and ``cfg_tolerance[31]`` is never read.
  Each needs either an RTL change or an ``[[allow]]`` entry with its reason.
- record fails until a run with ``--record`` adds the lane's row to
  ``runs/signoff.csv``.
- The drc check ran the deck on 36 of the die's 64 windows. Our own count of
  the V1 rules covered the whole die, but the other rules were not run on
  the remaining windows.
- Neither the Liberty nor the SDC limits fanout, so neither the flow's
  repairs nor sign-off check the specification's 24 sinks for each
  register. The fanout report was not run on the routed database.
- Utilization rose from 72.8% placed to 78.2% routed, mostly from hold
  buffers, in an outline that was sized from the second RTL. It routed clean,
  but the outline is to be derived again at RTL freeze.
- Sign-off proved the routed netlist equal to the synthesized one and to
  the RTL (equiv and rtl) with scan_en at 0 only. Shift mode is not
  compared.
- The lane's views for the top (``make views-lane``) were not remade from
  the routed database in these runs.
- The layout picture ``doc/images/hiu_lane.png`` is made from run 3's GDS by
  ``make image-lane`` (``scripts/layout_image.py``).

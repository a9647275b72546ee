Integration notes
=================

Gorlitz-HIU is delivered as one hardened top, ``hiu_top``, that contains
``LANES`` copies of the hardened lane tile, ``hiu_lane``. The chip sees only
the top. The lane's views are delivered as well, because the top's netlist
instantiates it and flat timing needs it. The ports and their behaviour are
specified in *Gorlitz-HIU interface*, and the design in
*Gorlitz-HIU specification*.

Views
-----

``make handoff`` collects both levels' views in ``build/handoff/LEVEL/``,
where ``LEVEL`` is ``hiu_lane`` or ``hiu_top``, and lists every file in
``build/handoff/MANIFEST.csv`` with its size, SHA-256, the commit it was
built from (marked ``-dirty`` where the checkout had changes), the script that
made it and its corner or mode. It starts from the routed levels, so from an
empty ``build/`` it first runs ``make finish-lane finish-top``. On a finished
build it takes about three minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - View
     - File in ``build/handoff/LEVEL/``
     - Made by
     - Notes
   * - layout
     - ``LEVEL.gds``
     - ``flow/LEVEL/gds.py``
     - merged with the kit's cells, and at the top with the lane's GDS
   * - netlist
     - ``LEVEL.v``, and ``LEVEL.pwr.v`` with supply pins for LVS
     - ``flow/LEVEL/eco.tcl``
     - final routed netlist
   * - parasitics
     - ``LEVEL.spef``
     - ``flow/LEVEL/eco.tcl``
     - one extraction, since the kit has a single rule set, for every corner
   * - abstract
     - ``LEVEL.lef``
     - ``flow/LEVEL/views.tcl``
     - pins, M6 (lane) or M9 (top) supply pins, and blockages
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``flow/LEVEL/views.tcl``
     - one Liberty per corner, each from a session of its own
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``scripts/handoff_sdc.tcl``
     - one file per mode, self-contained
   * - lane reports
     - ``hiu_lane.stage_balance.rpt``, ``hiu_lane.fanout.rpt``
     - ``scripts/report_stage_balance.tcl``, ``scripts/report_fanout.tcl``
     - FMA stage balance of the routed lane, register fanout after placement

The views come from the ECO stage after routing (``flow/LEVEL/eco.tcl``),
which extracts the routed level and repairs any setup, hold, slew,
capacitance or fanout miss in place before it writes ``build/LEVEL/final/``.
Each timing model is written with only its own corner loaded and from the
functional constraints without ``set_driving_cell``, because the driver would
be counted into every arc. Its delays carry no derate, so the chip's own
derate applies to them as to any cell. The top's models read the lane models
of the same corner. The lane is modelled with propagated clocks, so its
Liberty gives the insertion delay that the top's tree balances against.

The top's abstract blocks M1 to M7 over the whole block except the keep-out,
which it leaves open on those layers, and M8 and M9 everywhere. The lane's
blocks M1 to M6 over the whole tile. ``scripts/check_abstract.py`` holds the
top's abstract to the keep-out, the M9 supply pins and the pin edges of
`Floorplan`_ before it is copied.

The constraints in ``build/handoff`` are the project's SDC as the timer
resolved them on the routed level. The port budgets count from the register
nearest the mean clock arrival, which the project's SDC finds at run time,
and the copy names that register as ``-reference_pin``. It was chosen with
SS and FF loaded together. The copy sources no file and gives the same slacks
as the project's SDC when it is read back.

The corners are those of the kit: SS (0.63 V, 100 C), TT and FF. Setup is
checked at SS and hold at SS and FF, with 5% OCV. The SRAM macro's Liberty
exists only at the typical corner, so it is used at every corner (see
`Estimates`_).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - Functional
     - Shift
     - Pin
   * - ``core_clk``
     - 952 ps (1.05 GHz)
     - 10 ns
     - west edge, middle of the spine
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - north edge, west end

The two clocks are asynchronous. Every crossing between them is inside the
block, through synchronizers, and the chip needs no constraint between them.
In shift mode both run at 10 ns with ``scan_en`` at 1.

Ports
-----

Budgets count from the mean clock arrival at the port registers. The chip must
meet the outside part. Every port is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. The same assumption is used for
the lane's ports inside the top.

.. list-table::
   :header-rows: 1
   :widths: 42 18 18 22

   * - Ports
     - Input delay
     - Output delay
     - Minimum
   * - ``req_valid``, ``req_last``, ``req_data``
     - 380 ps
     -
     - 0
   * - ``req_ready``
     -
     - 430 ps
     - 0
   * - ``hit_valid``, ``hit_data``
     -
     - 430 ps
     - 0
   * - ``hit_ready``
     - 380 ps
     -
     - 0
   * - ``ring_in_valid``, ``ring_in_data``
     - 2.5 ns
     -
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     -
     - 2.5 ns
     - 0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 5 ns
     - 5 ns
     - 0

Every functional port has a register at the pin except ``req_valid``,
``req_last`` and ``hit_ready``, which act through a few gates at the edge at
which they arrive, within their 380 ps budget. The clocks, the raw resets and
the scan ports have no pin register. ``core_rst_n`` and ``ring_rst_n`` are
asynchronous and synchronized inside.

Reset
-----

Each clock domain has its own reset, and a reset of one leaves the other
running. A core reset drops every ray in the block without a hit record and
keeps ``req_ready`` low until the core has received the configuration from the
ring. A ring reset leaves the rays and the core's configuration alone, and the
ring's registers take the core's values again after it. The full behaviour is
in *Gorlitz-HIU interface*, section "Resets".

Floorplan
---------

The block is a near-2:1 rectangle with its long side east-west, 520.398 by
271.35 um (aspect ratio 1.92), fixed at RTL freeze. The lane tile is 72.036 by
75.87 um.

The north-east corner holds a keep-out of 40 by 40 um for the chip's droop
detector and process monitor. It contains no cells of the block, and the block
routes no signal through it on M1 to M7. Only the block's M8 and M9 power
straps cross it, so the chip can place its detector there and take power from
them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Edge
     - Layer
   * - request link, above the middle of the spine
     - west
     - M4 and M6
   * - ``core_clk``, ``core_rst_n``, at the middle of the spine
     - west
     - M6, M4
   * - hit link, below the middle of the spine
     - west
     - M4 and M6
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, at the
       west end
     - north
     - M7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M7
   * - ``VDD``, ``VSS``
     - over the block
     - M9 straps, 1.6 um wide, one of each rail every 7.2 um

The block routes signals on M2 to M7, and M8 and M9 carry its power only.

Power
-----

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``. The chip
connects its bumps to them. The block's own static IR check assumes 16 um
square bump pads, the bumps of each rail 50 um apart in both directions, and
VDD and VSS alternating every 25 um along x, centred on the block. Each pad
feeds the M9 straps of its rail under it. The chip's bumps should be at least
that dense over the block, or the block's drop figure does not apply.

The requirements allow a static drop of 3% on each rail. It is shared out as
2.0% in the top, from the feed points to the top's cells and the lanes' M6
pins, and 1.0% inside a lane, from its M6 pins to its cells. Each level is
judged on its own share. The drop in the chip's grid above the M9 straps is
not part of these figures. Each SRAM is counted as 2.5 mW.

Scan
----

The top has 16 scan chains, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on
the south edge and one ``scan_en`` for both clock domains. Each lane has four
chains of its own, which the top's chains pass through. Shift runs at 100 MHz
on both clocks. Chain 0 starts with the ring node's flops and a lockup latch
on ``ring_clk``, and every chain ends in ``core_clk`` flops. Every flop is on
a chain except the first stages of the synchronizers. Clock gates open while
``scan_en`` is 1.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x128``. Its Liberty is typical-only and
is used at every corner with its arcs derated by 10% each way, and its power
figure of 2.5 mW per macro is the requirements' number, not a characterized
one. The kit's simulation model ORs writes into the stored word, so the block
is simulated with the project's own behavioural model of the macro. Timing at
the SRAM pins, the SRAM input hold buffers, and the IR drop rest on these, and
are estimates.

Status
------

Both levels are routed to GDS from a clean checkout by make. The lane tile
gives SIGNOFF PASS in the sign-off command (*Lane sign-off*). The top's whole
run is recorded in *Top sign-off* with its open items, and the block is not
signed off until the top passes too. Port budgets,
the keep-out, pin edges and layers, the grid and the scan ports above are the
specification that the views must meet.

Verification beyond sign-off
============================

Gorlitz-HIU is signed off level by level: the lane tile as a hardened block,
and the top with its twelve lanes and ten SRAMs as macros. Sign-off does not
trace scan chains, does not time paths across the lane boundary, and does not
run the RTL in four states, and CI needs an equivalence proof after every run
of the flow. The four checks on this page cover that. Each has a make target,
and a second target that feeds it a bad input and passes only when the check
fails on it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 14 12

   * - Check
     - Target
     - Bad input
     - Time
     - Time, bad input
   * - Equivalence
     - ``equiv-lane``, ``equiv-top``
     - ``equiv-bad-input``
     - 11 s, 10 s
     - 27 s
   * - Scan shift
     - ``scan-shift-lane``, ``scan-shift-top``
     - ``scan-shift-bad-input``
     - 1.6 s, 8.3 s
     - 1.6 s
   * - Four-state reset run
     - ``four-state``
     - ``four-state-bad-input``
     - 1.9 s
     - 1.4 s
   * - Flat timing
     - ``flat-timing``
     - ``flat-timing-bad-input``
     - 114 s
     - 28 s

The times are wall-clock times of the targets on the routed lane and top, with
``THREADS=4``, once the flow was up to date. Every target except
``four-state`` depends on the route stage of the levels it reads, so make
brings the flow up to date first. Everything they write goes to
``build/verification/``. The command lines of the tools stand in
``tools/`` (see ``tools/README.rst``).

The testbenches that sign-off runs are described in Testbenches. At the lane,
the seed unit is judged there only through the returns of iterations whose g
and h are the seed inputs, so a seed error that the refinements absorb goes
unseen. The sign of a reciprocal seed input is never exercised, because g is a
sum of squares.

Equivalence
-----------

``equiv-lane`` proves the lane's routed netlist
(``build/hiu_lane/final/hiu_lane.v``) equal to the lane RTL, and ``equiv-top``
proves the top's routed netlist (``build/hiu_top/final/hiu_top.v``) equal to
the top RTL, with the lanes and SRAMs as boxes compared at their pins. The
reference is written from the RTL by the synthesis tool, and the stages that
synthesis kept guide the search. Both proofs hold ``scan_en`` at 0, name every clock
(``core_clk``, and ``ring_clk`` at the top) and have a budget of 900 s. Only a
proof passes: a difference, no answer or a refused input fails the target.

The netlist and the RTL differ by construction in three places, which the
check handles as follows.

* The RTL ties ``scan_out`` to 0, and the netlist drives it from the chains.
  The port is taken out of both designs.
* At the top, the netlist feeds lane 0's ``scan_in[0]`` from the ring node's
  flops through a lockup latch, and the RTL feeds it from the port. That pin
  is tied to 0 in both designs. This is sound because ``equiv-lane`` proves
  that the lane, with ``scan_en`` at 0, equals an RTL that reads no scan
  input. Without the tie the top fails on exactly that pin
  (``g_lane[0].u_lane.scan_in[0]``, not equivalent), which was the first
  failure seen on the top.
* Fill and tap cells have no function and are dropped: 39,627 in the lane
  and 1,337,469 in the top.

The reference of each level holds an unknown constant as the default of a
multiplexer, which at the lane sits on the dispatch port's beat count and is
never selected. The proofs take such values as free, so the netlist has to
agree whatever they hold, which is the stricter reading.

What it does not check: scan shift and capture (``scan_en`` is held at 0),
glitches on clocks and resets at the top (with two clocks the checker's pulse
rule is off), the inside of the boxes at the top (the lane has its own proof,
and the SRAM is the kit's macro), and timing.

The bad input is the lane's netlist with the D pin of the output register
``u_return_unit.ret_data_q[5]`` tied to 0. ``equiv-bad-input`` passes only
when the checker finds it not equivalent, and it does. A probe with
the D pin of ``cfg_tolerance_q[0]`` tied to 0 ended with no answer rather
than a difference, because the checker found no relation between the
registers. That still fails the target, but it shows that some faults will
read as "no answer" and not as a counterexample.

Scan shift
----------

``scripts/scan_shift.py`` reads a final netlist and walks each chain from
``scan_in[k]`` through buffers, inverters and lockup latches to the next scan
flop's SI pin, through a lane's chain where a top chain enters a lane, and on
to ``scan_out[k]``. The walk fails if a chain forks, ends at another scan
output, passes a flop or a lane chain twice, or if a scan flop or lane chain
lies on no chain. It gives each chain's length and whether it inverts: the
kit's scan flop has only QN, so every flop inverts, as does an inverter on the
path. For the top it reads the lane's final netlist as ``hiu_lane``, so the
lanes' chains are traced and shifted as routed.

The script then writes a bench under ``build/verification/``. It holds
``scan_en`` at 1, drives ``core_clk`` and ``ring_clk`` from one clock in
phase, as the tester does in shift, gives every functional input a new random value each cycle,
shifts random bits into every chain and compares every ``scan_out`` bit, from
the chain's length on, with the bit shifted in, inverted where the chain
inverts. The simulator runs it in four states from an unknown start, so an
unknown bit at a scan output fails as well. At least 256 bits are checked on
each chain.

The kit's Verilog models are RVT cells only. The script writes an alias for
each L and SL cell in use that instantiates the RVT model of the same
function, under ``build/`` and never committed. The kit has a model for every
cell that the netlists use, the scan flops, the lockup latch and the clock
gate included, so the project adds none of its own (``--models`` takes one
for a cell that lacks it, and the script fails on a cell with no model). The
SRAM is the project's model in ``tb/models``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Level
     - Chains
     - Flops per chain
     - Result (``scan-shift-lane``, ``scan-shift-top``)
   * - Lane
     - 4
     - 1,327 to 1,328
     - 5,309 scan flops, all on a chain. Chains 0 to 2 invert, chain 3 does
       not. Every chain shifts.
   * - Top
     - 16
     - 4,603 to 4,607
     - 9,954 scan flops of the top's own and all 48 lane chains, each on one
       chain. Each chain passes three lane chains of its bank, and chain 0
       also the ring node's flops and the lockup latch. Chains 3, 11 do not
       invert, the others do. Every chain shifts.

What it does not check: capture and the switch of ``scan_en`` between shift
and capture, any timing (shift timing is in flat timing's shift mode and in
sign-off), the synchronizers' first stages, which stay plain flops and on no
chain, and whether the chain order suits the placement.

The bad input is the lane's netlist with the SE pin of the scan flop
``cfg_tolerance_q[0]`` tied to 0, which the walk does not look at.
``scan-shift-bad-input`` passes only when the simulation reports mismatches:
chain 1 failed from cycle 1,326 on.

Four-state reset run
--------------------

``tb/four_state/hiu_four_state_tb.sv`` runs the top's RTL, with the project's
clock gate and SRAM models, in the simulator's four states from an unknown
start. Both resets are low from time 0. The data inputs are unknown whenever
their valid is low (``req_data``, ``req_last``, ``ring_in_data``) and
``scan_in`` is unknown throughout. ``hit_ready`` is 0 while ``core_rst_n`` is
low and random after it. After the resets, requests with random control points
run for 6,000 core cycles, with a core reset alone at cycle 3,000, a ring
reset alone in between, and three ring packets.

The bench checks the three control outputs at the ports. Each is judged on
its own clock, with the reset pin as its flops sample it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``req_ready``, ``hit_valid``
     - 0 from the fourth ``core_clk`` edge after ``core_rst_n`` falls until
       the third edge after it rises. Never unknown once the first core reset
       has acted.
   * - ``ring_out_valid``
     - The same on ``ring_clk`` with ``ring_rst_n``.

The run fails if any output never rises, since the run would then say nothing
about it. On seed 1 (``make four-state``) ``req_ready`` was 1 in 4,886 of the
6,000 core cycles, ``hit_valid`` in 399, and ``ring_out_valid`` in 6 ring
cycles, and the run passed. Seeds 2 to 4 passed as well.

What it does not check: the netlists, the data outputs, the results of the
rays (the top testbench's task), other values of ``LANES``, and signals
inside the design.

The bad input is ``tests/cases/four_state/hit_valid_without_reset.patch``,
which leaves the hit engine's ``hit_valid`` register without its reset.
``four-state-bad-input`` applies it to a copy and passes only when the run
fails with ``hit_valid`` unknown while the core reset holds it, as it does
from the fourth core edge on.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's routed netlist with the lane's
routed netlist as every lane instance, links them, reads the top's SDC for
the mode with the clock tree built, and reads the top's SPEF and the lane's
SPEF once for each of the twelve lane instances (``read_spef -path``). It
reports setup and hold over the whole design and over the paths that cross a
lane's pins, writes ``build/verification/flat_timing/MODE_CORNER.*``, and
fails on negative slack. Each mode and corner is a session of its own, as in
sign-off, and all four run before the target fails.

In the functional SDC, the step from the ring node's lockup latch into lane
0's first chain is bounded at the lane pin ``g_lane[0].u_lane/scan_in[0]``.
Flat, that pin is inside the design and ends no path, so the script puts the
same bound, and the same absence of a hold check, on the paths through it.
Without that, the step is timed between the unrelated clocks, and its hold
check alone fails the functional SS session at -183.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 13 13 13 13

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Setup across the boundary (ps)
     - Hold across the boundary (ps)
   * - func
     - SS
     - 43.3
     - 19.6
     - 171.5
     - 41.8
   * - func
     - FF
     - 251.7
     - 6.7
     - 359.1
     - 16.9
   * - shift
     - SS
     - 447.7
     - 19.6
     - 4,657.3
     - 41.8
   * - shift
     - FF
     - 643.7
     - 6.7
     - 4,787.1
     - 16.9

These are from ``make flat-timing``. TNS is 0 throughout. The worst hold path
across the boundary runs from a lane's return register
(``g_lane[7].u_lane/u_return_unit.ret_data_q[8]``) into the top's return
arbiter. The worst setup path across it runs at SS from the top's lane reset
register into a clock gate enable in lane 10, and at FF from ``scan_in[9]``
into lane 6. Over the whole design, the worst hold paths lie inside a lane,
between operand-file registers, and so does the worst setup path at
functional SS (an FMA's stage 1 to stage 2). At the other three the worst
setup path is an input with a bounded delay: ``scan_in[0]`` into the ring
node in functional mode, ``core_rst_n`` into its synchronizer in shift.

What it does not check, and what limits the figures:

* Each level has one SPEF, extracted once, which serves at both corners.
* The SRAM's Liberty is typical only, so figures on SRAM paths are estimates.
* The SDC counts port budgets from the mean clock arrival of the registers.
  Flat, the lanes' registers count too, so port paths are measured against
  another reference register than at the top's sign-off.
* 192 drivers have no parasitics or only part of them: 160 unloaded
  full-adder carry outputs, 32 unused SRAM read bits, and lane 11's four
  scan-out buffers. The top's SPEF names the 16 nets from the last lane
  chains to the top's own chain flops ``scan_out[k]``, where the netlist has
  ``net_scan_out_k_``, and holds two entries for each of the 16 ``scan_out``
  port nets. Those scan nets are timed with missing or misplaced wire load.
  The per-run list is in ``MODE_CORNER.annotation.rpt``.
* No crosstalk and no power.

The bad input is the lane's SPEF with every capacitance twenty times over,
written under ``build/`` by ``flat-timing-bad-input``, which passes only when
the functional SS session fails. It does, with setup WNS -3,354.3 ps and hold
WNS -325.5 ps.

RTL assertions and the mutant check
-----------------------------------

The RTL carries its own assertions on the slot states, the dispatcher, the
hit engine and the ring node. They are checked in every testbench run on the
RTL, from the ring clock's third edge on (Testbenches, section Top-level runs).
The sign-off command's mutant check simulates each mutated design as
synthesis reads it, without these assertions, so a mutant that only an
assertion catches survives there. This has no target of its own.

One survivor of the top's default draw is of that kind: slot 224 of bank 1
with its SENDING bit inverted. Planted by hand in a copy of the RTL, it fails
the assertion ``enter_sending`` at 57 ns in the ``random`` and
``backpressure`` runs. At the ports it changes only which slot a request
takes, and with it at most the order and timing of records. The interface
specification keeps slot allocation out of sight and leaves the order free
(Gorlitz-HIU interface, sections Request and Hit record), so the mutant stays
on the pending list with its reason.

Verification beyond sign-off
============================

Gorlitz-HIU is signed off level by level: the lane tile as a hardened block,
and the top with its twelve lanes and ten SRAMs as macros. Sign-off does not
trace scan chains, does not time paths across the lane boundary, and does not
run the RTL in four states, and CI needs an equivalence proof after every run
of the flow. The first four checks on this page cover that. Each has a make
target, and a second target that feeds it a bad input and passes only when
the check fails on it.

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

Later releases added a check of every routed level against the flow's own
reports (release 1.1), a check of the 1.2 GHz grade's design descriptions
(release 2.0), and the spare and footprint checks (release 2.1), each
described below:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 14 12

   * - Check
     - Target
     - Bad input
     - Time
     - Time, bad input
   * - Routed levels
     - ``check-routed-lane``, ``check-routed-top``
     - ``check-routed-bad-input``
     - 3 to 5 s
     - 5 s
   * - Design descriptions
     - ``check-designs``
     - ``check-designs-bad-input``
     - not recorded
     - not recorded
   * - Spare cells
     - ``check-spares-lane``, ``check-spares-top``
     - ``check-spares-bad-input``
     - 1 to 3 s
     - 3 s
   * - Footprint contract
     - ``check-footprint-lane``, ``check-footprint-top``
     - ``check-footprint-bad-input``
     - 1 to 4 s
     - 1 s

Release 2.2's checks of its metal-only change are in `Release 2.2
checks`_, and release 2.3's in `Release 2.3 checks`_. The top bench's
counter checks are in `Counter reads in the top bench`_.

The times are wall-clock times of the targets on the routed lane and top, with
``THREADS=4``, once the flow was up to date. Every target except
``four-state`` depends on the route stage of the levels it reads, so make
brings the flow up to date first. Everything they write goes to
``build/verification/``. The command lines of the tools stand in
``tools/`` (see ``tools/README.rst``).

The testbenches that sign-off runs are described in Testbenches, and the top bench
that release 1.1 brought in `Top bench from release 1.1`_ below. At the lane,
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

The table gives the layouts that the check first ran on, before release
2.1. From release 2.1 the chains also hold the spare flops, 25 in each lane
and 64 at the top. In the project's checks of release 2.1's ``make signoff`` run (*Release 2.1*, ``runs/release_2_1.rst``) the lane's
chains held 1,333, 1,334, 1,333 and 1,334 flops and the top's 4,625 to
4,629, in both grades, and every chain of both levels shifted.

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

Routed levels
-------------

``check-routed-*`` holds each routed level to what the flow's tools report:
every router violation report empty, no signal net with two or more pins
without wires, every supply pin of every cell and macro on a special net
with wires, every macro fixed, inside the core and clear of the others,
``check_placement`` clean, and the last stage's setup and hold slack at SS
and FF not negative. CI runs it on every level in place of the sign-off
command's layout checks of the top, which took 38 minutes alone
(*Release 1.1*). It is no copy of those checks: it reads the flow's own
reports and database, and the whole sign-off in ``make signoff`` judges the
layouts. The bad input spoils a copy of the routed top in memory (one net's
wires removed, one supply pin disconnected, one SRAM moved onto another) and
gives it a router report with a short and a summary with negative slack;
every item must fail.

Release 2.0 checks
------------------

The 1.2 GHz grade runs the same project checks as the 1.05 GHz grade on its
own lane and top (``make project-checks-1200``): the floorplan and scan
checks, register fanout after placement and routing, stage balance of the
routed lane against 83 ps, the routed-level checks, scan shift through every
chain, flat timing in both modes at SS and FF, and equivalence of both final
netlists with their RTL. In release 2.0 the 1.2 GHz top was proved against
release 1.1's patched RTL, and from release 2.1 both grades' tops are proved
against ``rtl/``. The bad inputs of these checks are not repeated in that
grade, since the scripts are the same.

Three checks were added for the release. ``check-release-1-1`` left with
release 2.0, because release 2.1 lays out the 1.05 GHz grade again, and it
is built from commit 859f3ef.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - What it checks
     - Bad input
   * - ``check-routed-*`` (item ``slvt``)
     - At most 35% SLVT among the level's own cells in the final database of
       every level of both grades. Taps, fill and macros do not count.
     - ``check-routed-bad-input`` swaps every cell with an SLVT twin (99.0%)
   * - ``check-release-1-1`` (release 2.0 only)
     - The final DEFs of the 1.05 GHz lane, 1.0 top and 1.1 ECO top, rebuilt
       from the commit, against the SHA-256 sums of release 1.1 in
       ``runs/release_1_1.sha256``
     - ``check-release-1-1-bad-input`` changes one x coordinate in a copy of
       the lane's DEF
   * - ``check-designs``
     - The 1.2 GHz grade's design descriptions equal what
       ``scripts/grade_designs.py`` makes from the 1.05 GHz grade's
     - ``check-designs-bad-input`` sets the period back to 952 ps in a copy

Release 2.1 checks
------------------

Release 2.1 adds spare cells to every level (*Gorlitz-HIU specification*,
section "Spare cells") and holds both grades to the footprint contract
(section "Footprint contract"). It adds these checks, which run in the
project's checks of both grades, in CI and in ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - What it checks
     - Bad input
   * - ``check-spares-lane``, ``check-spares-top``
     - The spare cells in the final database of each level
       (``build/LEVEL/final/LEVEL.odb``), item by item (below)
     - ``check-spares-bad-input``, on the routed top, must fail all seven
       items
   * - ``check-footprint-lane``, ``check-footprint-top``
     - Each level's final DEF against its contract, ``footprint/hiu_lane.def``
       or ``footprint/hiu_top.def``: design, units, die area, rows, every
       pin's direction, use, layers, shapes, placement and orientation, and
       the pin order along each edge
     - ``check-footprint-bad-input``: the lane's contract with
       ``scan_out[3]`` three M5 tracks east, and with the die 216 nm wider,
       each of which must fail its item
   * - ``scripts/footprint_def.py``
     - The source DEF's SHA-256 against release 1.1's sum before the
       contract is written
     - A final lane DEF of release 2.1 given in place of release 2.0's was
       refused, because its SHA-256 is not the recorded one. No make target
       repeats that case.

The contract was meant to be the start of a ``[frozen]`` table in each of
the four configurations. The sign-off command cannot start one from a
pins-only DEF: with ``keep = ["pins", "pin_order", "outline"]`` it read the
contract's pins and die and then stopped with "start.v holds no cell",
although no kept item needs a cell. This is listed in ``signoff/pending``
(``footprint-frozen``), no configuration carries a ``[frozen]`` table
against the contract, and ``check-footprint-*`` holds both grades to it in
its place. The 1.2 GHz configurations keep their ``[frozen]`` tables against
the 1.05 GHz grade's final DEFs, so in sign-off the two grades are compared
with each other and not with the released footprint.

``scripts/check_spares.tcl`` fails on any of these items, which must all
pass on both levels of both grades. The limits are settings of the make
rules (``flow/spares.mk``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Rule
   * - ``groups``
     - 25 groups in a lane and 64 at the top, each with its 12 members of
       the right cells, and no other instance named ``spare_*``
   * - ``grid``
     - The least-squares pitch of the group centres in x and y within 20% of
       the nominal 15 um (lane) or 30 um (top), and no group more than 3 um
       off the fitted grid
   * - ``distance``
     - The largest distance from any of the level's own logic cells (taps,
       fill, decaps, macros and the spares aside) to the nearest group
       centre, at most 13 um in a lane and 31.5 um at the top
   * - ``ties``
     - Two dont_touch tie nets a group, each driven by its own tie cell,
       reaching no port and loading only the group's data inputs. Every data
       input on the tie that its member needs, and every member but the
       flop dont_touch
   * - ``outputs``
     - Every gate output of a group with no other pin on its net
   * - ``clocks``
     - Every spare flop's clock traced back to ``core_clk`` or ``ring_clk``
       through buffers and inverters alone, never a clock gate, with no
       spare flop on ``ring_clk`` in a lane and one or two groups' at the
       top, each within one pitch of the box of the ring node's cells
   * - ``chains``
     - Every spare flop's SE from ``scan_en`` through buffers alone, its SI
       from a scan input, another scan flop, the lockup latch or a lane, and
       its QN reaching the next scan input, the lockup latch, a lane or a
       scan output

The limits of ``distance`` lie between the largest distance in final
databases of both grades and the smallest that one missing row or column of
groups gave in the same databases (the make rules give the figures). The bad
input spoils a copy of the routed top in memory: its first row of groups
removed, one XOR gone and another cell renamed ``spare_stray``, one group
moved 8 um, one NAND input on the low tie, one inverter output joined to a
loaded net, one flop behind a clock gate and three more on ``ring_clk``, and
one SI open.

In the project's checks of release 2.1's ``make signoff`` run (*Release 2.1*, ``runs/release_2_1.rst``) every item passed on all
four layouts. The lanes had 25 groups at a fitted pitch of 13.86 by
14.74 um (largest residual 1.08 um), a largest distance of 10.54 um
(1.05 GHz) and 10.60 um (1.2 GHz) and their 25 flops on ``core_clk``. The
tops had 64 groups at 32.39 by 29.32 um (largest residual 1.67 um), a
largest distance of 30.75 um, and 63 flops on ``core_clk`` and one, group
``r03c00``, on ``ring_clk``. The spoiled top failed all seven items, and the
footprint check passed on all four final DEFs and failed both bad
footprints.

The spare flops need no exemption in the other checks. The floorplan checks
(``check-floorplan-lane``, ``check-floorplan-top``) hold every flop to be a
scan flop on a chain (items ``scan_flops`` and ``chained_flops``), apart
from the synchronizers' first stages at the top, and the scan shift walks
every chain through them, so a spare flop off a chain fails both (review
R11). Equivalence holds ``scan_en`` at 0 and takes ``scan_out`` out of both
designs, so the spare flops, which drive only the next flop's scan input,
and the spare gates, which drive nothing, lie in no compared cone. Whether
the checker accepts them is seen in the project's checks of release 2.1's ``make signoff`` run (*Release 2.1*, ``runs/release_2_1.rst``): both levels of both grades were
proved equivalent with registers left free, not paired one to one, and the
bad lane's run lists the 25 spare flops among the registers without a
partner in its diagnosis.

From release 2.1 ``tb/`` holds the top bench with release 1.1's patch
applied, and the lock holds it so (review R13). Four-state runs and
equivalence read ``rtl/``, which now carries release 1.1's ``CONTROL``
reset. ``signoff lock`` passed in the working tree after the lock was
copied (20 locked files, none missing or changed), and the lock check of
every whole run is in *Release 2.1*.

Release 2.2 checks
------------------

Release 2.2 adds ``CONTROL.idle`` and ID revision 2 as a metal-only change
of release 2.1's tops (*Gorlitz-HIU specification*, section "Release 2.2
ECO"). ``rtl/`` and ``tb/`` stay release 2.1's, and make applies the
patches of ``eco/idle_status/`` to a copy of both in the ECO's build
folder, which the bench, synthesis, equivalence and four-state run read.
The checks other than ``function-eco`` run in the ECO's build or in the
project's checks of both grades, in CI and in ``make signoff``, and their
bad inputs in the 1.05 GHz grade.
``function-eco`` runs in CI, and the whole sign-off runs of both ECO tops
run the same bench.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Target
     - What it checks
     - Bad input
   * - ``function-eco``
     - The sign-off command's lock, design, bench, coverage and mutant
       checks of the ECO's configuration, with the patched bench's twelve
       runs on the patched RTL
     - Release 2.1's RTL, on which every new check of the bench fails.
       ``tests/cases/idle_status/idle_ignores_req_ready.patch`` fails
       ``workload``'s drain sequence. Neither has a make target.
   * - ``equiv-eco``
     - The patched synthesis against the patched RTL, then the ECO netlist
       against the patched synthesis with the used spare flops renamed
     - ``equiv-eco-bad-input``: the ECO netlist with the D pin of
       ``spare_r03c00_flop`` tied low must end not equivalent
   * - The edit (``edit-eco``)
     - The grade's release 2.1 top DEF against release 2.1's checksum, and
       every net that the edit changes named in the change list
     - ``eco-list-bad-input``: the list without ``spare_r03c08_lo`` must
       stop the edit with that net named
   * - The route step (``route-eco``)
     - Every changed net in one piece of metal with no loose wire, no new
       shape above M5, no rule violation in the whole result, every other
       net, cell, pin and supply wire as at the start, and every tapped
       net's old wiring kept
     - ``eco-route-bad-input``: a spoiled result (one changed net open, a
       via up to M6, a held net's wires removed, a tapped net's old wiring
       lost) must fail each of the five items, the rule check included
   * - ``check-base-lane``, ``check-base-top``
     - The rebuilt final DEFs of the grade's lane and release 2.1 top
       against ``base/release_2_1.sha256``
     - ``check-base-bad-input``: the lane's DEF with one byte changed
   * - ``check-spares-eco``
     - The spare check of release 2.1 on the ECO top, with the list of every
       pin of the used spares (``eco/used.txt`` of the build)
     - ``check-spares-used-bad-input`` (below)
   * - ``layer-diff-eco``
     - The ECO top's GDS against release 2.1's, layer by layer, and every
       placed instance, master and via cell
     - ``layer-diff-bad-input``: the ECO's GDS with a 1 um² M6 box added
       must fail on M6 alone
   * - ``scan-shift-eco``, ``flat-timing-eco``, ``check-routed-eco``
     - Scan shift, flat timing with the idle crossing's bound
       (``constraints/hiu_top_idle_status.sdc``) and the routed-level check
       on the ECO top
     - The scripts' own bad inputs (``scan-shift-bad-input``,
       ``flat-timing-bad-input``, ``check-routed-bad-input``), not repeated
       on the ECO top
   * - ``four-state-eco``
     - The four-state run on the patched RTL
     - ``four-state-bad-input``, not repeated on the patched RTL

The bench's idle checks follow the window rule of *Gorlitz-HIU
interface*, section "Idle", on every ``CONTROL`` response of every run,
reads and writes alike (review R14). The bench keeps a record of every
core edge at which the block was idle, from the ports, and fails a
response with idle = 1 when no edge of its sample window was idle, and
one with idle = 0 when every edge was idle and the response is late
enough to require 1. Three sequences aim at the cases that the rule
alone would rarely meet. The sign-off command allows twelve bench runs, so
each follows the work of an existing run that powers up ring first and ends
drained and enabled, and each fails if none of its own responses was
required to read 1:

* The drain sequence, at the end of ``workload``, drains the block under traffic, then writes
  ``CONTROL`` = 0 so that it reaches the core one edge before a sample
  and offers a first beat at that sample's edge (review R16). It enables
  the block again and drains it with a request whose second beat comes
  long after ``enable`` fell.
* The core reset sequence, at the end of ``counters``, drains the block until a sample sees it idle,
  enables it again and resets the core alone with rays in it, before the
  next sample. Reads from the first ring cycle after the reset must return
  the idle sample from before it until the first sample after the reset
  arrives, and 0 from then, because that sample sees new rays.
* The ring reset sequence, at the end of ``directed``, resets the ring alone in mid-traffic and with the
  block idle, and releases a ring reset while the core is still in reset,
  after which idle must read 0 until the core answers the node's ask.

The equivalence of the ECO runs in two proofs, as release 1.1's did
(see `Checks of earlier releases`_), because the ECO netlist keeps the
structure of release 2.1's synthesis. The second proof renames the three
used spare flops to the registers that they hold
(``eco/idle_status/register_map.txt``). Without the map the equivalence
tool found no relation between the registers and gave no answer, which
fails the target. The sign-off command's own equivalence
check compares the ECO netlist with the patched synthesis without a map.
Both proofs hold the identities by which the change builds its loads.

The spare check with a list holds each listed pin to its net and fails a
used spare's pin that the list leaves out, while every other spare is held
to release 2.1's rules. Its bad input builds cases from release 2.1's
1.05 GHz top, with the pins of ``tests/cases/check_spares_used/used.list``
moved by ``scripts/connect_spares.tcl``: the check must pass that list,
fail a list that leaves out a used spare (items ``ties`` and ``outputs``),
one with a pin on the wrong net (``used``), and a database with one more
spare connected than the list names (``ties``).

``scripts/layer_diff.py`` compares the ECO's GDS with the GDS of the
grade's release 2.1 top, which ``check-base-top`` holds to release 2.1's
DEF. Only M1 to M5, V1 to V4 and the kit's pin text on M1 and M2 may
change, and no instance may be added, removed or moved. Its table of
changed masks goes into the hand-off manifest. The route step's checks
are part of ``flow/eco/route.tcl``, and the held-wiring comparison is
``scripts/def_held.py``.

What these checks do not cover: no run aims a sample at the edge after an
enabling offer, so a design whose idle ignores the core's ``enable`` copy
would probably pass the bench, and the clearing of the node's copy by a
ring reset reaches the ports only with the core held in reset (both
listed in *Design review*, section "Release 2.2 review"). The four-state
run judges only the control outputs, not the idle bit. The results of the development build and
of the release run are in *Release 2.2*.

Release 2.3 checks
------------------

Release 2.3 keeps packets whole on ``ring_out`` across a ring reset
(*Gorlitz-HIU specification*, section "Release 2.3 ECO"). Its RTL change
and its bench change are two more patches in ``eco/idle_status/``
(``rtl_ring_reset.patch`` and ``tb_ring_reset.patch``), which make applies
after release 2.2's. All of release 2.2's checks above run on the result
unchanged, with the ECO's 127 nets in place of 119.

The patched bench ends both ring reset runs with a sweep on a quiet ring
and an idle block. Six packets are cut, a read and a write for a node
further on, a read of ``ID`` and a write of ``TOLERANCE`` for this node, a
response and an op-0 packet, each with ``ring_rst_n`` driven low at every
ring edge from three before to four after the edge that presents its
header, held low for 8 ring cycles. Each outcome is fixed by the
interface: the packet must leave whole, with its header, data and latency
(a write's response carries the written value), when its header leaves by
the second edge after the fall, and must be dropped whole otherwise, so 5
of the 8 cuts of each kind leave whole. The ring sink now fails a lone
header also while the pin is low, and at the fourth edge after the fall it
takes a valid beat only as the data beat of a header that it holds, which
it then checks like any packet. Every other rule of the sink is as
before. The runs grew by about 8,400 core cycles each.

Runs of the simulator on a copy of the patched sources, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - RTL
     - Runs
     - Result
   * - Release 2.3
     - all twelve at 952 ps, both ring reset runs at 833 ps
     - BENCH PASS, each ring reset run printing ``whole/dropped: forwarded
       read 5/3, forwarded write 5/3, read 5/3, write 5/3, response 5/3,
       op 0 5/3``
   * - Release 2.2 (the fault)
     - both ring reset runs at 952 ps
     - BENCH FAIL, first ``ring header 81010000 without its data beat in
       the next cycle``
   * - Release 2.3 with the output valid one cycle too long after the
       completing beat
     - both ring reset runs at 952 ps
     - BENCH FAIL, ``ring_out_valid 1 while the ring node is in reset``
   * - Release 2.3 with the completing beat's valid unknown, or its data
       wrong
     - ``ring_reset_odd`` at 952 ps
     - BENCH FAIL, ``ring_out_valid x ...`` and ``data 988365ce, expected
       677c9a31``

In Verilator the twelve runs passed at 952 ps and both ring reset runs at
833 ps (about 18 to 21 s each on a loaded machine). The bad RTL edits were
run only in the simulator, and none of them has a make target. The
sign-off runs of both tops run the patched bench, with its coverage and
mutants, and their results are in *Release 2.3*.

The equivalence proofs hold the netlist change to the patched RTL in both
grades. They also refused the first netlist change that we tried (see
*Gorlitz-HIU specification*, section "Release 2.3 ECO"), which the ring
reset runs had not been run on.

What these checks do not cover: the sweep runs one packet at a time, so a
header right behind the completing data beat is covered by reasoning
only, and every cut holds the pin low 8 cycles, so a reset shorter than
four edges is not run. The four-state run's rule for ``ring_out_valid``
(0 from the fourth edge after the pin falls) does not allow the completing
data beat, and the run passes only because none of its three packets meets
its ring reset. ``tb/README.rst`` describes the bench of release 2.1, and
the patched bench's changes are described here.

Counter reads in the top bench
------------------------------

The top bench judges every read of ``ITERATIONS`` and ``RETIRED`` by the
rules of the interface specification (sections "Configuration ring",
"Crossing times" and "Idle"), from the ring edge H at which the read's
response header leaves the node. It keeps the time of every core edge and
the count of records taken at each, so it knows the value of a sample
loaded at any core edge L. Read from the RTL, that sample holds the records
taken up to edge L - 2, and the node captures it at the third ring edge
after L. A read must return 0 where the rules allow it, or a sample loaded
at a core edge that the rules allow:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - When H falls
     - What the read may return
   * - Both domains running (the age rule)
     - A sample loaded more than 2 T\ :sub:`r` and at most
       771 T\ :sub:`c` + 12 T\ :sub:`r` before H, which is 834 core
       cycles at 952 ps and 843 at 833 ps
   * - After a ring reset alone, before the capture that reloads
       ``CONTROL`` and ``TOLERANCE``
     - A sample loaded between the pin's fall and R, and the age rule from
       R + 7. For a reset seen at fewer than 4 edges, or a core out of reset
       for fewer than 30 cycles, 0 or a sample loaded after the fall until
       20 ring cycles after the release
   * - From a core reset until the first sample after it arrives
     - The sample held from before the reset, loaded within the greatest
       age before the core's clearing edge. The first sample after it
       arrives at the third ring edge after C\ :sub:`R` + 768, or as the
       answer to the node's ask when a ring reset's reload is still due
   * - After both resets, and at power-up in every order of the releases
     - 0 until the node can have captured the core's answer to its ask
       (from the third ring edge after C\ :sub:`R` + 25, or R + 1), then 0
       or the age rule until the fourth edge after it (or R + 7), then the
       age rule

``RETIRED`` is judged exactly. The bench sees iterations only through the
hit records, so ``ITERATIONS`` is held between the iterations of the
records taken by the first allowed load edge and the most that the rays
taken so far can have run by the last. Between resets neither copy may
decrease, and a read may never be ahead of the bench's own count.

Reads were added where no run met a rule: during and after the core reset
of ``core_reset_odd`` and ``core_reset_even`` (``RETIRED`` back to back
until four ring edges past the capture of the sample loaded at
C\ :sub:`R` + 768), through the reload window of a second ring reset in
``ring_reset_odd`` and ``ring_reset_even``, and at the end of
``reset_overlap``, through a core reset and a ring reset released while the
core is still held, after which the reads must return 0. The bad input
``tests/cases/idle_status/ring_reset_keeps_counters.patch`` keeps the copies
through a ring reset, and ``reset_overlap`` fails on it at 952 ps and at
833 ps. The runs are recorded in *Top bench counter checks*.

What the counter checks do not cover: ``ITERATIONS`` only within the bounds
above, two core resets after one ring reset with the second before the
first one's new sample has arrived (the bench fails such a read as a case
it does not model, and no run makes one), and ring resets shorter than four
edges, which no run makes. The ``directed`` run's release with the core
still in reset reads only ``CONTROL``, so only ``reset_overlap`` catches the
bad input.

Checks of earlier releases
--------------------------

Release 1.1's ECO and the 1.0 top left the main line with release 2.1, and
their checks with them. They are release 1.1's and release 2.0's, and are
built from those commits, 85277f2 and 859f3ef.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it did
   * - ``equiv-eco``, ``equiv-eco-bad-input``
     - Proved the ECO netlist against the patched RTL in two steps, the
       patched synthesis against the patched RTL with that synthesis's
       stages as hints, and the ECO netlist against the patched synthesis
       with no hints. One run of the ECO netlist against the RTL gave no
       answer within its 900 s budget with either synthesis's stages as
       hints (*Release 1.1 ECO*), because the ECO netlist keeps the 1.0
       synthesis's structure. The bad input was the 1.0 top's netlist
       against the patched synthesis, which had to end not equivalent, so
       the check told the two releases apart. 64 s, bad input 52 s.
   * - ``scan-shift-eco``, ``scan-shift-eco-bad-input``
     - Scan shift on the ECO netlist. The bad input tied ``control_q``'s scan
       input to 0 in a copy (review R4), and the trace stopped at the cut of
       chain 0. 23 s, bad input 20 s.
   * - ``four-state-eco``
     - The four-state run on the patched RTL, with the script's own bad input.
       2 s.
   * - ``flat-timing-eco``
     - Flat timing of the ECO top's netlist and SPEF, with the script's own
       bad input. 260 s.
   * - ``check-routed-eco``
     - The routed-level check on the ECO top
   * - ``edit-eco``, ``eco-cones-bad-input``
     - ``scripts/eco_cones.py`` planned the ECO's edit and stopped unless
       exactly the two enable registers differed between the routed 1.0
       netlist and the patched synthesis. The bad input was the unpatched
       synthesis, where no register differs. 80 s each.
   * - ``function-eco``
     - The sign-off command's lock, design, bench, coverage and mutant checks
       of ``signoff/hiu_top_control_reset.toml``, the ECO top's configuration
   * - ``function-top-bench``
     - The lock, design and bench checks of the 1.0 top's bench on the 1.0
       RTL
   * - ``check-release-1-1``, ``check-release-1-1-bad-input``
     - Release 2.0 only, in the table above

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

Top bench from release 1.1
--------------------------

Release 1.1 resets ``CONTROL`` to 0. In releases 1.1 and 2.0 its top bench
was the 1.0 bench with ``eco/control_reset/tb.patch`` applied: ``make
eco-sources`` copied ``rtl/`` and ``tb/`` to
``build/hiu_top_control_reset/src/`` and applied every patch there, so
``tb/`` stayed the 1.0 bench, and ``signoff/hiu_top_control_reset.toml`` ran
it on the patched RTL. From release 2.1 ``tb/top/hiu_top_tb.sv`` is that
bench, and the top configurations of both grades run it on ``rtl/``. It has
the eleven runs of 1.0 and a twelfth, ``reset_overlap``. Every check below is
exact, in the edge counts of the interface specification (sections Crossing
times and Resets and the configuration). The bench works out each offer edge
from the responses it sees (E = max(H + 2, previous offer + 7), and the
ask's offer 3 ring edges after the first ring edge that follows
C\ :sub:`R` + 1), and keeps the core cycle count at every ring edge to find
the core edges after it.

What changed in the eleven runs:

* Power-up releases the two resets ring first (``directed``, ``counters``,
  ``workload``), together (``random``, ``core_reset_odd``, ``ring_reset_even``,
  ``tolerance_in_flight``), or the core two to three ring cycles first
  (``backpressure``, ``core_reset_even``, ``ring_reset_odd``, ``enable``), with a lone
  second beat offered from the first cycle after the core's reset. ``CONTROL`` must read
  0 and ``TOLERANCE`` ``0x38800000``. 24 ring cycles after the later release the run
  writes ``TOLERANCE`` and then ``CONTROL`` = 1, and ``req_ready`` must stay 0 until the
  fourth core edge after ``CONTROL``'s offer and be 1 from then on. With the core first,
  a ``TOLERANCE`` write alone comes 20 ring cycles before, and must leave ``req_ready``
  at 0 and ``CONTROL`` at 0 (review R1).
* ``directed`` checks the written values where it checked the reset values.
* ``core_reset_odd`` and ``core_reset_even``: with no write after the core reset,
  ``req_ready`` must rise at the fourth core edge after the ask's offer (20 to 26 core
  edges after C\ :sub:`R` at 952 ps, 23 to 29 at 833 ps). The bench checks the edge
  against the offer, so the same check holds in both grades.
* ``ring_reset_odd`` and ``ring_reset_even``: reads back to back through the reload
  window, in cycles 0, 2, 4, 6 and 8 after R (``ID``, then ``CONTROL`` and
  ``TOLERANCE`` twice) and in cycles 1, 3, 5 and 7. Those before cycle 5 must return
  the reset values and the later ones the core's. From the ring reset to the reads 20
  ring cycles after the release, ``req_ready`` may stay 0 with a request waiting for at
  most 16 core cycles; the intake's own gaps there were 2 cycles.

``reset_overlap`` powers up with the core first and a ``TOLERANCE`` write alone,
followed by 60 ring cycles with a beat offered. Then, without enabling first:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - ``TOLERANCE`` and ``CONTROL`` = 1 back to back, ``ring_rst_n`` first sampled
       low 2, 5 and 6 edges after ``CONTROL``'s response (review R3)
     - Both responses carry the written values. ``CONTROL`` reads 0 after the first two
       (lost, E = H + 7) and 1 after the third (kept), ``TOLERANCE`` the written value,
       and ``req_ready`` stays 0 or rises at the offer's fourth core edge
   * - Traffic at ``CONTROL`` 1 and 1e-6, ``ring_rst_n`` low for 8 ring cycles,
       ``core_rst_n`` low for 200 ns from 20 and from 8 ring cycles after the ring's
       release (review R2)
     - Ring values kept: ``req_ready`` rises at the ask's exact edge with no write, both
       registers read the ring's values, and the requests offered from the first cycle
       return the model's records at 1e-6
   * - The same with the core's registers cleared at the last core edge before ring
       edge R + 5, and at the first after it
     - The outcome that the boundary gives (reset values, then kept), and ``CONTROL``
       reads 1 exactly when ``req_ready`` rose. After the reset values, ``TOLERANCE``
       and ``CONTROL`` are written again and ``req_ready`` rises at the exact edge
   * - ``core_rst_n`` asserted 3 ring cycles before the ring's release
     - ``CONTROL`` 0 and ``TOLERANCE`` ``0x38800000``, ``req_ready`` 0 for 40 ring
       cycles after the ask's offer. ``CONTROL`` = 1 written alone then enables the
       block, and 16 requests return the model's records at the reset tolerance
       (2^-14), so the core used the value that ``TOLERANCE`` read

The patched bench was also run on the 1.0 RTL (then ``rtl/``, through a scratch
design file under ``build/``). Every one of the twelve runs fails there. The first error of
each is the power-up read of ``CONTROL``, at ring cycle 14 or 16::

  ERROR at 81.300 ns, core cycle 84, ring cycle 16: register 01 reads 00000001, expected 00000000

Runs that go on then fail on ``req_ready``, which 1.0 raises from its own reset value
about 20 core cycles after the core's release, long before the enabling write's offer
(``after power-up: req_ready 1 at core cycle 76, before the offer raised at ring cycle
81 can have enabled the core``). The ring reset runs fail on the reads of the reload
window (``CONTROL`` 1 in cycle 1 or 2), and ``reset_overlap`` on the writes lost to
the ring reset, which read back 1, and on the core reset cleared just before R + 5,
after which the block is enabled with no write. With only the ring node's half of the
patch (``control_q`` resetting to 0 and the core's ``enable`` still to 1), the runs
that power up with the core first fail as review R1 predicts, and ``directed`` and
``random`` pass. The block then enables itself even before the ``TOLERANCE`` write,
because the node's second offer after the core's ask carries the ``control_q`` that
the core's snapshot has just reloaded::

  ERROR at 546.300 ns, core cycle 573, ring cycle 109: req_ready rose at core cycle 113 with only TOLERANCE written since the resets, CONTROL never

On the patched RTL all twelve runs pass. The sign-off runs of release 1.1's
configuration ``signoff/hiu_top_control_reset.toml`` with ``--only
lock,design,bench,coverage,mutants``, at commits 3d8a7ed and 50acd59 of the
patch, gave the same figures. Coverage
reached 99.3% of lines (861 of 867) and 98.8% of branches (241 of 244). The mutant
check, with the default draw, caught 27 of 30 mutants (one more was proved equivalent)
and 18 of 20 in control logic. The five survivors are those of the 1.0 top (draw
numbers 0, 11, 26, 94 and 96), each with its row in ``signoff/pending``, and every
mutant drawn in the ring node and the core's configuration was caught.

The patch adds 2,363 core cycles (4.2%) to the eleven runs of 1.0, mostly in the runs
that power up with the core first: ``ring_reset_odd`` +762, ``backpressure`` +615,
``enable`` +472 and ``core_reset_even`` +373. The others changed by -26 to +157 cycles.
``reset_overlap`` takes 5,667 cycles, so the twelve runs add up to 63,965. In the
bench checks the twelve runs took 82 to 101 s together, against 77 s for the eleven 1.0
runs on the 1.0 RTL in the same session, all with other work on the machine.


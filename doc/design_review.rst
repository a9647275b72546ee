Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. A second review
followed on the plan as fixed. Every fix below is part of the specification,
and no requirement was eased. Top bench runs are named by their ``+test=``
value, and lane bench runs by ``hiu_lane_tb`` and theirs. Checks marked not
yet run have not been run on the design. The others are part of the benches,
the RTL and ``scripts/``. Findings R6 to R10 come from the same kind of
review of the 1.2 GHz grade's plan (release 2.0), and their fixes are in the
specification's section "The 1.2 GHz grade". Findings R11 to R13 come from
the review of release 2.1's plan, which adds spare cells and moves release
1.1's patches into the RTL and the bench. Their fixes are in the
specification's sections "Spare cells" and "Scan". Findings R14 to R16
come from the review of release 2.2's plan, a metal-only change that adds
``CONTROL.idle``, and R17 to R20 were found while that change was made.
They are listed in `Release 2.2 review`_.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A context holds ray A (slot 5) when ray B (slot 9) is dispatched to it.
       B's beats land at steps 84 to 89 and overwrite tmax and the state, so A
       is compared against B's tmax and returned with B's ray ID and slot.
       Slot 9 runs twice and slot 5 never returns.
     - serious
     - tmax and the state word, which carries the ray ID, go into a pending
       header per context, which becomes current at step 0. Coefficient words are read
       only in rows 1 to 75.
     - ``hiu_lane_tb`` run ``back_to_back``, which reloads each context while
       it runs and checks every return against the model, slot and ray ID
       included. ``scripts/check_program.py`` for coefficient reads after row
       75.
   * - A DONE slot stays DONE until ``hit_ready`` takes its record, so the hit
       engine reads it again into the second buffer entry. The record leaves
       twice, and the second handshake frees the slot while a new ray holds
       it.
     - serious
     - A sixth slot state, SENDING, entered when the state word is read and
       left on the hit handshake.
     - ``backpressure``, which holds ``hit_ready`` low for long stretches.
       Every top run fails on a record for a ray that is not in the block.
   * - Six aligned lanes share one seven-cycle window. Round-robin grants lane
       0 a second dispatch while its bit is still set, the second five beats
       overwrite the first ray, and its slot stays ACTIVE for ever. About four
       slots leak every 96 cycles, and ``req_ready`` stays low after about
       12,300 cycles.
     - serious
     - At most one dispatch per context in each window, and the lane takes
       at most five beats per window.
     - The assertion ``one_dispatch_per_window`` in ``hiu_dispatcher``.
       ``hiu_lane_tb`` run ``extra_beats``. ``workload``, which like every top
       run fails when an accepted ray never leaves as a record.
   * - With context 0 at step 10 and context 1 at step 58, rows 10 and 58
       each give both FMAs an operation. That is four operations, twelve
       reads and four writes in one cycle, against two FMAs, six read ports
       and two write ports.
     - serious
     - Rows ``s`` and ``s + 48`` never use the same FMA, seed unit or compare
       unit, so each context has 96 FMA issues per iteration.
     - ``scripts/check_program.py``, which fails on a doubly booked unit.
       Every ``hiu_lane_tb`` run.
   * - The kit's SRAM model ORs a write into the stored word. A state word
       with u = 0.5, rewritten by a return with u = 0.25, reads back as
       u = 1.0, and ``rd_out`` is X while ``ce_in`` is low. Every run fails at
       the first return.
     - moderate
     - The project's own behavioural model of the macro, which overwrites.
       The wrapper uses ``rd_out`` only in the cycle after a read. Figures
       that rest on the model or on the typical-only Liberty are estimates.
     - ``directed`` and ``random`` with slot reuse, on the RTL and on the
       netlists of both levels.
   * - The configuration crossed as a toggle. After an even number of ring
       writes, a core reset alone leaves the synchronized toggle equal to the
       detector's reset value, so the lanes run on reset values while the ring
       reads back the written ones. A ring reset alone with the toggle at 1
       makes a false edge.
     - serious
     - A held word with request and acknowledge. The core asks for the
       configuration when its reset ends, and the ring offers it after every
       write. After a ring reset the ring reloads from the core's snapshot.
     - ``core_reset_odd``, ``core_reset_even``, ``ring_reset_odd``,
       ``ring_reset_even``, each in mid-traffic after an odd or even number
       of writes, reading the configuration back.
   * - A core reset comes while both hit buffer entries are full and
       ``hit_ready`` is 0. The entries' clock gate opens only on a push or a
       pop, so the flops keep a discarded ray's record, and its handshake
       later frees a slot that the intake has given out. At power-up the
       gate's enable is X and the flops stay X through reset.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``core_reset_odd`` and ``core_reset_even`` with hit records waiting.
       ``make four-state``, in which no control output is unknown after
       reset; it passes at commit a2118b5 and fails on a ``hit_valid``
       register without reset.
   * - Registering every port with a scan flop puts one on ``scan_en``. In
       shift that flop takes chain data, so lane flops switch between shift
       and capture with the pattern bits.
     - serious
     - The clocks, the raw resets and the scan ports have no pin register.
       ``scan_en`` is a buffered net timed in shift mode.
     - ``make scan-shift-lane scan-shift-top``, which shifts through every
       chain of the routed netlists of both levels (4 chains in the lane, 16
       at the top through the lanes' chains); both pass at commit a2118b5.
   * - The counters crossed without an acknowledge. A counter that changes
       every 4 core cycles rewrites its held word while the ring captures it,
       so a read of 0x0FFF going to 0x1000 can return 0x1FFF.
     - moderate
     - The core holds a snapshot until the ring's acknowledge returns.
     - ``counters``, which reads the counters over the ring under full load,
       and checks that they move and that they match the bench's own count
       once the block is idle.
   * - With ``disp_open`` seen four cycles late, a read at step 86 lands at
       step 98, after step 0 has read the old words. With all lanes of a bank
       leaving reset together, one context per window runs empty, and the
       throughput figure is 57.6 against the limit of 48.
     - serious
     - L = 2 is stated. ``disp_open`` is high at steps 74 to 80, so
       dispatches start at steps 76 to 82. A bank's lanes leave reset eight
       cycles apart.
     - The round-trip assertions ``return_on_time`` in ``hiu_bank`` and
       ``hold_bound`` in ``hiu_return_arbiter``, and
       ``one_dispatch_per_window`` in ``hiu_dispatcher``. The throughput figure
       of ``workload``.
   * - At SS, stage 3 of the FMA with a 76-bit add and the whole
       normalization shift takes about 505 ps and stage 4 about 270 ps. The
       235 ps gap is far over the 95 ps allowed.
     - serious, gate-depth estimate
     - The fine normalization shift moves into stage 4, leaving about 85 ps
       between stages. After the first placement, the leading-zero
       anticipation also moved into stage 2.
     - ``make report-stage-balance-routed-lane`` on the routed lane with its
       parasitics: the four stages lie within 38.7 ps (FMA 0) and 48.9 ps
       (FMA 1) of each other at commit a2118b5.
   * - A 66 by 72 um tile holds 3,231 um² of cells at 68%. The operand file
       and the two FMAs alone take about 2,880 um², and the lane about
       3,700 um², which is 78%.
     - moderate, area estimate
     - The tile is about 72 by 78 um and the die about 520 by 260 um, both
       fixed at RTL freeze from measured areas: the tile is 72.036 by
       75.87 um and the die 520.398 by 271.35 um (*RTL freeze*).
     - ``make check-floorplan-lane check-floorplan-top``: after scan
       insertion the lane is at 68.1% and the top at 62.0%, placed at 68.7%
       and 63.0% (*RTL freeze*).
   * - With 60 ps of boundary skew at FF, a top register feeding a lane pin
       register gives about 33 ps of arrival against about 86 ps of capture
       clock, uncertainty, hold time and OCV. About 2,000 link bits and every
       SRAM input need hold buffers.
     - moderate
     - At most 30 ps of boundary skew at every corner, carried by the lane's
       input minimum delays. The SRAM input hold buffers are counted in the
       top's estimate.
     - ``make flat-timing`` across both levels at commit a2118b5: hold WNS
       +16.1 ps at FF and +27.3 ps at SS on paths across the lane
       boundary. One request-port input inside the top misses hold by
       0.4 ps at FF and is listed as open. The top's tree keeps the
       boundary skew at most 25.0 ps (route stage's clock tree report).
   * - With ``hit_ready`` registered at the pin, the top sees a take a cycle
       late, and ``hit_valid`` stays 1 with the same record for that cycle. A
       traversal unit that keeps ``hit_ready`` at 1 takes the record twice,
       and the second take frees a slot that a new ray may hold. A lane
       ``ret_ready`` registered on both sides has the same lag.
     - serious
     - ``hit_ready`` enables the hit output register directly, within its
       380 ps input budget. The lane has no ``ret_ready``. Each return is a
       one-cycle pulse into a holding register for that lane at the top.
     - ``backpressure`` and ``random``, which fail on a record for a ray that
       is no longer in the block. Every ``hiu_lane_tb`` run, which expects one
       return pulse per iteration.
   * - ``cfg_enable`` reached the lanes without a rule for rays in flight, so
       a ray whose lane sees ``enable`` fall could stop with its slot ACTIVE
       for ever. A ring reset alone returned ``CONTROL`` and ``TOLERANCE`` to
       their reset values and offered them to the core, so a disabled block
       started taking requests and rays in flight changed tolerance.
     - serious
     - ``enable`` exists only at the top and gates only new requests.
       Accepted rays always finish, and the lane has no enable port. A ring
       reset alone keeps the core's configuration, and the ring reloads
       ``CONTROL`` and ``TOLERANCE`` from the core's next snapshot, unless
       written since its reset.
     - ``enable``, ``ring_reset_odd``, ``ring_reset_even``.
   * - A core reset clears the counter snapshot while its request is high and
       the ring is about to capture it. The ring takes a word that is partly
       the old sample and partly zero. After the release a new request can
       rise before the ring has dropped the acknowledge of the old one.
     - moderate
     - The snapshot register has no reset. After a core reset its request
       stays low until the ring's acknowledge has been low for at least 24
       core cycles. The core samples the counters every 768 cycles.
     - ``core_reset_odd``, ``core_reset_even``, ``counters``.

Release 1.1 review
------------------

Release 1.1 resets ``CONTROL`` to 0, so that software writes ``TOLERANCE`` and then
``CONTROL`` = 1 before the first request (an ECO on the routed 1.0 top, patched in
``eco/control_reset/``). The plan for it was reviewed in the same way, by working the
resets through the RTL cycle by cycle. The outcomes at the pins, with their cycle
counts, are in the interface specification (Gorlitz-HIU interface, sections Crossing
times and Resets and the configuration). Top bench runs are those of the patched
bench (``eco/control_reset/tb.patch``) in ``signoff/hiu_top_control_reset.toml``.
The patches, the ECO and that configuration are those of releases 1.1 and
2.0, built from commits 85277f2 and 859f3ef, and the checks that R4, R5 and
R10 name went with them. From release 2.1 the patched RTL and bench are
``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The core's own copy of ``enable`` still resets to 1. With both
       resets low, ``core_rst_n`` is released and ``ring_rst_n`` 10 ns later, and
       software writes only ``TOLERANCE``. The core loads its snapshot 24 core
       cycles after its reset, with enable 1, and the node's reload copies it
       into ``control_q``. The ``TOLERANCE`` write then offers {1, T}, and
       ``req_ready`` rises although ``CONTROL`` was never written.
     - serious
     - ``CONFIG_RESET``'s enable bit in ``hiu_core_config`` resets to 0 as well
       (``eco/control_reset/rtl.patch``).
     - ``reset_overlap``. Its power-up releases the core two to three ring
       cycles before the ring, writes ``TOLERANCE`` alone and waits 60 ring
       cycles with a beat offered, and ``req_ready`` must stay 0 and ``CONTROL``
       read 0. ``backpressure``, ``core_reset_even``, ``ring_reset_odd`` and
       ``enable`` power up the same way with a 20-cycle wait. Every run checks
       that ``req_ready`` rises at the fourth core edge after ``CONTROL``'s
       offer and not before.
   * - R2. A core reset inside the ring's reload window has no defined outcome.
       Traffic runs with ``CONTROL`` 1 and ``TOLERANCE`` T1, ``ring_rst_n`` is
       pulsed, and ``core_rst_n`` is held low for 200 ns from 8 ring cycles after
       the ring's release. The core can end with {0, reset tolerance} or with
       {1, T1}.
     - serious
     - The specification states the case at the pins. ``core_rst_n`` asserted
       before the ring's release gives both registers their reset values, which
       software must write again. Asserted 20 or more ring cycles after it, the
       ring's values are kept. In between either can occur, and both registers
       read what the core uses. The RTL's boundary is given as well (the core's
       registers cleared after ring edge R + 5 keep the ring's values).
     - ``reset_overlap``, with ``core_rst_n`` asserted before the ring's
       release (reset values, ``req_ready`` stays 0, and ``CONTROL`` = 1 alone
       enables rays at the reset tolerance) and 20 ring cycles after it (kept,
       requests taken from the ask's edge with no write). In between it runs
       the review's 8 cycles and the two core edges either side of R + 5, each
       checked against the boundary and read back against ``req_ready``.
   * - R3. A ring reset just after the enabling write loses it. ``TOLERANCE``
       and ``CONTROL`` = 1 are written back to back, and ``ring_rst_n`` falls two
       ring cycles after ``CONTROL``'s response. That offer is still waiting
       for ``TOLERANCE``'s handshake (about six ring cycles), the reset clears
       it, and the reload copies the core's {0, T} back. ``CONTROL`` reads 0
       although its response carried 1.
     - moderate
     - The specification states the window in which a ring reset loses a write
       (ring edges H to E − 2, up to 5 ring cycles after the response for
       ``CONTROL`` behind ``TOLERANCE``), and that software reads ``CONTROL``
       back after a ring reset.
     - ``reset_overlap``, with the two writes back to back and ``ring_rst_n``
       first sampled low 2 and 5 edges after ``CONTROL``'s response (lost, so
       ``CONTROL`` reads 0, ``TOLERANCE`` the written value, and ``req_ready``
       stays 0) and 6 edges after it (kept, and ``req_ready`` rises at the
       offer's fourth core edge).
   * - R4. Nothing checks scan and the four-state rule on the ECO netlist. If
       the ECO connected ``control_q``'s scan input to the wrong net, the
       equivalence check would not see it, since it compares functional mode
       only, the ``[frozen]`` table does not keep the netlist, the sign-off
       command traces no chain, and the scan shift, flat timing and four-state
       scripts read the 1.0 files.
     - moderate
     - The three scripts also run on the ECO netlist and the patched RTL
       (``scan-shift-eco``, ``flat-timing-eco``, ``four-state-eco``).
     - ``make signoff`` and CI. ``scan-shift-eco-bad-input`` ties
       ``control_q``'s scan input off in a copy of the ECO netlist, and the
       scan shift check fails on it.
   * - R5. The router does not reroute only the touched nets. On ASAP7 detailed
       routing also moves neighbouring wires and clock trunks, and can stop on
       untouched nets without access points, so a goal on rerouted nets sized
       to the touched nets fails and the clock wires change.
     - moderate
     - The goal on rerouted nets is set from a trial run of the ECO stage (22
       nets, one of them a neighbour whose via moved), and the whole sign-off
       run times the clocks again on the ECO layout. A comparison of the two
       DEFs found no clock net changed (*Release 1.1 ECO*).
     - The ECO's ``[frozen]`` check (clock tree kept) and its goals in its
       sign-off run.
   * - R6. The lane's margin for flat timing is too small. At 952 ps the lane
       signed off at +41.2 ps and flat timing read +30.8 ps on an FMA stage 1
       to 2 path inside a lane, 10.4 ps worse. A 1.2 GHz lane closed at +6 ps
       would read about -4 ps flat, and the top could not sign off.
     - serious
     - The 1.2 GHz lane closes alone with at least 12 ps of setup slack and
       5 ps of hold slack, and flat timing of the 1.2 GHz grade runs on every
       landing.
     - ``flat-timing`` in the 1.2 GHz grade (``project-checks-1200``), in CI
       and ``make signoff``. Lane sign-off +15.5 ps setup and +6.2 ps hold,
       flat timing +4.2 ps setup and +4.2 ps hold (*1.2 GHz grade*).
   * - R7. The fixed lane outline has no area budget for sizing. The lane holds
       68.1% after scan and 73.6% routed at 952 ps, and has routed at 78.2% at
       most. Growth of 16% from scan to routing, which the kit's record allows
       for a harder clock, would give 78.9%.
     - serious
     - A trial from synthesis to placement at 833 ps comes first and records
       area and placed timing. Threshold swaps go before upsizing. The lane is
       held to 75% placed and 78% routed, and the grade stops at the trial if
       three trials cannot fit.
     - The trial record (*1.2 GHz grade*, section "Trial"): 69.4% placed at
       +40.5 ps, 74.7% routed. ``check-floorplan-lane`` in the 1.2 GHz grade.
   * - R8. The SLVT share is checked only at placement. Clock, route and hold
       repair and the ECO stage swap thresholds later, so a lane placed at 32%
       SLVT could ship at 37% with every check passing.
     - moderate
     - The share is counted again on the final database of every level of both
       grades, and the README quotes that figure.
     - ``check-routed-*`` (item ``slvt``) on all five levels.
       ``check-routed-bad-input`` swaps every cell with an SLVT twin and the
       item fails at 99.0%.
   * - R9. The interface gave its crossing counts and times for 952 ps only.
       At 833 ps ``req_ready`` rises 23 to 29 core edges after a core reset,
       not 20 to 26, so software that waits 26 cycles can be three early, and
       the bench, which counts edges, would not see it.
     - moderate
     - *Gorlitz-HIU interface* gives every such count and time as a formula of
       the two periods and for each grade. The integration notes and the
       pending list follow.
     - The top bench's edge checks at 833 ps in the 1.2 GHz top's sign-off
       (bench check of ``signoff/hiu_top_1200.toml``).
   * - R10. Making the period a setting edits the 1.05 GHz grade's constraints
       and scripts, from which its released databases are rebuilt, so a slip
       would change the released grade.
     - moderate
     - The period reaches the constraints through ``HIU_CORE_PERIOD_PS``, and
       the build folders reach the scripts through the environment, with the
       1.05 GHz values as defaults, in commits of their own. Each crossing
       bound is one core period, derived again for 833 ps in the
       constraints. The three final DEFs of the 1.05 GHz grade are compared
       with release 1.1's SHA-256 sums on every landing.
     - ``check-release-1-1`` in CI and ``make signoff``.
       ``check-release-1-1-bad-input`` changes one coordinate of the lane's
       DEF and the comparison fails on it.
   * - R11. A spare flop that is not a scan flop breaks full scan once a
       later fix uses it. The plan had ``DFFHQNx1`` spares off the chains and
       a scan check that passed any instance named ``spare_*``. A metal-only
       fix that wires a spare's D and QN into the logic then gives a working
       register on no chain, and no check fails. Keeping scan in metal alone
       would need a scan multiplexer built from the group's only ``AO22x1``
       and an inverter, and a cut chain, more spares than a group holds.
     - serious
     - The spare flop is an ``SDFHx1`` created in the scan stage, with SE on
       ``scan_en`` and D tied low, and the chains take it in by placement. No
       flop other than a synchronizer's first stage is left off a chain, and
       none by a spare's name.
     - The project's scan checks, in which every flop of every level is on a
       chain with no exemption by name but the synchronizers' first stages
       at the top, and the scan shift through every chain on the layouts of
       both grades (``make scan-shift-lane scan-shift-top``). The spare
       check's chains item (``check-spares-lane``, ``check-spares-top``).
   * - R12. No spare flop is on ``ring_clk``. The ring node runs on
       ``ring_clk`` and has an open hazard listed, a ring reset just after a
       write. A later fix there that needs a register would have to use a
       ``core_clk`` spare fed by ring logic without a synchronizer, which the
       crossings check fails, or move its clock pin onto ``ring_clk``'s tree,
       which is new clock wiring.
     - moderate
     - The flops of the one or two groups in the ring node's area are on
       ``ring_clk``, ahead of any gate.
     - The spare check, which counts the spare flops on each clock. The
       sign-off crossings check on the tops of both grades.
   * - R13. Moving the bench patch into ``tb/`` fails the lock. Release 2.0
       locked ``tb/`` unpatched and the ECO's bench patch. Release 2.1
       patches ``tb/`` and deletes the patch, so the lock check would report
       the ``tb/`` files as changed and the patch as missing.
     - moderate
     - The locked ``tb/`` holds the bench with the patch applied, and the
       patch file is no longer locked.
     - The sign-off command's lock check (``signoff lock``) and the lock
       check of each configuration.

Three smaller notes of the release 2.1 review need no row. The shortened README
keeps the pointer to the tools' notes, what stands in place of a named tool
or model, and every target that is not signed off. A grid of spare groups
over the whole top put groups in the channels between the lanes and in the
strip beside the keep-out, where no top logic lies, so the top's groups
cover only the spine, where its own cells are. The 1.2 GHz lane's 12 ps
margin leaves 0.7 ps over the 11.3 ps that release 2.0 measured between the
lane alone and flat timing at 833 ps, so flat timing at zero or better is
the figure that binds.

Release 2.2 review
------------------

Release 2.2 adds ``CONTROL.idle`` and ID revision 2 to release 2.1's tops of
both grades, in spare cells and metal (``eco/idle_status/``). Findings R14
to R16 come from the review of its plan. R17 to R20 were found later, while
the change was built and checked, and each changed the plan. The fixes are
in *Gorlitz-HIU specification*, section "Release 2.2 ECO", and *Gorlitz-HIU
interface*, section "Idle". Top bench runs are those of the patched bench
(``eco/idle_status/tb.patch``) in the configurations
``signoff/hiu_top_idle_status.toml`` and ``hiu_top_1200_idle_status.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14. The plan's bench checked each ``CONTROL`` read against the block's
       state at the read. A read returns a sample up to about 840 core cycles
       old, so a read just after the last record is taken returns 0 from a
       correct design and the check fails, while a design that reports idle
       early passes a check made only at the end.
     - serious
     - The window rule: a read with its response header at H may return 1
       only if the block was idle at some instant of the sample window, and
       must return 1 once H is later than the last ``CONTROL`` write's time
       to use, the end of the drain and the node's first capture, each plus
       the greatest age. The interface gives the window and the ages.
     - The rule on every ``CONTROL`` response of every run of the patched
       bench. The drain, core reset and ring reset sequences at the ends of
       ``workload``, ``counters`` and ``directed``, each of which fails when
       none of its responses was required to read 1.
   * - R15. The plan routed only the new nets and the tapped ones. A used
       gate input that leaves its group's tie net, and the former D nets of
       the two re-driven response registers, lose a pin in the edit, and
       their old wires still run to it. Left as they are, those wires
       touch pins that now belong to other nets.
     - moderate
     - Every net that gains or loses a pin is named at the end of the change
       list and routed again, 119 nets, and the edit stops on a changed net
       that the list leaves out. The sign-off goal counts them: exactly 119
       nets rerouted.
     - ``eco-list-bad-input`` (the list without ``spare_r03c08_lo`` must
       stop the edit). The route step's checks of open nets and held
       wiring. The ``nets_rerouted`` goal of both ECO configurations.
   * - R16. The plan's term had no ``req_ready``. The core's enable copy
       falls at core edge L - 1, ``req_ready_q`` is still 1 at L, and a first
       beat offered at L is taken. A sample at L with no ray in the block
       reads idle = 1 while a request enters it.
     - moderate
     - ``!req_ready_q`` is a term of the sample.
     - The drain sequence at the end of ``workload``, which times
       ``CONTROL`` = 0 to reach the core one edge before a sample and offers
       a first beat at that edge.
       ``tests/cases/idle_status/idle_ignores_req_ready.patch``, which
       leaves the term out, fails ``workload``.
   * - R17. The plan's slot term was "both free counts at 256". The intake
       reserves a slot whatever ``enable`` is, so an idle block holds 256
       and 255 free slots and the term never reads 1.
     - serious
     - The term is one bank at 256 and the other at 255 with a slot
       reserved. The interface states the reservation.
     - Every idle run, since each must see idle read 1. The window rule.
   * - R18. Built without a register, the slot term runs about 200 um of
       spare-cell wiring from the banks' free counts to the snapshot's flop.
       At 1.05 GHz it missed setup by 45.4 ps (``free_count_q[5]`` to
       ``spare_r03c01_flop``), with slews up to 293 ps on the spares' x1
       drivers over 65 um.
     - serious
     - The slot term is registered a cycle ahead in ``r03c06``'s flop, next
       to the counts. A ray taken meanwhile is still in the intake or has
       just used the reservation, which the sample's own terms see.
     - The ECO's finish stage, which stops on any miss, in both grades. The
       bench on the patched RTL with the registered term, and both
       equivalence proofs.
   * - R19. The grades place the intake differently, its registers at about
       x 130 um in the 1.05 GHz top and x 216 um in the 1.2 GHz top. With
       the intake tapped through ``r03c03`` and ``r03c04``, 93 um from
       ``reserve_valid_q`` in the 1.2 GHz top, that net's slew reached
       648 ps and the top had 398 setup misses, worst -195.7 ps.
     - serious
     - The intake is tapped at ``r03c05`` and ``r03c06``, near both places,
       each register into one spare input. The sample is computed there and
       a spare buffer drives it west. One change list still serves both
       grades.
     - The finish stage of both grades, and the sign-off timing of both ECO
       configurations.
   * - R20. The route removed a tapped net's wiring and routed the whole net
       again in M2 to M5. Release 2.1 had routed three of them partly on M6
       and M7 (``reserve_valid_q``'s and ``in_valid_q``'s QN nets and a spare
       flop's scan net), so the 1.05 GHz top lost shapes on M6, M7, V5 and
       V6, and the change was no longer metal-only in M1 to M5.
     - serious
     - A tapped net keeps every old wire and gains only a branch to its
       nearest old pin. The data beat is taken from ``out_valid_q``'s D net
       instead of ``in_valid_q``, and the spare flop whose scan net ran on
       M6 and M7 is given up for ``r03c01``'s.
     - ``layer-diff-eco`` in both grades (only M1 to M5 and V1 to V4 may
       change), the route step's check that every tapped net keeps its old
       wiring, and the ``[frozen]`` layers M6 to M9 and V5 to V8 in sign-off.

Three smaller notes of the release 2.2 review need no row. A hold loop on a
spare flop needs the complement of its load as well as the inverted QN, so it
takes a second inverter or a NAND (*Gorlitz-HIU specification*, section
"Using a spare"). The edit clears dont_touch on exactly the used cells, and
on their groups' tie nets while it runs, because the database refuses to edit
a dont_touch net, and then sets it on the tie nets again. The project's
equivalence check gave no answer on the ECO netlist until the used spare
flops were mapped to the registers that they hold
(``eco/idle_status/register_map.txt``), while the sign-off command's own
equivalence check needed no map.

Two weaknesses stay open. A mutant in which idle ignores the core's enable
copy would probably survive. With ``enable`` on and the block empty,
``req_ready_q`` is 1 and holds idle at 0, except at the edge at which the
core's copy has just risen and ``req_ready_q`` has not, and no run aims a
sample at that edge. The clearing of the node's copy by a ring reset is seen
at the ports only in the ring reset sequence's case with the core held in reset,
since with the core running the node captures a new sample before any read.

The interface's age bound of the counters was corrected with release 2.2. A
sample taken at the node's ask after a ring reset can make the core skip its
next timed sample, so the interface now gives 770 T\ :sub:`c` +
9 T\ :sub:`r` in place of 768 T\ :sub:`c` + 3 T\ :sub:`r`.

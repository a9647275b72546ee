Gorlitz-HIU specification
=========================

Gorlitz-HIU intersects rays with cubic hair segments for one ray-tracing core.
The traversal unit sends a segment that is already in the ray's frame. The top
parks it in one of 512 slots, and the lanes move it forward by one phantom-ray
iteration per visit. After each iteration the segment goes back to its slot.
It leaves as a 128-bit hit record once it has converged, missed, or used its
16 iterations.

What a user sees at the ports and in the ring registers is specified in
*Gorlitz-HIU interface*, and the arithmetic in *Arithmetic*. This page
describes how the block is built, and derives its budgets, its floorplan and
its clocking. The Python model in ``model/`` defines every value that the
block computes.

Levels and names
----------------

The block is hardened at two levels. The lane is one LEF, placed ``LANES``
times in the top.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Level
     - Module
     - Copies
     - Contents
   * - lane
     - ``hiu_lane``
     - ``LANES``
     - two FMA pipelines, the operand file, the seed and compare units, the
       program table, the link registers
   * - top
     - ``hiu_top``
     - 1
     - request intake, slot tables, ten SRAMs, two dispatchers, return
       arbiters, hit engine, ring node, reset synchronizers, lane instances

``LANES`` is the only parameter of ``hiu_top``. It is even, because each of
the two SRAM banks serves half of the lanes, and it lies between 6 and 12. The
planned value is 12 (see `Sizing`_). The SRAMs, clock gates and synchronizers
sit behind the wrappers ``hiu_sram``, ``hiu_clock_gate``, ``hiu_sync`` and
``hiu_reset_sync``, so the kit's cells appear in no other module.

Data flow
---------

A request arrives as two 256-bit beats. The intake takes it only when it holds
a free slot, which it reserves in the bank with more free slots, at that
bank's lowest free slot. Each bank ``b`` has four coefficient SRAMs
(``coef[b][0..3]``) and one state SRAM (``state[b]``), all 256 words of 128
bits, one word per slot. Request beat 0 is written to ``coef[b][0..1]``,
request beat 1 to ``coef[b][2..3]``, and the start state word (u of 0.5, t of
+0, count and status 0, with the ray ID, slot and bank) to ``state[b]``.

Each bank has a dispatcher. When a lane context opens its dispatch window, the
dispatcher picks a READY slot round-robin, reads its four coefficient words
and its state word in one SRAM cycle, and sends them to the lane as five
128-bit beats. The lane runs one iteration and sends the new state word back
as a single return pulse. The bank's return arbiter writes it into
``state[b]``. A slot whose status is still running goes back to READY, and a
finished one becomes DONE.

The hit engine picks DONE slots from both banks, reads their state words and
sends them as hit records. The state SRAMs therefore double as the hit queue,
so a stalled hit link never stalls a lane. Lanes never stall at all. Hit
records leave in any order relative to their requests, as the interface
specification states.

Lane
----

Contexts and steps
~~~~~~~~~~~~~~~~~~

A lane holds two contexts, each of which carries one ray. Each context runs
the same hardwired 96-step program once per 96 cycles. Context 0's step counts
from 0 to 95 and wraps, and context 1's step is context 0's step plus 48,
modulo 96. The first cycle after the lane's reset is released is step 0 of
context 0 and step 48 of context 1. A lane therefore finishes one iteration
every 48 cycles.

Each context's step counter holds the step of the next cycle, so that a
program row can be looked up one cycle before its operand cycle. It is kept as
two register copies, one for the program table and one for the incrementer and
the step decoders.

A context with no ray runs the program anyway, and its return is suppressed.

The program
~~~~~~~~~~~

The program is a hand-written table in ``hiu_program_pkg``, which
``hiu_program`` looks up by the step. Each row gives each FMA an operation
(valid, the two negate controls, three 6-bit source codes and a destination
word) and drives the seed unit and the compare unit. The row format and the
source codes are those of ``hiu_lane_pkg``. In every cycle row ``s`` runs for
one context and row ``s + 48`` for the other, so for every ``s`` below 48 the
two rows must never use the same FMA, the seed unit or the compare unit. Each
context therefore has 96 FMA issues per iteration.

The model's listing (``model/program.py``) meets the rule by a simple pattern.
Rows 0 to 47 issue on FMA ``s mod 2`` and rows 48 to 95 on the other one, and
the seed rows (42, 54) and compare rows (54, 68, 73, 86) have partner rows
that use neither unit. The iteration needs 58 FMA operations, and its longest
chain of dependent operations is 15 long, below the 19 that fit in 96 steps at
five cycles each. ``scripts/check_program.py`` compares the RTL table with the
listing and fails on a doubly booked unit.

An operation issued in row ``s`` reads its operands in cycle ``s``. Its result
is in the FMA's result register in cycle ``s + 5`` and in its destination word
from cycle ``s + 6``, so a row at exactly ``s + 5`` names the bypass code
instead of the word. The coefficient words are read only in rows 1 to 75,
because the next ray's beats may overwrite them from the end of step 75 on.
Every result is in the file or captured by step 95, so nothing crosses into
the next iteration.

Operand file
~~~~~~~~~~~~

The operand file holds 32 words of 32 bits for each context, 2,048 flops in
all.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Words
     - Contents
     - Written by
   * - 0 to 13
     - P0, P1, P2, P3 (x, y, z), r0, r1
     - the load port, from dispatch beats 0 to 3
   * - 14, 15
     - u, t
     - the load port, at the end of step 0, from the current header
   * - 16 to 31
     - scratch
     - the two FMA write ports

It has six read ports (three for each FMA) and two write ports (one for each
FMA), which both contexts share, and a 128-bit load port from the dispatch
link that writes four words a cycle. A read port is an AND-OR choice among the
64 words of both contexts, the two FMA result registers and the two seed
registers, with the constants ORed in. Each port is built only for the sources
that the program names on it, so the six ports have 141 select lines rather
than 6 x 68. The one-hot select lines are decoded one cycle ahead and
registered as three copies per line, one for each 11-bit slice of the word, so
each copy drives at most 11 AND terms. An assertion fires if the program ever
names a line that was not built. Words 0 to 13 have one clock gate per beat
and the scratch words one clock gate per word.

Beats 0 to 3 write the coefficient words, four a cycle. tmax (the top word of
beat 3) and the whole state word (beat 4) go into the context's pending header
register instead of the file, because the end of the current ray's program
still needs the current ray's fields. The ray ID is taken from the state word.
Beat 3 carries it too, but the lane does not store that copy, so the top must
send the same ray ID in both places. At step 0 a complete pending header
becomes the current header, and the load port copies its u and t into words 14
and 15. A context without a complete pending header at step 0 runs empty.

A beat at the lane pin in one cycle is in the pin register in the next and
written at the end of that cycle. Beats are taken for a context while it is at
steps 74 to 94 at the pin, counted in arrival order with gaps allowed. The
first five are beats 0 to 4, and any more are ignored. The two contexts'
windows never overlap, because context 0's steps 75 to 95 are context 1's
steps 27 to 47.

FMA pipeline
~~~~~~~~~~~~

Each FMA (``hiu_fma``) computes ``(-1)^np a b + (-1)^nc c`` in binary32 with
one rounding, as *Arithmetic* defines it. It has an operand cycle and four
stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - operand
     - Read the operand file or a bypass from either FMA result register into
       the input registers (``operand_*_q``).
   * - stage 1
     - Form the 24 x 24 product as a carry-save pair, and the exponent
       difference.
   * - stage 2
     - Align the addend, compress it into the product, and anticipate the
       leading zeros of the sum.
   * - stage 3
     - Add, and make the coarse normalization shift.
   * - stage 4
     - Make the fine normalization shift, round, handle zeros, infinities and
       NaNs, and load the result register.

The requirements give the multiplier, alignment, normalization and rounding at
most four cycles, and require every stage's worst routed path to lie within
10% of the period (95 ps) of every other stage. The split above was reached in
two steps. With the adder and the whole normalization in stage 3, a gate-depth
estimate at SS gave about 505 ps for stage 3 and 270 ps for stage 4, a 235 ps
gap, so the fine shift moved into stage 4. The placed lane then showed stage 2
about 200 ps shorter than the longest stage, so the leading-zero anticipation
moved from stage 3 into stage 2. After that, the worst placed paths of the
four stages lay within 10 ps of each other in both FMAs
(*Lane trial: synthesis to placement*, section "FMA stages at placement").
With the register copies of the fanout rule below,
``scripts/report_stage_balance.tcl`` (``make report-stage-balance-lane``)
gives a placed spread of 36.4 ps in FMA 0 and 14.5 ps in FMA 1, within the 95
ps. That run has no record in ``runs/`` yet, and the routed lane has not been
reported. The stage registers are named ``stage1_`` to ``stage4_``, because
that report groups paths by their capturing register.

A dependent operation's operand cycle can be the cycle after its producer's
stage 4, so dependent operations issue five cycles apart. The operand cycle,
which reads the file and the bypass into the input registers, is one cycle, as
the requirements set.

Seed and compare units
~~~~~~~~~~~~~~~~~~~~~~

The seed unit takes the named FMA result register in a seed row, looks up a
reciprocal or reciprocal-square-root seed from a 128-entry table, and loads
the context's seed register at the end of the cycle. The FMA input
multiplexers select it with source code 34 from the next row on. The tables
and their special cases are given in *Arithmetic*, section "Seeds". A seed has
only 8 significant fraction bits, so bits 14:0 of the seed register are always
0 and have no flops.

The compare unit takes the named FMA result register in a compare row and
keeps the outcome for the row's context. It tests the magnitude of du against
``cfg_tolerance``, the new u against [0, 1], the new t against [0, tmax], and
h against zero, comparing magnitudes as unsigned bit patterns. The new u and t
are kept for the return.

Both units are built only for the FMA that the program names for each seed
kind and compare test. In the present program the reciprocal square root comes
from FMA 0 and the reciprocal from FMA 1, and du, t and h are tested on FMA 0
and u on FMA 1. Elaboration stops if the program names one kind or test on
both FMAs, and assertions fire if a row names one on the other FMA.

Return
~~~~~~

The last compare is in row 86. At step 87 a context that holds a ray forms its
status from the compare flags and its count plus one:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition, in this order
     - Status
   * - u out of range or NaN
     - 2 missed
   * - \|du\| within the tolerance
     - 1 hit if h and t are in range, else 2 missed
   * - count plus one reaches 16
     - 3 capped
   * - otherwise
     - 0 running

The new state word is loaded into the return register at the end of step 87,
so ``ret_valid`` is high at the pin for exactly one cycle, at context step 88.
The return has no ready. The current header stays in place until step 0, so
the return always carries the ray ID, count, slot and bank of the ray that
ran.

Register copies
~~~~~~~~~~~~~~~

Several controls reach hundreds of bit slices. Each is built in the RTL as
register copies, so that no lane register drives more than 24 sinks after
placement, the requirements' fanout limit. Synthesis maps AND-OR terms and 2:1
choices onto cells that read a select twice, and the next flop's scan input
adds one sink, so a select copy serves at most 11 RTL loads, which become at
most 23 sinks.

.. list-table::
   :header-rows: 1
   :widths: 52 26 22

   * - Control
     - Copies
     - Loads per copy in the RTL
   * - step counter, per context
     - 2
     - program table, or decoders
   * - valid and context of each FMA operation
     - 4, one per read port and one for the write port
     - one decoder
   * - read-port select lines, 141 in all
     - 3 per line, one per 11-bit slice
     - at most 11
   * - scratch-word write enables, per word written
     - 3, one per 11-bit slice
     - at most 11
   * - compare context (tmax choices and enables)
     - 5
     - at most 8
   * - seed kind
     - 2
     - at most 9
   * - context choice of the return register (114 bits)
     - 12
     - at most 10
   * - FMA result register
     - 6 words per FMA
     - bypass and compare, write data of each context, seed unit
   * - multiplier operand, per FMA
     - 3, one per group of columns
     - two pins a column
   * - alignment shift amount and fill, per FMA (stage 1)
     - 12 and 16, one per slice
     - about 21
   * - coarse normalization shift, per FMA (stage 2)
     - 11, one per slice
     - about 20
   * - fine normalization shift, per FMA (stage 3)
     - 7, one per slice
     - about 20

The curve parameter u is operand word 14 and reaches the FMAs only through the
read ports, so it needs no copies of its own. The copies must survive
synthesis, be placed next to their loads, sit on the scan chains like every
other flop, and be proved equivalent with the RTL. In the placed lane they are
all kept and scanned, and equivalence checking has not been run on it yet.
Assertions in the RTL check that the step counter's copies stay equal.

Before this rule, the placed lane had 250 of its 4,855 registers driving more
than 24 sinks (*Lane trial: synthesis to placement*, section "Register fanout
at placement"). With it, ``scripts/report_fanout.tcl``
(``make report-fanout-lane``) finds no register above 24 on the placed lane,
the worst at 23. That run has no record in ``runs/`` yet, and the routed lane
has not been reported.

Top
---

The top's main modules are ``hiu_intake``, two ``hiu_bank`` (each with its
``hiu_slot_table``, ``hiu_dispatcher``, ``hiu_return_arbiter`` and five
``hiu_sram``), ``hiu_hit_engine``, ``hiu_core_config``, ``hiu_ring_node`` and
``hiu_reset_control``. Bank ``b`` serves lanes ``b x LANES/2`` to
``(b + 1) x LANES/2 - 1``.

Intake
~~~~~~

The intake reserves a free slot before the request arrives, in the bank with
more free slots (bank 0 on a tie) and at that bank's lowest free slot, so that
``req_ready`` can come straight from a register. ``req_ready`` is 1 when a
slot is reserved, both beat registers are empty, ``CONTROL.enable`` is 1 in
the core's copy of the configuration, and that copy has arrived from the ring
since the core's last reset. Once a first beat has been taken, ``req_ready``
stays 1 until the second beat is taken. The handling of misordered
``req_last`` values is given in *Gorlitz-HIU interface*, section "Request".

Each beat is captured from the pins straight into its own beat register. The
intake then writes five words to the reserved slot whenever each SRAM is free
for it. Coefficient words 0 and 1 come from the first beat, and coefficient
words 2 and 3 and the start state word from the second. The slot turns READY
in the cycle in which its last word is written.

Slot states
~~~~~~~~~~~

A slot is in exactly one of six states. Each bank stores five of them as
256-bit maps, and FREE is a slot that is in none. Every change is an event
with a slot number, decoded as a group line and a member line of 16 each, so
that no line drives more than 16 slots. Three finders keep a candidate each:
the lowest FREE slot for the intake, and round-robin READY and DONE slots for
the dispatcher and the hit engine.

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - State
     - Meaning
     - Leaves when
     - Next state
   * - FREE
     - no ray
     - the intake reserves it for the next request
     - LOADING
   * - LOADING
     - reserved, or its request is being written
     - the last of its five words has been written
     - READY
   * - READY
     - waiting for a lane
     - the dispatcher reads its words
     - ACTIVE
   * - ACTIVE
     - in a lane context
     - its return is written with status 0
     - READY
   * -
     -
     - its return is written with status 1, 2 or 3
     - DONE
   * - DONE
     - finished, waiting for the hit engine
     - the hit engine reads its state word
     - SENDING
   * - SENDING
     - its record is in the hit buffer or the hit output register
     - ``hit_ready`` takes the record
     - FREE

SENDING exists so that a slot is read for the hit link exactly once. Without
it, a DONE slot could be read again while its record waits for ``hit_ready``,
and the second record's handshake would free a slot that a new ray already
holds.

SRAMs and their ports
~~~~~~~~~~~~~~~~~~~~~

The ten SRAMs are the kit's ``fakeram_256x128``, single-port, with one access
per cycle. Each sits in ``hiu_sram``, which registers the access next to the
macro's pins and enables the macro only in the cycle of a real access. Read
data is used only in the cycle after the access, two cycles after the read was
asked for. When several users want an SRAM in one cycle, the one first in the
table below is served. Each user is told whether the port is free for it and
asks only then, so every access that is asked for is made in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - SRAM
     - Priority, highest first
   * - ``state[b]``
     - return write, dispatch read, hit read, intake write
   * - ``coef[b][0..3]``
     - dispatch read, intake write

The return write comes first so that it is never refused, which bounds the
wait in the holding registers (see `Return path`_). The intake comes last
because it only delays the next ``req_ready``.

The kit's simulation model ORs each write into the stored word and drives X on
``rd_out`` while ``ce_in`` is low, so the project simulates with its own
behavioural model of the macro (``tb/models/``), which overwrites. The macro's
Liberty is typical-only, so its arcs are derated by 10% each way at every
corner. Every timing or power figure that rests on the model or the Liberty is
an estimate.

Dispatch
~~~~~~~~

A lane raises ``disp_open[c]`` while context ``c`` is at steps 74 to 80. The
top sees the bit after L = 2 cycles, the top's pin register and then the
dispatcher's decision cycle. The pin register holds the bit at steps 75 to 81,
and a grant in one of those cycles loads the SRAMs' access registers, so the
SRAM read for that context falls at context steps 76 to 82. The wrapper's read
data is captured in the dispatcher's output register at the end of the cycle
after the read. The dispatcher then sends beats 0 to 4 in five consecutive
cycles through the lane's own link register at the top to the lane's pin
register.

The dispatcher grants the contexts whose pin register bit is set and which
have had no dispatch in this window, round-robin, when the slot table has a
READY candidate and no return write takes ``state[b]`` in that cycle. It
starts at most one dispatch per context in each window, and the lane takes at
most five beats in a window. A grant holds the output register for the five
beats, so grants are at least five cycles apart.

Within a bank the top releases its lanes from reset eight cycles apart.
Counted from the release of a bank's first lane, context ``c`` of its lane
``k`` is at step ``s`` in the cycles ``8k + 48c + s`` modulo 96. At 12 lanes
the twelve windows of a bank are therefore spread evenly, one every 8 cycles.
A window is 7 cycles long, so no two windows of one bank overlap. A grant
delayed by a return write or by the previous dispatch still falls inside its
window.

The last beat must reach the lane's pin by context step 93, so that it is in
the pending header before step 0. Assertions in ``hiu_dispatcher`` check that
every grant falls inside a window, that no context receives two dispatches in
one window, and that grants are five cycles apart.

Return path
~~~~~~~~~~~

Each lane's return pulse loads a holding register of the top, one per lane,
which is that link's pin register. The bank's return arbiter takes the full
holding registers round-robin, one a cycle, and writes the word into
``state[b]``. A cycle later the slot moves from ACTIVE to READY, or to DONE
when the status is not running, and the return counts for ``ITERATIONS``.

Every context returns at its step 88, so the returns of a bank are spaced like
its windows, 8 cycles apart at 12 lanes, and in normal traffic they never
wait. A holding register waits at most ``LANES/2 - 1`` cycles, far less than
the 48 cycles until that lane's next return. Assertions in
``hiu_return_arbiter`` check that a return never finds its holding register
full and that no holding register stays full for more than ``LANES/2`` cycles.

Hit engine
~~~~~~~~~~

The hit engine picks DONE slots, alternating between the banks when both have
one, and reads the slot's state word at the third priority of ``state[b]``.
The read moves the slot to SENDING, and the word goes into a two-entry buffer.
The engine starts a read only when the buffer has room for it, counting the
reads in flight.

``hit_valid`` and ``hit_data`` come from the hit output register. It loads the
buffer's head at every edge at which the buffer is not empty and the output is
either empty or taken by ``hit_ready``, and ``hit_valid`` falls when a record
is taken and the buffer is empty. ``hit_ready`` therefore reaches the
register's clock gate enable directly from the pin, within its 380 ps input
budget, and is not registered first. A record taken at one edge is replaced at
that same edge, so it is never taken twice. A cycle after the take, the slot
becomes FREE and the record counts for ``RETIRED``. The hit record is bits
102:0 of the state word with the upper bits zero.

Ring node and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` and holds the registers of
*Gorlitz-HIU interface*, section "Configuration ring". Every beat passes a pin
register and an output register, so it leaves two ``ring_clk`` cycles after it
arrived. A read or write with hop 0 is answered in place. The packet framing
runs through the ring reset, so a packet that the reset cuts is dropped whole.
When a header has just left as the reset comes, the node takes the reset one
edge later, so that the data beat follows and no packet leaves in part (from
release 2.3, see `Release 2.3 ECO`_).

``CONTROL.enable`` is used only at the top, where it gates ``req_ready``. Rays
that were accepted always finish, and the lanes have no enable input.
``TOLERANCE`` reaches the lanes as ``cfg_tolerance`` from two register copies
at the top, one for each bank's lanes.

The two clock domains exchange two held words, each with a request and an
acknowledge that pass through two-stage ``hiu_sync`` synchronizers. The sender
loads the word and raises the request, and it holds the word until the
acknowledge has returned and fallen again.

.. list-table::
   :header-rows: 1
   :widths: 20 14 24 42

   * - Word
     - Direction
     - Contents
     - When it is sent
   * - offer
     - ring to core
     - ``enable``, ``TOLERANCE`` (33 bits)
     - after every write of ``CONTROL`` or ``TOLERANCE``, and while the core
       asks for it after its reset
   * - snapshot
     - core to ring
     - the core's configuration, ``ITERATIONS`` and ``RETIRED`` (97 bits)
     - every 768 core cycles, counted from the release of the core's reset,
       and again when the ring asks for it after a ring reset

The 768-cycle sample period is 8 programs long, so a fully busy block adds
exactly ``16 x LANES`` iterations per sample. A handshake takes about six
cycles of each clock, about 36 ns, far less than the 731 ns between samples.
If a handshake has not finished when the next sample is due, that sample is
skipped, and the ring's copies change only when a snapshot arrives.

After a ring reset the node asks the core for a snapshot, and the core loads
a new sample at once, with the counts of that cycle and its current
configuration. The node reloads
``CONTROL`` and ``TOLERANCE`` from the first snapshot that was loaded after
the node's reset, except a register that has been written over the ring since
that reset, because the write is newer. A write wins over a reload in the same
cycle. Until the reload is done the node makes no offer to the core unless the
core asks, because its own registers may still hold reset values.

The snapshot register has no reset. Suppose it had one, and a core reset came
while the ring was capturing it. The ring would then take a word that is
partly old and partly zero. After a core reset the core instead leaves the
snapshot unchanged until the ring's acknowledge has been low for at least 24
core cycles. The margin is derived as follows. A request that the reset
dropped can still be seen by the ring up to three ring cycles later (15 ns),
and the acknowledge that it causes needs up to three core cycles (2.9 ns) to
come back. That is 17.9 ns or 19 core cycles, and 24 cycles (22.8 ns) leave
five cycles to spare. An assertion in ``hiu_core_config`` checks that the
snapshot never changes while its request is up.

Cycle budgets
-------------

Round trip
~~~~~~~~~~

Every iteration must be back at the top within 128 cycles, counted from the
dispatcher's SRAM read to the return arbiter's capture of the new state word.
The longest trip starts at the earliest read, at context step 76, because the
program starts at step 0 however early the beats arrive. The table counts
cycles from the start of the read cycle to the start of the cycle in which the
arbiter grants the holding register.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - Cycles
     - Running total
   * - SRAM read at step 76, read data, output register, link registers and
       five beats, up to step 0
     - 20
     - 20
   * - program, steps 0 to 87, with the return register loaded at the end of
       step 87
     - 88
     - 108
   * - return pulse at the lane pin at step 88, loading the holding register
       at its end
     - 1
     - 109
   * - wait for the return arbiter, at most ``LANES/2 - 1``
     - 5
     - 114

The grant loads the state SRAM's access registers, and the macro writes the
word in the next cycle. The worst trip at 12 lanes is therefore 114 cycles, 14
under the bound. In normal traffic returns never wait, so a trip takes 103
cycles (read at step 82) to 109 cycles (read at step 76).

Two assertions check the bound on every iteration. ``return_on_time`` in
``hiu_bank`` requires the lane's holding register to be full 103 cycles after
a window with a dispatch closes (at the top's step 82), and ``hold_bound`` in
``hiu_return_arbiter`` requires every holding register to be emptied within
``LANES/2`` cycles. Together they give the 114 cycles above.

The dispatch side fits its window as well. From the latest read at step 82,
the output register holds the words at step 84, and the five beats leave the
top's link registers at steps 85 to 89. Beat 4 therefore reaches the lane's
pin at step 89, four cycles before the step 93 that the lane needs, and the
lane would still take it at step 94.

Throughput
~~~~~~~~~~

Each context finishes one iteration per 96 cycles, and a lane has two, so a
lane retires one iteration every 48 cycles and ``LANES`` lanes retire
``LANES/48`` per cycle. At 12 lanes that is one iteration every 4 cycles. Each
bank then dispatches one iteration and takes one return every 8 cycles. A ray
of ``n`` iterations also costs its bank one intake write and one hit read of
``state[b]``, so at a mean of three iterations per ray a state SRAM is busy in
about 2.7 cycles of every 8.

The rate holds only while every window finds a READY slot. The bench's
workload run keeps all lanes busy, prints ``FIGURE lanes``,
``FIGURE iterations`` and ``FIGURE window_cycles`` over a steady window, and
the specification's goal holds ``window_cycles x lanes / iterations`` to at
most 48.

Clocks, reset and scan
----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Functional
     - Shift
     - Where
   * - ``core_clk``
     - 952 ps
     - 10 ns
     - both levels, enters at the middle of the west edge
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - top only, enters at the north edge, small tree in the ring node

The two clocks are asynchronous in both modes. The paths of the held words and
of the requests and acknowledges into their first synchronizer stage are
constrained to at most one core period (952 ps) of data delay. That is safe
because a held word is stable from one cycle of its sender before the request
rises until the acknowledge comes back, which is at least two cycles of the
receiver. These paths have no hold check. The raw resets are bounded the same
way, to one core period into the first stage of their synchronizers.

The top's ``core_clk`` tree runs along the spine. Each lane has a tree of its
own. The top's tree treats each lane's clock pin as a sink with the lane's
insertion delay, so the registers on the two sides of every lane boundary see
at most 30 ps of skew at every corner. Each SRAM's clock pin is joined, after
the tree is built, to the leaf that drives its own wrapper registers.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` each pass through a two-stage
``hiu_reset_sync``, which is the only logic that sees a raw reset. Every flop
behind it uses a synchronous, active-low reset, because the kit's scan flops
have no asynchronous reset. Datapath registers have no reset. The synchronized
core reset is registered again before it fans out to the lanes, and each
bank's lanes are released one after another, eight cycles apart.

A reset of one domain leaves the other running, and no port takes a transfer
while the logic behind it is in reset. The table gives each reset's effect on
every slot state and port. *Gorlitz-HIU interface*, section "Resets", gives
the same behaviour as seen from outside.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - ``core_rst_n`` asserted
     - ``ring_rst_n`` asserted
   * - FREE
     - stays FREE
     - no change
   * - LOADING
     - FREE, a reservation or a partly written request is dropped
     - no change, the request completes
   * - READY
     - FREE, the ray is dropped
     - no change
   * - ACTIVE
     - FREE, the lane is reset and its iteration discarded
     - no change, the return arrives as usual
   * - DONE
     - FREE, no hit record
     - no change
   * - SENDING
     - FREE, the hit buffer and the hit output register are emptied
     - no change, the record is offered as usual
   * - ``req_ready``
     - 0, and after the release it stays 0 until the configuration has arrived
       from the ring
     - no change, it keeps following the core's copy of ``enable``
   * - ``req_valid``, ``req_last``, ``req_data``
     - ignored
     - no change
   * - ``hit_valid``
     - 0
     - no change
   * - ``hit_data``
     - no meaning while ``hit_valid`` is 0
     - no change
   * - ``hit_ready``
     - ignored
     - no change
   * - ``ring_in_valid``, ``ring_in_data``
     - served, and a counter read returns the last sample
     - ignored
   * - ``ring_out_valid``
     - no change
     - 0, packets inside the node are dropped
   * - ``ring_out_data``
     - no change
     - no meaning while ``ring_out_valid`` is 0
   * - lane ``disp_valid``, ``disp_open``, ``ret_valid``
     - 0, the lanes are held in reset
     - no change
   * - lane ``cfg_tolerance``
     - the reset value until the ring's offer arrives, while no ray can be
       taken
     - no change
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - no change
     - no change
   * - core configuration copy
     - reset values, marked as not received, and asked for after the release
     - kept
   * - ring ``CONTROL``, ``TOLERANCE``
     - kept
     - reset values, then reloaded from the core's snapshot unless written
       over the ring since the reset
   * - ring ``ITERATIONS``, ``RETIRED``
     - keep the last sample until the first sample after the release, at
       least 768 cycles later
     - 0, then the core's last sample, which the core sends again when the
       ring asks
   * - core counters
     - restart from 0
     - keep counting
   * - snapshot register
     - kept unchanged until the ring's acknowledge has been low for 24 core
       cycles
     - kept, and sent again when the ring asks

Because ``enable`` gates only new requests and a ring reset leaves the core's
configuration alone, rays in flight never see a ring reset. A core reset drops
every ray without a hit record.

From release 1.1 on, both copies of ``enable`` reset to 0: the ring node's
``control_q`` and bit 32 of the core's ``config_q`` (``CONFIG_RESET``). Both
must change. With the core's copy still at 1, a core that leaves reset before
the ring sends a snapshot with ``enable`` 1, the node's reload copies it into
``control_q``, and the block takes requests with no ``CONTROL`` write. After
both resets the block therefore waits for software to write ``CONTROL`` = 1,
and the first request is served with the ``TOLERANCE`` written before it. The
reload after a ring reset, the core's ask after a core reset and the offer
after every write are those of release 1.0. The outcomes at the pins, with
their cycle counts, are in *Gorlitz-HIU interface*. Releases 1.1 and 2.0
carried the change as an ECO on the signed-off 1.0 top (*Release 1.1 ECO*).
From release 2.1 it is part of the RTL and of the top bench, and both grades
synthesize their tops from it.

Scan
~~~~

Every flop is a scan flop except the first stages of the synchronizers, and
these are the only flops that the flow and the checks leave off the chains.
The spare flops (see `Spare cells`_) are scan flops like the rest and take
their place on the chains by placement. The clocks, the raw resets and the scan ports have no register at the pin, so no
scan flop ever sits on ``scan_en``. ``scan_en`` is a buffered net that is
timed in shift mode, where it is 1 and both clocks run at 10 ns. Shift runs at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Level
     - Chains
     - Order
   * - lane
     - 4
     - stitched by placement, each chain climbing one vertical stripe of the
       tile and coming back, so it starts and ends at the spine edge
   * - top
     - 16
     - chains 0 to 7 through the lanes of bank 0 and 8 to 15 through those of
       bank 1, with the top's own flops stitched in by placement

Within each half, lane chain ``j`` (chain ``j mod 4`` of the half's lane
``j / 4``) follows lane chain ``j - 8``, and the first eight start at the
half's top chains. At 12 lanes each top chain therefore passes through three
lane chains, and at other values of ``LANES`` the lane chains are shared out
as evenly as this rule allows. The top's own ``core_clk`` flops are cut into
16 vertical stripes of equal count, west to east, and stripe ``k`` is stitched
in placement order between the last lane chain of chain ``k`` and
``scan_out[k]``. The ring node's ``ring_clk`` flops go at the head of chain 0,
followed by a lockup latch on ``ring_clk``, which hands their last bit to the
lane flops half a period later whatever the skew between the two trees. Chain
0 takes that many fewer core flops, so every chain holds the same number of
top flops.

The spare flops follow the same rules. In a lane the 25 spare flops fall into
the four stripes where their groups stand, which adds about six flops to a
chain. At the top the spare flops on ``ring_clk`` go with the ring node's
flops at the head of chain 0, ahead of the lockup latch, and those on
``core_clk`` go into the 16 core stripes, so the 64 spare flops add four top
flops to each chain. In release 2.1 a lane's chains hold 1,333, 1,334,
1,333 and 1,334 flops and every top chain 626 or 627 top flops, in both
grades (project checks of release 2.1's ``make signoff`` run, *Release 2.1*).

Clock gates
~~~~~~~~~~~

Every clock gate is a ``hiu_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_L``. A lane has 55 of them, most on the operand file's
words, and the top has one on each group of registers that loads rarely (beat
registers, holding registers, link registers, hit buffer entries, SRAM write
data). Every gate's enable includes its domain's synchronized reset, so that
the synchronous reset reaches the flops behind it, and ``scan_en`` drives its
test enable. Without the reset term, a gate that is closed during reset would
leave its flops holding old values (a discarded ray's hit record, for example)
or unknown values at power-up.

Timing budgets
--------------

Top ports
~~~~~~~~~

The port budgets are the specification's limits. Budgets count from the mean
clock arrival at the port registers. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. The inside of the block gets the
period less the outside budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - Ports
     - Outside, max
     - Outside, min
     - Left inside
   * - ``req_valid``, ``req_last``, ``req_data``
     - 380 ps input
     - 0
     - 542 ps to the pin registers
   * - ``req_ready``
     - 430 ps output
     - 0
     - 492 ps from its register
   * - ``hit_valid``, ``hit_data``
     - 430 ps output
     - 0
     - 492 ps from the output register
   * - ``hit_ready``
     - 380 ps input
     - 0
     - 542 ps to 129 register enables
   * - ``ring_in_valid``, ``ring_in_data``
     - 2.5 ns input
     - 0
     - 2.47 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - 2.5 ns output
     - 0
     - 2.47 ns

Three functional inputs act at the edge at which they arrive, because a
valid/ready link whose ready comes from a register must take a beat, or give
up a record, at that edge. ``req_valid`` and ``req_last`` open the clock gates
of the intake's beat registers and update its handshake state, and
``hit_ready`` opens the clock gate of the hit output register and updates the
hit buffer's pointers. Each has 542 ps for a few gates and the setup of a
clock gate or a flop, and this logic is placed next to the west pins. Every
other functional port has a register at the pin (``req_data`` in the beat
registers). In the placed top the ``hit_ready`` path is the worst of the
block, 493 ps of its 542 ps, mostly a full adder of the hit buffer's 2-bit
reservation count (*Top trial: synthesis to placement*, section "Synthesis").

Lane ports
~~~~~~~~~~

Every lane port other than the clock, the reset and the scan ports has a
register at the pin on both sides of the boundary. A boundary path is then one
register's clock-to-output and some wire on one side, and wire and setup on
the other. The top's side is the longer one, with up to 130 um of M5 from a
bank's link register to a lane pin, or from a lane pin to a holding register.
At SS with 5% derate, a ``DFFHQNx1`` (51 ps), one ``BUFx2`` and 130 um of M5
(102 ps), and the 30 ps boundary skew add up to 183 ps, and the capture adds
its 29 ps of setup. Of the 922 ps left after the uncertainty, each side gets
about half.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Delay, max
     - Delay, min
     - Lane's share
   * - ``disp_valid``, ``disp_data``, ``cfg_tolerance``, ``core_rst_n``
     - 460 ps input
     - -6 ps input
     - 462 ps
   * - ``disp_open``, ``ret_valid``, ``ret_data``
     - 460 ps output
     - 0
     - 462 ps
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 5 ns
     - -6 ps input, 0 output
     - 5 ns

The top's 460 ps are more than twice its estimate. The lane's input minimum
delays carry the boundary skew. The top may clock a lane up to 30 ps before
the lane's own registers, less the fastest clock-to-output of a top register
(24 ps at FF, lightly loaded), which gives -6 ps, and the lane repairs the
hold that this costs. In the placed lane, before its clock tree, 154 input
registers miss hold at SS by up to 16 ps for this reason
(*Lane trial: synthesis to placement*, section "Results"). They are repaired
after the clock tree, at FF, which the lane flow does not reach yet. The top's
capture of lane outputs is timed and held at the top, so lane outputs get no
minimum delay of their own. Lane ports are driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 4 fF, as at the top.

Hold at FF
~~~~~~~~~~

With 60 ps of skew at the boundary, a top register feeding a lane pin register
at FF gives about 33 ps of data arrival against about 86 ps of late capture,
uncertainty, hold time and OCV. About 2,000 link bits would then need hold
buffers. Limiting the skew to 30 ps at every corner keeps the repair to a few
buffers on the lane's inputs. The flat timing run across both levels at FF
checks this.

Each SRAM input has 50 ps of hold time in the macro's typical-only Liberty,
which we apply at every corner. With the 10 ps hold uncertainty and a wrapper
register's clock-to-output of about 24 ps at FF, each input needs about 36 ps
more, which is two ``HB1xp67_ASAP7_75t_L`` buffers. A macro has 138 inputs (8
address, 128 data, ``we_in`` and ``ce_in``), so the ten macros need about
2,760 buffers of 0.058 um² each, 161 um² in all. These are counted in the
top's instance estimate.

Floorplan
---------

Outline
~~~~~~~

The die is a near-2:1 rectangle with its long side east-west. The first
estimate was 520 by 260 um, from lane tiles of 72 by 78 um and a spine 100 um
tall. The outline was fixed at RTL freeze (the RTL of commit 817c18c) from 68% utilization
in the lanes and 62% at the top, where utilization counts standard cells, taps
and macros over the core area less the keep-out, both after scan insertion
(*RTL freeze*). The tiles came out 75.87 um tall and the spine 117.45 um, so
the die is 520.398 by 271.35 um, an aspect ratio of 1.92.

.. code-block:: text

      north edge: ring pins on M7 at the west end        keep-out
   +------+------+------+------+------+------+----+----------+
   |lane 0|lane 2|lane 4|lane 6|lane 8|lane10|    |##########|
   |  R0  |  R0  |  R0  |  R0  |  R0  |  R0  |    +----------+
   |      |      |      |      |      |      |               |
   +------+------+------+------+------+------+---------------+
   | intake  | bank 0: 5 SRAMs,      | bank 1: 5 SRAMs,      |
   | hit     | dispatcher 0,         | dispatcher 1,         |
   | ring    | return arbiter 0      | return arbiter 1      |
   +------+------+------+------+------+------+---------------+
   |lane 1|lane 3|lane 5|lane 7|lane 9|lane11|               |
   |  MX  |  MX  |  MX  |  MX  |  MX  |  MX  |               |
   +------+------+------+------+------+------+---------------+
      south edge: scan pins on M7

The clock, the reset and the request and hit links enter at the west edge,
beside the spine. The picture is not to scale, and the 8 um channels between
tiles are left out.

The sizes follow from the rows and the spine. The lane pitch (80.064 um) is a
whole number of M5 tracks, so every lane's pins land on the top's tracks, and
the core width is rounded up to whole sites.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - East-west
     - um
   * - strip for the west link pins, from the die edge
     - 4.032
   * - six tiles of 72.036 um
     - 432.216
   * - five channels of 8.028 um
     - 40.14
   * - gap between the lane rows and the keep-out, 4 um and the rounding
     - 4.01
   * - keep-out, at the die edge
     - 40.0
   * - die width
     - 520.398

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - North-south
     - um
   * - core margins, 1.08 um each side
     - 2.16
   * - south row
     - 75.87
   * - spine
     - 117.45
   * - north row
     - 75.87
   * - die height
     - 271.35

The spine's height sets the die. It was chosen so that the frozen top after
scan insertion fills 62% of the core less the keep-out, macros included
(*RTL freeze*):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um²
   * - twelve lanes, 72.036 x 75.87 um
     - 65,584.5
   * - ten SRAMs, 16.72 x 84 um
     - 14,044.8
   * - top cells after scan insertion
     - 5,622.8
   * - taps and end caps
     - 311.7
   * - total
     - 85,563.8

The core less the keep-out must then hold 85,563.8 / 0.62 = 138,006 um². The
keep-out takes 38.92 x 38.92 = 1,514.8 um² of the core, so the core is 139,521
um², and at a core width of 518.238 um it is 269.22 um tall. Less the two lane
rows (151.74 um) the spine would be 117.48 um, and it was rounded to whole
rows, 117.45 um. Growing the spine rather than the width keeps the die near 2
to 1. The placed top came to 63.0% and the routed one to 62.8%.

Spine and SRAMs
~~~~~~~~~~~~~~~

A spine 117.45 um tall runs east-west through the middle of the die. Its west
end holds the intake, the hit engine and the ring node, next to the request
and hit pins. Bank 0, with its dispatcher and return arbiter, lies in the west
half of the spine, between the lanes that it serves, and bank 1 in the east
half. Bank 1 is centred on the middle column of its lanes. Bank 0 stands
half an SRAM pitch (16.2 um) east of its middle column, so the west end of
the spine is 52.9 um wide and holds the intake, the hit engine and the ring
node without spilling into bank 0's strips. With bank 0 centred, global
routing overflowed in its north strip (*Top route: clock tree to GDS*,
section "Overflow in bank 0").

The SRAMs stand upright (16.72 by 84 um), five in a row for each bank, all
placed R0 so that their pin edge, which carries every signal pin on M4, faces
west. Each macro has a channel on its west side, which holds its access
registers, its hold buffers and the flops that capture its read data. The
state SRAM is the westmost of its bank, nearest the hit engine. The macro
pitch is six M5 strap pitches (32.4 um), which leaves a 15.68 um channel, and
every macro's edges fall midway between straps, so each strap that crosses a
macro lies wholly over its M4 supply pins. One bank is 5 x 32.4 = 162 um wide,
and the spine leaves 16.7 um above and below the macros for the bank logic.

The north strip is the busiest part of the spine. Under the north lanes' pins
it carries the return links into the return arbiter, the dispatcher's beat
data out to the north lanes' link registers and the configuration to every
lane. Two placement rules keep it clear enough for routing. The intake's 512
request beat registers, which take their bits from the west pins and write a
coefficient SRAM in both banks, are held by a region in the west end, between
the SRAMs' south edge and the middle of the spine. Their outputs then run
east at the height of the SRAMs, over them on M6 and in the channels. Each
return arbiter's registers get four sites of padding on either side during
placement, which spreads them along the strip.

The channel width is set by routing, not by cells. A macro's 266 signals (8
address, 128 write data, ``we_in``, ``ce_in`` and 128 read data) leave its M4
pins and turn north or south in the channel on M3 and M5. 15.68 um hold 435 M3
tracks and 326 M5 tracks. With about half of them free of power straps and
cell pin access, that leaves about 380 tracks for 266 signals, and the plan's
first 14 um (340 tracks) would also have been enough. The cells are small by
comparison. 266 flops of 0.36 um² and 276 hold buffers of 0.058 um² take 113
um² of the channel's 1,317 um².

Lane rows
~~~~~~~~~

The lanes sit in a north row and a south row against the spine. Lanes 0 to 5
belong to bank 0 and take the three west columns, and lanes 6 to 11 belong to
bank 1 and take the three east columns. Within a bank, even lanes sit in the
north row (R0) and odd lanes in the south row (MX), so that both rows face the
spine with their link pins, which are on M5 along the tile's spine edge. No
dispatch or return link runs more than about 130 um.

The channels between tiles are 8.028 um wide, and never more than 12 um. No
top cell comes within 2 um of a macro's east or west edge, so the rows left in
a channel would be under 5 um long and are removed. The channels therefore
hold no cells, only the M7 wires that cross the lane rows. No link runs in a
channel, because every lane pin is on the spine edge. A channel could widen to
12 um if the router needed it.

The tile size comes from its largest parts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Estimate
     - um²
   * - operand file flops
     - 2,048 scan flops of 0.36 um²
     - 746
   * - operand file read ports
     - 6 x 32 bits x 68 inputs, AND-OR
     - 600
   * - operand file write selection and clock gates
     - 2,048 bits
     - 200
   * - two FMAs
     - multiplier, adder, shifters, about 600 stage flops each
     - 1,330
   * - subtotal
     -
     - 2,880
   * - program table, copies, seed tables, compare unit, headers, link
       registers
     -
     - 820
   * - lane total
     -
     - 3,700

3,700 um² at 68% need 5,440 um² of core, which gave the first tile of 72 by 78
um. The first full synthesis came out smaller, and the lane trial derived the
outline from it (*Lane trial: synthesis to placement*, section "Outline"). The
width stays at 72.036 um, and the height is set in whole rows of 0.27 um with
a 1.08 um margin on every side. A row of the 69.876 um core holds 18.867 um²,
of which taps and end caps take 0.0877 um². The netlist after scan insertion
was 3,288.1 um², so the core needs 3,288.1 / (0.68 x 18.867 - 0.0877) = 258
rows, and the die was 72.036 by 71.82 um. The register copies of `Register
copies`_ made the lane larger, and at RTL freeze the outline was derived again
from the frozen lane after scan insertion, 3,482.0 um² of cells and 23.9 um² of
taps: (3,482.0 + 23.9) / (0.68 x 18.867) = 273 rows, so the die is 72.036 by
75.87 um (*RTL freeze*).

Keep-out and pins
~~~~~~~~~~~~~~~~~

The keep-out for the chip's droop detector and process monitor is 40 by 40 um
at the north-east corner. It has a placement blockage, routing blockages on M1
to M7 and no rows, so it holds no cells and no signal routing. The M8 and M9
power straps cross it. Both lane rows end 4.01 um west of it, so no link bends
around it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Pins
     - Edge
     - Layer and place
   * - request link
     - west
     - M4 and M6 alternately, above the middle of the spine
   * - ``core_clk``, ``core_rst_n``
     - west
     - M6 and M4, at the middle of the spine
   * - hit link
     - west
     - M4 and M6 alternately, below the middle of the spine
   * - ``ring_clk``, ``ring_rst_n``, ring in and out
     - north
     - M7, at the west end, above the ring node
   * - ``scan_in``, ``scan_out``
     - south
     - M7, each chain's pair near the middle of its half
   * - ``scan_en``
     - south
     - M7, at the middle
   * - lane signal pins
     - the spine edge
     - M5
   * - lane supply pins
     -
     - M6

Routing layers
~~~~~~~~~~~~~~

Lanes route signals on M2 to M6 and the top on M2 to M7. M1 carries the rails
and cell pins only, at both levels. The top crosses the lanes only on M7,
which runs north-south, so east-west traffic stays in the spine. M8 and M9
carry power only.

Power grid and IR drop
----------------------

Both levels have M1 rails along the rows, doubled on M2, and M5 and M6 straps
at a 5.4 um pitch (0.12 um and 0.288 um wide), so no rail runs more than
2.7 um to a via. The M2 rails give each V1 cut of the grid an M2 end-cap, so
it keeps the kit's 30 nm corner spacing to the V1 cuts of cells and signals
beside it. A lane's supply pins are its M6 straps. The top adds M7 straps
0.544 um wide at a 10.8 um pitch over the whole die, which land on the lanes'
M6 pins, and M8 and M9 straps 1.6 um wide for power only, with a strap of each
rail every 7.2 um. The kit allows no M8 or M9 wider than 2 um, so the grid
gets its metal from the number of straps. The top's supply pins are its M9
straps. The SRAMs' M4 supply pins take the M5 straps that cross them.

The requirements allow a static drop of 3% on each rail. The drops of the two
levels add, so the budget is shared out as 1.0% inside a lane and 2.0% at the
top, each judged at its own level. At the kit's nominal 0.7 V that is 7 mV in
a lane and 14 mV at the top. The lane's drop is judged from its M6 pins. The
top's drop is judged from the chip's bumps, not from every strap. A bump is a
16 um square pad, the bumps of each rail stand 50 um apart in both
directions, and VDD and VSS bumps alternate every 25 um along x, centred on
the die. Each pad feeds the two or three M9 straps of its rail that run under
it, and is given four feed points on each, 4 um apart along the strap
(``scripts/feed_points.py`` writes them into the top's sign-off
configuration from the floorplan). Each SRAM counts as 2.5 mW, 25 mW for the
ten. The lanes' and the top's own power come from the workload run's
activity.

Sizing
------

``LANES`` is set after the first synthesis of both levels. It takes the even
value from 6 to 12 that brings the placed instance count (lanes plus top, fill
and taps aside) nearest the requirements' 330,000, which is 12 x 25,000 for
the lanes and 30,000 for the top at the planned size. Throughput scales with
it.

Both levels have been routed at full size from the frozen RTL, and the
counts below are the placed cells that sign-off counts in the closure run
(*Closure run*), with clock trees, repair and hold buffers included, and
taps and fill aside.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Value
     - Run
   * - lane cells
     - 22,248
     - *Closure run*, lane sign-off
   * - top cells, lanes aside
     - 45,573
     - *Closure run*, top sign-off
   * - 12 lanes and the top
     - 312,549
     - sum of the two
   * - 10 lanes and the top
     - 268,053
     - sum of the two

Twelve lanes come nearest 330,000, so ``LANES`` is 12, its largest value. The
lane came out smaller than the planned 25,000 and the top larger than the
planned 30,000, and the total is 5% under the requirements' estimate. No
logic is added to make up the difference, so the block's planned size is now
312,550 placed instances at ``LANES`` = 12 (22,250 a lane and 45,550 for the
top), and the chip's floorplan and power budget should count from it. Each
level is well within the roughly 110,000 synthesized cells that sign-off
handles in one level (19,034 synthesized cells for the lane and 30,993 for
the top).

The 1.2 GHz grade
-----------------

The block has a second speed grade with ``core_clk`` at 833 ps (1.2 GHz) at SS
0.63 V 100 C, built from the same RTL in the 1.05 GHz grade's outlines,
pins, keep-out and macro places, so the chip can take either grade in the
same hole. Only the core period changes. The uncertainties, 5% OCV, hold at
FF, ``ring_clk`` at 5 ns, scan shift at 10 ns, the top's port budgets in
absolute time, the IR split (1.0% lane, 2.0% top), the layers, the 35% SLVT
cap, the fanout limit of 24 and the 48-cycle iteration interval stay. Stage
balance is held to 10% of the new period, 83 ps, and throughput rises with
the clock to 300 million iterations a second at 12 lanes.

The same scripts and constraints build both grades. The constraints read the
period from ``HIU_CORE_PERIOD_PS`` (952 ps when it is unset), and the flow's
environment and the sign-off modes set it. ``make GRADE=1200`` (or a target
name ending in ``-1200``) builds the grade into ``build/hiu_lane_1200`` and
``build/hiu_top_1200``, and its top reads its own lane's views. In release
2.0 the 1.05 GHz grade's three final DEFs had to stay those of release 1.1,
which that release's ``check-release-1-1`` compared on every landing. Release
2.1 lays out both grades again, with spare cells, and both keep the footprint
of release 2.0 (see `Footprint contract`_).

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Each figure below is the slack or delay in the flow's own timing at SS after
extraction (``7_eco``), for the 1.05 GHz grade's build and the first build of
the 1.2 GHz grade (*1.2 GHz grade*, both from the same commit).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Budget at 833 ps
     - 1.05 GHz
     - 1.2 GHz
   * - Worst FMA stage (data arrival from the launching clock)
     - 773 ps
     - 856.4 ps
     - 771.1 ps
   * - Spread of the four FMA stages
     - 83 ps
     - 48.9 ps
     - 66.4 ps
   * - Operand file read into the FMA's operand registers
     - 803 ps less setup
     - +452.1 ps
     - +325.0 ps
   * - Lane reset input into the operand file's clock gates
     - 400 ps outside
     - +69.0 ps
     - +68.6 ps
   * - SRAM read into the hit engine
     - 803 ps less setup
     - +206.8 ps
     - +135.0 ps
   * - Intake into the SRAM write data
     - 803 ps less the SRAM's setup
     - +172.1 ps
     - +102.5 ps
   * - Lane returns into the return arbiter's clock gates
     - 833 ps less the lane's 400 ps
     - +417.5 ps
     - +262.0 ps
   * - ``hit_ready`` into the hit buffer's pointers
     - 423 ps inside
     - +155.8 ps
     - +62.5 ps
   * - ``req_data`` into the beat registers
     - 423 ps inside
     - +176.3 ps
     - +66.4 ps
   * - ``req_ready`` and ``hit_data`` outputs
     - 373 ps inside
     - +189.9, +206.7 ps
     - +126.4, +136.0 ps

The worst FMA stage must come down by about 10%, from 856 ps to under
773 ps (833 ps less 30 ps of uncertainty and about 30 ps of setup), so every
FMA stage is near-critical. The lane gets this from synthesis mapped for
833 ps, which takes SLVT onto the FMA's critical cones (10.5% of the
synthesized cells, against 5.2% at 952 ps), and from placement and repair
for the new paths. No cell is upsized ahead of the threshold swaps.

The lane-boundary budgets follow the period. Each side gets half of the
period less the 30 ps uncertainty, rounded down to 10 ps: 400 ps for the
top and 403 ps for the lane at 833 ps, against 460 and 462 ps at 952 ps.
The top's side still needs only its 212 ps estimate (*Timing budgets*,
section "Lane ports"). The top's port budgets are absolute, so the inside of
the block loses the whole 119 ps: 423 ps for ``req_*`` and ``hit_ready``
inputs and 373 ps for outputs. The crossings between ``core_clk`` and
``ring_clk`` and the raw resets keep their bound of one core period, 833 ps,
because the capture comes two synchronizer periods later in either grade.

Margins, area and power
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing read 10.4 ps worse inside a lane than the lane alone at 952 ps,
so the 1.2 GHz lane must close alone with at least 12 ps of setup slack and
5 ps of hold slack. Hold is repaired at FF after every stage that swaps
thresholds, because SLVT makes short paths faster too. Each lane input
keeps its -6 ps minimum delay (*Hold at FF*).

Release 2.0 then measured 11.3 ps between the 1.2 GHz lane alone (+15.5 ps)
and flat timing (+4.2 ps), more than at 952 ps. The 12 ps margin leaves only
0.7 ps over that, so it is no proof that the grade closes flat. Flat timing at
zero or better is the figure that binds, and the lane's own margin is a
guide for the lane's closure (*Release 2.0*).

The outline is fixed, so the lane's area is the first risk. Threshold swaps
cost no area and come first. The lane is held to at most 75% placed and 78%
routed, and the SLVT share is counted on every level's final database. The
first trial placed at 69.4% with +40.5 ps (ideal clocks) and routed at
74.7%, with 2.5% SLVT in the final lane.

Power was expected to rise by the clock ratio (1.14) and with SLVT leakage,
to about 260 to 280 mW at the top in the workload, and the top's drop from
1.15% to about 1.4%, within its 2.0%. The measured figures of both grades
are in the README's table.

Spare cells
-----------

From release 2.1 every level of both grades carries spare cells, so that a
later function fix can be made in the metal layers alone, on the same base
layers. The cells come in groups, and the groups stand on a regular grid
over the area where the level's own logic lies, so that a fix anywhere finds
a group a short wire away. ``flow/common/spares.tcl`` creates them in the
scan stage of each level.

Groups
~~~~~~

A group is one row of 12 LVT cells, 4.8 um wide and about 1.3 um². A TIELO
and a TIEHI tie every data input of the group, and every gate output is left
unconnected, so the gates never switch and cost only leakage.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Members
     - Cell
     - Inputs
   * - ``tielo``
     - ``TIELOx1``
     - drives ``spare_rRRcCC_lo``
   * - ``inv0``, ``inv1``
     - ``INVx2``
     - low
   * - ``buf``
     - ``BUFx2``
     - low
   * - ``nor0``, ``nor1``
     - ``NOR2x1``
     - low
   * - ``xor``
     - ``XOR2x1``
     - low
   * - ``flop``
     - ``SDFHx1``
     - D low, SE on ``scan_en``, SI and QN on a chain, CLK on its clock's root
       net
   * - ``nand0``, ``nand1``
     - ``NAND2x1``
     - high
   * - ``ao22``
     - ``AO22x1``
     - high
   * - ``tiehi``
     - ``TIEHIx1``
     - drives ``spare_rRRcCC_hi``

The members stand along the row in the order of the table. Every instance is
named ``spare_rRRcCC_`` and its member, where ``RR`` and ``CC`` are the
group's row and column on its level's grid, counted from the south-west
(``spare_r02c13_nand1``). The gates, the ties and the two tie nets are
dont_touch, so repair neither sizes, buffers nor removes them.

The flop is a scan flop like every other flop (see `Scan`_). It is not
dont_touch, because a dont_touch flop stops the tree builder. Its clock pin
is joined to its clock's root net, ahead of every clock gate, so that the
tree builder reaches it and a later fix needs no new clock wiring. Every
spare flop is on ``core_clk``, except at the top those of the one or two
groups nearest the middle of the ring node's placed cells, which are on
``ring_clk``. That is the nearest group, and the next one too if it stands
among the ring node's cells. A fix in the ring node's logic then finds a
register on its own clock and adds no crossing.

Grid
~~~~

Each group is placed in the row nearest its grid point that has room within
3 um of it, and fixed there (FIRM) before global placement. Unfixed, the
placer would pull a group towards the logic that its ties and its chain
connect it to, and the grid would be lost.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Area covered
     - Grid
   * - lane
     - the whole core, 69.876 by 73.71 um
     - 5 x 5 groups at 13.98 by 14.74 um, each point at the middle of its
       cell of the grid
   * - top
     - the spine only, 117.45 um tall, where all of the top's own cells lie
     - 16 columns at the SRAM pitch (32.4 um), one down the middle of every
       SRAM channel, and 4 rows at a quarter of the spine's height (about
       29.4 um), each at the middle of its quarter

A lane grid point is at most half a grid cell's diagonal, 10.2 um, from any
point of its cell, so no lane cell should lie further than about 10 um from
a group, or 3 um more where a group had to move off its point. At the top
no group stands in the channels between lanes, in the SRAMs' halos, in the
strip beside the keep-out or in the keep-out. A grid over the whole top
would have put groups in the channels and in the strip, where no top logic
lies. The largest distance from any of a level's own
cells to a group, as the spare check measures it, is 10.5 um in the
1.05 GHz lane and 10.6 um in the 1.2 GHz lane, and 30.75 um at both tops,
where the output buffers at the west edge of the spine lie 27 um west of the
first column (project checks of release 2.1's ``make signoff`` run, *Release 2.1*).

Cost
~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Lane
     - Top
   * - Groups
     - 25
     - 64
   * - Cells
     - 25 x 12 = 300
     - 64 x 12 = 768
   * - Area
     - about 32 um², 0.6% of the core
     - about 83 um², 0.06% of the core less the keep-out
   * - Flops on the chains
     - 25, on ``core_clk``
     - 64, one or two groups' on ``ring_clk``
   * - Utilization, measured
     - 69.4% placed and 74.3% routed at 1.05 GHz, 69.9% and 75.3% at
       1.2 GHz (release 2.0: 68.7% and 73.6%, 69.4% and 74.7%)
     - 63.1% placed at 1.05 GHz and 63.3% at 1.2 GHz, of the core less
       the keep-out
   * - Power, estimated
     - 0.041 mW at 1.05 GHz and 0.046 mW at 1.2 GHz, 95% of it in the
       flops, 0.003 mW leakage
     - 0.104 mW at 1.05 GHz and 0.111 mW at 1.2 GHz, 0.008 mW leakage

At ``LANES`` = 12 the block gains 12 x 300 + 768 = 4,368 placed instances.
The flops sit on the root nets, ahead of the clock gates, so each takes the
clock in every cycle, which should be most of the spare cells' power. The 1.2 GHz lane routed at 74.7% of its 78%
in release 2.0, and the spare cells add about 0.6 points to that.

Using a spare
~~~~~~~~~~~~~

A metal-only fix takes the cells that it needs from the nearest groups. A
gate is taken by cutting its inputs off the tie net and wiring them and its
output in the metal layers. A missing term in an enable, for example, takes
a ``NAND2x1`` and an ``INVx2`` of one group to make the AND.

The flop is taken by wiring its D and its QN, while its clock, its scan
enable and its place on the chain stay as they are. The kit's scan flop has
only QN and no reset pin, so a register whose true output is wanted takes
one of the group's inverters as well, and one that must reset takes a
``NAND2x1`` and an ``INVx2`` in front of D for the block's synchronous
active-low reset. Its QN already
drives the next flop's scan input, so the fix adds loads to that net, and
the chain shifts through the flop as before. The flop is clocked in every
cycle, so a register that loads only when enabled, as most of the block's
registers do behind their clock gates, takes the ``AO22x1`` as a hold
multiplexer on D, with QN fed back through an inverter. The multiplexer's
hold leg also needs the complement of the load, which takes a second
inverter, or a ``NAND2x1`` where the load is itself an AND.

Release 2.2 ECO
---------------

Release 2.2 adds ``CONTROL.idle`` and ID revision 2 (*Gorlitz-HIU
interface*, section "Idle") to release 2.1's routed tops of both grades,
in spare cells and the metal layers alone. The RTL change is
``eco/idle_status/rtl.patch``, which make applies to a copy of ``rtl/``.
The netlist change is written by hand in ``eco/idle_status/changes.txt``,
one pin a line. It names the registers it reads by the names that
synthesis gave them, so one list serves both grades although their
placements differ.

The idle term
~~~~~~~~~~~~~

A sample loaded at core edge L carries::

  idle         = !enable & !req_ready_q & !expect_second_q & reserve_valid_q & slots_free_q
  slots_free_q = reserve_valid_q & ((count1 == 256 & count0 == 255) | (count0 == 256 & count1 == 255))

where ``enable`` is the core's copy, ``count0`` and ``count1`` are the
banks' free counts and ``slots_free_q`` is registered at L - 1. The
intake reserves a slot whatever ``enable`` is, so an idle block reads 256
and 255 free slots, never 256 in both banks, and a term that waited for
256 and 256 would never read 1. A count never exceeds 256, so bit 8 marks
a full bank and bits 7:0 all ones the count 255. ``req_ready_q`` is in the
term because it is registered: it is still 1 at the edge after the one at
which the enable copy falls, and a first beat can be taken there
(review R16).

The counts lie at the bank end of the spine, about 200 um east of the
snapshot register in both grades. Built in spare cells without a
register, the term missed setup by 45.4 ps at 1.05 GHz, from
``free_count_q[5]`` to the snapshot's flop, because the spares' x1
drivers gave slews up to 293 ps on runs of 65 um. So the slot term is
registered in the flop of group ``r03c06``, beside the counts, and the
run west to the snapshot starts from that register. The register costs
the bit one cycle of lag and no error: a ray taken between L - 1 and L is still in
the intake at L (``expect_second_q``), or its request used the
reservation, so that ``reserve_valid_q`` is low at L - 1 or L and one of
the two reservation terms is 0.

Loads and captures
~~~~~~~~~~~~~~~~~~

Snapshot bit 97 must load with the rest of the snapshot, the node's copy
must load at the node's capture, and the response bits need the data
beat of a packet for the node. Each of these is built from the D and QN
nets of a register whose next state gives it exactly, as below, and both
equivalence proofs hold each identity.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Signal
     - Built as
     - Reason
   * - Snapshot load
     - D & QN of ``snapshot_request_q``
     - The request rises at exactly the edges at which the snapshot loads.
   * - Node's capture
     - D & QN of ``snapshot_acknowledge_q``
     - The acknowledge rises at exactly the capture.
   * - Data beat of a response
     - D of ``out_valid_q``, ``data_expected_q``, ``packet_for_node_q``
     - In a data beat, the output valid register's next state is the
       beat's validity.

The response's bit 0 and bit 1 are re-driven through XOR gates into the
D pins of ``u_ring_node.out_data_q[0]`` and ``[1]``. In an ID response the
old bit 0 is always 1 and bit 1 always 0, so an XOR with "ID response"
turns 0x01 into 0x02, and an ``AO22x1`` puts the copy into bit 1 of a
``CONTROL`` response, whose old bit 1 is 0.

Spare cells used
~~~~~~~~~~~~~~~~

The change takes 54 cells of 14 groups, all in rows 2 and 3 between
columns 0 and 8. Every used flop stays a scan flop on its chain and keeps
its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Part
     - Groups
     - Cells
   * - Slot term, registered
     - ``r02c06`` to ``r02c08``, ``r03c06`` to ``r03c08``
     - 20, ``r03c06``'s flop on ``core_clk``
   * - Sample
     - ``r03c04``, ``r03c05``, and ``r03c01``'s buffer
     - 9
   * - Snapshot bit 97 and its hold multiplexer
     - ``r03c01``, ``r03c02``
     - 5, ``r03c01``'s flop on ``core_clk``
   * - Node's copy, cleared by the ring reset
     - ``r03c00``, ``r02c02``
     - 5, ``r03c00``'s flop on ``ring_clk``
   * - ID and ``CONTROL`` response bits
     - ``r02c00``, ``r02c01``, ``r03c00``, ``r03c01``
     - 15

Taps
~~~~

An existing net that only gains pins is tapped. It keeps its release 2.1
wiring and gains one branch, so its own paths change only by the branch's
wire and pin. Where those paths are near-critical, as the intake's are
in the 1.2 GHz top, a long branch breaks them. Each of the intake's three
registers therefore feeds a single spare input, and values that must
travel along the spine are carried by spare buffers. The two grades place
the intake differently, its registers at about x 130 um in the 1.05 GHz
top and x 216 um in the 1.2 GHz top, so the intake is tapped at
``r03c05`` and ``r03c06`` (x 190 and 222 um). They lie beside the
registers in the 1.2 GHz top and 55 to 90 um east of them in the 1.05 GHz
top, whose margin takes the longer branches. The sample is computed there
and driven west by ``r03c04``'s buffer, and the enable copy comes east
through ``r03c01``'s buffer. Tapped through ``r03c03``
and ``r03c04`` instead, 93 um from ``reserve_valid_q`` in the 1.2 GHz top,
that register's QN net reached a slew of 648 ps and the top had 398 setup
misses (*Release 2.2*).

The 119 nets of the change are named at the end of the list: 51 new
nets, 42 tapped nets, the former D nets of the two re-driven registers,
and the 24 tie nets that a used pin leaves or joins. The edit stops on a
net that it changes but the list does not name. The used cells lose their
dont_touch, and so do their groups' tie nets while the edit runs, since
the database refuses to edit a dont_touch net. The tie nets get it back
afterwards.

Routing the change
~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires, clock trunks included, to make way
for new ones (review R5 of release 1.1). The change's nets are therefore routed in a
scratch design in which every other net's wiring is fixed special
wiring, on M2 to M5 only, and written back into the edited database net
by net. A tapped net is held the same way, and a stand-in net joins its
new pins to its old pin nearest to them. If that pin has no access left
or the branch breaks a rule with a neighbour, the branch moves to the
next nearest old pin. The router's rule check then runs on the whole
result, and every other net, cell, pin and supply wire is compared with
the start, together with every old wiring element of the tapped nets.
Extraction and timing follow without repair, and any miss stops the
stage. Release 2.1 had routed some of the tapped nets on M6 and M7, so
only this way does the change stay within the masks of M1 to M5 and V1
to V4, as the layer comparison of both grades shows (the changes on M1
and V1 are vias down to cell pins).

Release 2.3 ECO
---------------

Release 2.3 mends a fault of the ring node that every earlier release has.
When ``ring_rst_n`` falls in the cycle in which a header reaches the pin
register, the header still passes to the output register at the next edge,
which is the edge at which the synchronized reset comes up. The reset then
cleared the output register, so the header left alone and its data beat,
already in the pin register, was lost. The next node on the ring takes such
a header as the first beat of a packet, and an HIU there fails its own
assertion that packets arrive as two beats.

The RTL change is ``eco/idle_status/rtl_ring_reset.patch``, which make
applies after release 2.2's patch. The node's reset is the synchronizer's
output held off while a header has left and its data beat is at the pin::

  reset = !rst_n_sync & !(packet_live_q & data_expected_q & in_valid_q)

``packet_live_q`` is cleared by that reset and set only by a header, so the
hold lasts one edge, and the node behaves as if the pin had fallen a cycle
later. The data beat leaves with its usual latency and data, and a write in
it is done and cleared by the reset at the next edge. We first tried to let
only the data beat through, by dropping the reset from the data beat's term,
one ``OR4x1`` input tied low. The equivalence proof then found the netlist
unequal to the RTL at ``ring_out_data`` in both grades. The same gate feeds
the register writes, and their logic may rest on the term and the reset never
being 1 together; we did not trace the counterexample further. Holding the
whole reset needs no such reasoning, because every use of the reset in the
node sees the same gated signal.

The reset synchronizer's output in both grades drives one buffer, which
feeds every use of the reset in the node, and the scan input of the next
flop, directly or through a hold buffer. The change puts the gate in front
of that buffer, found as the one ``BUF`` cell on the synchronizer's output,
and leaves the scan input on the synchronizer. The node's copy of the idle
bit (release 2.2) takes the gated reset as well. The gate takes six spare
cells in groups ``r02c01``, ``r03c00`` and ``r03c01``. The header term is
made in ``r02c01``, beside the column of its two registers, and a spare
buffer and inverter carry it and the pin's validity the 60 um north. The
change adds 8 nets to release 2.2's 119: six new ones and the QN nets of
``packet_live_q`` and ``in_valid_q``, which are tapped. The synchronizer's
output loses the buffer and is routed again, and the tie nets of the three
groups were already among release 2.2's. Release 2.2's edit and this one
are made together on release 2.1's top, and the 127 nets are routed as in
`Routing the change`_.

Footprint contract
------------------

The chip holds one footprint for the block, that of release 2.0, and both
grades of release 2.1 must fit it exactly, although every cell, wire and
tree of both is laid out again. The contract is two pins-only DEFs,
``footprint/hiu_lane.def`` and ``footprint/hiu_top.def``, with the die area,
the rows and the pins of each level, and no components or nets. They are the
footprint that the chip holds, not a routed database.

``scripts/footprint_def.py`` writes them from release 2.0's final DEFs of the
1.05 GHz lane and top, built from commit 859f3ef, which are byte for byte
those of release 1.1. The script compares the SHA-256 of each source with
the sum recorded for release 1.1 (``runs/release_1_1.sha256``), refuses any
other DEF, and names its source and that sum in the file's first lines. The
DEFs are committed with their generator. Only the final DEFs of release
1.1, which a build of 859f3ef makes again, can regenerate them, with ``make
footprint FOOTPRINT_BUILD=DIR`` and the build folder of such a checkout.

Both grades are held to the contract by ``scripts/check_footprint.py``
(``check-footprint-lane``, ``check-footprint-top``), which compares each
level's final DEF with it: design, units, die area, rows, every pin's
direction, use, layers, shapes, placement and orientation, and the pin order
along each edge. The plan was a ``[frozen]`` table against the contract in
each of the four sign-off configurations, but the sign-off command cannot
start one from a pins-only DEF (it stops with "start.v holds no cell",
although no kept item needs a cell). That is listed in ``signoff/pending``
with its reason, and no configuration carries such a table. The 1.2 GHz
configurations keep their ``[frozen]`` tables against the 1.05 GHz grade's
final DEFs, which from release 2.1 are built again with spare cells, so in
sign-off the two grades are held to each other, and only the project's
check holds them to the released footprint.

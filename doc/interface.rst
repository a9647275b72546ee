Gorlitz-HIU interface
=====================

This page gives what a user of the block sees at its ports and registers. It is the
reference for the testbenches, so every number a check needs is stated here once. Bit
numbering is little-endian throughout: word ``n`` of a bus occupies bits ``32n+31:32n``.
All values in the data formats are IEEE binary32 unless a field says otherwise.

Top-level ports
---------------

``hiu_top`` has one parameter, ``LANES`` (even, 6 to 12). The core logic runs on
``core_clk``. The configuration ring runs on ``ring_clk``, which is asynchronous to it.

The block comes in two speed grades with the same ports and the same function. They
differ only in the period of ``core_clk``, called T\ :sub:`c` below: 952 ps in the
1.05 GHz grade and 833 ps in the 1.2 GHz grade. The ring period T\ :sub:`r` is 5 ns in
both.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 952 ps (1.05 GHz grade) or 833 ps (1.2 GHz grade).
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Synchronized inside.
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - A request beat is offered.
   * - ``req_last``
     - in
     - 1
     - core_clk
     - The beat is the second beat of its request.
   * - ``req_data``
     - in
     - 256
     - core_clk
     - Request beat, see `Request`_.
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - The top takes the offered beat at this edge.
   * - ``hit_valid``
     - out
     - 1
     - core_clk
     - A hit record is offered.
   * - ``hit_data``
     - out
     - 128
     - core_clk
     - Hit record, see `Hit record`_.
   * - ``hit_ready``
     - in
     - 1
     - core_clk
     - The traversal unit takes the record at this edge.
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 5 ns.
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low. Synchronized inside.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - Ring beats from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - Ring beats to the next node.
   * - ``scan_en``
     - in
     - 1
     - core_clk, ring_clk
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core_clk, ring_clk
     - Scan chain ends. ``scan_out`` is driven 0 in the RTL and is live only in
       the netlist after scan insertion.

A beat or record moves on a link at a rising edge of ``core_clk`` at which both the
valid and the ready signal are 1. Both links are ordinary valid/ready links: a valid
signal never waits for ready, and the offered data stays unchanged until it is taken.

``req_ready`` and ``hit_valid`` come straight from registers. ``hit_ready`` enables the
hit output register directly, so a record taken at one edge is replaced (or
``hit_valid`` falls) at that same edge, and no record is ever taken twice.

Request
-------

A request is two beats. The first has ``req_last`` = 0 and the second ``req_last`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Beat
     - Word
     - Field
   * - 0
     - 0 to 2
     - P0.x, P0.y, P0.z
   * - 0
     - 3 to 5
     - P1.x, P1.y, P1.z
   * - 0
     - 6, 7
     - P2.x, P2.y
   * - 1
     - 0
     - P2.z
   * - 1
     - 1 to 3
     - P3.x, P3.y, P3.z
   * - 1
     - 4, 5
     - r0, r1 (radius at u = 0 and u = 1)
   * - 1
     - 6
     - ray ID (32-bit integer, returned unchanged)
   * - 1
     - 7
     - tmax

The control points are in the ray's frame: the ray starts at the origin and runs along
+z with unit speed, so a point's z is its distance along the ray.

The top raises ``req_ready`` only when it can take a whole request: a slot is free, the
intake buffer is free, ``CONTROL.enable`` is 1, and the core holds a configuration that
it has received from the ring since its last reset. Once the first beat has been taken,
``req_ready`` stays 1 until the second beat is taken. A beat with ``req_last`` = 1 where
a first beat is expected is taken and dropped. A beat with ``req_last`` = 0 where a
second beat is expected is taken and replaces the first beat.

The block holds at most 512 rays, 256 in each bank, so while no hit record is taken
it accepts exactly 512 requests and then keeps ``req_ready`` at 0.

Slot allocation is not visible at the ports. The top picks the bank with more free
slots (bank 0 on a tie) and its lowest free slot.

Hit record
----------

Every accepted request leaves exactly once as a hit record.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ray ID
     - As in the request.
   * - 63:32
     - t
     - Hit distance along the ray from the last iteration.
   * - 95:64
     - u
     - Curve parameter from the last iteration.
   * - 100:96
     - count
     - Iterations run, 1 to 16.
   * - 102:101
     - status
     - 1 hit (converged on the tube within [0, tmax]), 2 missed, 3 capped at 16
       iterations. 0 never appears in a record.
   * - 127:103
     - zero
     -

The values of t, u and status are those of the reference model (``model/``) for the same
request and tolerance, bit for bit. Hit records leave in any order relative to their
requests; the order is free, because rays need different numbers of iterations and
share the lanes.

State word, dispatch and return formats
---------------------------------------

These are internal to the block, but the lane tile is delivered as a hardened block,
so its ports are specified as well. The state word is 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ray ID
     -
   * - 63:32
     - t
     - Start value +0.0.
   * - 95:64
     - u
     - Start value 0.5 (``0x3F000000``).
   * - 100:96
     - count
     - Iterations done, start value 0.
   * - 102:101
     - status
     - 0 running, 1 hit, 2 missed, 3 capped.
   * - 110:103
     - slot
     - Slot within its bank.
   * - 111
     - bank
     -
   * - 127:112
     - zero
     -

A hit record is bits 102:0 of the slot's final state word with the upper bits zero.

Lane tile ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Lane clock, from the top's tree.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized and registered at the top.
   * - ``disp_valid``, ``disp_data``
     - in
     - 1, 128
     - Dispatch link, five beats per iteration.
   * - ``disp_open``
     - out
     - 2
     - Context 0 or 1 may take a dispatch now.
   * - ``ret_valid``, ``ret_data``
     - out
     - 1, 128
     - Return link, a one-cycle pulse per iteration with the new state word.
   * - ``cfg_tolerance``
     - in
     - 32
     - Convergence tolerance, quasi-static.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan.

There is no ready on the return link. A return is a one-cycle pulse that the top
captures in a holding register of its own for that lane, which the return arbiter
empties long before the lane's next return (at most one return per lane every 48
cycles).

Each lane holds two contexts. Context 0's step runs from 0 to 95 and wraps, and context
1 runs 48 steps behind it. Both start at the release of the lane's reset. ``disp_open[c]``
is 1 while context c is at steps 74 to 80. The top sees it two cycles later (its pin
register, then the dispatcher's decision), so a dispatch starts at context step 76 to 82
at the latest. A dispatch is five consecutive beats:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Contents
   * - 0, 1, 2
     - Coefficient words 0 to 11 (P0, P1, P2, P3 in request order), four a beat.
   * - 3
     - Words 4 to 7 of request beat 1: r0, r1, ray ID, tmax.
   * - 4
     - The slot's state word.

The beats of a window belong to the context whose window opened last, and the lane
takes at most five beats in one window. Beat 4 must reach the lane's pin by context step
93. A context that has received no complete dispatch by step 0 runs empty and returns
nothing.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk`` without back-pressure. A packet is
two beats in consecutive cycles with ``ring_in_valid`` = 1: a header and a data word.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Header bits
     - Field
     - Meaning
   * - 31:30
     - op
     - 1 write, 2 read, 3 response, 0 other.
   * - 29:24
     - hop
     - Nodes still to pass before the addressed one.
   * - 23:16
     - address
     - Register address.
   * - 15:0
     - zero
     -

A write or read packet with hop > 0 is passed on with hop reduced by one. A write or
read packet with hop = 0 is for this node: it does the write, if any, and sends on a
response packet (op 3, hop 0, the same address) whose data word is the register's value
after the write. Responses and op-0 packets are passed on unchanged. Each packet leaves
``ring_out_*`` a fixed number of ``ring_clk`` cycles after it arrived, in arrival order,
and beats stay consecutive. A packet leaves whole or not at all, also when a ring reset
falls while it passes (see `Resets`_), so ``ring_in`` carries whole packets only. A
write to a read-only register or to an unused address changes nothing, and its response
carries the register's value (0 for an unused address).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 44

   * - Address
     - Register
     - Access
     - Reset value
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - ``0x48495502``
     - Block identifier. Bits 7:0 are the revision, 1 in releases 1.0 to 2.1 and 2
       from release 2.2.
   * - 0x01
     - ``CONTROL``
     - read, write
     - ``0x00000000``
     - Bit 0 ``enable``: new requests are taken. Bit 1 ``idle`` (read only): the
       block held no ray in the core's last sample, see `Idle`_. Other bits read 0.
   * - 0x02
     - ``TOLERANCE``
     - read, write
     - ``0x38800000``
     - Convergence tolerance on ``|du|`` (binary32, 2^-14).
   * - 0x03
     - ``ITERATIONS``
     - read
     - 0
     - Iterations returned by all lanes since the core's reset, modulo 2^32.
   * - 0x04
     - ``RETIRED``
     - read
     - 0
     - Hit records taken since the core's reset, modulo 2^32.
   * - 0x05
     - ``LANES``
     - read
     - LANES
     - Number of lane tiles.

This page describes release 2.3, whose behaviour both speed grades ship. Release 2.2
adds ``CONTROL.idle`` and raises the ID revision to 2. Release 2.3 keeps packets whole
on ``ring_out`` across a ring reset, where earlier releases could send a header alone
(see `Resets`_), and keeps the ID revision at 2. Everything else is as in releases 1.1
to 2.1. Release 1.0
reset ``CONTROL`` to ``0x00000001``, so its block took requests from the end of its
resets with the reset ``TOLERANCE``. In release 1.1 the block takes no request until
software has written ``CONTROL`` = 1: after the resets, software writes ``TOLERANCE``
and then ``CONTROL`` = 1, and the first request is served at the written tolerance.
After a ring reset, software reads ``CONTROL`` back (see `Resets and the
configuration`_).

``enable`` gates only new requests. Rays that were accepted always finish and leave as
hit records, whatever ``enable`` does meanwhile. A change of ``TOLERANCE`` applies to
iterations that start after it reaches the lanes, so a ray in flight may see the old
value for some iterations and the new one for the rest.

The two counters are copies in the ring domain of counters in the core domain. The
core samples both every 768 ``core_clk`` cycles, counted from the release of its reset,
and sends the sample across as a held word with a request and acknowledge. While both
domains run, a read therefore returns a sample taken less than
770 T\ :sub:`c` + 9 T\ :sub:`r` before its response header leaves the node (see
`Crossing times`_), which is within about 1,000 ``core_clk`` cycles in either grade.
Apart from the sample that the core takes when the node asks for one after a ring
reset, the difference between two samples is the count over an exact multiple of 768
cycles (768 is a multiple of the 96-cycle program, so a fully busy block adds exactly
768 x LANES / 48 iterations a sample). A ring reset clears both copies, which read 0
until the next sample arrives. After a core reset they keep the last sample from
before it until the first one after it arrives, which the core loads at core edge
C\ :sub:`R` + 768 (see `Resets`_). Between resets of either domain neither copy ever
decreases.

The configuration crosses to the core domain the same way, as a held word with a
request and acknowledge. The ring node offers it after every write and whenever the
core asks for it. A written value is in use in the core within 20 ``ring_clk`` cycles
of the write's response leaving the node.

Crossing times
~~~~~~~~~~~~~~

The times below are exact counts of edges, so that a testbench can check them. An edge
is a rising edge of ``ring_clk`` (ring edge) or ``core_clk`` (core edge). A signal that
one domain changes at an edge is seen by the other domain's logic at the second edge of
the other clock after it, through a two-flop synchronizer. The count of the other
clock's edges after a given edge is exact, and the clock phase decides only where they
fall in time, which is where a time below is given as a range. The counts hold in
both grades, because they need only that three core cycles fit in one ring cycle
(3 T\ :sub:`c` < T\ :sub:`r`), so every answer of the core to a ring edge is back
before the next ring edge. A count of core edges that spans whole ring cycles depends
on the ratio T\ :sub:`r` / T\ :sub:`c`, which is 5.25 at 1.05 GHz and 6.00 at
1.2 GHz. Such counts, and every time below, are given as formulas of the two periods,
with their values for each grade in the table at the end of this section.
In silicon a synchronizer whose input changes within its setup and hold window can see
the change one edge later, and a case on the boundary of two outcomes can then give
either.

Let H be the ring edge at which ``ring_out_valid`` rises with a write's or a read's
response header. Its data beat leaves at H + 1, and a written register holds the new
value from H + 1.

* **Offer.** After a write to ``CONTROL`` or ``TOLERANCE`` the node raises an offer,
  carrying both registers' values, at the first ring edge E from H + 2 on that is at
  least 7 ring edges after its previous offer (one handshake takes 7 ring edges). An
  offer carries every write whose register changed before E. So a write with no offer
  in the 7 edges before has E = H + 2. ``CONTROL`` written right behind ``TOLERANCE``,
  its response header leaving 2 edges after ``TOLERANCE``'s, has E = H + 7, because
  ``TOLERANCE``'s offer was raised at H. E is never later than H + 8 while the core
  is out of reset. While ``CONTROL`` or ``TOLERANCE`` waits for its reload after a ring
  reset (neither reloaded nor written since), the node holds its offers until the
  reload, unless the core asks (see `Resets and the configuration`_). With the core
  running the reload comes early enough to keep E within H + 8, and with the core in
  reset the offer then waits for the core's ask.
* **In use.** The core takes an offer at the third core edge after E, which comes
  2 T\ :sub:`c` to 3 T\ :sub:`c` after E, and uses the value from then on. With the
  intake idle and a slot free, ``req_ready`` follows the new ``enable`` at the fourth
  core edge after E, 3 T\ :sub:`c` to 4 T\ :sub:`c` after E. A written value is thus in
  use no later than 8 T\ :sub:`r` + 3 T\ :sub:`c` after H.
* **Ask.** After its reset the core asks for the configuration at the core edge after
  its release (C\ :sub:`R` + 1, see `Resets`_). The node raises the offer 3 ring edges
  after the first ring edge that follows the ask (or 7 after its previous offer, if that
  is later), and the core takes it at the third core edge after that offer. ``req_ready``
  (with ``enable`` 1 in the offer) rises at the fourth core edge after it. When no
  earlier offer holds the node back, that is core edge C\ :sub:`R` + n with
  n = 5 + ⌊(3 T\ :sub:`r` + φ) / T\ :sub:`c`\ ⌋, where φ (0 < φ <= T\ :sub:`r`) is the
  time from core edge C\ :sub:`R` + 1 to the next ring edge. By the phase, n is 20 to
  26 at 1.05 GHz and 23 to 29 at 1.2 GHz. The last count of each range needs φ within
  8 ps of T\ :sub:`r`, so it is rare in both grades. The node offers once more, with
  the same values, 7 ring edges later, because it still sees the ask. If the core's ask
  is already up when the node leaves reset, the node raises the offer at R + 2. If the
  node's offer request is still up when the core leaves reset (a core reset that came
  within a handshake), the core takes that offer at C\ :sub:`R` + 1 instead and does
  not ask, and ``req_ready`` (with ``enable`` 1) rises at C\ :sub:`R` + 3.
* **Samples.** The core loads a sample of its counters, its configuration and its idle
  bit at a core edge L, and the node captures it at the third ring edge after L,
  2 T\ :sub:`r` to 3 T\ :sub:`r` later. The core loads one at every core edge
  C\ :sub:`R` + 768 k and one whenever the node asks after a ring reset. The handshake
  of a sample captured at ring edge C ends at the third core edge after C + 3, and a
  timed sample that comes before then is skipped. Timed samples are 768 T\ :sub:`c`
  apart, so only a sample taken at the node's ask can make the core skip one, and two
  samples are then up to 770 T\ :sub:`c` + 6 T\ :sub:`r` apart. A read returns the
  last sample that the node captured at or before H. That sample was loaded more than
  2 T\ :sub:`r` and less than 770 T\ :sub:`c` + 9 T\ :sub:`r` before H. With a
  missed edge at every synchronizer in silicon the greatest age is
  771 T\ :sub:`c` + 12 T\ :sub:`r`. These ages hold from the node's first capture
  after a core reset or both resets, except from a core reset until the first sample
  after it arrives (see `Idle`_). After a ring reset alone they hold from the capture
  that reloads ``CONTROL`` and ``TOLERANCE`` (R + 7 in the usual case), because the
  sample captured at R + 1 was loaded during the reset.

The table gives the times above for each grade. Times are from the edge named in the
first column, and a range is set by the phase of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Quantity
     - Formula
     - 1.05 GHz
     - 1.2 GHz
   * - Core takes an offer, after E
     - 2 T\ :sub:`c` to 3 T\ :sub:`c`
     - 1.904 to 2.856 ns
     - 1.666 to 2.499 ns
   * - ``req_ready`` follows a new ``enable``, after E
     - 3 T\ :sub:`c` to 4 T\ :sub:`c`
     - 2.856 to 3.808 ns
     - 2.499 to 3.332 ns
   * - Written value in use, at the latest, after H
     - 8 T\ :sub:`r` + 3 T\ :sub:`c`
     - 42.856 ns
     - 42.499 ns
   * - ``req_ready`` after an enabling write, at the latest, after H
     - 8 T\ :sub:`r` + 4 T\ :sub:`c`
     - 43.808 ns
     - 43.332 ns
   * - ``req_ready`` after the ask, in core edges after C\ :sub:`R`
     - 5 + ⌊(3 T\ :sub:`r` + φ) / T\ :sub:`c`\ ⌋
     - 20 to 26
     - 23 to 29
   * - The same in time, after C\ :sub:`R`
     - n T\ :sub:`c`
     - 19.04 to 24.75 ns
     - 19.16 to 24.16 ns
   * - Age of a sample at a read's response header H, more than
     - 2 T\ :sub:`r`
     - 10 ns
     - 10 ns
   * - Age of a sample at H, less than
     - 770 T\ :sub:`c` + 9 T\ :sub:`r`
     - 778.0 ns (about 817 core cycles)
     - 686.4 ns (about 824 core cycles)
   * - The same with a missed edge at every synchronizer (greatest age)
     - 771 T\ :sub:`c` + 12 T\ :sub:`r`
     - 794.0 ns (834 core cycles)
     - 702.2 ns (843 core cycles)
   * - ``CONTROL`` write in use, ``req_ready`` included, after H, with missed edges
       (time to use)
     - 10 T\ :sub:`r` + 5 T\ :sub:`c`
     - 54.76 ns
     - 54.17 ns
   * - Wait after the response header of ``CONTROL`` = 0 before polling for idle
     - 776 T\ :sub:`c` + 22 T\ :sub:`r`
     - 848.8 ns
     - 756.4 ns
   * - Overlapping resets give the reset values when ``core_rst_n`` falls less than
       this after ``ring_rst_n`` rises
     - 6 T\ :sub:`r` - 3 T\ :sub:`c`
     - 27.1 ns (5.4 ring cycles)
     - 27.5 ns (5.5 ring cycles)
   * - Overlapping resets keep the ring's values when ``core_rst_n`` falls more than
       this after ``ring_rst_n`` rises
     - 7 T\ :sub:`r` - 2 T\ :sub:`c`
     - 33.1 ns (6.6 ring cycles)
     - 33.3 ns (6.7 ring cycles)

A controller that waits a fixed number of core cycles after a core reset, instead of
watching ``req_ready``, must therefore wait 26 cycles in the 1.05 GHz grade and 29 in
the 1.2 GHz grade, although the two take about the same time.

Idle
~~~~

``CONTROL.idle`` tells software that the block has drained after it cleared
``enable``. The core computes the bit in every sample that it sends to the ring node
with the counters, and the node keeps a copy of it.

A sample loaded at core edge L has idle = 1 when all of these hold in the cycle that
ends at L:

* The core's copy of ``enable`` is 0.
* ``req_ready`` is 0, so no beat is taken at L.
* The block holds no ray. No first beat waits in the intake for its second, and every
  slot of both banks is free except the one that the intake keeps reserved for the
  next request.

The intake takes its reservation whatever ``enable`` is, so the free counts of an idle
block are 256 and 255, never 256 and 256. A ray leaves the block when its hit record is
taken, and its slot is free for a sample from the third core edge after that
handshake. A request whose first beat was taken still completes after ``enable``
falls, because ``req_ready`` stays 1 for its second beat, so the block is idle only
once that ray has left as well. ``req_ready`` comes from a register, so it is still 1
at the core edge after the one at which the core's copy of ``enable`` falls. A beat
offered then is taken, and a sample at that edge is not idle. While the core is in
reset the intake holds no reservation, so the block is not idle.

The ring node loads its copy at every capture of a sample, with the counters.
``CONTROL`` reads ``{30'b0, idle, enable}``. The response to a ``CONTROL`` write
carries the copy in bit 1 and the written ``enable`` in bit 0, and a write never
changes the copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - The node's copy
   * - Ring reset alone
     - Cleared, and 0 until the node's next capture. When the node saw its reset at 4 or
       more ring edges and the core had been out of reset for 30 core cycles or more at
       the first of them, the core answers the node's ask during the reset, and the node
       captures that sample at R + 1, before it can answer any read. Every read after a
       ring reset alone therefore returns a sample, and the first ones show the block as
       it was during the reset. The capture at R + 7 that reloads ``CONTROL`` and
       ``TOLERANCE`` follows.
   * - Core reset alone
     - Kept, with the counters, until the first sample after the reset arrives. The
       core loads it at C\ :sub:`R` + 768, and the node holds it from the third ring
       edge after that edge.
   * - Both resets
     - 0 until the core answers the node's ask. The core does so at C\ :sub:`R` + 25
       at the earliest, and the node captures that sample at the third ring edge after
       it, or at R + 1 if the node leaves reset later. ``enable`` is then 0 in both
       domains, so the block is idle by then and that sample has idle = 1.

A read returns the idle bit of the last sample that the node captured at or before its
response header edge H, and so does the response to a ``CONTROL`` write. The sample's
least age is 2 T\ :sub:`r` and its greatest age 771 T\ :sub:`c` + 12 T\ :sub:`r`
(see `Crossing times`_, with a missed edge at every synchronizer, and there from which
capture after a ring reset alone the ages hold).

A ``CONTROL`` write is in use once both the core's copy of ``enable`` and ``req_ready``
follow it. The offer comes at E <= H + 8, with an offer of an earlier write or ask
still in flight. The core's copy follows at the third core edge after E and
``req_ready`` at the fourth, so within 8 T\ :sub:`r` + 4 T\ :sub:`c` of H. In silicon
the node's synchronizer can see each edge of the acknowledge of the offer in flight a
ring edge late, and the core's synchronizer can see the new offer a core edge late.
The time to use is therefore 10 T\ :sub:`r` + 5 T\ :sub:`c` (see the table in
`Crossing times`_), well within the 20 ring cycles of a written value.

The window rule ties a read to the block's state. A read whose response header leaves
at H returns idle = 1 only if the block was idle at some instant of its sample window,
from H - 771 T\ :sub:`c` - 12 T\ :sub:`r` to H - 2 T\ :sub:`r`. From a core reset
until the first sample after it arrives, it can also return the sample from before the
reset. The read returns idle = 1 for certain once H is later than each of the
following, each plus the greatest age:

* The last ``CONTROL`` write's response header plus its time to use.
* The end of the drain, the instant from which the block stays idle.
* The node's first capture after its last reset. With the core running that is R + 7 at
  the latest, and after both resets the third ring edge after C\ :sub:`R` + 25 (the
  fourth with a missed edge), or R + 7 if that is later.

A read of idle = 0 is never conclusive, because the block may have drained since its
sample.

To drain the block, software writes ``CONTROL`` = 0, waits
776 T\ :sub:`c` + 22 T\ :sub:`r` after the write's response header (the time to use
plus the greatest age), and then reads ``CONTROL`` until idle reads 1. A ring reset can
lose the write (see `Resets and the configuration`_), so whenever a read shows
``enable`` = 1, software writes ``CONTROL`` = 0 again and waits again. A request whose
first beat was taken before ``enable`` fell is completed, so the requester must still
deliver its second beat. Once idle has read 1, the block stays empty until ``enable``
is set again.

In the example below ``CONTROL`` = 0 is written with its response header at 0 ns, and
rays stay in the block until the hit record of the last one is taken at the core edge
at 1,500 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - 1.05 GHz
     - 1.2 GHz
   * - Core's ``enable`` and ``req_ready`` are 0, at the latest
     - 54.8 ns
     - 54.2 ns
   * - Software starts polling
     - 848.8 ns
     - 756.4 ns
   * - The block is idle (third core edge after the handshake)
     - 1,502.9 ns
     - 1,502.5 ns
   * - Reads with H before this return idle = 0
     - 1,512.9 ns
     - 1,512.5 ns
   * - Reads with H after this return idle = 1
     - 2,296.8 ns
     - 2,204.7 ns

Resets
------

Each domain has its own reset, and a reset of one leaves the other running. Both
resets are asserted and released through two-stage synchronizers, so they act two to
three cycles of their own clock after the pin changes. In edges: a domain's registers
are cleared at the third edge of its clock after its reset pin falls (the edge after
the second one that samples the pin low). The ring node's are cleared one edge later
when a header leaves the node at the second edge, and not at all if only the first
edge samples the pin low (see ``ring_rst_n`` low below). The second edge that samples
the pin high again is called R at the ring node and C\ :sub:`R` at the core. It starts
the domain's first cycle out of reset. The crossing times are in `Crossing times`_.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - During and after
     - What happens
   * - ``core_rst_n`` low
     - Every slot becomes free and every ray in the block is dropped without a hit
       record. ``req_ready`` and ``hit_valid`` are 0. The lanes are held in reset. The
       counters ``ITERATIONS`` and ``RETIRED`` restart from 0. The ring keeps running,
       and its registers keep their values.
   * - ``core_rst_n`` released
     - The core asks the ring node for its configuration and keeps ``req_ready`` at 0
       until the configuration has arrived, and after it as long as the configuration's
       ``enable`` is 0. With ``enable`` 1, ``req_ready`` rises 20 to 26 core edges after
       C\ :sub:`R` at 1.05 GHz and 23 to 29 at 1.2 GHz, by the clock phase, or at
       C\ :sub:`R` + 3 when the core takes an offer that was up at its release (see
       `Crossing times`_).
       The lanes leave reset one after another, eight cycles apart within each bank.
       ``hit_ready`` is ignored while ``hit_valid`` is 0.
   * - ``ring_rst_n`` low
     - The ring node drops any packet inside it, and ``ring_out_valid`` falls at the
       third ring edge after the pin falls, or at the fourth in the case below. A packet
       leaves whole or not at all. If a header leaves the node at the second ring edge
       after the pin falls, the node takes its reset one edge later, exactly as if the
       pin had fallen a cycle later, so that the data beat leaves at the third edge
       and ``ring_out_valid`` falls at the fourth. The core keeps its configuration and
       its traffic.
   * - ``ring_rst_n`` released
     - ``CONTROL`` and ``TOLERANCE`` are reloaded from the core's configuration, so
       that the two domains agree again, within 20 ``ring_clk`` cycles (at ring edge
       R + 7 after a ring reset alone, see `Resets and the configuration`_). Until then
       they hold their reset values, unless written since the release, and the node makes
       no offer to the core unless the core asks. ``ITERATIONS``, ``RETIRED`` and
       ``CONTROL.idle`` read 0 until the core's next sample arrives (see `Idle`_). A
       packet whose header is presented in the first ``ring_clk`` cycle in which the
       node sees its reset released (the cycle from R to R + 1), or later, is served.

No port takes a transfer while the logic behind it is in reset.

Resets and the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives release 1.1's behaviour in the notation of `Crossing times`_, with H a
write's response header edge, E its offer edge, and R and C\ :sub:`R` the starts of the
node's and the core's first cycles out of reset. Cycle k after R is the ring cycle from
R + k to R + k + 1, and a packet whose header is presented at ``ring_in`` in cycle k
leaves ``ring_out`` in cycle k + 2. After the resets, software writes ``TOLERANCE`` and
then ``CONTROL`` = 1. After any ring reset it reads ``CONTROL`` and ``TOLERANCE`` back,
and writes again what differs from what it wants.

Where an outcome depends on the phase of the two clocks, the table says so. Unchanged
from release 1.0 are
``TOLERANCE``'s reset value, the reload of ``CONTROL`` and ``TOLERANCE`` from the core's
snapshot after a ring reset, the core's ask after a core reset, and the rule that a
written value is in use in the core within 20 ring cycles of its response.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome at the pins
   * - Both resets, released in either order or together
     - ``CONTROL.enable`` reads 0 and ``TOLERANCE`` ``0x38800000``, and ``req_ready``
       stays 0, with requests offered, until a write of ``CONTROL`` = 1 has reached the
       core. It then rises at the fourth core edge after that write's offer E
       (`Crossing times`_), so no later than 8 T\ :sub:`r` + 4 T\ :sub:`c` after the
       write's response header. A write made while the core is still in reset reaches
       the core when the core leaves reset, at its ask or, if the offer is already up, at
       C\ :sub:`R` + 1.
       Writes made 24 ring cycles or more after the later of the two releases follow
       the offer rule alone:
       ``TOLERANCE`` then ``CONTROL`` with headers at H\ :sub:`T` and H\ :sub:`C` give
       E\ :sub:`T` = H\ :sub:`T` + 2 and E\ :sub:`C` = max(H\ :sub:`C` + 2,
       H\ :sub:`T` + 9).
   * - A ``TOLERANCE`` write alone after both resets
     - Never enables the block: the core takes ``enable`` 0 with the new tolerance, and
       ``CONTROL.enable`` still reads 0, also when the core was released two to three ring
       cycles before the ring.
   * - A ring reset alone
     - The core keeps running with its configuration and its traffic. The node makes no
       offer to the core until the reload, so ``req_ready`` has no gap that the intake
       would not make anyway. A read whose header is presented in cycle 5 after R or
       later returns the core's value of ``enable`` and ``TOLERANCE``. When the node saw
       its reset at 4 or more ring edges and the core had been out of reset for 30 core
       cycles or more at the first of them, the reload is at ring edge R + 7 exactly, in
       both grades, and reads presented in cycles 0 to 4 return the reset values
       (``enable`` 0, ``TOLERANCE`` ``0x38800000``), with ``CONTROL.idle`` as in
       `Idle`_. A register written after the
       release keeps the written value, and the reload sets only the other.
   * - A core reset alone
     - The ring's registers keep their values and can be read during the reset. After
       the release the core asks, the node offers its ``CONTROL`` and ``TOLERANCE``, and
       with ``CONTROL`` = 1 the block takes requests again without a write. ``req_ready``
       rises at the fourth core edge after the ask's offer, 20 to 26 core edges after
       C\ :sub:`R` at 1.05 GHz and 23 to 29 at 1.2 GHz (at C\ :sub:`R` + 3 when the
       node's offer was up at the release, see Ask in `Crossing times`_).
   * - The two resets overlapping: ``core_rst_n`` asserted before ``ring_rst_n`` is
       released
     - ``CONTROL.enable`` reads 0 and ``TOLERANCE`` ``0x38800000`` afterwards (unless
       written since the ring's release), and the core takes the same at its ask, so
       ``req_ready`` stays 0 and software writes both again. ``CONTROL`` = 1 written
       alone enables the block at the reset tolerance.
   * - ``core_rst_n`` asserted 20 ring cycles or more after ``ring_rst_n`` is released
     - The ring's reloaded values are kept. The core takes them at its ask, and the block
       resumes without a write, as after a core reset alone.
   * - ``core_rst_n`` asserted in between
     - Either outcome, and ``enable`` and ``TOLERANCE`` then read exactly what the core
       uses. For a ring reset seen at 4 or more ring edges, with the core out of reset
       for 30 core cycles or more at the first of them, the outcome is set by the edge
       at which the core's registers are cleared, the third core edge after
       ``core_rst_n`` falls. If that edge comes before ring edge R + 5, both registers
       get their reset values, and if it comes after, the ring's values are kept. The
       clearing edge comes 2 T\ :sub:`c` to 3 T\ :sub:`c` after ``core_rst_n`` falls and
       R + 5 comes 6 T\ :sub:`r` to 7 T\ :sub:`r` after ``ring_rst_n`` rises. So the
       reset values follow when ``core_rst_n`` falls less than
       6 T\ :sub:`r` - 3 T\ :sub:`c` after ``ring_rst_n`` rises, the ring's values when
       it falls more than 7 T\ :sub:`r` - 2 T\ :sub:`c` after, and either in between, by
       the phase of the two clocks. The table in `Crossing times`_ gives both bounds for
       each grade.
   * - A ring reset just after a write to ``CONTROL`` or ``TOLERANCE``
     - Let F be the first ring edge at which ``ring_rst_n`` is sampled low. For
       F < H - 1 the reset catches the packet inside the node, which drops it whole, so
       no response leaves and the write is not done. For F = H - 1 the node takes its
       reset one edge later (see `Resets`_), and the outcome is that of F = H. For
       H <= F <= E - 2 the response leaves whole with the new value, but the node's reset
       clears the pending offer, and the reload copies the core's old value back, so the
       write is lost. For F >= E - 1 the core takes the offer and the write is kept. A
       write with no offer in the 7 edges before it (E = H + 2) is lost after its
       response only for F = H - 1 and F = H, when ``ring_rst_n`` falls in one of the two
       cycles before its response header leaves. ``CONTROL`` written right behind
       ``TOLERANCE`` (E = H + 7) is lost for F from H - 1 to H + 5, so up to 5 ring
       cycles after its response header has left. In general the window ends at
       F = H + 6. Releases before 2.3 sent the response header alone for F = H - 1.
       Software reads ``CONTROL`` back after a ring reset, from cycle 5 after R on
       (35 ns after ``ring_rst_n`` rises).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Hit records against requests
     - The order is free (see `Hit record`_).
   * - Two requests with the same ray ID
     - Both are served as separate rays. The ray ID is not checked.
   * - A state SRAM wanted in one cycle by a return write, a dispatch read, a hit read
       and an intake write
     - Served in that order of priority. The others wait a cycle.
   * - A coefficient SRAM wanted by a dispatch read and an intake write
     - The dispatch read goes first.
   * - Two lanes' returns in one cycle in one bank
     - Both are held, each in its own lane's holding register, and written one per
       cycle, round-robin.
   * - A ring write to ``TOLERANCE`` while rays run
     - See `Configuration ring`_.
   * - A ring read of a counter while it counts
     - Returns the last sample, which is never ahead of the core (see
       `Configuration ring`_).
   * - Requests offered after the resets, before ``CONTROL`` = 1 is written
     - They are not taken. ``req_ready`` stays 0 until the write has reached the core, and rises
       at the fourth core edge after its offer (see `Resets and the configuration`_).
       A ``TOLERANCE`` write alone does not enable the block.
   * - Requests while the ring is reset
     - Taken and served as before, at the core's configuration. ``req_ready`` has no gap
       from the ring reset, and ``enable`` and ``TOLERANCE`` read the core's values
       from cycle 5 after the node's release on.
   * - A request offered in the cycle after the core's copy of ``enable`` falls
     - Its first beat is taken, because ``req_ready`` comes from a register, and the
       request completes. The sample of that edge is not idle (see `Idle`_).
   * - A read of ``CONTROL.idle`` while the block drains
     - Returns 0 until a sample of the idle block has reached the node. The window
       rule in `Idle`_ gives when it must return 1.
   * - Requests across a core reset
     - Rays in the block are dropped. After the release requests are taken again, with
       no write, once the core has the ring's configuration, 20 to 26 core edges after
       C\ :sub:`R` at 1.05 GHz and 23 to 29 at 1.2 GHz, or at C\ :sub:`R` + 3 when the
       node's offer was up at the release (see Ask in `Crossing times`_).
   * - Requests across overlapping resets, or a ring reset just after a write
     - The block may come back disabled, with ``CONTROL.enable`` reading 0 (see
       `Resets and the configuration`_), and then takes requests only after software
       writes ``TOLERANCE`` and ``CONTROL`` = 1 again.

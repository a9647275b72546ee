Release 2.3
===========

Release 2.3 keeps packets whole on ``ring_out`` across a ring reset
(*Gorlitz-HIU interface*, section "Resets") in both grades, in spare cells
and metal on release 2.1's routed tops together with release 2.2's change
(*Gorlitz-HIU specification*, section "Release 2.3 ECO"). The lanes are
release 2.1's.

Figures up to "Sign-off" come from the development build of commit 7a8be7d
(``build/hiu_top_idle_status`` and ``build/hiu_top_1200_idle_status``),
whose ECO databases the later commits leave as they are, unless a section
names another run.

The fault
---------

With ``ring_rst_n`` falling in the cycle in which a header reaches the pin
register, release 2.2's node sent the header at the next edge and cleared
its output register at the edge after, so the data beat never left. The
patched bench's ring reset sweep shows it on release 2.2's RTL in both ring
reset runs, at 952 and 833 ps alike::

  ERROR at 3958.800 ns, core cycle 4157, ring cycle 792: ring header 81010000 without its data beat in the next cycle

The first try
-------------

The first mend dropped the reset from the node's data beat term, and in
the netlist tied the reset input of the ``OR4x1`` that forms it
(``gate:...`` of the data beat's three registers) to the tie-low net of
group ``r03c01``. Both grades routed and met timing (1.05 GHz +128.9 ps
setup, +9.3 ps hold in the finish stage), with 120 nets. Two checks then
stopped it:

- The spare check failed its ties item, ``spare_r03c01_lo loads
  _36535_/A``, since a tie net may feed only its group's spares. We
  extended the check to allow a listed tied input and saw it pass, and
  removed that extension again with the try.
- The second equivalence proof (the ECO netlist against the patched
  synthesis) ended NOT-EQUIVALENT in both grades, at ``ring_out_data[25]``
  (1.05 GHz) and ``ring_out_data[0]`` in frame 131 (1.2 GHz). The gate also
  feeds the register writes, whose logic may rest on the term and the reset
  never being 1 together. We did not trace the counterexample.

The change
----------

The node's reset became the synchronizer's output held off for one edge
while a header has left and its data beat is at the pin, so the whole node
acts as if the pin had fallen a cycle later. In both grades the edit
reported::

  ECO: 60 spare cells used, 127 nets changed, 43 of them tapped

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Group
     - Cells used
     - Function
   * - ``r02c01``
     - ``nor1``, ``buf``, ``inv0``
     - ``packet_live_q & data_expected_q``, driven north, and
       ``in_valid_q``
   * - ``r03c00``
     - ``nand0``, ``nand1``
     - no half packet out, gated reset (inverted)
   * - ``r03c01``
     - ``inv0``
     - the gated reset, to the node's buffer and the idle copy's clear

The gated reset enters the one ``BUFx2`` on the synchronizer's output
(``load_slew87792`` at 1.05 GHz, ``rebuffer108250`` at 1.2 GHz), which
feeds every use of the reset in the node. The synchronizer's other load,
the scan input of ``u_ring_node.in_data_q[12]`` (1.05 GHz) or a hold
buffer to that of ``in_data_q[10]`` (1.2 GHz), stays on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Development build
     - 1.05 GHz
     - 1.2 GHz
   * - Finish stage, setup and hold (release 2.2's rebuild)
     - +128.7 ps, +9.3 ps (+128.9, +9.3)
     - +30.5 ps, +6.6 ps (+30.6, +6.6)
   * - Worst setup through the new nets, SS
     - +3773.1 ps
     - +3823.5 ps
   * - Worst hold through the new nets, FF (synchronizer to
       ``presented_reset_q``)
     - +103.9 ps
     - +82.6 ps
   * - Largest load of a new net
     - 9.0 fF (``eco_ring_reset``)
     - 9.1 fF (``eco_ring_reset``)
   * - Equivalence, both proofs
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - Spare check
     - 60 spares, 187 pins listed, no faults
     - the same
   * - Layers against release 2.1
     - M1 to M5, V1 to V4
     - the same

The new nets' paths were read with one timing session of our own on each
final database (not committed), with no slew or capacitance violation.
Against release 2.2's GDS of the same build the 1.05 GHz top changes on M1
to M5 and V1 to V4 within x 14.4 to 286.7 um and y 149.7 to 192.1 um, the
area of both changes, because all 127 nets are routed together again.
``four-state-eco`` passed on the patched RTL.

The bench
---------

``tb_ring_reset.patch`` adds the sweep described in *Verification beyond
sign-off*, section "Release 2.3 checks". Its runs on copies of the sources:
all twelve pass on the release 2.3 RTL in the simulator, the ring reset
runs print ``whole/dropped: ... 5/3`` for each of the six kinds, and both
fail on release 2.2's RTL as above. Three edits of the release 2.3 node
(the valid bit one cycle too long, unknown, or wrong data in the completing
beat) each fail ``ring_reset_odd``.

Sign-off
--------

Pending the release run.

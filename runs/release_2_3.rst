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

``make release SIGNOFF_JOBS=12`` of commit 6a97811 ran on a clean clone
beside the working checkout. Its first step, ``make signoff``, built every
level of both grades, passed the four whole runs with ``--record`` and the
project's checks of both grades (17 bad inputs each failing as they must,
base DEFs equal to release 2.1's), and ended with exit 0. The ECO DEFs of
both grades equal the development build's byte for byte. The second step,
the release runs and ``make handoff``, wrote the hand-off of both grades
and passed the 1.05 GHz lane's release run (SIGNOFF PASS, 28 passed), and
was then stopped at the start of the 1.05 GHz top's release run, so that
the work could land. The release runs of both tops and of the 1.2 GHz lane
were therefore not run for release 2.3. A whole run that passes has
nothing open, which is what the release bars add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``hiu_top_idle_status``
     - ``hiu_top_1200_idle_status``
   * - Whole run (``--record``)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack, hold slack (release 2.2)
     - +130.7 ps, +9.0 ps (+131.9, +9.0)
     - +30.4 ps, +5.4 ps (+31.1, +5.4)
   * - ``[frozen]`` items against release 2.1
     - 13 of 13, 0 changes each
     - 13 of 13, 0 changes each
   * - Goals: cells added, removed, resized, moved, nets rerouted
     - 0, 0, 0, 0, 127
     - 0, 0, 0, 0, 127
   * - Crossings
     - 140, every one listed
     - 140, every one listed
   * - Bench, coverage, mutants
     - 12 runs pass in 95.9 s; lines 99.3%, branches 98.8%; mutants 90%
       and 90%, the survivors of release 2.2
     - the same at 833 ps, 150.6 s
   * - Synthesized cells of the patched RTL, placed cells
     - 31,100, 46,387
     - 31,308, 46,667
   * - Power, drop
     - 220.4 mW; 1.16% (VDD), 0.98% (VSS)
     - 251.6 mW; 1.35% (VDD), 1.14% (VSS)
   * - Flat timing (project check), func SS setup, FF hold, hold across
       the lane boundary
     - +43.3 ps, +6.6 ps, +24.9 ps
     - +8.3 ps, +6.6 ps, +19.6 ps
   * - Lanes (``hiu_lane``, ``hiu_lane_1200``)
     - PASS 27; +49.6 ps, +5.9 ps
     - PASS 28; +17.1 ps, +6.5 ps

Setup at the 1.05 GHz top lost 1.2 ps and at the 1.2 GHz top 0.7 ps
against release 2.2's run. The worst setup paths end in the intake
(``req_last`` to ``u_intake.req_ready_q`` at 1.05 GHz, ``req_data[238]``
to ``u_intake.first_data_q[238]`` at 1.2 GHz), whose registers release
2.2's change taps, and those taps were routed again with the new nets. The
new nets themselves have more than 3.7 ns of setup slack (above). The two
whole runs of the tops took 61 and 64 minutes with 12 jobs.

Hand-off
--------

``make handoff`` in the same clone wrote 23 files of release 2.3 for
each grade, at the clean commit 6a97811, into ``build/handoff/`` and
``build/handoff-1200/``. The manifests name M1 to M5 and V1 to V4 as the
changed masks of the tops' files, and none for the lanes'. The hand-off's
own checks passed (the lane's stage balance and fanout, the top's abstract
with the keep-out free on M1 to M7).

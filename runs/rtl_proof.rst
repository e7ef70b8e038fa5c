RTL proof of the correlator, runs V1 to V5
==========================================

Sign-off's ``rtl`` check pairs the registers of the final netlist with those
of the RTL by name and proves that each next state agrees whenever the
paired registers agree. What it cannot prove it leaves to 64 random runs of
20,000 cycles and lists in ``points.txt`` of its folder. On the release 1.0
layout it passed its 7 items, with 617 of 17,334 compare points left to the
random runs. Run W2 on the 2,340 um layout had already left 588 of 17,247,
among them the correlator's ``group_count`` and ``detect``, so only 29 points
came with the recentring lookahead.

Cause
-----

Every register of the burst controller pairs one to one, under its RTL name
and polarity, so no invariant or recoding is involved. The prover works in
two efforts on the whole chip, first at 100 conflicts a node and then at
3,000 conflicts with a two-minute limit. The second effort did not finish on
this design. Its question from V3, run alone, took 3 minutes 51 seconds, so
it settled nothing and everything open after the first effort stayed open.

Synthesis builds sums of single bits and sums that feed a compare as one
adder tree with a single carry network. The correlator's counts (16 bits
into 5) and the match sums with their compare against ``PRE.THRESH`` were
written with ``+`` and ``>=``, so the netlist shares no inner node with the
RTL. Each cone then needs a full SAT proof. A 16-bit count taken alone and
synthesized at 7.5 ns stays open at 3,000 conflicts, while a four-way sum and
compare needs more than 100::

    count, as written:       Undef calls 1 (100.00 %)  Ave conf = 3001.0
    sum and compare, 100:    Undef calls 1 (100.00 %)  Ave conf =  101.0
    sum and compare, 3,000:  proved by sweeping, no SAT call left

The remaining points are the FFE, combiner and RLS products, the FFE partial
sums, the RLS ``shift_w`` and ``pre`` registers and the DFE pre-sum, for the
same reason. Products cannot be proved this way.

Fix
---

The correlator's counts, match sums and compares are now written out as
full adders in the burst controller's RTL (a 15-bit count from two 7-bit counts
and a carry-in, then the 16th bit). Synthesis keeps that form, and both sides
then share their inner nodes, which the first effort settles. The written
count alone was proved against the synthesized netlist at 20 conflicts.

The old and new module were proved equal, register by register, with all
719 points proved, and the testbench passes its 12 runs in the simulator and
in sign-off's bench. The burst controller takes 2,587 cells against 2,553
at 41,226 um2, the same area as before.

Writing only the counts out (V3) left ``detect`` and two ``ahead_hold`` bits,
which read the sums and compares, so those were written out as well.

Results
-------

A final netlist is needed for the ``rtl`` check, and the fixed RTL has no
layout yet. V2 to V5 therefore give the check a DEF of the floorplan stage,
which holds the synthesized netlist before scan insertion. V2 shows that this
gives the same count as the release layout.

.. list-table::
   :header-rows: 1

   * - run
     - netlist compared with the RTL
     - points left
     - in the burst controller
     - check time
   * - V1
     - release 1.0 final netlist, RTL of ac5c7c4
     - 617 of 17,334
     - 34
     - 321 s
   * - V2
     - synthesized netlist of ac5c7c4
     - 617 of 17,334
     - 34
     - 290 s
   * - V3
     - synthesized, counts written out
     - 591 of 17,334
     - 3
     - 292 s
   * - V4
     - synthesized, commit 3e7ac0b
     - 591 of 17,334
     - 0
     - 298 s
   * - V5
     - V4 with ``patience = 3``
     - 409 of 17,334
     - 0
     - 408 s

V1 and V2 leave the same number of points, though two differ each way, as
other bits of the same DFE and RLS registers. Outside the burst controller the
count moves by a few points from one synthesis to the next, as the other
units are drawn anew (583 in V2, 591 in V4).

With ``patience = 3`` the second effort has six minutes and finishes. It then
proves every FFE partial sum but one, the RLS ``shift_w`` and ``pre`` bits
and the DFE pre-sum. What stays open are 408 product bits of the
multipliers and one bit of an FFE partial sum. V5 was run on a copy of the
configuration, and ``signoff/fusilier.toml`` does not set ``patience``.

The equivalence run of the synthesized netlist against the RTL (``make
equiv``) proved commit 3e7ac0b equal in 17 s, with registers free to pair
as the proof finds them. It proved the synthesized netlist of ac5c7c4 as
well, in 36 s with synthesis included. That netlist is the same file as the
release synthesis, which sign-off's ``equiv`` check proved equal to the
release layout in full (W5), so the release layout is proved against the
RTL through it, products included.

Not run
-------

No new layout was built, so the ``rtl`` and ``equiv`` checks of the fixed
RTL on a final netlist remain for the next layout. The products were not
written out in their units, which would cost area and timing in the FFEs,
the combiner and the RLS engine.

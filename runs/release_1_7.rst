Release 1.7: the pad ring's joints and the core ring, runs D1 to W30
===================================================================

Release 1.6's GDS broke two rules of the kit that sign-off does not show,
and one fault of the RTL passed every test. Release 1.7 mends the layout,
adds the checks and the test that were missing, and lays out both levels
again from synthesis. The RTL is unchanged. Every layout run below used the
router on 8 threads and synthesis on 4.

Contacts at the IOVDD joints
----------------------------

The kit's I/O cells overlap their neighbours by their guard rings. The
IOVDD cell (``sg13g2_IOPadIOVdd``) has its guard ring's contacts 0.085 um
inside its east edge and the VDD cell 0.085 um inside its west edge. The
other cells have theirs 0.09 um inside both edges, or 0.19 um inside the
east edge for the input and VSS cells. A joint breaks Cnt.b (0.18 um)
where its two sides add up to less: every IOVDD pad against the pad after
it in slot order, which is its east edge in all four rows, and a VDD pad
after an output or a VDD-type supply pad. Each VDD pad of the map follows
an input or a VSS pad, so the four IOVDD joints were the only faults.

The ring had no slack: 20 pads of 80 um filled the 1,600 um between the
corner cells. The pad rows now start 139 um inside the die edge instead of
140 um, which gives each row 2 um. A 1 um I/O filler (``sg13g2_Filler200``)
follows each IOVDD pad, and the other 1 um ends the row before the far
corner, where ``place_io_fill`` puts the second filler. The bond pads move
outward by 1 um and stand 32.6 um from the seal ring's inner edge, over the
25 um of Pad.dR. ``tests/check_floorplan.py`` holds the new positions and
fillers; on the old ring's DEF it fails 8 items.

The core ring's TopMetal2 sides
-------------------------------

The core ring's S and N sides are on TopMetal2, 12 um wide, and stood
3 um apart over 1,560 um. TM2.bR asks 5 um beside a line over 5 um wide over a
parallel run of more than 50 um. The kit's deck checks the layer against
its own wide part with shielding, so that a pair of lines that are both
wide shields itself, and the rule fires only where one line is narrow.
M1.e, M1.f, Mn.e and Mn.f are written the same way in the deck. Two 12 um
TopMetal2 lines 3 um apart over 200 um pass its TopMetal2 table here, and
two 0.5 um Metal1 lines 0.2 um apart over 3 um pass its Metal1 table,
while a 0.5 um line beside a 0.2 um line fails M1.e as it should. M1.f,
Mn.e and Mn.f were not tried on test layouts. The ring's TopMetal2 sides now stand 5 um apart
(``flow/pdn.tcl``), which moves the outer ring 2 um toward the pads on S
and N.

Checks
------

``make check_gds`` (``flow/gds_check.py``) is now a step of ``make
signoff``. It runs:

* the kit's density rules on the whole die, as before;
* the wide-line rules above without shielding on the whole die, with the
  kit's own values (its rule file), in Python on the merged layers;
* the kit's main and extra rules with the recommended ones on windows: the
  SW corner, a core patch at an SRAM's edge, and the four bands between the
  pad ring and the core (core ring and pad stubs);
* the same decks on every joint between two cells of the pad ring, cut out
  with the cells' full depth and 6 um to each side, in one clip per side.

Markers inside a cell of a clip are given in that cell's own coordinates.
The check used to read them as top coordinates, so that every such marker
fell outside its window and was listed at the clip's edge. It now moves
each marker into the top cell through the report's cell placements. With
that, the SW corner window showed 309 markers that earlier runs had not
counted: Pad.fR (exit length) and Pad.kR (TopVia2 under the opening)
inside or beside the kit's bond pads, and Seal.n on the seal ring, whose
passivation ring every clip breaks. These are listed apart with their
reason. Sign-off's deck judges Seal.n on the whole die.

Run D1 took the pad, macro and grid stages of both rings (commits f1af2a5
and 4bb4b71) to a GDS without standard cells and ran the check on it. The
old ring fails where the kit's rules are broken, and the new one passes.
D1's joint run on the new ring was stopped unfinished; the joints of both
levels' final GDS passed in W29:

.. list-table::
   :header-rows: 1

   * - check
     - old ring
     - new ring
   * - pad ring joints (88 and 104 joints)
     - Cnt.b, 82 markers on each side, at (240.5, 640.0), (1999.5, 640.0),
       (1600.0, 2002.9) and (1680.0, 237.1) um
     - 0 on both levels' final GDS (W29)
   * - wide-line spacing, whole die
     - TM2.bR at (1119.8, 345.4) and (1119.8, 1896.2) um
     - 0
   * - band windows
     - S and N bands: 0
     - all four: 0
   * - ``tests/check_floorplan.py``, pads
     - 8 failed
     - 173 passed

The band window on the old ring shows no TM2.bR, for the reason above.

A test for the profile save's reset
-----------------------------------

Deleting the reset value of the profile unit's ``save_word1`` (the flag of
the save's second cycle) passed every test. A reset that asserts while the
flag is set leaves it set through the reset, so the unit keeps writing word
1 of node 0 and, at the first edge after the release, marks node 0's
profile valid: PVALID_LO then reads 000001 where the reset must leave 0.

The testbench is locked, so the test went into the pins bench, which runs
on both levels, on the RTL in CI and on the final netlist in ``make
signoff``. Its case ``save_reset`` times each step from the preamble
interrupt of its own burst:

* a chip reset asserts 1 ns into each of the 12 cycles from 6 before to 5
  after the save's second cycle, symbol n0 + 2N + 16 + 32 TRAIN + 64
  PAYLOAD + 15 (TRAIN 1, PAYLOAD 1), and lasts 100 ns;
* a ``CTRL.DP_RST`` write lands on each of the 16 core edges from 10 before
  to 5 after that cycle (PAYLOAD 4, so that each frame starts after the
  interrupt that times it).

After each reset every PVALID word must read 0, and NODE 0; after DP_RST
its burst count may stay or rise by one. The chip reset cuts the payload in
4 of the 12 steps, and DP_RST leaves the burst counted from step 11 of 16
on, so both sweeps hold the end of the burst.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - RTL without the flag's reset value
   * - ``fusilier``
     - ``save_reset`` passes 2,143 checks; the whole bench 3,855
     - fails 2: chip reset in the save's second cycle, DP_RST landing one
       cycle before it
   * - ``fusilier128``
     - ``save_reset`` passes 2,465 checks
     - fails the same 2

The fault stands planted in both configurations: the base's runs ``make
pins-bench-rtl`` and expects ``save_reset_pvalid``; the derivative's
testbench, which is not locked, carries the same two sweeps in its
``resets`` run, and its fault expects that run to fail. On the derivative's
bench the fault failed the ``resets`` run in both simulators before it was
planted (2 of 907 checks).

Record runs W29 and W30
-----------------------

W29 ran ``make signoff SIGNOFF_FLAGS=--record`` in main at commit 635b01d,
on layouts that ``make final`` had built from synthesis at commit 4bb4b71
and, for the routed ECO stage on, at commit b7a9182. Synthesis gave both
netlists of release 1.6 again (40,709 and 42,892 cells). At 4bb4b71 the
base's routed ECO stage had stopped on the removal of a repeater on a kept
pad net, which b7a9182 mends. A first ``make signoff`` at commit c53a393
was stopped when ``check-sources`` showed that the drop analysis' feed
points had moved with the pads (mended in 635b01d); it had passed the GDS
check on the base. W29's sign-off of the base failed its lock
check on the testbench, whose resets run held the new sweeps in that
commit::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 1 of 48 locked files are missing or changed: tb/fusilier_tb.sv

The base's sign-off was stopped, and ``tb/fusilier_tb.sv`` was put back to
its locked text before the derivative's sign-off started, so the
derivative's ran on the files of commit 0ef0e86 that it reads. It ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2365 s
    PASS  faults       17 of 17 items passed, 320 s
    SIGNOFF PASS fusilier128: 30 passed; not applicable: frozen, rebuilt, levels, record

W30 then ran ``make signoff-run LEVEL=fusilier SIGNOFF_FLAGS=--record`` at
commit 0ef0e86 on W29's layout, and the base's steps that read sign-off's
output (views, views-check, clock-final, clear-paths-final, check-em,
power-reports, power-split) again after it; all passed::

    PASS  faults       17 of 17 items passed, 464 s
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record

Of W29's 69 steps, 65 passed. The four failures were the base's sign-off
and drop report (replaced by W30) and the derivative's ``fill-timing`` and
``views-check``::

    fusilier128  func150  slow_1p08V_125C   setup 0.025 -> -0.020   hold 0.349 -> 0.332
    spi_miso     spi_sclk  late   rise     14.325    14.336    +0.011

``make check_gds`` took 1,250 s on the base and 1,331 s on the derivative
and passed on both: no marker on the whole die, the six windows or the 104
joints, and the SW corner's 309 markers of the kit's bond pad and the
clipped seal ring listed apart.

.. list-table::
   :header-rows: 1

   * - figure
     - base W28
     - base W30
     - derivative W28
     - derivative W29
   * - setup, ``func150``, slow
     - +0.132
     - +0.228
     - +0.117
     - +0.025
   * - the same with the fill
     - +0.006
     - +0.156
     - +0.074
     - -0.020
   * - hold (fast), with the fill
     - +0.128, +0.071
     - +0.111, +0.096
     - +0.109, +0.111
     - +0.111, +0.106
   * - core clock skew and insertion, slow
     - 0.397, 2.345
     - 0.341, 2.230
     - 0.358, 2.284
     - 0.280, 2.271
   * - power (mW), worst drop
     - 67.20, 0.24%
     - 66.71, 0.25%
     - 66.75, 0.25%
     - 67.20, 0.29%
   * - LVS items
     - 21
     - 22
     - 21
     - 22

LVS counts one item more, for the new filler cell. The base's worst setup
with the fill is again RLS ``stage[12]`` to ``p_entry[85]``. The
derivative's is FFE 0's ``product[112]`` to ``partial[47]``, 30 cells of
mostly the smallest drive. Its launch leaf arrives at 2.119 ns and its
capture leaf at 1.847 ns, and FFE 0's ``product``, ``partial`` and ``y``
stages all lie within 0.06 ns of 0, so neither skew nor one path explains
it. The routed repair stopped at -0.090 ns by the flow's extraction.
Run T1, a second routed setup repair on a copy of the derivative's ECO
database, reached -0.080 ns; with the repair's high effort the result was
the same to the byte, so T1 went no further. The miss stands in
``signoff/pending``.

CI20 (``.ci/run`` on a clean clone of commit 635b01d with an empty home,
beside W29) passed 38 steps, 0 failed, in 1,190 s, and CI21 (commit
affb983, alone on the machine) in 604 s.

Not run, and weaknesses
-----------------------

* The derivative is not signed off: ``fill-timing`` and ``views-check``
  fail (above).
* No ``--release`` run was made.
* The kit's bond pad holds TopVia2 under its opening (Pad.kR, a
  recommended rule), on every pad; no own bond pad was drawn.
* The whole die was not run through the kit's extra rules outside sign-off;
  the project's own check runs them on the six windows and the joints only.
* The ``save_reset`` case's sweeps are centred by the preamble interrupt's
  delay of 7 cycles after symbol n0, which the bench measured at the pins
  and the interface does not state.
* The derivative's testbench, which is not locked, keeps its own sweeps in
  the ``resets`` run; the base's are in the pins bench only.

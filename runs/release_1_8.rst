Release 1.8: bond pads off their cells and the derivative's FFE sums, runs D2 to W31
===================================================================================

Release 1.7 left two faults in the layout. Every bond pad's opening stood
closer to its pad cell's Activ than the kit recommends, and the GDS check
did not count those markers. The derivative missed setup in ``func150``
with the metal fill. Release 1.8 mends both in one new layout of each
level. The RTL and the synthesized netlists are release 1.7's. Every layout
run below used the router on 8 threads unless it says otherwise.

The bond pads' openings (Pad.d1R)
---------------------------------

The kit's extra rules hold Pad.d1R: a pad opening stands at least 11.2 um
from Activ inside the chip area. The bond pads abutted their pad cells, so
the opening's edge stood 2.14 um inside the bond pad and the cell's guard
ring Activ 6 um inside the cell, 8.14 um apart.

The GDS check ran the kit's decks on 12 um clips around each joint of the
pad ring. A Pad.d1R marker runs the length of a pad, so each clip held a
piece of one that reached the clip's edge, and markers there were listed
apart and not counted. The check now cuts out each side's pad row whole,
from the die edge to 5 um past the row's inner edge, with its corner
cells, bond pads and seal ring (24 to 26 whole ring cells a row), and a
clip's side on the die edge no longer discounts markers. Run D2 ran the new
check (rows only) on release 1.7's GDS of both levels::

    pad row, west: 26 markers
      Pad.d1R                      26  at (140.9, 680.3), (140.9, 1400.0), (140.9, 635.5)
    pad row, east: 26 markers
    pad row, south: 26 markers
    pad row, north: 26 markers

Nothing else was counted. The kit's bond pad markers (Pad.fR, Pad.kR) and
the clipped seal ring (Seal.n) were listed apart as before, 364 to 403 a
row. The four rows took about 5 minutes side by side.

Each bond pad now stands 5 um off its cell (``flow/pads.tcl``). A bridge
cell, ``fusilier_pad_bridge``, fills the gap: 70 x 5 um of Metal2 to
TopMetal2, the pad pin's own metals at its full width, written with the
layout by ``flow/pad_bridge.py``. The opening then stands 13.14 um from the
Activ and 27.6 um from the seal ring, over Pad.dR's 25 um, and the bridge
with the cell's 3 um pin gives 8 um of metal exit, over Pad.fR's 7 um. The
placer of terminals skips bond pads that do not touch their cells, so the
pads stage draws the port pins on the bond pads' Metal5 itself and keeps
the pad nets special. ``tests/check_floorplan.py`` checks each gap and
bridge, and fails 161 items on release 1.7's placed DEF.

The derivative's FFE sums
-------------------------

In W29 the derivative's worst path with the fill ran from FFE 0's
``product[112]`` to ``partial[47]``, -0.020 ns at sign-off and -0.090 ns by
the flow's extraction after the routed repair. FFE 0's three stages all
stood within 0.06 ns of 0. The base's FFEs, built from the same RTL, stood
0.37 to 0.46 ns above 0.

The path's 30 nets were the cause. Their half-perimeters added up to
923 um, against 323 um on the base's worst FFE path (its own
``partial[47]``), while the FFEs' nets as a whole were no longer than the
base's (median 10.9 against 11.4 um). The routes followed the
half-perimeters within 13% on 29 of the 30 nets and 30% on the last, so
the router took no detours. At placement the
path's nets added up to 516 um, and after the clock-tree stage to 920 um.
The derivative's products come out of synthesis in AND rows, larger than
the base's radix-4 products, so a partial sum's inputs lie further apart.

Attempts on the derivative's layout from W29's synthesized netlist and
pads, judged by the worst slack of the FFEs' ``D`` pins after the tree
(placement parasitics, slow corner, ``func150``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree: tree stage WNS; FFE 0 product, partial, y
     - outcome
   * - W29
     - none
     - +0.162; +0.325, +0.241, +0.186 (FFE 1's y +0.162)
     - routed -0.090 ns, sign-off with fill -0.020 ns
   * - L1
     - setup repair at placement and after the tree rebuilds cones of
       logic
     - +0.176; +0.321, +1.454, +0.415
     - routed +0.067 ns (FFE 0's product); the placed netlist proved equal
       to the RTL in about 30 s
   * - L2
     - timing-driven placement weighs 30% of the ends, not 10%
     - +0.063; +0.497, +0.229, +0.249 (FFE 1's y +0.063)
     - worse, dropped
   * - L3
     - no register spreading in timing-driven placement
     - the same as W29
     - no effect
   * - L4
     - timing-driven placement against the tree's latency
     - +0.141; +0.434, +0.314, +0.141
     - dropped
   * - L5
     - tree-stage repair without placing the die again
     - the same as W29
     - no effect
   * - Y1
     - the derivative synthesized with the base's record of operator forms
     - none: synthesis matched 0 of its 120 operators to the record
     - no effect

Timing-driven placement weighs the nets of the ends nearest the worst
slack, and at placement the worst ends are the decision outputs, -1.5 ns
against the forwarded clock while the clocks are ideal, so the FFE paths
got no weight. L2 and L4 tried to change that and lost elsewhere what they
gained there. L1 works on the chain itself: the repair rebuilds the cones
of the partial sums, and that stage gains 1.2 ns.

The bond pads moved the ports, and both levels' placements came out anew
from the same netlists. With L1's setting the derivative's FFEs then stood
lower again:

.. list-table::
   :header-rows: 1

   * - run
     - level and change
     - after the tree: tree stage WNS; FFE 0 product, partial, y
     - routed worst setup, flow's extraction
   * - Q1
     - derivative, bond pads moved, cones rebuilt, router on 6 threads
     - +0.090; +0.234, +0.362, +0.365 (FFE 1's partial +0.272)
     - -0.091 ns (FFE 0's product[130]); FFE 1's y -0.032 ns
   * - Q2
     - Q1 on 8 threads
     - the same as Q1
     - not routed
   * - Q3
     - Q2 with the repair at high effort in every stage
     - +0.177; +0.985, +0.865, +0.642
     - +0.329 ns
   * - Q4
     - base, bond pads moved, repair as in release 1.7
     - -0.090 (global route +0.098)
     - +0.043 ns
   * - Q5
     - Q4 with cones rebuilt and the repair at high effort
     - -0.018 (global route +0.227)
     - +0.385 ns

W29's base read +0.237 ns by the flow's extraction and +0.228 ns at
sign-off, and its fill cost 0.072 ns, so Q4's base would have come close to
0 with the fill. At high effort the tree stage rebuilt 43,900 of the
derivative's cones and took 200 s instead of 100 s.
Sign-off's ``equiv`` (final against synthesized netlist) and ``rtl`` checks
passed on Q3's final netlist, in 31 s and 348 s; 391 of the ``rtl`` check's
18,007 compare points rest on its 20,000 random cycles, as it notes. Both
levels now rebuild cones on the placement and after the tree, with the
repair at high effort (``tools/``, where the options are named), and W31
lays them out so.

Q1's layout went on through the GDS: ``make check_gds`` found no marker on
the whole die, the six windows or the four pad rows; Pad.d1R and Pad.fR
are gone, and the pad rows list only the kit's Pad.kR (144 a row) and the
clipped seal ring apart. Sign-off's ``routing`` check passed on it
(5 of 5 items, 373 s), with the bridges in its views.

Record run W31
--------------

W31 ran ``make signoff SIGNOFF_FLAGS=--record`` in main at commit 7e5cfd9,
from synthesis, with both levels side by side. The synthesized netlists
equal release 1.7's (40,709 and 42,892 cells by sign-off's count). Both
layouts equal Q3 and Q5 stage by stage: the tree stages' slack tables and
the routed repairs' (+0.385 and +0.329 ns by the flow's extraction) came out
the same. Both sign-off runs passed::

    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fusilier128: 30 passed; not applicable: frozen, rebuilt, levels, record

The run's summary line read ``65 passed, 4 failed``. Three failures were
faults of the project's own steps, mended after the run and run again on
W31's layouts:

* the base's ``fill-timing``: the copies with and without the fill live in
  folders of their own, and sign-off read the bridge's LEF from there
  (``error run: platform.lef: there is no file
  build/fill_timing/bare/fusilier_pad_bridge.lef``). The step now links the
  bridge's views into both folders, and passes;
* the base's ``pad-map``: ``doc/pad_map.rst`` held release 1.7's bond-pad
  centres, 5 um further in. It was written again from W31's base layout,
  and the step passes at both levels;
* the derivative's ``bench-cdc-final``: its planted copy moved the reset
  bypass multiplexer's A0 from the second synchronizer stage to the first,
  but repair had put a buffer on that net, so the copy found no such pin.
  The copy now moves every load of the second stage but its Q and a scan
  input, and the probes catch it at both levels (``core_reset_release:
  core reset released 1 core cycles after rst_n``).

The fourth, the derivative's ``views-check``, stands in
``signoff/pending``::

    spi_miso     spi_sclk  late   rise     15.028    15.040    +0.012
    FAIL 1 of 16 arcs differ from flat timing by more than 0.01 ns, corner slow_1p08V_125C

It is the model writer's excess of about 0.01 ns on late clock-to-output
arcs (run record *Hand-off views*); the base's arc reads +0.008 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - base, W30
     - base, W31
     - derivative, W29
     - derivative, W31
   * - setup, ``func150``, slow
     - +0.228
     - +0.345
     - +0.025
     - +0.304
   * - the same with the fill
     - +0.156
     - +0.142
     - -0.020
     - +0.250
   * - hold, fast; with the fill
     - +0.111; +0.096
     - +0.135; +0.106
     - +0.111; +0.106
     - +0.092; +0.077
   * - core clock skew, insertion (slow)
     - 0.341, 2.230
     - 0.357, 2.342
     - 0.280, 2.271
     - 0.249, 2.227
   * - power, mW
     - 66.71
     - 66.90
     - 67.20
     - 66.78
   * - drop
     - 0.25%
     - 0.26%
     - 0.29%
     - 0.33%
   * - own utilization
     - 46.67%
     - 45.87%
     - 53.33%
     - 52.29%

The worst setup paths without the fill are now the scan links from the
converter pads at both levels, bounded by one core period in the
functional modes. The core clock's worst path stands at +0.637 ns in the
base (an SRAM read) and +0.444 ns in the derivative (FFE 0's ``partial`` to
``y``). With the fill the base's worst is the ``irq`` output against its
two-period bound, +0.442 ns without and +0.142 ns with the fill: the
register drives 110 fF of wire to its pad. ``make check_gds`` found no
marker on either level, with 144 Pad.kR markers a pad row and the clipped
seal ring listed apart, and LVS passed 23 of 23 items, the new one the
bridge, which it takes for a black box.

CI22 (``.ci/run`` on a clean clone of commit 6e9adc1, empty home, beside
W31) passed 38 steps, 0 failed, in 710 s, and CI23 (commit 7c0e220, with
the mends, figures and records, alone on the machine) in 522 s.

Release run W32
---------------

W32 ran ``signoff run signoff/fusilier.toml --release`` at commit e808c83
on W31's base layout, after the mends::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       17 of 17 items passed, 351 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

At release the deck notes that the kit's extra rules were not run on a
design of over 10,000 cells; ``make check_gds`` runs them on the windows
and pad rows.

Not run, and weaknesses
-----------------------

* No ``--release`` run of the derivative, and no whole ``make signoff
  SIGNOFF_FLAGS=--release``; W31 ran with ``--record``, W32 the base's
  sign-off alone.
* The three mended steps were run again alone on W31's layouts, not in a
  whole ``make signoff``.
* The derivative's ``views-check`` fails (above).
* L2 to L5 and Y1 were judged after the tree stage only, and Q2 was not
  routed.
* Sign-off's LVS does not read inside the bridge cell; the kit's decks in
  ``make check_gds`` and sign-off's routing trace cover its metal and pin.
* The kit's extra rules were not run on the whole die outside sign-off; the
  project's check runs them on the six windows and the four pad rows.

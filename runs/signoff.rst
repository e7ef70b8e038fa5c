Whole sign-off
==============

The whole sign-off reads the final DEF and GDS of the routed layout. Runs
W1 and W2 read the 2,340 um layout with the RTL of commit 7dfed9d, and runs
W3 and W4 the 2,240 um layout with the RTL of commit 0a0d379. Both modes
are timed at the slow, typical and fast corners on sign-off's own
extraction.

Run W1: fill spacing
--------------------

W1 ran every check on the GDS of the first fill script. All checks but DRC
passed, and DRC's extra rules found 515 markers, all fill against fill::

    M2Fil.b  198    M5Fil.b  124    M4Fil.b  109    M3Fil.b  83    M1Fil.b  1

The fill is laid in two grids, 3.4 um squares and then 1.0 um ones, and
the tool that lays them did not always keep its margin from the first
grid. The fill script now drops every piece closer than the layer's fill
spacing to another (2, 267, 98, 120 and 126 pieces on Metal1 to Metal5) and
checks the spacing on the whole die before it writes the GDS. The density
rules passed both before and after. W1 was stopped during the main rules
once the fault was known.

Run W2
------

W2 is the run recorded in ``signoff.csv``, which ``signoff run
signoff/fusilier.toml --record`` wrote. It ran on the GDS of commit 6c4d0d5
and took 68 minutes, 67 of them in DRC. Its printed summary is kept in
``signoff_W2.txt``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - ``func``, slow
     - +0.351
     - +0.251
   * - ``func``, typical
     - +1.547
     - +0.160
   * - ``func``, fast
     - +2.035
     - +0.107
   * - ``shift``, slow
     - +2.084
     - +0.251
   * - ``shift``, typical
     - +5.044
     - +0.160
   * - ``shift``, fast
     - +6.565
     - +0.107

The worst setup path at the slow corner is the register file's read
multiplexer, from ``u_regs.read_addr[1]`` to ``u_regs.resp_data[6]``, with
0.351 ns to spare. Other figures of W2:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - verdict
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not applicable
   * - die and core area
     - 5,475,600 um2 and 2,620,901 um2
   * - cells
     - 48,477 synthesized; standard-cell area 805,940 um2
   * - signal wire
     - 3.605 m
   * - power at the workload
     - 78.3 mW
   * - static drop
     - 2.34 mV VDD (0.19%), 2.40 mV VSS (0.20%)
   * - timed endpoints, exceptions
     - 36,156, 16 exceptions covering 619 endpoints
   * - DRC
     - no marker in the main, extra and density rules
   * - LVS
     - 24 of 24 items
   * - bench
     - 7,168 decisions in 7,168 cycles

The project's own checks on the W2 views (``make signoff`` runs them after
the sign-off command):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seen to fail on
   * - core clock insertion and skew, slow corner
     - 2.355 ns and 0.543 ns (limits 3.5 and 0.6)
     - a skew limit of 0.01 ns
   * - core clock insertion and skew, fast corner
     - 1.026 ns and 0.247 ns
     -
   * - converter capture registers, spread
     - 0.113 ns slow, 0.091 ns fast (limit 0.3)
     -
   * - scan shift, final netlist
     - four chains of 1,276 and 1,277 flops flushed
     - a chain claimed one flop longer
   * - four-state control outputs after reset
     - ``dec_valid``, ``irq``, ``spi_miso``, ``dec_clk`` known in all 1,200
       samples
     - a run without reset
   * - memory BIST, final netlist
     - 102 checks passed
     - an FFE bank with a read bit stuck at 0 (9 checks failed)
   * - current density at 1.25 times the workload
     - worst 0.24 of 70% of the LEF limit (VSS Metal1 rail)
     - a rail segment at 1 mA
   * - utilization, core less SRAMs and keep-outs
     - 39.9%; cells and SRAMs 48.5% of the core
     - a DEF with a quarter of its rows

The slow-corner skew of 0.543 ns leaves 57 ps to the limit. Its extremes
are the falling-edge ``dec_clk`` register, which the trunk feeds two stages
early by design, and the read registers in the N pin channel, the farthest
sinks from the core centre.

Not judged by sign-off, and not run: the kit's stricter antenna deck, which
counts a driver that only a higher metal joins; timing with the fill's
coupling.

Run W3: the 2,240 um layout
---------------------------

W3 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit c1bfd34. A first start on commit a5b0aae was stopped after the drop
analysis stopped on a VSS source at (1851, 309), 12.5 um from the stub that
the grid stage had laid on pad ``pad_vss_s1`` once the strap pitch changed.
The source was corrected, and ``make check-sources`` now holds every source
to the grid stage's feed points.

W3 ended ``SIGNOFF FAIL fusilier (not signed off): 27 passed; failed: drc,
goals``::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
      ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00)
    fail pending/die_area_um2: nothing fails under the pending row
      fusilier:goals:die_area_um2: remove the row

The die met its goal, so the pending row went. The fill script's own
density report showed the same window at 24.0% of Metal2. The smaller core
packs the centre, where upright Metal2
runs between the rows' pins and leaves gaps too narrow for the 1.0 um
squares. The fill script now adds upright Metal2 bars of 0.5 x 3.0 um after
the squares. Of the project's own checks, the current-density check
stopped on three TopVia2 resistors that the drop analysis tied to a node
1.5 um outside its via, across an edge of the check's search buckets; it
now looks into the neighbouring buckets. Every other own check passed.

Run W4
------

W4 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit b9a5db1, and wrote ``runs/signoff.csv``. Sign-off took 63 minutes,
most of it in DRC, and ended ``SIGNOFF FAIL fusilier (not signed off): 28
passed; failed: drc``::

    fail rule/M2Fil.a1: 21082 of 'Min. Metal2:filler width = 1.00' at (1164.87, 1569.18) ...

The Metal2 bars that W4's fill added after W3 were 0.5 um wide, and the
deck's extra rules want metal filler at least 1.0 um wide. The window DRC
run on that fill before W4 held only the main rules. Every other check
passed, the density rule M2Fil.h included.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - ``func``, slow
     - +0.210
     - +0.240
   * - ``func``, typical
     - +1.808
     - +0.151
   * - ``func``, fast
     - +2.222
     - +0.075
   * - ``shift``, slow
     - +2.454
     - +0.240
   * - ``shift``, typical
     - +5.261
     - +0.151
   * - ``shift``, fast
     - +6.703
     - +0.075

The worst setup path at the slow corner is the register file's read
multiplexer, from ``u_regs.read_addr[5]`` to ``u_regs.resp_data[7]``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die and core area
     - 5,017,600 um2 and 2,303,501 um2
   * - cells
     - 46,487 synthesized, 53,632 placed; standard-cell area 787,838 um2
   * - signal wire
     - 3.363 m
   * - power at the workload
     - 77.2 mW (12.5 mW in the pads, 12.4 mW in the clock network)
   * - static drop
     - 3.90 mV VDD (0.33%), 2.80 mV VSS (0.23%)
   * - DRC
     - 21,082 markers of M2Fil.a1; no other rule broken
   * - LVS
     - 21 of 21 items
   * - crossings, faults
     - 16 of 16 items; 6 of 6 planted faults caught

The project's own steps of ``make signoff`` ended ``15 passed, 1 failed``,
the failure being the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - core clock insertion and skew, slow corner
     - 2.111 ns and 0.372 ns (limits 3.5 and 0.6)
   * - core clock insertion and skew, fast corner
     - 0.941 ns and 0.180 ns
   * - decision outputs against ``dec_clk``
     - at least 3.18 ns setup and 2.55 ns hold
   * - scan shift, final netlist
     - four chains of 1,284 flops flushed
   * - four-state outputs
     - known after reset and at every ``dec_clk`` edge from the first
       payload pair, which comes 190 cycles after the burst
   * - memory BIST, final netlist
     - 102 checks passed
   * - current density at 1.25 times the workload
     - worst 0.37 of 70% of the LEF limit (VSS Metal1 rail)
   * - utilization
     - 46.3%; cells and SRAMs 54.2% of the core
   * - hand-off views
     - all built; the timing model's setup and hold arcs equal flat timing,
       its clock-to-output arcs differ by 0.36 to 0.62 ns at the slow corner
   * - crossing probes on the RTL
     - ``fixed`` and ``resets`` pass

The slow-corner skew of 0.372 ns is set by the N inner SRAM's clock pin,
the earliest sink at 1.739 ns, against the N FFE bank's read registers in
its pin channel at 2.111 ns. At the fast corner the earliest sink is the
falling-edge ``dec_clk`` register and the latest the DFE bank's read
registers.

After W4 the fill keeps 1.0 um squares only, now at a pitch of 1.42 um and
0.45 um from drawn metal. That fill has not been through sign-off's DRC;
its density is given in ``signoff/pending``.


Run W5: signed off
------------------

W5 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 1c2b218, and wrote ``runs/signoff.csv``. It holds the layout of run
F15 (``runs/outline_2240.rst``) and the Metal2 fill with upright
1.0 x 4.58 um bars, whose centre 800 um window holds 26.4% of Metal2 by the
fill script's report (24.7% before). The whole of ``make signoff`` took
44 min 32 s, of which DRC 31 min. The verdict::

    PASS  drc          3 of 3 items passed, 1875 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 91 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` was not applicable because the clean checkout stood in a folder
with no locked limits beside it. The project's own steps ended ``16 passed,
0 failed``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - ``func``, slow
     - +0.484
     - +0.223
   * - ``func``, typical
     - +1.797
     - +0.160
   * - ``func``, fast
     - +2.214
     - +0.091
   * - ``shift``, slow
     - +2.740
     - +0.223
   * - ``shift``, typical
     - +5.436
     - +0.160
   * - ``shift``, fast
     - +6.798
     - +0.090

Each figure is the worst of the setup, output and recovery checks (or hold,
output hold and removal) of that mode and corner. The worst setup path at
the slow corner is in the RLS engine, from ``u_rls.step[2]`` to
``u_rls.pre[76]``, and in ``shift`` it is the forwarded ``dec_clk`` output.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die and core area
     - 5,017,600 um2 and 2,303,501 um2
   * - cells
     - 46,487 synthesized, 53,980 placed; standard-cell area 788,707 um2
   * - signal wire
     - 3.350 m
   * - global route before detailed routing
     - no overflow
   * - power at the workload
     - 77.1 mW (12.5 mW in the pads, 12.3 mW in the clock network,
       5.0 mW in the SRAMs)
   * - static drop
     - 3.48 mV VDD (0.29%), 2.88 mV VSS (0.24%)
   * - DRC
     - no marker of the main and extra rules or the density rules; the
       back-end file also lists 877 markers of the recommended rule Pad.fR
       (metal exit length at the bond pads), which sign-off does not count
   * - LVS
     - 21 of 21 items, 150,668 instances, 54,525 nets, 66 ports
   * - routing, antennas
     - 0 violations, 0 opens, 0 shorts; 0 nets over an antenna ratio
   * - crossings, faults
     - 16 of 16 items; 6 of 6 planted faults caught
   * - mutants, coverage
     - 30 of 30 and 20 of 20 caught; 97.6% of lines, 94.9% of branches

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - core clock insertion and skew, slow corner
     - 2.057 ns and 0.289 ns (limits 3.5 and 0.6)
   * - core clock insertion and skew, fast corner
     - 0.942 ns and 0.184 ns
   * - decision outputs against ``dec_clk``
     - at least 3.338 ns setup and 2.559 ns hold
   * - scan shift, final netlist
     - four chains of 1,284 flops flushed
   * - four-state outputs
     - known after reset and at every ``dec_clk`` edge from the first
       payload pair, 190 cycles after the burst
   * - memory BIST, final netlist
     - 102 checks passed; the stuck read bit fails 9
   * - current density at 1.25 times the workload
     - worst 0.287 of 70% of the LEF limit (VDD Metal1 rail)
   * - utilization
     - 46.3%; cells and SRAMs 54.4% of the core
   * - hand-off views
     - all built (the views of commit 1c2b218, before the derated model)
   * - crossing probes on the RTL
     - ``fixed`` and ``resets`` pass

At both corners the earliest clock sink is the E inner SRAM's clock pin
(1.768 ns slow). The latest at the slow corner is a profile word register
(``u_profile.word0_data[110]``, 2.057 ns), at the fast corner the DFE
bank's read registers. In W4 the slow-corner skew of 0.372 ns was set by
the N inner SRAM against the N FFE bank's read registers. We have not
traced which change of the layout moved the latest sink.

Not run in W5: the kit's stricter antenna deck, an extraction of floating
fill, and the electrical and clock checks with the fill. Timing with the
fill carried as grounded plates is run K4 (``runs/fill_timing.rst``).

Run W6: release 1.0
-------------------

W6 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 08f024f, in a folder with the locked limits beside it, so the lock
was compared as well. It adds to W5's commit the derated timing model and
the cleared abstract, the ``core_reset_release`` probe and six more planted
faults, and the records of W5. The whole of ``make signoff`` took
35 min 55 s. The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 933 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 877 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  faults       12 of 12 items passed, 154 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The record check found every figure within 2% of W5's ``runs/signoff.csv``,
and the layout is the same as W5's, so every figure of W5 above holds for
the release. The extra rules that a release leaves out passed in W5 on the
same GDS. The project's own steps ended ``16 passed, 0 failed``, and
``views-check`` read every arc of the model within 0.01 ns of flat timing::

    dec_data[0]  core_clk  late   rise      7.715     7.718    +0.003
    spi_miso     spi_sclk  late   rise     13.077    13.085    +0.008
    all 16 arcs found and within 0.01 ns of flat timing, corner slow_1p08V_125C
    supplies: IOVDD 3.00, IOVSS 0.00, VDD 1.08, VSS 0.00 V, as sg13g2_io_slow_1p08V_3p0V_125C gives
    abstract: obstructions on 7 layers, clear of 80 pin shapes, over all other occupied area

Run D1: the kit's antenna deck
------------------------------

Sign-off's antenna check reads the router's antenna model. D1 ran the kit's
own KLayout antenna rules on the release GDS of W6 (the same layout as W5),
with the kit's DRC runner and its options ``--antenna_only --mp=4``. It
took 27 min 34 s and found no violation::

    INFO | Completed running Antenna checks.
    INFO | KLayout DRC Check Passed: No DRC violations detected in the layout.

The marker database holds no item. D1 is a single run and is not part of
``make signoff``.

Run W7: after the release
-------------------------

W7 was ``make signoff`` on a clean checkout of commit 3aa2186, beside the
locked limits, with the crossing probes on the routed netlist
(``bench-cdc-final``) added to the project's own steps. The layout is that
of W5 and W6. It took 57 min 46 s, DRC with the kit's extra rules 38 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  faults       12 of 12 items passed, 204 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own steps ended ``17 passed, 0 failed``.

Run W8: release 1.1, recorded
-----------------------------

W8 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
06ae904, beside the locked limits, with the RTL and layout of release 1.1
(``release_1_1.rst``) and the locked testbench. It took 45 min 3 s, DRC with
the kit's extra rules 28 min::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  rtl          7 of 7 items passed, 420 s
            note: not a full proof: 382 of 17274 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  lvs          21 of 21 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1672 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 185 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals hold synthesized cells at 40,962 (at most 43,000) and power at
66.219 mW (at most 69.4). The project's own steps ended ``20 passed, 1
failed``. ``views-check`` failed on one arc of the slow timing model::

    spi_miso     spi_sclk  late   rise     13.385    13.396    +0.011
    FAIL 1 of 16 arcs differ from flat timing by more than 0.01 ns, corner slow_1p08V_125C

The same arc was +0.008 ns in W5. The typical and fast models, run by hand
on W8's views, are within 0.003 ns. The cause in the model writer was not
found, and the tolerance is kept.

.. list-table:: W5 and W8
   :header-rows: 1

   * - figure
     - W5
     - W8
   * - setup slow / typical / fast, ``func`` (ns)
     - +0.484 / +1.797 / +2.214
     - +0.416 / +1.781 / +2.203
   * - hold slow / typical / fast, ``func`` (ns)
     - +0.223 / +0.160 / +0.091
     - +0.286 / +0.138 / +0.070
   * - setup slow / typical / fast, ``shift`` (ns)
     - +2.740 / +5.436 / +6.798
     - +1.938 / +4.959 / +6.521
   * - core clock insertion, skew (slow; fast) (ns)
     - 2.057, 0.289; 0.942, 0.184
     - 2.391, 0.569; 1.002, 0.221
   * - power at the workload (mW)
     - 77.08
     - 66.22
   * - drop at 1.25 times, VDD / VSS (mV)
     - 4.35 / 3.60
     - 3.69 / 4.13
   * - worst current density at 1.25 times
     - 0.287
     - 0.255
   * - synthesized, placed cells
     - 46,487, 53,980
     - 40,962, 49,433
   * - LVS instances, nets
     - 150,668, 54,525
     - 144,861, 50,023
   * - mutants, all / control
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines / branches
     - 97.6%, 94.9%
     - 98.4%, 95.9%

The worst ``func`` setup path is now the register file's read
(``u_regs.read_addr[4]`` to ``resp_data[2]``); the RLS engine's worst is
+0.545 ns. Not run in W8: timing with the fill, an extraction of floating
fill, any dynamic drop, and the kit's stricter antenna deck.

Run W9: release 1.1
-------------------

W9 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 996e001, beside the locked limits. It took 44 min 57 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  faults       13 of 13 items passed, 224 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure lies within 2% of W8's. The project's own steps ended
``20 passed, 1 failed``, ``views-check`` on the same slow-model arc as in
W8. Release 1.1 is named by its commit, 996e001, because a clone holds no
tags.

Run W10: release 1.2, recorded
------------------------------

W10 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
85e0ef5, beside the locked limits, with the RTL and layout of release 1.2
(``release_1_2.rst``) and the locked testbench. It took 63 min 53 s, DRC
with the kit's extra rules 34 min; the strict antenna deck ran beside it for
23.5 min::

    PASS  antenna      1 of 1 items passed, 46 s
    PASS  routing      5 of 5 items passed, 358 s
    PASS  drc          3 of 3 items passed, 2057 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 221 s
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own steps ended ``26 passed, 0 failed``. Timing with the fill::

    mode   corner             setup without     with  change  hold without     with  change
    func   slow_1p08V_125C            0.532    0.474  -0.057         0.388    0.324  -0.064
    func   typ_1p20V_25C              1.789    1.721  -0.069         0.211    0.165  -0.046
    func   fast_1p32V_m40C            2.218    2.183  -0.035         0.097    0.075  -0.022
    shift  slow_1p08V_125C            2.522    2.305  -0.217         0.388    0.319  -0.069
    shift  typ_1p20V_25C              5.272    5.142  -0.130         0.211    0.144  -0.067
    shift  fast_1p32V_m40C            6.672    6.589  -0.083         0.097    0.065  -0.032

The views check passed at every corner: the slow model's ``spi_miso`` late
rise arc is 0.008 ns off flat timing (0.011 ns on release 1.1's layout),
which the model writer still adds (*Hand-off views*). The strict antenna
deck found no violation and no marker. The clock report gave a core clock
skew of 0.231 ns at slow and 0.111 ns at fast, and the worst gate enable
+1.752 ns of setup (slow) and +0.172 ns of hold (fast).

The first start of this record, on commit 5698782 (the same RTL without the
antenna ECO stage), was stopped once sign-off's antenna check had failed on
8 nets and its routing check had found one marker (``release_1_2.rst``,
run J10).

Run W11: release 1.2
--------------------

W11 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 1696bbf, beside the locked limits. It took 49 min 46 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1089 s
    PASS  faults       13 of 13 items passed, 202 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own steps ended ``26 passed, 0 failed``, timing with the fill
and the strict antenna deck among them.

Run W12: release 1.2 under signoff 1.6d
---------------------------------------

W12 was ``make signoff`` on a clean checkout of commit 29545ca (W10's RTL
and layout), beside the locked limits, after the sign-off command had moved
to version 1.6d. It took 72 min 46 s, beside other runs::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  faults       13 of 13 items passed, 253 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own steps ended ``26 passed, 0 failed``. The layout was
W10's, and the 20 recorded figures lay within 2% of W10's record, so the
new version judges that layout as the old one did.

Run W13: release 1.2, recorded
------------------------------

W13 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ba9ed12, beside the locked limits, with the routed repairs' hold
margin at 0.12 ns (``release_1_2.rst``, run J12), the abstract's 5 um
clearance on TopMetal2 and the snapshot bench's new case. It took 69 min
4 s, beside a CI run, DRC with the kit's extra rules 36 min; the strict
antenna deck ran beside it for 28 min::

    PASS  antenna      1 of 1 items passed, 45 s
    PASS  routing      5 of 5 items passed, 416 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 203 s
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own steps ended ``27 passed, 0 failed``, ``snapshot-faults``
among them. Timing with the fill::

    mode   corner             setup without     with  change  hold without     with  change
    func   slow_1p08V_125C            0.536    0.476  -0.059         0.428    0.414  -0.014
    func   typ_1p20V_25C              1.789    1.721  -0.069         0.245    0.215  -0.030
    func   fast_1p32V_m40C            2.218    2.183  -0.035         0.126    0.102  -0.024
    shift  slow_1p08V_125C            2.522    2.305  -0.217         0.428    0.414  -0.014
    shift  typ_1p20V_25C              5.272    5.142  -0.130         0.251    0.205  -0.047
    shift  fast_1p32V_m40C            6.672    6.589  -0.083         0.126    0.097  -0.029

Against W10, fast-corner hold rose by 0.029 ns without the fill and by
0.032 ns with it, and setup and the clock tree stayed where they were
(skew 0.232 ns at slow, 0.111 ns at fast). The views check passed at every
corner, the slow ``spi_miso`` late rise arc again 0.008 ns off flat
timing, and rejected all eight planted copies. The strict antenna deck
found no violation and no marker. Power at the workload is 66.46 mW
(66.32 in W10).

Run W14: release 1.2
--------------------

W14 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 7dc1622, which holds W13's record, beside the locked limits. It
took 55 min 39 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  faults       13 of 13 items passed, 193 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own steps ended ``27 passed, 0 failed``, timing with the fill,
the views check and the strict antenna deck among them. Release 1.2 is
this commit. The earlier candidate 1696bbf (W11) is superseded, because its
routed hold margin was 0.03 ns short of the calibration's rule.

Run W15: releases 1.2 and 1.3 from a clean checkout
---------------------------------------------------

W15 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 13e996a beside the locked limits, the first run that builds release
1.2 and then the ECO of release 1.3 (``runs/release_1_3.rst``). It took 103
min. Release 1.2's database came out with the checksums of
``eco/base.sha256``, its third identical rebuild, and its part passed::

    PASS  lock         3 of 3 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels

The ECO's sign-off failed on its planted faults alone::

    FAIL  faults: irq_low_polarity_ignored: the command exited with 0 and did not print 'irq_polarity'
    SIGNOFF FAIL fusilier-eco (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The sign-off command had been started from the sub-make of the ECO's own
steps, whose variables reach every make below it through MAKEFLAGS. In the
fault copies ``make eco-src`` therefore saw ``FILE_LIST`` set to the patched
copy, which turns that rule off, did nothing, and the bench ran on the
unfaulted RTL. The moved Metal5 wire, which needs no make, was caught. Of
the 55 steps, 54 passed. The ECO's sign-off now runs from the top make with
MAKEFLAGS cleared (commit 8a26f2a); on that commit the ECO's planted faults
alone gave ``PASS faults 4 of 4 items passed``, and run W16 repeated the
ECO's steps.

Run W17: releases 1.2 and 1.3, clean
------------------------------------

W17 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 8a26f2a beside the locked limits. It took 86 min. Release 1.2's
database came out with the checksums of ``eco/base.sha256`` once more::

    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fusilier-eco: 32 passed; not applicable: rebuilt, levels

Both configurations compared the lock, held every figure within 2% of the
record (20 of 20 each) and caught their planted faults (13 of 13 and 4 of
4). The project's own steps of both releases ended ``56 passed, 0 failed``.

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


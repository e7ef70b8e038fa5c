Release 1.3: the IRQ_LOW ECO on release 1.2's base layers, runs E1 to W16
=========================================================================

Release 1.3 adds CTRL bit 10, IRQ_LOW, by a metal-only ECO on release 1.2's
final database (commit 7dc1622). Release 1.2's RTL and flow are unchanged;
the RTL change is ``eco/irq_low.patch``, applied by ``make eco-src`` to a
copy, and the ECO is a scripted stage on the released layout
(``make eco-final``). The specification's *Metal-only ECO* describes the
flow.

The start is the released layout (E1)
-------------------------------------

Release 1.2's final database was built twice from the tree on this
machine, with the router on 8 threads: once in the build kept from release
1.2's runs, whose final DEF was already the same as run W13's, and once in
a new clone with an empty build folder (``make final``, 15 minutes). The
two builds gave the same files, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 of both builds
   * - ``6_final.def``
     - ``3b5ee4f56e4c237eb7701cf0e9a87a338bc5426131ad9182d86e828d1bba27e8``
   * - ``6_final.v``
     - ``a3127478be84e52da5d3784ccc7a21ad72c25c527f847624169e815f5e66a2b1``
   * - ``6_final.odb``
     - ``1e1afb9a1c1b0ab3483a11d83f74d6af1c4433dc6cb29c4948f94a64123f608f``
   * - ``scan_chains.txt``
     - ``a6f17df6c382a5a34c0a5cb20fc0dbdf1d0e090fa419d945fb1c89d3542d767b``

These checksums stand in ``eco/base.sha256`` (``make eco-base-record``),
and ``make eco-base`` stops the ECO when a rebuild differs from them.

Map of the spares (E1)
----------------------

Random simulation of both netlists found exactly the three changed
registers that the patch implies: ``ctrl_reg[10]`` is new, and ``irq`` and
``other_word[10]`` take a new next state. The script then picked the clock
leaf and the spares:

* clock leaf ``clknet_leaf_128__1386_``, free-running on the core clock,
  6 sinks before and 7 after;
* the IRQ_LOW flop ``spare_5_4_flop``, in the cluster nearest that leaf,
  stitched into chain 2 between ``u_regs.other_pending`` (position 156) and
  ``u_regs.dfe_read_index[1]``; chain 2 grows from 1,310 to 1,311 flops;
* the ``irq`` polarity on cluster 5_2, beside the ``irq`` register; the
  CTRL read on cluster 5_4.

.. list-table:: Spares used
   :header-rows: 1

   * - cone
     - cluster 5_4
     - cluster 5_2
   * - IRQ_LOW register
     - flop, MUX2
     -
   * - ``irq`` next state
     -
     - NAND2, inverter, two NOR2
   * - CTRL read, bit 10
     - two NAND2, inverter
     -
   * - left in the cluster
     - two NOR2, an inverter, two buffers
     - a NAND2, an inverter, two buffers, the MUX2 and the flop

The other 39 clusters are untouched, so 401 of the 410 spares are left.
Every tapped net found a copy of its value with a free load, so no gate
had to be copied:

.. list-table:: Loads of the tapped nets (``eco_loads.txt``)
   :header-rows: 1

   * - net
     - tapped as
     - before
     - after
   * - ``_0526_``
     - ``req_wdata[10]``
     - 3
     - 4
   * - ``clknet_leaf_128__1386_``
     - clock leaf
     - 6
     - 7
   * - ``net3966``
     - ``irq`` next state
     - 1
     - 2
   * - ``net4982``
     - CTRL write decode
     - 6
     - 7
   * - ``net5873``
     - ``ctrl_reg`` reset
     - 7
     - 8
   * - ``net809``
     - ``scan_en``
     - 6
     - 7
   * - ``u_regs._0299_``
     - CTRL read decode
     - 3
     - 4
   * - ``u_regs._0590_``
     - read word bit 10
     - 1
     - 1
   * - ``u_regs.other_pending``
     - scan link into ``dfe_read_index[1]``
     - 3
     - 3

The first choice of the write data was ``net6922``, a buffered copy of
``req_wdata[10]`` with wire on Metal5. Its new route would have changed
Metal5, so the script now prefers a net without wire on the held layers
and took the flop's own output ``_0526_``.

Routing (E1)
------------

The connections change the pins of 23 nets: 9 new, 8 tapped and 6 tie nets
of the two clusters. Their wires were destroyed and routed again on Metal1
to Metal4; the detailed route took about 1 s, with no marker, no antenna
violation and no wiring fault, and no cell was added, moved or resized.
The router moved three neighbours' jogs on Metal2 and Metal3
(``net12464``, ``net5846``, ``u_regs._0486_``), so 26 nets differ from
release 1.2.

A first try narrowed the clock's layers to Metal2 to Metal4 as well. The
router then took up 10,813 nets again and left 4,453 markers, because the
clock nets with Metal5 wire were all routed anew. The clock layers were
left as they were, and the leaf net keeps below Metal5 by its own guides.

Sign-off of the ECO (E2)
------------------------

Run E2 is ``signoff run signoff/fusilier_eco.toml --record`` on the ECO's
layout (its first full run; ``make eco-layout-signoff-run
SIGNOFF_FLAGS=--record``). It ended ``SIGNOFF PASS fusilier-eco: 31
passed``, with ``rebuilt``, ``levels`` and ``record`` not applicable, and
wrote the ECO's rows of ``runs/signoff.csv``. Its configuration then held
one planted fault, the moved Metal5 wire; the bench's three faults were
added after it and first run in W15 and W16.

::

    PASS  frozen       14 of 14 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 381 of 17655 compare points rest on 20000 random cycles
    PASS  lvs          21 of 21 items passed (142105 instances, 50325 nets, 66 ports)
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
            moved_metal5_wire pass caught by frozen:layer/Metal5: 1 changes: _0016_ (wire new at 780 1369.2)
    SIGNOFF PASS fusilier-eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Release 1.2 (W13) and the ECO (E2)
   :header-rows: 1

   * - figure
     - release 1.2, W13
     - ECO, E2
   * - setup, worst
     - +0.536 ns
     - +0.535 ns
   * - hold, worst
     - +0.126 ns
     - +0.126 ns
   * - synthesized cells
     - 39,823
     - 40,393 (the patched copy)
   * - power at the workload
     - 66.46 mW
     - 66.46 mW
   * - static drop
     - 2.76 mV
     - 2.76 mV
   * - LVS
     - 142,105 instances, 50,325 nets
     - the same
   * - mutants, coverage
     - 28 of 30, 19 of 20; 98.4%, 95.9%
     - the same
   * - frozen
     - not applicable
     - 0 cells added, removed, resized or moved; 26 nets routed again
       (goal at most 32); Via4 to TopMetal2 unchanged

Own checks on the ECO layout (E2)
---------------------------------

Each own step of release 1.2 ran once more on the ECO's layout, with E2's
parasitics and reports (``make eco-layout-STEP``), and each passed,
including its planted bad input:

.. list-table::
   :header-rows: 1

   * - step
     - result on the ECO layout
   * - timing with the fill
     - setup +0.476, +1.721, +2.183 ns in ``func`` and +2.305, +5.142,
       +6.589 ns in ``shift``; hold +0.414, +0.215, +0.102 ns in ``func``
       and +0.414, +0.205, +0.097 ns in ``shift`` (slow, typical, fast),
       as release 1.2
   * - ``eco-timing``: the 7 register pins that the ECO wired
     - setup at least +3.016 ns (``spare_5_4_flop/D``, slow, ``func``);
       hold at least +0.210 ns (``spare_5_4_flop/SCD``, fast, ``shift``);
       the link into ``dfe_read_index[1]/SCD`` +0.290 ns; with the fill
       +0.212 and +0.296 ns
   * - clock report
     - skew 0.232 ns and insertion 2.183 ns (slow), 0.111 and 0.963 ns
       (fast), as release 1.2; the new sink lies inside that spread
   * - scan shift
     - all four chains flushed, chain 2 of 1,311 flops; chain 0 claimed one
       flop longer fails
   * - views, spare list
     - 9 spares listed as used, the other 401 tied and open; an unused flop
       cut from its tie fails
   * - views-check, pad map
     - as release 1.2; the pad map equals the committed one
   * - power, drop, current density
     - 66.46 mW; 2.76 and 2.58 mV, 3.45 and 3.22 mV at 1.25 times; worst
       current density 0.279 of the limit, pads 0.114
   * - four-state, BIST, crossings on the netlist, clock-gate flops
     - pass, with their planted faults
   * - equivalence of the ECO netlist with the patched RTL
     - equivalent, with ``scan_en`` and ``test_mode`` at 0, registers not
       paired one to one
   * - strict antenna deck
     - no violation and no marker (1,540 s)
   * - ``eco-masks``
     - 58 GDS layers compared in 287 s; changed: Metal1 to Metal4 and Via1
       to Via3 (drawn and fill); unchanged: every other layer, the Metal5,
       TopMetal1 and TopMetal2 fill included; a planted Metal5 square fails
   * - IRQ_LOW bench
     - 902 checks over 99,152 core cycles pass on the patched RTL (3 s),
       its synthesized netlist (19 s) and the ECO netlist (24 s); on
       release 1.2's RTL 150 of 607 checks fail; the three planted faults
       fail with ``irq_polarity``, ``ctrl_readback`` and ``ctrl_reset``

All seven ``IRQ_STATUS`` sources are raised at the chip's ports by the
bench and judged at both polarities. The bench was written from the
interface and failed on release 1.2's RTL before the ECO existed.

Clean and release runs (W15, W16)
---------------------------------

Run W15, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 13e996a, rebuilt release 1.2 with the checksums of
``eco/base.sha256`` (its third identical rebuild) and gave ``SIGNOFF PASS
fusilier: 31 passed``. It then built the ECO, whose sign-off failed on the
three planted bench faults alone, because the fault copies inherited the
sub-make's ``FILE_LIST`` and their ``make eco-src`` did nothing
(``runs/signoff.rst``, run W15). Every other of its 55 steps passed.

After the fix (commit 8a26f2a, the ECO's sign-off from the top make with
MAKEFLAGS cleared), run W16 was ``make signoff-eco SIGNOFF_FLAGS=--release``
on W15's build, which holds release 1.2 from the clean checkout. It took 37
min::

    PASS  lock         2 of 2 items passed
    PASS  frozen       14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fusilier-eco: 32 passed; not applicable: rebuilt, levels

and the ECO's own steps ended ``29 passed, 0 failed``, with the map check,
the strict antenna deck, ``eco-timing``, ``eco-masks``, the IRQ_LOW bench on
three netlists and its faults among them. Its figures equal E2's within the
record's 2%.

Clean run W17
-------------

Run W17, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 8a26f2a, built release 1.2 (the fourth identical rebuild) and the
ECO, and ended ``SIGNOFF PASS fusilier: 31 passed`` and ``SIGNOFF PASS
fusilier-eco: 32 passed``, with ``56 passed, 0 failed`` over the own steps
of both releases, in 86 min (``runs/signoff.rst``).

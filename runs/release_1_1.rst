Release 1.1: clock gates, the three-multiplier RLS engine and spare cells, runs I1 to I13
========================================================================================

Release 1.0 signed off at 46,487 synthesized cells and 77.1 mW at the
workload (run W5). At that workload the flops took 32.5 mW and the clock
network 12.3 mW, and only five register groups sat behind clock gates. The
RLS engine was the largest unit at 16,044 cells. Release 1.1 lowers both
figures without changing what the chip does: the locked testbench and its
cases are unchanged and every decision, register read and weight stays
bit-exact.

RTL changes after freeze
------------------------

Each change below was made for the release 1.1 targets (at most 43,000
synthesized cells, at most 69.4 mW at the workload, every other target of
release 1.0 held).

* **RLS engine on three multipliers** (commits 3b8bc25 to f89b8a7). ``h`` is
  summed around a ring from launch cycle 2, the chain to the seed moves two
  cycles earlier, and the weights are still written at the end of
  ``c(m)+20``. Normalization uses three lanes over cycles 12 and 13, and a
  pending restart loads ``diag(PINIT)`` in one cycle. Operand selects come
  from one-hot registers set a cycle ahead. Reason: the engine's cells (the
  plan's estimate was about 3,000 saved). The checks of review rows 21 to 25
  were written first and passed on the four-multiplier engine.
* **Clock gates on every enabled group of eight flops or more** (commits
  c1f28fe to 69f6ac6 and the RLS engine's own). Reason: flop and clock power,
  and the enable multiplexers' cells.
* **No gate over 96 flops** (commit a205973). The 256-flop gate of the
  profile restore word put its flops 0.5 ns after the rest of the tree at
  global route (run I2), so word 0 takes one gate per 64-bit lane, and the
  burst history and known words take a gate each. Reason: core clock skew.
* **Correlator arithmetic written as full adders** (commit 3e7ac0b). Reason:
  sign-off's RTL proof of the burst controller's counts (``rtl_proof.rst``).

Clock tree for the gates
------------------------

The gates add a gate and a tree of two to four levels in front of their
flops. Release 1.0 fed its five gates from one buffer one trunk stage ahead
of the centre. Runs I1 to I10 were made on the new RTL without spare cells,
judged at global route (I1 to I6) and after routing with sign-off's checks
(I7 to I10). Skew is the project's clock report on sign-off's slow-corner
parasitics, or on global-route estimates where marked.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - I1
     - every gate onto the gate branch
     - the tree stage stopped (ODB-1200): the 27 converter-clock gates are
       not on the core clock net. The branch now takes only gates on the
       trunk net.
   * - I2
     - 80 core gates on a branch with a tree of its own, ahead of the fourth
       trunk stage
     - skew 0.743 ns at global route, latest the 256 profile flops behind
       one gate (1.73 ns at the gate, 2.49 at the flops)
   * - I3
     - the two gates of more than 128 flops on a branch of their own, one
       stage earlier
     - 0.500 ns, but the burst history gate became the earliest sink
   * - I4
     - tree builder's own balancing of gated branches, no branch
     - 1.144 ns, 2.92 ns insertion; not pursued
   * - I5
     - RTL with no gate over 96 flops, one branch ahead of the fourth stage
     - 0.498 ns at global route, setup +0.503
   * - I6
     - same, branch ahead of the third stage
     - 0.528 ns, latest now a free FFE bank register; the fourth stage is kept
   * - I7
     - I5 routed, setup repair margin 0.05 ns
     - sign-off setup -0.487 ns (``u_regs.read_addr`` to ``resp_data``),
       shift port skew 1.316 ns against 1.2 (converter words at 3.47 ns,
       mean 2.16)
   * - I8
     - multiplexer inputs ahead of the fifth stage, setup margin 0.7 ns
     - slack and clocks pass, but skew 0.735 ns: ``buf_1`` and ``inv_1``
       stages in the upper tree put an SRAM clock pin at 2.56 ns
   * - I9
     - tree cells of drive 4 and more
     - skew 0.490 ns, setup +0.533, but four capture registers at 200 ps of
       clock slew against 150 (one leaf over a long pad channel)
   * - I10
     - leaf clusters within 100 um
     - clocks pass, skew 0.543 ns, setup +0.365; global route 3 tracks over
       on 3 edges

The setup repair after routing ran against this flow's own extraction, which
saw the register file's read path 0.59 ns better than sign-off:

::

   flow     0.313 clock reconvergence pessimism   data 6.53 ns   slack +0.102
   sign-off 0.135 clock reconvergence pessimism   data 7.04 ns   slack -0.487

The pad's bond stack sits in the common clock path and its inflated delay
raises the credit, and the flow's wire loads came out about 10% lower. The
routed repair now aims at 0.7 ns of setup margin.

In test mode the converter, SPI and decision trees hung on a leaf of the core
tree (2.14 ns), so the gated converter words ended 1.3 ns after the mean of
the shift registers. Their multiplexers' core inputs now take the clock ahead
of the last trunk stage.

With all of the RTL and the spare cells, runs I11 to I13 were made on the
integrated tree.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - overflow
     - router markers
     - setup, hold (sign-off)
     - skew
   * - I11
     - 0.64
     - 2 tracks on 2 edges
     - 1 (Metal2 spacing)
     - +0.472, +0.089
     -
   * - I12
     - 0.62 and 0.66, to global route only
     - 0 and 3 tracks on 3 edges
     -
     - +0.596, +0.66 at global route
     -
   * - I13
     - 0.62
     - 0
     - 0
     - +0.416, +0.070
     - 0.569 ns

I13 passed sign-off's size, placement, structure, crossings, grid, equiv,
antenna, macros, electrical, parasitics, slack, clocks, routing, power and ir
checks (``--only``), at 66.22 mW. It is the layout of the whole run W8.

Sinks that set the skew
-----------------------

In I13 the earliest core clock sink at the slow corner is the falling-edge
``dec_clk`` register (1.822 ns), which takes its clock from its own branch
ahead of the fourth trunk stage, and the latest an SPI access word of
``u_snapshot1`` behind its gate (2.391 ns). The project's clock report now
lists every stage of the path to both sinks:

::

   core_clk_trunk_2                      buf_16   ( 854.9,  680.4)  0.882
   core_clk_gate_branch                  buf_8    (1123.2, 1130.2)  1.100
   clkbuf_0_core_clk_gate_branch         inv_8    (1142.9, 1130.2)  1.199
   clkbuf_2_1_0_core_clk_gate_branch     inv_4    (1181.8, 1292.8)  1.387
   clkbuf_3_3__f_core_clk_gate_branch    inv_8    (1217.8, 1406.2)  1.557
   clkbuf_leaf_20_core_clk_gate_branch   inv_4    (1183.2, 1394.8)  1.639
   u_core.u_snapshot1.u_access_gate      slgcp_1  (1162.1, 1330.6)  1.889
   clkbuf_0_u_core_u_snapshot1__010_     inv_8    (1170.2, 1330.6)  1.990
   clkbuf_1_0_0_u_core_u_snapshot1__010_ inv_4    ( 841.9, 1455.3)  2.179
   clkbuf_2_1__f_u_core_u_snapshot1__010_ inv_16  ( 898.6, 1470.4)  2.305
   clkbuf_leaf_9_u_core_u_snapshot1__010_ inv_8   ( 915.8, 1474.2)  2.389

The gate stands 330 um from its 57 flops, and the stage that crosses that
distance takes 0.19 ns. Placing gates beside their flops was not tried.

In W5 the latest sink was a profile word register
(``u_profile.word0_data[110]``, 2.057 ns) and the earliest the E inner
SRAM's clock pin. Traced on W5's global route, a word 0 register of that
unit sat behind a leaf ``buf_4`` that took 0.21 ns on its own (1.818 to
2.023 ns), on a free branch of the tree. Those flops now sit behind four
gates of 64, and the sinks that set the skew moved from the free tree to a
gated branch. W4's latest sink (the N FFE bank's read registers) was not
traced again.

Power
-----

Sign-off's power of the final netlist at the workload window (cycles 12,890
to 20,602 of ``test=workload``), split by ``make power-split``:

.. list-table::
   :header-rows: 1

   * - class
     - W5 (mW)
     - I13 (mW)
   * - flops
     - 32.53
     - 23.77
   * - clock network (tree, gates, multiplexers)
     - 12.29
     - 10.91
   * - logic
     - 14.83
     - 14.10
   * - SRAMs
     - 4.96
     - 4.96
   * - pads
     - 12.48
     - 12.48
   * - total
     - 77.08
     - 66.22

Not run here: a dynamic drop, and an extraction of floating fill. The
formal proof of release 1.0's RTL against the gated netlist with the gates
read as enables gave no answer after 25 minutes, so bit-exactness rests on
the locked bench in both simulators, on the RLS unit cases against the model
and on the equivalence of each netlist with its own RTL.

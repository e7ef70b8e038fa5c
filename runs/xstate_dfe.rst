Four-state runs: the DFE decision loop
======================================

The DFE forms each decision from ``z[n]``, a pre-sum of taps 2 to 8 chosen by
the older decisions, and two speculative candidates for tap 1, which the
previous decision selects after their registers. The loop from one decision
to the next is one core cycle. Once one decision is unknown in four-state
simulation of the netlist, every pre-sum term that it selects is unknown,
so both candidates are unknown and the select stores an unknown decision
again. The four-state check of the final netlist therefore did not judge
``dec_data``. These runs find where the unknown value came from, and add
``dec_data`` to the check.

All runs are on the final netlist that the whole sign-off W2 reads
(``6_final.v`` of the routed layout), with the kit's cell and SRAM models,
at commit a76a8f1, seed 1.

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - X1
     - the four-state check as it stood, with a dump of every net of the flat
       netlist, and seven runs of the testbench on the netlist in four states
   * - X2
     - the ``ppm`` run (+100 ppm) of the testbench as it was before its bursts
       filled their last data bits, on the netlist and on the RTL, with the
       DFE cone printed every core cycle
   * - X3
     - the new four-state check and its three bad inputs, and the same bench
       on the RTL

How it was traced
-----------------

A probe module, compiled beside the bench in a build folder of its own, reads
the outputs of the registers of the cone by hierarchical name: ``z`` of the
combiner, the DFE's ``presum``, ``u``, ``error``, taps, decision history and
the two candidates, and the outputs of the three cells of the decision
select. It prints one line for each core cycle, 0.5 ns before the rising
edge, from the first unknown sample on ``adc_data`` on, and then one line
every 2,000 cycles. The RTL run uses the same probe on the RTL names.

Findings
--------

**Nothing enters the loop in the current runs.** In X1 the dump of the
four-state check holds 56,364 nets. After the reset, 1,886 of them stay
unknown to the end. The named ones are SRAM read data that nothing has read
yet, the logic right behind it (the register read path and the restore
inputs of the FFE and DFE taps), and BIST registers that only a BIST run
writes. Every register of the cone (``z``, ``presum``, ``u``, ``error``, the
taps, the candidates and the decision history) is known from the reset on. The seven testbench runs on the netlist in four
states all passed, with no unknown decision output at any ``dec_clk`` rise.

.. list-table::
   :header-rows: 1

   * - X1 testbench run on the netlist
     - decisions compared
     - wrong
     - unknown decision outputs
   * - ``fixed``
     - 1,024
     - 0
     - 0
   * - ``bursts``
     - 1,536
     - 0
     - 0
   * - ``common_noise``
     - 4,096
     - 0
     - 0
   * - ``workload``
     - 8,192
     - 0
     - 0
   * - ``resets``
     - 2,044
     - 0
     - 0
   * - ``collisions``
     - 3,520
     - 0
     - 0
   * - ``ppm`` +100 ppm
     - 16,768
     - 0
     - 0

**The unknown value came from the testbench.** Its own bursts left one data
bit unassigned after the last symbol, and the late sample of that symbol
read it onto ``adc_data``. The testbench has filled those bits since the
change "Testbench: fill the data bits that the last late sample reads past a
burst". X2 runs a copy of the testbench without that change. On the netlist
it fails 9 of 65 checks with 256 unknown decision outputs, and on the RTL it
passes. The trace of X2:

.. list-table::
   :header-rows: 1

   * - core cycle
     - signal
     - netlist
     - RTL
   * - 25429
     - ``adc_data``
     - ``X30cX30cX30c``
     - ``X30cX30cX30c``
   * - 25449
     - ``z``
     - ``xxxx``
     - ``xxxx``
   * - 25450
     - ``u``, both candidates, decision
     - unknown
     - unknown
   * - 25451
     - ``presum``
     - ``xxX8``
     - ``0018``
   * - 25452
     - ``z``
     - ``000b``, known again
     - ``000b``
   * - 25454
     - candidates low, high, decision
     - x, x, x
     - 0, 0, 0
   * - 25463
     - decision history ``past[8:0]``
     - all unknown
     - ``000000000``
   * - 30000
     - taps, ``z``
     - all unknown
     - known

**Cause: four-state pessimism in the loop, not a value that the RTL uses
before defining it.** The RTL lets the unknown go because its pre-sum picks
``-b_k`` whenever an older decision is unknown (an ``if`` on an unknown
condition takes the else branch), so ``presum`` stays known at ``0018``. At
cycle 25454 both RTL candidates are 0, and the RTL select resolves them even
though ``past[0]`` is unknown. That is RTL optimism, not a proof that the
value is known. In the netlist, the pre-sum adders take the unknown
decision as an operand, ``presum`` is unknown from cycle 25451, and so are
both candidates. The decision select is these cells:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs at cycle 25454 (X2, netlist)
     - output
   * - ``u_core.u_dfe._1759_``
     - ``sg13g2_nand2b_1``
     - A_N = ``past[0]`` = x, B = ``decision_if_low`` = x
     - x
   * - ``u_core.u_dfe._1760_``
     - ``sg13g2_nand2_1``
     - A = ``past[0]`` = x, B = ``decision_if_high`` = x
     - x
   * - ``u_core.u_dfe._1761_``
     - ``sg13g2_nand2_2``
     - A = ``_0126_`` = x, B = ``_0127_`` = x
     - decision x

The select is not the only place that keeps the unknown value, because its
data inputs are unknown too. Note that the cells' functions also make the
select pessimistic for an unknown select with both candidates at 1 (the
result is x where a real 2:1 select gives 1). With both at 0 it resolves.

A real circuit resolves the loop once ``|z|`` exceeds the sum of the tap
magnitudes, because ``u`` then takes the sign of ``z`` whatever the
history. The four-state netlist does not. In X3, after one history bit is
forced unknown, the preamble of the next burst reaches the DFE with ``z`` =
-257 at cycle 5400, with known taps ``b2`` = -8, ``b4`` = 8 and ``b6`` = 8
(24 in all), and ``u`` is still unknown. The adaptation then carries the
unknown value into the taps (by cycle 5440 in X3), and in X2 into ``z`` as
well (by cycle 30000).

No RTL change is needed. Every register in the loop has a reset, and no
SRAM word reaches the loop unwritten in these runs.

Change
------

The four-state check now also runs the decisions. After the 1,200 samples
after reset, the bench writes the training store over SPI, sets one training
word and one payload block, enables the receiver with DFE adaptation, and
sends two bursts with the default profile. The interface note defines
``dec_data`` as 0 while ``dec_valid`` is 0, so ``dec_data`` is judged in the
samples after reset like the control outputs. From the first payload pair
on, ``dec_valid`` and ``dec_data`` must be known at every ``dec_clk`` rise,
through the idle gap and the second burst, until 200 core cycles after the
converter's queue has drained. The first pair must arrive within 240 core cycles of the lead-in
entering the converter's queue, and all 64 pairs must arrive.

.. list-table::
   :header-rows: 1

   * -
     - before (X1)
     - after (X3)
   * - ``dec_data`` judged
     - no, only counted
     - after reset, and from the first payload pair on
   * - payload decisions in the run
     - none (receiver off)
     - 64 pairs in two bursts
   * - first payload pair
     - not checked
     - 190 core cycles after the lead-in, limit 240
   * - result on the netlist
     - pass, 1,200 samples
     - pass, 1,200 samples and 293 ``dec_clk`` rises
   * - bad inputs
     - no reset
     - no reset, receiver never enabled, one DFE history bit forced unknown
   * - run time
     - 1.1 s for the run with reset
     - 28 s for all four runs of the target, 2 threads

The bad inputs fail as follows in X3:

.. list-table::
   :header-rows: 1

   * - bad input
     - log line
   * - no reset
     - ``unknown samples: dec_valid 1200, irq 1200, spi_miso 1200, dec_clk 1200, dec_data 1200``
   * - receiver never enabled
     - ``first payload pair -1 core cycles after the first burst, limit 240``
   * - ``u_core.u_dfe.past[3]`` forced unknown for one cycle at core cycle 5301
     - ``unknown after the first payload pair: dec_valid 0, dec_data 32``

The same bench passes on the RTL with the first pair 190 cycles after the
lead-in. With the same history bit made unknown, the RTL shifts it out of
the history within six cycles and passes, so the third bad input is caught on
the netlist only.

Not checked
-----------

* The check judges only whether the decisions are known. Their values are
  compared by the testbench runs of X1.
* The ``spi``, ``bist`` and ``test_mode`` runs of the testbench, and the
  ``ppm`` run at -100 ppm, were not run on the netlist.
* An unknown value on ``adc_data`` still turns every later decision unknown
  in four-state simulation of the netlist. The check fails on it, which is
  wanted for the chip's own outputs, but a bench that drives an unknown
  value onto the bus will fail it too.
* One seed and one netlist.

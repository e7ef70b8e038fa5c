Release 1.2: margins and a clean hand-off, runs J1 to J12
=========================================================

Release 1.1 signed off with 31 ps of core clock skew left at the slow
corner, +0.070 ns of hold at the fast corner and a routed repair that aimed
0.7 ns above zero, because the flow's own timing saw the register read
0.59 ns better than sign-off. Release 1.2 restores those margins without
changing what the chip does. The locked testbench and its cases are
unchanged.

RTL change after freeze
-----------------------

The register read is taken in two stages (``rtl_after_freeze.rst``, runs A3
and A4). Each tap group, the DFE taps and the weights copy the address with
the request and load their own word at the end of the cycle after it, which
is the cycle whose value was read before; the response word loads one cycle
later. The register-file unit bench judges every tap and weight read against
its request's cycle r+1, with taps that change every cycle, and was seen to
fail on ``tests/faults/regs_late_sample.patch`` before and after the change.
Reason: the worst ``func`` path (7.04 ns of data across the die).

Clock gates and the core clock tree
-----------------------------------

Runs J1 to J6 were judged at the clock-tree stage on the release 1.1
placement (estimates, slow corner, skew by ``flow/clock_report.tcl``), J7 to
J12 after routing on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - J1
     - each core gate within 50 um of its flops' centroid, toward its
       enable's driver; groups in two clusters over 200 um apart split
       behind a copy of the gate (7 groups); feeds as in release 1.1
     - skew 0.623 ns: the ``u_ffe1`` tap group now ends last (2.506 ns),
       behind a ``buf_4`` stage of the gate tree that spans 160 um
   * - J2
     - gates fed ahead of the third trunk stage, the ``dec_clk`` inverter
       ahead of the fifth
     - 0.417 ns (fast 0.214), earliest an SRAM clock pin (1.983 ns)
   * - J3
     - gates ahead of the fourth stage, inverter ahead of the fifth
     - 0.515 ns, the gated groups end too late
   * - J4
     - J2 and a buffer ahead of each gate whose group ends more than 60 ps
       before the median, and one ahead of each early SRAM clock pin, placed
       at the macro's origin
     - insertion 2.481 ns: the SRAM buffer drove 700 um of wire to the pin
   * - J5
     - J4 with the SRAM buffers at their pins
     - 0.304 ns (fast 0.164), setup after repair +0.539 ns
   * - J6
     - J5 routed on the release 1.1 netlist, with the routed repair on
       sign-off's wire loads (``timing_calibration.rst``), setup margin
       0.31 ns
     - sign-off skew 0.372 ns at slow and 0.147 at fast, setup +0.198,
       hold +0.111; equivalence of the final netlist with the RTL no answer
       in 30 minutes (below)
   * - J7
     - the two-stage register read, J5's tree (11 groups split), setup
       margin 0.40 ns
     - skew 0.309 and 0.125 ns, setup +0.533, hold +0.099; 82 balance
       buffers
   * - J8
     - J7 with the balance at 120 ps
     - skew 0.358 ns, 21 balance buffers, hold buffers 1,360 against 1,432
   * - J9
     - J7 without the split
     - skew 0.234 ns at slow and 0.111 at fast, setup +0.532, hold +0.097;
       equivalence proved in 14 s
   * - J10
     - J9 with the split taken out of the script, setup margin 0.27 ns
     - sign-off's antenna check fails on 8 nets, its routing check on one
       Metal2 spacing marker (below); slack and clocks as J9
   * - J11
     - antenna and marker repair in every routed repair round, and an
       antenna ECO stage on OpenROAD's check
     - the release 1.2 layout of run W10
   * - J12
     - J11 with the hold margin of both routed repairs at 0.12 ns in place
       of 0.09 (``timing_calibration.rst``, C4 and C5)
     - sign-off fast hold +0.126 ns, +0.097 with the fill (W10 +0.097 and
       +0.065); setup and skew as W10; 963 more hold buffers. The release
       1.2 layout (run W13)

The split was meant to keep a gate near flops that lie in two clusters. The
copies cost the proof of the final netlist against the RTL: on J6's netlist
the equivalence checker ended without an answer after 1,800 s, naming the
seven copies as registers without a partner and 65 compare points
undecided. On J7's netlist it had no answer after 14 minutes with copies of
clock gates allowed, nor after 15 minutes with the gates taken as enables.
The same RTL without the copies (J9) proved equivalent in 14 s, and its skew
was lower, so the split was dropped. The balance buffers ahead of the early
gates stay, since J8 shows that they hold the skew 50 ps lower for few hold
buffers.

Antennas and markers after the routed repair
--------------------------------------------

The routed repair of J10 left what release 1.1 had not: sign-off's antenna
check found 8 nets over the ratio and its routing check one Metal2 spacing
marker, between the wires to ``A_DOUT[23]`` and ``A_BM[23]`` of
``u_snapshot_ram0``. The routed repair had reported 11 antenna nets and the
marker but did not act on them; the 560 more hold buffers are its new long
nets.

* Each routed repair round now ends with the antenna rounds and the marker
  rounds of the route stage (``flow/common.tcl``). The route stage and the
  repair then left one antenna net of the router's own count, and the shift
  round cured it.
* Routing the two marked nets again under other seeds of the router left
  the marker in place. Moving the tie cell of ``A_BM[23]`` four rows, up or
  down, cleared it in a trial on the routed database, so the last marker
  round moves the tie cells of its nets.
* Sign-off still found one net, ``u_ffe_bank1`` ``A_ADDR[3]``, at 207.88
  times its gate area on Metal4, which the router's own check passed: it
  counts that net's long Metal5 wire against a Metal5 limit of 28,272. A new
  stage, ``6_3_antenna``, has OpenROAD check the routed DEF with sign-off's
  rules, puts a diode beside every pin of each net that it names, routes
  those nets again, and fails unless OpenROAD then finds none.

The falling-edge ``dec_clk`` register had been the earliest sink (1.822 ns
against 2.391 in I13). Fed ahead of the fifth stage, it lands at about the
tree's median, and the decision outputs keep at least 2.9 ns of setup and
2.6 ns of hold against ``dec_clk`` (J9).

Flow timing against sign-off
----------------------------

``timing_calibration.rst`` traces the register read's 0.59 ns of release 1.1
to two causes in the flow's extraction (the bond pads' pin stacks counted as
1.6 pF on each pad net, and capacitance not scaled by corner), fixes both,
and sets the margins from the residuals left: setup 0.27 ns at the slow
corner, hold 0.12 ns at the fast corner. The hold margin was 0.09 ns up to
W10, and was raised once W10's layout showed a larger residual and fill
cost (J12).

Cells and hold buffers
----------------------

Counted in the final DEFs without fill, tap and antenna cells:

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - hold buffers
     - repair buffers
     - clock tree cells
   * - release 1.1 (W8)
     - 49,600
     - 868
     - 6,737
     - 1,400
   * - J9
     - 48,934
     - 1,426
     - 6,642
     - 1,537
   * - W10 (release 1.2)
     - 48,936
     - 1,427
     - 6,643
     - 1,537

Power at the workload moved from 66.2 to 66.3 mW (W8 and W10): the flops
took 24.1 mW against 23.8, the clock network 10.7 against 10.9, the logic
14.0 against 14.1. The repair buffers fell little: the 0.7 ns setup margin
of release 1.1 had applied only where the routed slack stood below it.
Hold buffers rose by 559,
from the hold margin (0.09 against 0.05 ns, from the calibration) and from
the fast corner's capacitance at 0.88 of nominal, as sign-off reads it.

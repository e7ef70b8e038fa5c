Flow timing against sign-off
============================

The routed repair (``flow/eco.tcl``, ``flow/eco_shift.tcl``) times the
layout in one session with both corners loaded and its own extraction.
Sign-off extracts the final DEF afresh and times one corner at a time. In
release 1.1 the two disagreed on the worst path, the register read, by
0.59 ns (run I7), so the repair aimed 0.7 ns above zero. This record finds
the two causes, fixes them, and sets each corner's margin from what is left.

Causes
------

Run I7 had shown the flow taking 0.313 ns of clock reconvergence credit on
the register read where sign-off took 0.135 ns, and its wire loads about
10% lower. Both were traced on the release 1.1 layout (run W8's final
database), by writing the flow's extraction as SPEF beside sign-off's.

- The router's extractor gives each net from a bond pad to its pad cell
  1.62 pF, which is the bond pad's stack of pin shapes counted as wire.
  Those nets carry no routed wire, and sign-off's extraction leaves them
  out (49,567 nets against 49,505). On the ``core_clk`` input the flow thus
  saw 1.86 pF, a slew of 2.90 ns and 2.14 ns of delay, where sign-off sees
  0.24 pF, 0.40 ns and 0.30 ns. That delay sits in the common clock path of
  every core path, so the 5% derates made a credit three times sign-off's.
- Sign-off takes the platform's rules and scales every capacitance by 1.12
  at the slow corner (max RC) and 0.88 at the fast one (min RC). The flow
  used the rules as they are. Over the nets that both extractions hold,
  sign-off's slow corner has 538.5 pF against the flow's 488.9 pF (ratio
  1.10); without the 1.12 the two extractors agree within 2%.

Fix
---

``extract_corner_parasitics`` (``flow/common.tcl``) extracts, writes the
SPEF, leaves out the 62 bond-pad nets, and reads one copy for each corner
with ``*C_UNIT`` set to 1.12 and 0.88 pF. ``set_corner_rc`` gives the
estimates of new wires the same factors. Both replace the single extraction
of the routed stages. On the same database the ``core_clk`` input now reads
0.24 pF, 0.40 ns slew and 0.30 ns delay, as at sign-off.

Calibration
-----------

``make timing-calibration`` writes the flow's endpoint slack on the final
database (``flow/timing_calibration.tcl``, both modes) and tables it against
sign-off's per-endpoint slack (``sta.tsv`` of each mode and corner), over
the endpoints within 1 ns of sign-off's worst (``flow/timing_calibration.py``).
A residual is the flow's slack less sign-off's, so a positive residual is
optimism of the flow. The table is a record of the flow and not a step of
``make signoff``. It fails when an endpoint of sign-off's window is missing
from the flow's list, when a line is unparsed or a sign-off report is
missing; it was seen to fail on a missing sign-off folder and on a cut
line.

C1 is the fixed extraction on the release 1.1 layout (W8's final database,
sign-off run on the same DEF), C2 the same after the new clock tree and
routed repair with a setup margin of 0.31 ns (run J6 of
``release_1_2.rst``), and C3 the release 1.2 RTL with the register read in
two stages (run J7, setup margin 0.40 ns, hold 0.09 ns), and C4 the release
1.2 layout of run W10 (setup margin 0.27 ns). C5 is the release layout
after the hold margin was raised to 0.12 ns (run J12 of
``release_1_2.rst``), tabled against sign-off's slack check on the same
final DEF::

    run  corner  check  endpoints  sign-off worst  flow worst  residual max  mean
    C1   slow    setup       1031          0.416        0.502        +0.123  -0.038
    C1   slow    hold        9259          0.286        0.276        +0.078  +0.003
    C1   fast    setup          6          2.203        2.235        +0.050  +0.011
    C1   fast    hold       10836          0.070        0.064        +0.074  +0.001
    C2   slow    setup        928          0.198        0.315        +0.163  -0.027
    C2   slow    hold        9499          0.390        0.387        +0.080  +0.004
    C2   fast    hold       10852          0.111        0.135        +0.076  +0.001
    C3   slow    setup       1338          0.533        0.432        +0.032  -0.040
    C3   slow    hold        9500          0.372        0.395        +0.084  +0.004
    C3   fast    setup          6          2.109        2.126        +0.043  +0.006
    C3   fast    hold       11066          0.099        0.132        +0.080  +0.001
    C4   slow    setup       1450          0.532        0.440        +0.049  -0.029
    C4   slow    hold        9605          0.388        0.393        +0.073  +0.003
    C4   fast    setup          6          2.218        2.237        +0.059  +0.019
    C4   fast    hold       11090          0.097        0.130        +0.089  +0.001
    C5   slow    setup       1462          0.536        0.440        +0.089  -0.029
    C5   slow    hold        9741          0.428        0.430        +0.071  +0.003
    C5   fast    setup          6          2.218        2.237        +0.059  +0.019
    C5   fast    hold       11090          0.126        0.141        +0.087  +0.001

In C1 and C2 the largest setup residuals are all on the register read
(``u_regs.resp_data``), whose data crossed the die in one cycle; the rest of
the window agrees within 0.09 ns. With the read in two stages (C3) the
largest setup residual is 0.032 ns (the training store's read word). The
hold residuals stay within 0.085 ns, on scan inputs and SRAM data inputs.
In shift mode (hold only, C3) they are 0.084 ns at slow and 0.068 ns at
fast.

Margins
-------

Each margin is the largest residual at the corner that binds plus the cost
of the fill there. The table gives the margins in use. The hold row was
first set to 0.09 ns from C3 and the fill cost of release 1.1, and raised
to 0.12 ns from C4 and W10's fill cost (below). The fill was measured with ``make fill-timing`` on the
release 1.1 layout: the register read lost 0.244 ns of setup at the slow
corner, and shift hold at the fast corner lost 0.012 ns (func fast hold
gained 0.014 ns). Runs K1 to K4 on older layouts had given 0.12 to 0.19 ns
of setup.

.. list-table::
   :header-rows: 1

   * - check
     - binding corner
     - residual
     - fill cost
     - margin
     - before
   * - setup
     - slow
     - 0.03
     - 0.24
     - 0.27
     - 0.70
   * - hold
     - fast
     - 0.09
     - 0.03
     - 0.12
     - 0.05

The other corner of each check does not bind: fast setup stands above
2.1 ns and slow hold above 0.24 ns in every run here, so a single margin for
each check serves. Run J7 was repaired with a setup margin of 0.40 ns (the
C2 residual of 0.16 ns plus the fill), but its routed slack already stood at
0.432 ns, so setup repair changed nothing there; the margin of 0.27 ns from
C3 is the one kept.

On the release 1.2 layout of W10 (C4 and W10's timing with the fill) the
rule gave a setup margin of 0.049 + 0.057 = 0.11 ns and a hold margin of
0.089 + 0.032 = 0.12 ns, since the shift fast-corner hold lost 0.032 ns to
the fill. The setup margin of 0.27 ns stays above that, because the fill
cost of the long register read of release 1.1 (0.244 ns) is the larger one
measured. The hold margin of 0.09 ns was 0.03 ns short, so both routed
repairs (``flow/eco.tcl`` and ``flow/eco_shift.tcl``) now take 0.12 ns.

On the layout that this gives (C5, run J12) the rule holds. The largest
fast-corner hold residual is 0.087 ns in ``func`` and 0.073 ns in
``shift``, and the fill costs 0.029 ns of shift hold there, so
0.087 + 0.029 = 0.116 ns lies within 0.12 ns. At the slow corner the
largest setup residual is 0.089 ns, on a scan input of the SPI shift
register 1.0 ns above the worst path, the next 0.049 ns, and
the fill costs 0.059 ns, 0.15 ns in all, within the setup margin of
0.27 ns. Sign-off's fast-corner hold rose from +0.097 to +0.126 ns without
the fill and from +0.065 to +0.097 ns with it, for 1,024 hold buffers in
the func repair where 513 had been added.

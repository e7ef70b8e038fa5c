Timing with metal fill
======================

Fusilier-DFE is timed by sign-off on parasitics that are extracted from the
final DEF. The metal fill is added only when the GDS is merged, so every
figure of run W2 was timed without it. These runs time the W2 layout (die
2,340 um, its final DEF and GDS as sign-off read them in W2) with the fill
included, in both modes at the slow, typical and fast corners.

Method
------

``make fill-timing`` (``flow/fill_timing.py``, ``flow/fill_timing.mk``) runs
four steps:

- The fill pieces are read from the GDS (datatype 22 on Metal1 to Metal5,
  TopMetal1 and TopMetal2) and written into a copy of the final DEF as
  wiring of the special net VSS, one flush-ended FILLWIRE segment per piece.
  The step first checks that the GDS was merged from this DEF (same die,
  same count of instances per master), and it stops if it finds no fill.
- Sign-off's slack check (``signoff run --only slack -j 3``) runs on the
  unchanged DEF and on the DEF with fill, each in a folder of its own with
  the GDS beside it.
- The comparison reads both reports, the extraction logs and the SPEF files.
  It fails unless the extractor counted exactly one more wire for every
  piece. It passes only when setup and hold are at least 0 in ``func`` and
  ``shift`` at every corner that the slack check times, slow and fast among
  them, in both runs. A missing mode, corner or report section, or a slack
  figure that it cannot read, fails it. Before K6 it judged only the slack
  check's status with fill.

Every piece is thus extracted as a plate tied to ground. Real fill floats,
and a floating plate couples less than a grounded one, so the figures with
fill are an upper bound of the fill's capacitance on each net. Activ and
GatPoly fill are not carried, because the extraction rules (IHP_rcx_patterns)
describe only the seven metal layers.

What the extractor counts
-------------------------

We first tested both DEF forms on a 150 x 150 um window of the core (run
K0, 7,338 pieces, one OpenROAD extraction with the kit's rules for each
form). A FILLS section was read into the database (7,338 fill shapes) but
left every net's capacitance unchanged. The same pieces as VSS wiring raised
the wire count by 7,338 and the capacitance of 1,141 nets, by up to 23%.

Run K2 repeated the FILLS form through sign-off on the whole die. Sign-off's
database held all 1,371,750 fill shapes, yet the extraction counted 501,207
wires with and without them, and every slack figure stayed the same. The
comparison failed as it must::

    [fill-timing] ERROR: the extractor counted 0 more wires with fill, and 1371750 pieces were carried

Run K1 carries the fill as VSS wiring. The extractor then counted every
piece, and the capacitance of almost every net went up:

.. list-table::
   :header-rows: 1

   * - layer
     - pieces
     - fill area (mm2)
     - share of the die
   * - Metal1
     - 240,159
     - 0.605
     - 11.0%
   * - Metal2
     - 282,085
     - 1.072
     - 19.6%
   * - Metal3
     - 222,601
     - 0.890
     - 16.3%
   * - Metal4
     - 289,963
     - 1.033
     - 18.9%
   * - Metal5
     - 315,397
     - 1.300
     - 23.7%
   * - TopMetal1
     - 4,218
     - 0.152
     - 2.8%
   * - TopMetal2
     - 17,327
     - 0.624
     - 11.4%

::

    extraction                     wires   nets   rsegs    caps     ccs
    slow_1p08V_125C    without    501207  56414  373760  373760  493282
    slow_1p08V_125C    with      1872957  56414  373760  373760  461921

    SPEF, pF             nets  total without  total with  change  nets up  up >5%  down
    slow_1p08V_125C     56350          612.5       662.0   +8.1%    53592   25847    97
    typ_1p20V_25C       56350          546.9       591.1   +8.1%    53592   25847    97
    fast_1p32V_m40C     56350          481.2       520.2   +8.1%    53592   25847    97

Sign-off extracts once and scales the result for the corners, which is why
the change is the same at each. Couplings to the fill become grounded
capacitance, so the count of coupling capacitors falls. The run without fill
gives exactly W2's slack figures.

Slack with fill
---------------

Slack in ns of K1, the worst over each mode and corner as sign-off states
it (setup includes output setup):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup without fill
     - setup with fill
     - hold without fill
     - hold with fill
   * - ``func``, slow
     - +0.351
     - +0.202
     - +0.251
     - +0.260
   * - ``func``, typical
     - +1.547
     - +1.507
     - +0.160
     - +0.169
   * - ``func``, fast
     - +2.035
     - +2.011
     - +0.107
     - +0.111
   * - ``shift``, slow
     - +2.084
     - +1.784
     - +0.251
     - +0.260
   * - ``shift``, typical
     - +5.044
     - +4.870
     - +0.160
     - +0.169
   * - ``shift``, fast
     - +6.565
     - +6.469
     - +0.107
     - +0.111

Every check still passes with fill. The worst setup path is the same
register-file read path as in W2, and it loses 0.149 ns::

    setup/func/slow_1p08V_125C
      without: 0.35098 ns (at least 0), u_core.u_regs.read_addr[1]$_DFFE_PN0P_/Q to u_core.u_regs.resp_data[6]$_DFFE_PN0P_/D
      with:    0.20239 ns (at least 0), u_core.u_regs.read_addr[1]$_DFFE_PN0P_/Q to u_core.u_regs.resp_data[6]$_DFFE_PN0P_/D

Its data path grows from 6.362 to 6.520 ns, mostly in the two weak stages
(``_2317_``, an a221oi_1 on 83 fF, 1.441 to 1.471 ns, and ``_2339_``, a
nor4_1, 0.998 to 1.059 ns). The clock trunk from the ``core_clk`` pad picks
up the most capacitance of the path (34.6 to 45.2 fF at the pad's output,
242 to 283 fF on the fifth trunk buffer), which delays launch by 0.113 ns
and capture by 0.110 ns, so the two nearly cancel. The worst endpoints at
``func``, slow:

::

    0.202 (without   0.351, -0.149)  u_core.u_regs.read_addr[1]$_DFFE_PN0P_/Q -> u_core.u_regs.resp_data[6]$_DFFE_PN0P_/D
    0.364 (without   0.477, -0.113)  u_core.u_regs.read_addr[1]$_DFFE_PN0P_/Q -> u_core.u_regs.resp_data[1]$_DFFE_PN0P_/D
    0.430 (without   0.618, -0.189)  u_core.u_burst.adapt_delay[8]$_DFF_PN0_/Q -> u_core.u_ffe1.coeffs[88]$_DFFE_PN0P_/D
    0.461 (without   0.650, -0.189)  u_core.u_burst.adapt_delay[8]$_DFF_PN0_/Q -> u_core.u_ffe1.coeffs[85]$_DFFE_PN0P_/D
    0.474 (without   0.650, -0.176)  u_core.u_burst.adapt_delay[8]$_DFF_PN0_/Q -> u_core.u_ffe1.coeffs[38]$_DFFE_PN0P_/D

In ``shift`` the worst setup endpoint is the forwarded clock output
(``u_decision_out.dec_clk`` to ``dec_clk``, 2.084 to 1.784 ns), which loses
more than any other of the worst five.

Hold improves slightly with fill at every corner, as the added capacitance
slows the short data paths into the SRAMs a little more than their clocks.
The worst hold endpoints at ``func``, fast, all on the first snapshot SRAM:

::

    0.111 (without   0.111, +0.000)  u_core.u_snapshot0.sram_we$_DFF_PN0_/Q -> u_core.u_snapshot_ram0.u_macro/A_WEN
    0.114 (without   0.110, +0.004)  u_core.u_snapshot0.sram_wdata[25]$_DFFE_PN0P_/Q -> u_core.u_snapshot_ram0.u_macro/A_DIN[25]
    0.116 (without   0.112, +0.004)  u_core.u_snapshot0.sram_wdata[15]$_DFFE_PN0P_/Q -> u_core.u_snapshot_ram0.u_macro/A_DIN[15]
    0.117 (without   0.111, +0.005)  u_core.u_snapshot0.sram_wdata[41]$_DFFE_PN0P_/Q -> u_core.u_snapshot_ram0.u_macro/A_DIN[41]
    0.117 (without   0.111, +0.006)  u_core.u_snapshot0.sram_wdata[44]$_DFFE_PN0P_/Q -> u_core.u_snapshot_ram0.u_macro/A_DIN[44]

Because floating fill lies between the two extractions, we take the lower of
the two figures as the design's margin: setup from K1 (+0.202 ns at
``func``, slow) and hold from the run without fill (+0.107 ns at fast).
Both clock and data paths move, so this bracket is an engineering bound and
not a strict one.

Bad inputs
----------

With a copy of the W2 GDS from which every fill cell was deleted, the target
stops in its first step, before any timing::

    [fill-timing] ERROR: no fill found on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 (datatype 22) in .../6_final.gds

The W2 GDS against the 2,240 um DEF of another layout stops on the die, and
against a copy of the W2 DEF with one component removed it stops on the
instance count (``the GDS places 2 of sg13g2_antennanp and the DEF 1``).
K2 above is the failure of the extraction check.

Run K3: the 2,240 um layout
---------------------------

K3 is ``make fill-timing`` on the final DEF and GDS of the 2,240 um layout
(commit a5b0aae, the views of sign-off run W3). It carried 1,168,818 pieces,
and the extractor counted exactly that many more wires. Total capacitance
rose by 8.0% (592.9 to 640.5 pF at the slow corner), on 51,682 of 54,111
nets.

.. list-table:: Worst slack (ns) of K3 without and with the fill
   :header-rows: 1

   * - mode, corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - ``func``, slow
     - +0.210
     - +0.064
     - +0.240
     - +0.266
   * - ``func``, typical
     - +1.808
     - +1.746
     - +0.151
     - +0.166
   * - ``func``, fast
     - +2.222
     - +2.179
     - +0.075
     - +0.094
   * - ``shift``, slow
     - +2.454
     - +2.018
     - +0.240
     - +0.266
   * - ``shift``, typical
     - +5.261
     - +5.012
     - +0.151
     - +0.166
   * - ``shift``, fast
     - +6.703
     - +6.566
     - +0.075
     - +0.094

The worst setup path stays in the register file's read multiplexer::

    without: 0.20997 ns, u_core.u_regs.read_addr[5]$_DFFE_PN0P_/Q to u_core.u_regs.resp_data[7]$_DFFE_PN0P_/D
    with:    0.064351 ns, u_core.u_regs.read_addr[5]$_DFFE_PN0P_/Q to u_core.u_regs.resp_data[7]$_DFFE_PN0P_/D

With every piece grounded, setup keeps 64 ps at the slow corner. Hold gets
better with fill at every corner, because the capture clocks slow down with
their data. We read the figures without fill as the design's hold margin
and those with fill as a lower bound of its setup margin.

Run K4: the layout of W5
------------------------

K4 repeats ``make fill-timing`` on the final DEF and GDS of commit 1c2b218,
the layout of run W5, whose Metal2 fill adds upright 1.0 x 4.58 um bars.
It carried 1,315,541 pieces (0.965 mm2 of them on Metal2), and the total
capacitance rose by 9.8% at every corner.

.. list-table:: Worst slack (ns) of K4 without and with the fill
   :header-rows: 1

   * - mode, corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - ``func``, slow
     - +0.484
     - +0.362
     - +0.223
     - +0.219
   * - ``func``, typical
     - +1.797
     - +1.742
     - +0.160
     - +0.158
   * - ``func``, fast
     - +2.214
     - +2.176
     - +0.091
     - +0.098
   * - ``shift``, slow
     - +2.739
     - +2.463
     - +0.223
     - +0.219
   * - ``shift``, fast
     - +6.798
     - +6.705
     - +0.090
     - +0.098

The worst setup path of the new layout lies in the RLS engine::

    without: 0.48415 ns (at least 0), u_core.u_rls.step[2]$_DFFE_PN0P_/Q to u_core.u_rls.pre[76]$_DFFE_PN0P_/D
    with:    0.36244 ns (at least 0), u_core.u_rls.step[2]$_DFFE_PN0P_/Q to u_core.u_rls.pre[76]$_DFFE_PN0P_/D

With every piece grounded, setup keeps 362 ps at the slow corner. Hold at
the slow corner loses 4 ps and stays above 0.2 ns. K4 took 5 min on 3 cores,
with a whole sign-off running beside it.

Run K5: electrical and clock checks with the fill
-------------------------------------------------

K5 ran sign-off's electrical and clock checks (``signoff run --only
electrical,clocks -j 3``) on K4's DEF with the fill carried as VSS wiring.
Both passed, 19 of 19 items each. No pin is over its slew, capacitance or
fanout limit in either mode at any corner. The clock slew at the typical
corner rose from 85 ps to 110 ps (limit 150 ps), and the spread of the
``adc_clk`` port registers at the slow corner from 0.072 ns to 0.097 ns
(limit 0.5 ns)::

    PASS  electrical   19 of 19 items passed, 205 s
    PASS  clocks       19 of 19 items passed, 326 s

The run took 5 min 27 s. The command itself is not part of ``make
fill-timing``.

Run K6: release 1.1, as a step of make signoff
----------------------------------------------

``make fill-timing`` is now a step of ``make signoff``, after the sign-off
run. K6 is the step on the layout of release 1.1: the final DEF built from
the sources of commit 996e001 (the layout of W8 and W9) and the GDS merged
from it. It carried 1,360,602 pieces, and the extractor counted
exactly that many more wires (416,340 without, 1,776,942 with). Total
capacitance rose by 11.1% at every corner (538.5 to 598.4 pF at the slow
corner), on 48,175 of 49,505 nets. Without fill, K6 gives exactly W8's
slack figures.

.. list-table:: Worst slack (ns) of K6 without and with the fill
   :header-rows: 1

   * - mode, corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - ``func``, slow
     - +0.416
     - +0.172
     - +0.286
     - +0.306
   * - ``func``, typical
     - +1.781
     - +1.737
     - +0.138
     - +0.174
   * - ``func``, fast
     - +2.203
     - +2.175
     - +0.070
     - +0.083
   * - ``shift``, slow
     - +1.938
     - +1.474
     - +0.286
     - +0.306
   * - ``shift``, typical
     - +4.959
     - +4.698
     - +0.138
     - +0.164
   * - ``shift``, fast
     - +6.521
     - +6.375
     - +0.070
     - +0.058

::

    slack check without fill: pass, with fill: pass (its recovery, removal and pulse-width items are not judged here)
    24 of 24 setup and hold figures at least 0, 2 modes at 3 corners without and with fill

The worst setup path is again the register file's read multiplexer, and it
loses 0.244 ns with the fill::

    0.172 (without   0.416, -0.244)  u_core.u_regs.read_addr[4]$_DFFE_PN0P_/Q -> u_core.u_regs.resp_data[2]$_DFF_PN0_/D

Hold does not improve everywhere on this layout. In ``shift`` at the fast
corner the SPI response registers feeding the transmit shift register lose
about 30 ps, and the worst hold figure falls from +0.070 to +0.058 ns::

    0.058 (without   0.092, -0.034)  u_core.u_spi.response[6]$_DFF_PN0_/Q -> u_core.u_spi.tx_shift[6]$_DFF_PP0_/D

We therefore judge hold with the fill as well as without it.

The judgement was tried on copies of K6's reports, each with one change,
with the comparison as it was before K6 and as it is now:

.. list-table::
   :header-rows: 1

   * - change to the report
     - before
     - now
   * - ``func`` typical setup with fill set to -0.004 ns
     - passed (slack check status ``pass``)
     - failed, ``1 of 24 setup and hold figures are below 0``
   * - ``shift`` removed from both reports
     - passed
     - failed, ``no setup slack of mode shift at corner slow_1p08V_125C without fill``
   * - ``shift`` removed from the report with fill
     - failed (different modes)
     - failed, ``no setup slack of mode shift at corner slow_1p08V_125C with fill``
   * - slack check removed from the report with fill
     - not run
     - failed, ``holds no judged slack check``

Run time
--------

K1 took 11 min 36 s on 3 cores: 26 s to carry the fill, 214 s for the
slack check without fill and 434 s with it, and about 14 s for the
comparison. The extraction accounts for most of the difference (38 s
without fill, 235 s with 1.87 million wires). An earlier pass of the same
steps, before the instance count was checked, gave the same figures in
10 min 6 s. K2 took 6 min 27 s.

K6 took 7 min 45 s with 3 jobs (``FILL_TIMING_JOBS``), with two runs of
the antenna deck beside it: 13 s to carry the fill, 129 s for the slack
check without fill and 313 s with it, and 8 s for the comparison. That is
what the step adds to ``make signoff``.

Not run
-------

- The electrical check (slew and capacitance limits) and the clock check
  with fill. The 8% more capacitance may move the worst slew and load
  figures.
- An extraction of floating fill, which OpenRCX does not model. The coupling
  between two signal wires through a shared floating piece is therefore not
  seen, and sign-off has no crosstalk analysis in any case.
- Activ and GatPoly fill, which the extraction rules can't describe.
- The electrical and clock checks with fill on the 2,240 um layout of K3
  and on release 1.1's layout of K6. They ran on W5's layout in K5.
- Recovery, removal and pulse width with fill. The slack check reports them,
  and the comparison prints its status but does not judge it.

Drop and current density, run W5
================================

These excerpts come from ``make power-reports`` in ``make signoff`` of run
W5 (clean checkout of commit 1c2b218), on sign-off's drop analysis and the
final DEF. The pictures ``runs/images/ir_vdd_W5.png`` and
``runs/images/ir_vss_W5.png`` were drawn by ``tests/ir_report.py`` in the
same run. The power window is that of W4, cycles 12,890 to 20,602 of
``test=workload`` (96,671 to 154,511 ns), with the three datapaths, the RLS
engine, the snapshot writes and the profile save in it.

Drop::

    Static drop, sign-off run current: 77.1 mW on the workload from 96671 to 154511 ns, 64.6 mW of it in the core rails (pads' own current left out)
    Scaled x1.25: 96.4 mW and 80.8 mW; static drop scales with current
    rail      pins  mean (mV)  99% (mV)  worst (mV)  of supply  x1.25 (mV)   x1.25
    VDD     150601       2.23      3.00        3.48     0.290%        4.35  0.362%
    VSS     150593       2.03      2.58        2.88     0.240%        3.60  0.300%
    VDD worst  1545.25  1462.74  Metal1  3.478 mV  u_core.u_ffe_bank2.u_macro_9892/VDD
    VSS worst  1365.09   574.70  Metal1  2.878 mV  u_core.u_dfe_bank.u_macro_9529/VSS

VDD is worst beside the E stack's inner row, as in W4, and VSS beside the
S stack's inner row. At 1.25 times the power the worst drop is 0.36% of the
supply against the limit of 2%.

Current density at 1.25 times the current, against 70% of the LEF limit::

    net   layer     kind     items  worst ratio  over
    VDD   TopMetal2 pad          5        0.135     0
    VDD   Metal1    wire    224133        0.287     0
    VDD   TopMetal2 wire      3630        0.083     0
    VSS   TopMetal1 pad          3        0.085     0
    VSS   TopMetal2 pad          2        0.131     0
    VSS   Metal1    wire    216255        0.262     0
    VSS   TopVia2   via        907        0.074     0

Every other layer and via level of both rails stays under 0.07. The worst
element is a VDD Metal1 rail at (1867.20, 1561.14) um, against 0.37 on a
VSS rail in W4. The full list, worst first, is in
``build/power/em_items.tsv``.

.. image:: images/ir_vdd_W5.png
   :width: 360

.. image:: images/ir_vss_W5.png
   :width: 360

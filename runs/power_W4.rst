Drop and current density, run W4
================================

These excerpts come from ``make power-reports`` in ``make signoff`` of run
W4 (2,240 um die, clean checkout of commit b9a5db1), on sign-off's drop
analysis and the final DEF. The pictures ``runs/images/ir_vdd_W4.png`` and
``runs/images/ir_vss_W4.png`` were drawn by ``tests/ir_report.py`` in the
same run. The power window covers cycles 12,890 to 20,602 of
``test=workload`` (96,671 to 154,511 ns), with the three datapaths, the RLS
engine, the snapshot writes and the profile save at the burst's end in it
(bench probe run BP2 in the record of run W2).

Drop::

    Static drop, sign-off run current: 77.2 mW on the workload from 96671 to 154511 ns, 64.7 mW of it in the core rails
    Scaled x1.25: 96.5 mW and 80.9 mW; static drop scales with current
    rail      pins  mean (mV)  99% (mV)  worst (mV)  of supply  x1.25 (mV)   x1.25
    VDD     146292       2.25      3.11        3.90     0.325%        4.88  0.406%
    VSS     146284       1.96      2.51        2.80     0.233%        3.50  0.291%
    VDD worst  1545.57  1470.59  Metal1  3.901 mV  hold12804/VDD
    VSS worst  1650.20  1186.79  Metal1  2.797 mV  u_core.u_ffe_bank2.u_macro_9545/VSS

Both rails are worst beside the E stack, at the centre side of its inner
row, the point of the core farthest from the supply pads' feed points.

Current density at 1.25 times the current, against 70% of the LEF limit::

    net   layer     kind     items  worst ratio  over
    VDD   TopMetal2 pad          5        0.139     0
    VDD   Metal1    wire    224476        0.246     0
    VDD   TopVia2   via        874        0.069     0
    VSS   TopMetal2 pad          2        0.128     0
    VSS   Metal1    wire    215551        0.372     0
    VSS   Via1      via       5188        0.031     0

Every other layer and via level of both rails stays under 0.09. The worst
element is a VSS Metal1 rail at (1674.40, 1186.92) um, against 0.24 in W2:
with the upright straps every 50.4 um in place of 25.2 um each rail
segment carries twice the current. The full list, worst first, is in
``build/power/em_items.tsv``.

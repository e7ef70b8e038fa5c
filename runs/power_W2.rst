Drop and current density, run W2
================================

The reports below come from ``make power-reports`` on the outputs of the
whole sign-off run W2 (2,340 um die, commit 6c4d0d5) in
``build/signoff/fusilier/ir`` and on the final DEF of that layout. The
supply sources were those of the sign-off configuration at that commit.
The two pictures in ``runs/images`` (``ir_vdd.png``, ``ir_vss.png``) were
drawn by ``tests/ir_report.py`` in the same run, from the pin voltages of the
drop analysis. They and the excerpts are generated files and will be
regenerated after the next layout, whose die is 2,240 um square.

Power window
------------

Sign-off takes the power of the run ``test=workload`` between the figures
``workload_start_ns`` and ``workload_end_ns`` that the testbench prints. To
see which activity falls in that window, we ran the workload in the
simulator from a copy of the testbench with a probe on the core's update,
write and save strobes (bench probe run BP1, on the RTL and testbench of
W2). Cycles count rising edges of ``core_clk`` from the start of the run.

.. list-table:: Activity of ``test=workload``, run BP1
   :header-rows: 1

   * - activity
     - cycles
     - in the W2 window (cycles 12,890 to 20,058)
   * - preamble found, profile restore
     - 12,088, 12,098
     - no
   * - training phase
     - 12,110 to 12,366
     - no
   * - payload phase
     - 12,366 to 20,558
     - partly
   * - FFE updates, each of the three apertures
     - every cycle from 12,120 to 20,567
     - 7,168 of 8,448
   * - RLS iterations (weights written)
     - every 16 cycles from 12,130 to 20,562
     - 448 of 528
   * - snapshot writes, each of the three buffers
     - every fourth cycle from 11,676 on
     - 1,792
   * - profile save, four banks
     - 20,571 and 20,572
     - no

The W2 window (96,671 to 150,431 ns, 7,168 cycles) runs from payload
decision 512 to decision 7,680 of 8,192. It holds the adaptation and the
snapshot writes at full rate, but the profile save at the end of the burst
comes 513 cycles after it closes. The testbench therefore needs the change
below, which closes the power window 32 cycles after the last payload pair
reaches the board model and leaves the throughput window as it is. The
last pair arrives in cycle 20,570, one cycle before the save starts. The
32 cycles cover the save with margin, also for a burst whose last RLS
iteration delays it, and only 32 of the 7,712 cycles then fall into the
idle hunt state.

With the change (probe run BP2, the W2 testbench with the change applied) the
window runs from 96,671 to 154,511 ns, cycles 12,890 to 20,602. It holds
7,678 FFE updates of each aperture, 480 RLS iterations, 1,928 writes of each
snapshot buffer and both save cycles. ``FIGURE cycles`` and
``FIGURE decisions`` stay at 7,168. The patched testbench also passes the
workload when built by Verilator as sign-off builds it (``BENCH PASS``,
``FIGURE workload_end_ns 154511``). The power of that window has not been
run through sign-off. Of its 544 added cycles, 512 are payload cycles like
the rest of the window, so we expect the power to change by well under 1%.

.. code-block:: diff

    --- a/tb/fusilier_tb.sv
    +++ b/tb/fusilier_tb.sv
    -  // THROUGHPUT WINDOW
    -  // The window opens and closes on received pairs, well inside the payload.
    -  task automatic measure_window(input int open_at, input int close_at, input realtime limit,
    -                                input string what);
    +  // THROUGHPUT AND POWER WINDOWS
    +  // The throughput window opens and closes on received pairs, well inside the
    +  // payload. The power window opens with it but closes POWER_TAIL_CYCLES after
    +  // the last payload pair, so that it holds the profile save at the burst's end.
    +  localparam int POWER_TAIL_CYCLES = 32;
    +
    +  task automatic measure_window(input int open_at, input int close_at, input int last_at,
    +                                input realtime limit, input string what);
     ...
         $display("FIGURE cycles %0d", end_cycle - start_cycle);
         $display("FIGURE decisions %0d", end_count - start_count);
    -    $display("FIGURE workload_start_ns %0d", longint'(start_time / 1ns));
    -    $display("FIGURE workload_end_ns %0d", longint'(end_time / 1ns));
         check(real'(end_count - start_count) >= 0.999 * real'(end_cycle - start_cycle),
               $sformatf("%s: %0d decisions in %0d cycles", what, end_count - start_count,
                         end_cycle - start_cycle));
    +
    +    while (u_monitor.count < last_at && $realtime < deadline)
    +      @(posedge core_clk);
    +    check(u_monitor.count >= last_at,
    +          $sformatf("%s: last payload pair not received, %0d decisions by %0t", what, u_monitor.count, $realtime));
    +    repeat (POWER_TAIL_CYCLES)
    +      @(posedge core_clk);
    +    $display("FIGURE workload_start_ns %0d", longint'(start_time / 1ns));
    +    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
       endtask
     ...
    -      measure_window(first_received + 512, first_received + expected_count - first_expected - 512, 400us, name);
    +      measure_window(first_received + 512, first_received + expected_count - first_expected - 512,
    +                     first_received + expected_count - first_expected, 400us, name);

Static drop
-----------

The drop report takes the pin voltages of both rails, checks the worst of
them against the solver's log and the sign-off summary, and scales the drop
by 1.25, since the static drop is linear in the current. Excerpt of
``build/power/ir_drop.txt``::

    Static drop, sign-off run W2: 78.3 mW on the workload from 96671 to 150431 ns, 65.8 mW of it in the core rails (pads' own current left out)
    Scaled x1.25: 97.9 mW and 82.2 mW; static drop scales with current

    rail      pins  mean (mV)  99% (mV)  worst (mV)  of supply  x1.25 (mV)   x1.25
    VDD     170687       1.77      2.21        2.34     0.195%        2.92  0.244%
    VSS     170679       1.74      2.17        2.40     0.200%        3.00  0.250%

    VDD: worst pins
         x (um)   y (um)  layer    drop (mV)  of 1.2 V  x1.25 (mV)   x1.25  pin
        1177.55  1175.25  Metal1       2.339    0.195%       2.924  0.244%  rebuffer4569/VDD
        1170.96  1175.07  Metal1       2.339    0.195%       2.924  0.244%  core_clk_trunk_412062/VDD
    VSS: worst pins
        1176.24  1171.80  Metal1       2.400    0.200%       3.000  0.250%  FILLER_213_1700/VSS
        1173.08  1171.50  Metal1       2.400    0.200%       3.000  0.250%  core_clk_gate_branch12063/VSS

Both rails are worst in the centre of the core, about 900 um from the
nearest supply pad, and fall off smoothly toward the ring. No hot spot of
the kind that the vectorless estimate showed in the DFE pre-sum is left.
At 1.25 times the power the worst drop is 3.00 mV (0.25%), against the 2%
that the limit of 1.6% at the workload allows.

.. image:: images/ir_vdd.png
   :width: 320

.. image:: images/ir_vss.png
   :width: 320

Current density
---------------

The current-density report is the project's current-density check with ten
items shown for each layer and kind and every judged item written, worst
first, to ``build/power/em_items.tsv``. Excerpt of ``build/power/em.txt``,
currents at 1.25 times the workload against 70% of the LEF limit::

    net   layer     kind     items  worst ratio  over
    VDD   TopMetal2 pad          5        0.121     0
    VDD   Metal1    wire    243295        0.226     0
    VDD   Via1      via      11231        0.021     0
    VDD   Metal3    wire      1881        0.056     0
    VDD   TopVia1   via      12878        0.053     0
    VDD   TopVia2   via       1622        0.054     0
    VDD   TopMetal2 wire      4018        0.084     0
    VSS   TopMetal2 pad          2        0.119     0
    VSS   Metal1    wire    232753        0.240     0
    VSS   TopVia2   via       1733        0.069     0
    VSS   TopMetal1 wire     15049        0.107     0

.. list-table:: Worst element of each kind, run W2, at 1.25 times the current
   :header-rows: 1

   * - element
     - at (um)
     - current (mA)
     - 70% of limit (mA)
     - ratio
   * - VSS Metal1 rail, 0.44 um
     - (1775.14, 1285.20)
     - 0.074
     - 0.308
     - 0.240
   * - VSS Via1 to Via4, 7 cuts
     - (1777.20, 1285.20)
     - 0.0062
     - 0.280
     - 0.022
   * - VSS TopVia2, 54 cuts
     - (2031.00, 1729.65)
     - 0.480
     - 7.00
     - 0.069
   * - VSS TopMetal1 pad stub, 12 um
     - (1014.60, 1988.76)
     - 13.5
     - 126
     - 0.107
   * - VDD pad connection, TopMetal2, 12 um
     - (289.00, 1307.00)
     - 16.2
     - 134
     - 0.121

Every element stays below a quarter of its allowance. The most loaded rails
end at the halos of the E and N stacks and at the E edge of the core, and no
via level comes above 0.07.

Failures seen
-------------

Each report was run once more on a cut input, a copy of its file ending in
the middle of a line, and failed as it must::

    FAIL VDD.voltage.csv:2001: unparsed line: u_core.u_rls._1000_,VDD,Metal1,1001.2
    FAIL VDD: build/power/cut/VDD.current.csv:2001: unparsed line: Metal1,329.2600,366.6600,Metal1,331.7

Not run: sign-off's power and drop checks on the widened window, and any
dynamic drop.

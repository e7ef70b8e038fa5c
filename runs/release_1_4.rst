Release 1.4: the 150 Mbaud bin on a new revision, runs F1 to W19
=================================================================

Release 1.4 closes a new revision of every mask at 150 Mbaud (mode
``func150``, ``core_clk`` 6.666 ns) beside the 133.33 Mbaud bin (``func``)
and scan shift, on the outline, pad map, SRAMs and grid of release 1.3,
with ``CTRL.IRQ_LOW`` now in the RTL. Every run below used the router on 8
threads and synthesis on 4.

Release 1.3's layout at 6.666 ns (F1)
-------------------------------------

Sign-off's slack check timed release 1.3's final layout (the build of run
W17, commit 8a26f2a) under the new configuration, without any change to the
layout. ``func150`` failed at the slow corner::

    fail setup/func150/slow_1p08V_125C: -0.29853 ns (at least 0),
      u_core.u_dfe.past[0]$_DFF_PN0_/Q to u_core.u_dfe.presum[12]$_DFF_PN0_/D;
      120 of 11627 endpoints miss, by 5.75 ns in all

.. list-table:: Worst ``func150`` setup by group, slow corner, no fill (F1)
   :header-rows: 1

   * - group
     - worst (ns)
     - failing endpoints
     - worst path
   * - RLS engine
     - -0.194
     - 75
     - ``stage[10]`` to ``u_p_update.g_entry[5].value[24]``
   * - SRAM reads
     - -0.053
     - 6
     - ``u_snapshot_ram0`` to ``rdata[15]``
   * - DFE
     - -0.299
     - 3
     - ``past[0]`` to ``presum[12]``
   * - FFEs
     - -0.106
     - 36
     - ``u_ffe0.line[25]`` to ``product[108]``
   * - combiner
     - +0.010
     - 0
     -
   * - register read
     - +0.800
     - 0
     -
   * - clock gate enables
     - +0.918
     - 0
     -

Release 1.3's RLS worst path was +0.640 ns at 7.5 ns (W17), so the plan's
scaling of about -0.35 ns was close to the -0.19 ns seen here.

Synthesis at 6.666 ns, flow otherwise unchanged (F2)
----------------------------------------------------

Synthesis now reads the ``func150`` constraints and the layout's setup
repair works against them. The synthesized netlist has 40,727 cells, of
which 5,243 are registers (13,186 in the RLS engine). At the clock tree the
one failing path was a scan link::

    Startpoint: u_core.u_decision_out.launch_toggle$_DFF_PN0_ (dec_div_clk)
    Endpoint:   u_core.u_spi.shift_in[2]$_DFFE_PP0P_ (spi_sclk), SCD
    -3.27   slack (VIOLATED)

At 13.332 and 50 ns the timer placed the capture edge 0.02 ns after the
launch. The links between the decision unit's chain and the converter and
SPI chains shift only in test mode, on ``core_clk`` alone, and
``dec_div_clk`` is as asynchronous to ``spi_sclk`` and ``adc_clk`` as
``core_clk`` is, so those links now take the core clock's crossing bounds.
Every other endpoint met ``func150`` from placement on. With the slow
corner and ideal clocks at placement, and propagated clocks at global
route:

.. list-table:: Worst ``func150`` setup by group, slow corner (F2, F4)
   :header-rows: 1

   * - group
     - F2 placement
     - F2 global route
     - F4 placement
     - F4 global route
   * - RLS engine
     - +0.105
     - +0.196
     - +0.127
     - +0.200
   * - SRAM reads
     - +0.128
     - +0.175
     - +0.435
     - +0.525
   * - register read
     - +1.307
     - +1.564
     - +1.379
     - +1.427
   * - FFEs, combiner, DFE
     - +0.116
     - +0.155
     - +0.224
     - +0.113
   * - clock gate enables
     - +2.034
     - +1.306
     - +1.973
     - +0.683
   * - converter inputs
     - -0.008
     - +0.190
     - +0.151
     - +0.234
   * - decision outputs
     - -1.516
     - +1.779
     - -1.515
     - +1.629

The decision outputs miss at placement only, where ``dec_clk`` is ideal and
its tree's 2 ns are missing. The routed layout of F2, after the routed
repair, gave sign-off's ``func150`` slow setup +0.261 ns without fill and
+0.208 ns with it, and hold +0.134 ns at the fast corner. The RLS engine
met at +0.283 ns (``fault`` to ``p_entry[83]``), so the engine's steps
close in one cycle with the RTL unchanged: synthesized against 6.666 ns,
its multipliers and normalizer came out about 1.1 ns faster than release
1.3's, and no RTL change for timing was made.

F2's SRAM read registers were not at their macros: global placement had
drawn the snapshot stores' registers towards their loads, up to 640 um
from the data pins (``u_snapshot_ram0.rdata[0]`` at (1321, 881) against its
pin at (683, 453)).

Read registers at their pins (F3)
---------------------------------

The placement stage now puts each read register 12 um out from the data
pin that feeds it, with any buffer that timing-driven placement put in
between, and keeps it where the legalizer seats it. The registers then lie
16 to 52 um from their pins, and the slow ``func150`` read path rose from
+0.261 to +0.645 ns at sign-off. The RLS engine fell to +0.160 ns, because
the routed repair stopped at +0.121 ns of its 0.27 ns margin. Its log
reported setup violations left unrepaired while 919,928 um2 (119.4% of the
cells) stood free, because further steps gained less than they cost.

Repair priced by area (F4)
--------------------------

The router's repair weighs 1% of the period against 1.2% of area by
default. With 20% (``REPAIR_OPT_CONFIG`` in the tools' include) the routed
repair reached +0.256 ns of flow slack, and sign-off gave +0.264 ns
without fill (``stage[12]`` to ``p_entry[86]`` in the RLS engine).

.. list-table:: Sign-off ``func150`` setup by group, slow corner, no fill
   :header-rows: 1

   * - group
     - F1 (release 1.3)
     - F2
     - F3
     - F4
   * - RLS engine
     - -0.194
     - +0.283
     - +0.160
     - +0.264
   * - SRAM reads
     - -0.053
     - +0.261
     - +0.645
     - +0.544
   * - register read
     - +0.800
     - +1.019
     - +0.770
     - +0.953
   * - DFE
     - -0.299
     - +0.329
     - +0.262
     - +0.388
   * - FFEs
     - -0.106
     - +0.349
     - +0.257
     - +0.350
   * - clock gate enables
     - +0.918
     - +1.070
     - +1.218
     - +0.520

The read registers moved out (F5)
---------------------------------

At 12 um from the macro edge, just beyond the 10 um row cut, the read
registers crowded the gcells along the inner rows' pin edges: F4's global
route overflowed by one track on two edges, one under the N snapshot
store's pin edge and one beside the E store's. At 20 um, and held within
the macro's span along the edge, one edge stayed a track over, at the N
stack's exit, where the FFE bank's read words leave the pin channel. The
routed layout then started at -0.078 ns before the routed repair, which
stalled at +0.145 ns on the RLS multipliers (``g_multiplier[1]``
``product[30]``): it sized 97 cells and took its buffering steps back. The
routed wires had cost those paths 0.3 ns against the global routes.

Setup built at placement (F6)
-----------------------------

The routed repair can only size cells, so the slack it needs is now built
earlier: setup repair at placement and after the clock tree aims at 0.3 ns
in hand. Cell area after placement rose by 0.7%, global route has no
overflow, and the routed layout starts at +0.207 ns and ends at +0.261 ns
after the routed repair. Sign-off's slack, clocks and electrical checks
pass, with ``func150`` setup +0.315 ns at the slow corner (the RLS engine,
``restart_pending`` to ``p_entry[44]``) and hold +0.087 ns at the fast one.

.. list-table:: Sign-off ``func150`` setup by group, slow corner, no fill (F6)
   :header-rows: 1

   * - group
     - worst (ns)
     - worst path
   * - RLS engine
     - +0.315
     - ``restart_pending`` to ``p_entry[44]``
   * - SRAM reads
     - +0.510
     - ``u_snapshot_ram1`` to ``rdata[4]``
   * - register read
     - +1.125
     - ``mem_target[0]`` to ``mem_data0_reg[1]``
   * - DFE
     - +0.379
     - ``taps[21]`` to ``presum[12]``
   * - FFEs
     - +0.351
     - ``u_ffe2.coeffs[18]`` to ``product[108]``
   * - combiner
     - +0.417
     - ``u_ffe1.y[1]`` to ``product[54]``
   * - converter inputs
     - +0.453
     - ``adc_data[2]`` to a scan input of ``u_profile``
   * - clock gate enables
     - +1.000
     - ``dp_rst_n_reg`` to ``u_snapshot0.u_access_gate``

F6 was built in a clone of commit 61d003c with the two margins added, in a
folder of its own, from a copy of the main build's synthesized netlist. The
main build at commit 7e22118, whose flow differs from it only in comments,
gave a final DEF byte for byte equal to it
(``80588c4500f66612685a3a0e11b893fba23e1298444509e8349c385e9b8dbc10``).

Record run (W18)
----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 7e22118, in the main
build, rebuilt the layout of F6 (the same final DEF) and ran the whole
sign-off and every own step, in 61 minutes::

    PASS  slack        63 of 63 items passed, 153 s
    PASS  clocks       33 of 33 items passed, 238 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  faults       16 of 16 items passed, 392 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record
    31 passed, 0 failed

.. list-table:: Slack by mode and corner, without and with the fill (W18, ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - with fill
     - hold
     - with fill
   * - ``func150``
     - slow
     - +0.315
     - +0.223
     - +0.435
     - +0.391
   * - ``func150``
     - typical
     - +1.032
     - +0.998
     - +0.247
     - +0.226
   * - ``func150``
     - fast
     - +1.435
     - +1.414
     - +0.087
     - +0.114
   * - ``func``
     - slow
     - +1.149
     - +1.057
     - +0.435
     - +0.391
   * - ``func``
     - fast
     - +2.269
     - +2.248
     - +0.087
     - +0.114
   * - ``shift``
     - slow
     - +2.389
     - +2.055
     - +0.435
     - +0.376
   * - ``shift``
     - fast
     - +6.641
     - +6.526
     - +0.087
     - +0.095

The worst ``func150`` path is in the RLS engine, ``restart_pending`` to
``p_entry[44]``, +0.315 ns and +0.223 ns with the fill. The clock report
gives a core-clock skew of 0.288 ns and an insertion of 2.313 ns at the
slow corner (0.123 and 0.999 ns at the fast one), 115 gate enables with at
least +1.005 ns of setup (``func150``, slow) and +0.192 ns of hold (fast),
and the 432 SRAM read registers 24 to 48 um from their pins, clocked
-0.058 to +0.181 ns from their macro's ``A_CLK``. The workload takes
66.38 mW, and the fast bin 74.68 mW with the dynamic part times 1.125.
The drop is 3.02 mV on VDD and 2.57 mV on VSS (0.25% and 0.21%, limit
1.42%), and at 1.406 times the workload's current the worst item carries
0.285 of 70% of its limit (a VDD Metal1 rail). The strict antenna deck
found no violation in 1,233 s, and the IRQ_LOW bench passed 902 checks on
the RTL, the synthesized and the final netlist.

Clean release run (W19)
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
2fb7512 beside the locked limits, with an empty build folder, took
42 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  faults       16 of 16 items passed, 174 s
    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels
    31 passed, 0 failed

Its final DEF has the SHA-256 of W18's and F6's (``80588c45...``), and
its figures are W18's. CI (``.ci/run`` on a clean checkout with an empty
HOME) ended ``25 passed, 0 failed`` on commit 7e22118 in 15 min 53 s and
on commit 3059f35 in 18 min 13 s.

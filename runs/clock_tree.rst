Clock tree and global route runs T1, G1, T2 and G2
==================================================

T1 built the clock trees (stage 4_1_cts) and G1 the global route (5_1_grt)
on the placement of commit 7dfed9d (run P5), in a clean checkout, with
``make place cts global_route clock_report`` and
``make clock_report CLOCK_STAGE=5_1_grt`` on 6 threads. The stages took
17 s and 8 s.

The core clock leaves its pad in the SW corner on a trunk of five
``sg13g2_buf_16`` along the south channel and diagonally to the core centre,
where the tree starts. The five clock gates and the inverter in front of the
falling-edge ``dec_clk`` register take the clock from branch buffers one and
two trunk stages early. ``adc_clk``, ``spi_sclk`` and ``dec_div_clk`` get
trees from their multiplexer outputs. After the tree the constraints are read
again, setup and hold are repaired at both corners with a hold margin of
0.1 ns, and the cells are legalized. The tree added 844 buffers and
inverters, and hold repair 296 after the tree and 108 after global route.

First trees and their causes:

* The first trees had 1.07 to 1.12 ns of skew at the slow corner, because
  the trees behind the clock gates add 0.4 to 0.8 ns, and the tree builder
  does not balance them when it builds from a list of nets. Feeding the gates
  from a branch one trunk stage early fixed that.
* ``dec_clk_reg`` came out 3.09 ns late. The pad's falling output is
  0.65 ns slower than its rising one at the slow corner, and an inverter
  follows it. The early branch brought it to 2.07 ns.
* The tree builder's own balancing delayed one gated FFE tree by 0.3 ns, and
  without a skew bound it spent skew on timing: 0.690 ns with neither
  option, 0.745 ns with the balancing off alone, 0.504 ns with the bound
  alone, and 0.372 ns with both, which is what the flow uses.

.. list-table:: Clock latency from the port, one corner per session
   :header-rows: 1

   * - clock
     - run
     - slow min / max / spread (ns)
     - fast min / max / spread (ns)
   * - ``core_clk``
     - T1
     - 1.857 / 2.230 / 0.372
     - 0.848 / 1.062 / 0.214
   * - ``core_clk``
     - G1
     - 1.752 / 2.129 / 0.377
     - 0.772 / 0.956 / 0.184
   * - ``adc_clk``
     - G1
     - 1.338 / 1.557 / 0.219
     - 0.588 / 0.720 / 0.133
   * - ``spi_sclk``
     - T1
     - 1.447 / 1.452 / 0.004
     - 0.670 / 0.698 / 0.028
   * - ``dec_div_clk``
     - G1
     - 3.155 / 3.160 / 0.005
     - 1.373 / 1.378 / 0.005

The core clock meets its limits of 3.5 ns insertion and 0.6 ns skew over
all 4,572 register and SRAM clock pins at both corners. The 48 converter
capture registers lie within 0.136 ns of their mean at the slow corner,
against 0.3 ns.

.. list-table:: Slack, both corners in one session, estimated parasitics
   :header-rows: 1

   * - point
     - slow setup WNS
     - slow hold WNS
     - fast setup WNS
     - fast hold WNS
   * - after the tree, before repair
     - +0.306
     - -0.870
     - +1.894
     - -0.347
   * - T1, after repair
     - +0.387
     - +0.101
     - +1.944
     - +0.100
   * - G1, global-route parasitics
     - +0.401
     - +0.049
     - +2.174
     - +0.015
   * - G1, after hold repair
     - +0.401
     - +0.192
     - +2.158
     - +0.100

The decision outputs, timed against ``dec_clk`` in a session for each
corner, have at least 3.1 ns of setup and 2.5 ns of hold slack. The worst
clock-pin slew at the typical corner is 0.101 ns, against 0.150 ns.

Global route runs signals on Metal2 to Metal5. With the layer adjustment of
0.65 on Metal2 that the closing notes give for this kit, 226 tracks
overflowed on 215 gcell edges, nearly all vertical, over the RLS engine and
the core centre::

    Metal2   361860   73576   20.33%   0 / 1 / 1
    Total   2325974  462376   19.88%   1 / 2 / 7
    overflow: 7 tracks on 7 gcell edges

At 0.65 Metal2 kept only 31% of its tracks while Metal3 and Metal5 stayed
under a quarter full, so we lowered the Metal2 reserve to 0.5. Seven
overflowing edges remain, all over the RLS engine (923 of the 1,159 cells in
that window are ``u_rls``), where the placement density is 0.64 against 0.53
to 0.59 elsewhere and rebuffer chains from placement repair cross it. The
placement without a tree overflows in the same place, so the fix belongs to
placement: padding or a lower density over the RLS engine.

A netlist written from the G1 database was proved equivalent to the RTL with
``scan_en`` and ``test_mode`` at 0, and all four chains flushed in the scan
shift simulation. Not run: detailed routing, extraction, antennas and
sign-off. The clock-report run that sets the skew limit to 0.01 ns fails as
it must.

Runs T2 and G2
--------------

The seven overflowing edges of G1 lay in (1080 to 1275, 640 to 677) um over
the RLS multiplier arrays, five on Metal4, one on Metal2 and one on Metal5::

    Total   1 / 2 / 7
    GRT-9011 Tightest area (1152.0, 648.0) (1180.8, 676.8) um: 99%

Placement density in 50 um bins averaged 0.635 there, with peaks of 0.76. The
placer had not seen it: without the router's layer adjustments it judged
congestion against more tracks than the router has, and read its worst
1% at 1.077 of the target. Placement now sets the same adjustments, runs
routability-driven with an aim of 0.9 (the tree and hold repair add their
wires later), and pads every cell of the RLS engine by one site on each side.
Turning off the placer's own timing repair instead made it worse (99 edges).
Each change was first tried alone; the padding and the routability aim
together gave the best result, and a lower target density did not help.

T2 and G2 are the clock tree and global route of the CI placement P6 of
commit 5da674b, built with ``make cts global_route clock_report`` on 6
threads (16 s and 7 s).

.. list-table::
   :header-rows: 1

   * - figure
     - G1
     - G2
   * - overflow
     - 7 tracks on 7 edges
     - 3 tracks on 3 edges, at SRAM pin-channel ends
   * - density over the RLS engine
     - 0.635
     - 0.537
   * - setup WNS slow / fast (ns)
     - +0.401 / +2.158
     - +0.642 / +2.108
   * - hold WNS slow / fast after repair (ns)
     - +0.192 / +0.100
     - +0.193 / +0.100
   * - core clock insertion / skew, slow (ns)
     - 2.230 / 0.372 (T1)
     - 2.191 / 0.350 (T2)
   * - core clock insertion / skew, fast (ns)
     - 1.062 / 0.214 (T1)
     - 1.076 / 0.228 (T2)

The three edges left are two at the east end of the north stack's pin
channel, where ``u_snapshot_ram1`` ends before ``u_ffe_bank1``, and one at
the top of ``u_snapshot_ram0``'s pin edge. Extending the pin channels'
partial blockage to the end of the outer SRAM is the next thing to try. The
padding is set only in the placement session; whether it holds in the later
legalizations was not checked.

Clock tree and global route runs T1 and G1
==========================================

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

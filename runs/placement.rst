Placement runs P1 to P4
=======================

P1 placed the S1 netlist on the designed floorplan: pad ring, four SRAM
stacks pinwheel fashion, the grid, four scan chains of 1,311 flops and a
``scan_en`` tree. Utilization was 49.8%, and the slow corner with ideal clocks
gave WNS -0.65 ns and TNS -9.6 ns. The worst paths were:

* ``u_bist.data_value`` to ``A_BIST_DIN`` of ``u_dfe_bank``, 8.4 ns through
  15 buffers, because one register drives the BIST data of all eight SRAMs
  across the die,
* ``u_rls.p_entry`` at -0.47 ns,
* ``dec_data[0]`` at -0.20 ns, of which 0.34 ns are an AND gate and the scan
  output multiplexer in front of the pad.

P2 placed the S2 netlist, whose core clock was no longer relaxed, and added a
sizing-only timing repair at placement. The BIST and RLS paths then met, and
only the decision outputs were left: WNS -0.23 ns, TNS -0.66 ns.

P3 held the decision launch registers and the ``dec_clk`` register in front
of their pads and kept each chain on one clock source, with falling-edge
flops at the chain heads. WNS stayed at -0.26 ns on the decision outputs.
These paths are timed against ``dec_clk``, a generated clock on the output
port whose latency through its register and the 16 mA pad (about 4.6 ns)
counts only once clocks are propagated. With propagated clocks on the
synthesized netlist the same paths show +0.3 ns, so they are judged after the
clock tree.

P4 placed the S3 netlist. Placement, grid and macros pass in sign-off, and
the early sign-off run passes. P5 is the CI run on a clean checkout of commit
7dfed9d, whose burst controller gained 373 cells for the correlator's
wildcard mask; its figures are those of the README.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - shift setup / hold (ns)
     - utilization
   * - P1
     - -0.65
     - -9.6
     - -0.67
     -
     - 49.8%
   * - P2
     - -0.23
     - -0.66
     - -0.66
     -
     - 49.3%
   * - P3
     - -0.26
     - -0.75
     - -0.62
     - +2.27 / -0.62
     - 49.3%
   * - P4
     - -0.24
     - -0.71
     - -0.67
     - +2.27 / -0.62
     - 47.0%
   * - P5
     - -0.27
     - -0.75
     - -0.68
     - not read
     - 47.0%

Hold misses are on the converter inputs and the SRAM data inputs, before any
clock tree and hold repair. The vectorless drop of P4 was 1.33% on VDD and
1.24% on VSS at 150 mW in the core, against 1.6%, with one hot spot in the
DFE pre-sum. Not run: global routing of the 40 um pin channels, the clock
tree, and the drop at the workload's own activity.

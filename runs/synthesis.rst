Synthesis runs S1 to S3
=======================

S1 was the first synthesis of the full RTL at 8 FFE taps per aperture. It
gave 54,963 cells, and its ideal-clock report missed 7.5 ns by up to 1.92 ns
in the RLS denominator, the DFE pre-sum, the FFE coefficient update and the
RLS products. The log showed why the miss was so wide: it reported the
clock of 7.50 ns missed by 13.28 ns on the path from ``spi_cs_n`` to
``u_core.u_spi/u_frame_sync.stage1``.

The ``spi_cs_n`` input has a 20 ns input delay against ``spi_sclk``, and its
new core-clock synchronizer fell under the 7.5 ns bound of the
``spi_sclk`` to ``core_clk`` crossing. Synthesis then relaxed the whole core
clock and built slow adders everywhere. We gave that synchronizer its own
bound from the pin (27.5 ns, one SPI clock before the response is used)
in the crossing constraints.

S2, with the bound in place, gave 52,274 cells and 5,315 registers against
the plan's 32,000 cells. The specification lets ``FFE_TAPS`` take 6 to 10, to
come nearest the planned count, so we set it to 6. The reference model and
every case were generated again for 6 taps, and the trained cases still
equalize without a payload error.

S3 is that RTL, now synthesized with the layout platform's Liberty and LEF,
which placement and sign-off read too. It gave 48,130 cells and 5,039
registers, and the layout estimate misses the clock by 0.33 ns, on the
recovery of the SPI reset against ``core_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - S2 cells (8 taps)
     - S3 cells (6 taps)
   * - three FFEs
     - 17,527
     - 14,321
   * - RLS
     - 16,740
     - 15,997
   * - rest
     - 18,007
     - 17,812
   * - total
     - 52,274
     - 48,130

The count stays about 50% above the plan. The RLS engine alone is 16,000
cells against 6,000: its four 16 x 16 multipliers take about 5,200 and the
block-floating-point normalization of ``P`` about 1,800. We have not cut its
word lengths, because the model showed that the 16-bit operands are what the
engine needs to stay stable at 30 dB. A smaller multiplier plan is the next
step for the size, and needs the same review as any change of the
architecture.

S1 was proved equal to its RTL in 20 s. S2 was not checked, and S3 is
checked in the CI runs.

Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row below is a fault they showed with a concrete case, the fix that
the specification now carries, and the test or run that covers it. A second
reading of the plan added rows 12 to 16. The status column says whether the
named test or run exists and passes at the commit that the README gives.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A side's snapshot buffer, FFE bank and lane gap need 1,481 um against
       1,460 um between the pad channels. As single strips the eight SRAMs
       need about 5,340 um of edge against 5,060 um.
     - high
     - One two-row stack per side (about 785 x 225 um), pinwheel fashion,
       each lane entering through the remaining 600 um of its side.
     - floorplan stage with macro positions by query; floorplan check;
       global route with no overflow
     - see README
   * - 2
     - A pair-wide elastic buffer written 4 pairs per 3 ``adc_clk`` cycles
       steps its Gray pointer by 2 or 4, so a sample between two changed bits
       reads a pointer that was never written.
     - high
     - The buffer holds 16-bit bus words, one write per ``adc_clk`` cycle,
       and the gearbox is on the ``core_clk`` side. One write pointer and one
       read pointer serve all three apertures.
     - bench run ``test=ppm`` (clocks at +-100 ppm, random phase, every pair
       checked); sign-off crossings
     - see README
   * - 3
     - A 48-bit group spans three bus words and nothing marks the first, so
       after a converter-side reset released in two of three phases every
       sample is scrambled unseen.
     - high
     - Word alignment against the converter's pattern with one slip at a
       time, a lock bit per aperture, and no sample used before lock.
     - bench run ``test=ppm`` (converter-side reset at each of the three
       phases, relock, no decision before release)
     - see README
   * - 4
     - The SPI reset was released by a synchronizer on ``spi_sclk``, which
       idles between frames, so the first two edges of the first frame after
       reset were lost.
     - high
     - The slave is held in reset by ``rst_n`` low or ``spi_cs_n`` high and
       released by ``spi_cs_n`` falling, timed as recovery against the first
       ``spi_sclk`` edge.
     - bench run ``test=resets`` (a write in the first frame after each
       reset, read back); sign-off recovery slack on ``spi_sclk``
     - see README
   * - 5
     - One RLS iteration with a radix-4 divider and registered multipliers
       takes 18 to 20 cycles against 16, and iterations cannot overlap.
     - high
     - Reciprocal by seed table and one Newton-Raphson step on the four
       multipliers, the outer product formed meanwhile, and a schedule of at
       most 14 cycles.
     - RLS unit bench against the model; bench assertion in the workload
       run that each iteration writes its weights 11 cycles after it starts;
       placed slow-corner timing of the RLS paths
     - see README
   * - 6
     - At 9 or 10 FFE taps a profile of 16-bit coefficients does not fit two
       64-bit words, and a node that was never saved restores whatever the
       SRAM held.
     - medium
     - A profile stores the upper min(16, 128 / ``FFE_TAPS``) bits of each
       coefficient, and a profile-valid register makes an unsaved node
       restore the default profile.
     - bench run ``test=bursts`` (restore of a saved and an unsaved node,
       taps checked against the model); synthesis at the chosen ``FFE_TAPS``
     - see README
   * - 7
     - SRAM pins are on the bottom edge, so MX turned the north macros' pins
       toward the pad channel, and on the rotated W and E macros the Metal4
       supply pins run parallel to Metal5.
     - medium
     - N in R0, S in MX, W in R90, E in R270. Over the rotated stacks the
       vertical TopMetal1 straps reach the Metal4 pins by via stacks.
     - floorplan check (orientation); sign-off macros and grid checks
     - see README
   * - 8
     - With the forwarded clock at mid-period the decision outputs had 0.1 to
       0.6 ns left for pad skew, and failed with 4 mA pads.
     - medium
     - ``dec_clk`` rises 11.25 ns after each launch (a register on the
       falling ``core_clk`` edge), on matched 16 mA pads.
     - sign-off output setup and hold on ``dec_data`` and ``dec_valid`` in
       ``func`` at the slow and fast corners
     - see README
   * - 9
     - The ``adc_clk`` tree to the far W and E capture registers is about
       1.1 ns, more than the 1.0 ns minimum input delay, so hold fails unless
       planned. The clock mux had been placed 3.4 mm away.
     - medium
     - Pin timing for the converter budget, capture registers in the pad
       channels with hold delay on the inputs, and the ``adc_clk`` mux beside
       its pad.
     - sign-off input hold on ``adc_data`` at both corners; port-register
       window in the clocks check
     - see README
   * - 10
     - ``scan_en`` was held by case analysis in both modes, so its own paths
       and the capture cycle were never timed.
     - low
     - ``scan_en`` stays a timed input in ``shift``.
     - sign-off constrained and slack in ``shift``; the early sign-off run
       in CI
     - see README
   * - 11
     - The SRAM datasheet allows no access in the cycle before or after
       ``A_BIST_EN`` changes, and snapshot writes every fourth cycle would
       land there.
     - low
     - The SRAM wrappers hold both enables low around the change, and the
       snapshot pauses while BIST runs.
     - wrapper assertion; bench run ``test=bist`` (BIST entered and left in
       mid-traffic)
     - see README
   * - 12
     - Nothing absorbs the ppm offset between ``adc_clk`` and ``core_clk``:
       at 100 ppm a half-full buffer runs dry after about 400 us and then
       returns stale words out of alignment.
     - high
     - The limits are stated (100 ppm, bursts of at most 16,384 symbols),
       the buffer recentres between bursts by skipping or pausing whole
       groups in all apertures together, and overflow and underflow set
       sticky flags.
     - bench run ``test=ppm`` (long run at both extremes, no flag during a
       burst, decisions correct)
     - see README
   * - 13
     - Apertures that start one core cycle apart after a reset stay one
       symbol apart with every lock bit set, so the combiner adds different
       symbols.
     - high
     - One shared write pointer, one read pointer and one common release of
       all three apertures in the same core cycle.
     - bench run ``test=ppm`` with random clock phase (decisions against the
       model); the front-end unit bench
     - see README
   * - 14
     - Raising ``spi_cs_n`` shortly after the 32nd edge cleared the received
       word before the core had taken it.
     - high
     - The word and the request toggle are kept in registers that only
       ``rst_n`` clears; ``spi_cs_n`` resets only the bit counter and the
       shift state.
     - bench run ``test=spi`` (``spi_cs_n`` raised at the earliest time the
       port limits allow after the 32nd edge)
     - see README
   * - 15
     - An RLS iteration in flight at a profile restore writes the old node's
       updated weights over the restored ones.
     - medium
     - A restore drops any iteration in flight, sets ``P`` to its initial
       value and restarts the 16-symbol count. The burst controller also
       waits for the last iteration before it saves.
     - bench run ``test=bursts`` (back-to-back bursts, weights against the
       model)
     - see README
   * - 16
     - With a negative combining weight, sign-sign LMS of the FFE taps moves
       them the wrong way and they run to saturation.
     - medium
     - Each aperture's FFE update is multiplied by the sign of its weight,
       delayed to match the error, and held while the weight is 0.
     - bench run ``test=common_noise`` (noise common to two apertures,
       negative weight, taps bounded and decisions correct)
     - see README

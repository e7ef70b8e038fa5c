Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row below is a fault they showed with a concrete case, the fix that
the specification now carries, and the test or run that covers it. A second
reading of the plan added rows 12 to 16. Rows 17 to 19 are weaknesses that
the reference model and the testbench showed later. The status column says
whether the named test or run exists and passes at the commit that the README
gives. Runs named W2, W3, R5, A1 and A2 are recorded in ``runs/``. Row 20
is the change of outline at RTL freeze, read against the requirements, the
plan and the built layout's records. Rows 21 to 25 are the reading of
release 1.1 before its change. Rows 42 and 43 are faults of the layout that
the kit's rule decks showed on cuts of the final GDS, where sign-off reads
no marker.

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
     - ``flow/macros.tcl`` (positions by query); ``tests/check_floorplan.py``
       in CI; global route with no overflow
     - placed and checked at the 2,240 um outline (784.48 x 243.14 um
       stacks, 60 um pin channels); global route with no overflow (run W5,
       after the strap and density changes of runs F8 to F15), routed with
       no marker
   * - 2
     - A pair-wide elastic buffer written 4 pairs per 3 ``adc_clk`` cycles
       steps its Gray pointer by 2 or 4, so a sample between two changed bits
       reads a pointer that was never written.
     - high
     - The buffer holds 16-bit bus words, one write per ``adc_clk`` cycle,
       and the gearbox is on the ``core_clk`` side. One write pointer and one
       read pointer serve all three apertures.
     - bench runs ``test=ppm`` at +100 and -100 ppm with random phase;
       front-end unit bench (every pair checked); sign-off crossings
     - passes
   * - 3
     - A 48-bit group spans three bus words and nothing marks the first, so
       after a converter-side reset released in two of three phases every
       sample is scrambled unseen.
     - high
     - Word alignment against the converter's pattern with one slip at a
       time, a lock bit per aperture, and no sample used before lock.
     - bench run ``test=ppm`` (converter-side reset released in each of the
       three word phases, relock, no decision before release)
     - passes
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
     - passes; recovery slack met in sign-off run W2
   * - 5
     - One RLS iteration with a radix-4 divider and registered multipliers
       takes 18 to 20 cycles against 16, and iterations cannot overlap.
     - high
     - Reciprocal by seed table and one Newton-Raphson step on the four
       multipliers, the outer product formed meanwhile, and a schedule of at
       most 14 cycles.
     - RLS unit bench (weights bit-exact, written exactly 15 cycles after
       each capture); bench run ``test=workload`` (final weights against the
       model, which applies them from symbol m+16); placed slow-corner timing
       of the RLS paths
     - passes; RLS paths meet in sign-off run W2
   * - 6
     - At 9 or 10 FFE taps a profile of 16-bit coefficients does not fit two
       64-bit words, and a node that was never saved restores whatever the
       SRAM held.
     - medium
     - A profile stores the upper min(16, 128 / ``FFE_TAPS``) bits of each
       coefficient, and a profile-valid register makes an unsaved node
       restore the default profile.
     - bench run ``test=bursts`` (restore of a saved, an unsaved and a
       preloaded node, taps and bank words against the model); synthesis at
       ``FFE_TAPS`` = 6
     - passes
   * - 7
     - SRAM pins are on the bottom edge, so MX turned the north macros' pins
       toward the pad channel, and on the rotated W and E macros the Metal4
       supply pins run parallel to Metal5.
     - medium
     - N in R0, S in MX, W in R90, E in R270. Over the rotated stacks the
       vertical TopMetal1 straps reach the Metal4 pins by via stacks.
     - ``tests/check_floorplan.py`` (orientation, seen to fail on a turned
       macro); sign-off macros and grid checks
     - passes; sign-off macros and grid pass in run W2
   * - 8
     - With the forwarded clock at mid-period the decision outputs had 0.1 to
       0.6 ns left for pad skew, and failed with 4 mA pads.
     - medium
     - ``dec_clk`` rises 11.25 ns after each launch (a register on the
       falling ``core_clk`` edge), on matched 16 mA pads.
     - sign-off output setup and hold on ``dec_data`` and ``dec_valid`` in
       ``func`` at the slow and fast corners
     - passes in sign-off run W2 at every corner; at least 3.26 ns of setup
       and 2.44 ns of hold slack in the clock report on the final views
   * - 9
     - The ``adc_clk`` tree to the far W and E capture registers is about
       1.1 ns, more than the 1.0 ns minimum input delay, so hold fails unless
       planned. The clock mux had been placed 3.4 mm away.
     - medium
     - Pin timing for the converter budget, capture registers in the pad
       channels with hold delay on the inputs, and the ``adc_clk`` mux beside
       its pad.
     - sign-off input hold on ``adc_data`` at both corners; port-register
       window in the clocks check; the project's clock report
     - passes in sign-off run W2; capture registers within 0.113 ns of
       their mean at the slow corner
   * - 10
     - ``scan_en`` was held by case analysis in both modes, so its own paths
       and the capture cycle were never timed.
     - low
     - ``scan_en`` stays a timed input in ``shift``.
     - sign-off constrained and slack in ``shift``; the early sign-off run
       in CI
     - passes in sign-off run W2
   * - 11
     - The SRAM datasheet allows no access in the cycle before or after
       ``A_BIST_EN`` changes, and snapshot writes every fourth cycle would
       land there.
     - low
     - The SRAM wrappers hold both enables low around the change, and the
       snapshot pauses while BIST runs.
     - wrapper assertion; SRAM wrapper unit bench; bench run ``test=bist``
       (BIST entered and left in mid-traffic)
     - passes
   * - 12
     - Nothing absorbs the ppm offset between ``adc_clk`` and ``core_clk``:
       at 100 ppm a half-full buffer runs dry after about 400 us and then
       returns stale words out of alignment.
     - high
     - The limits are stated (100 ppm, bursts of at most 16,384 symbols),
       the buffer recentres between bursts by skipping or pausing whole
       groups in all apertures together, and overflow and underflow set
       sticky flags.
     - bench runs ``test=ppm`` at both extremes (no flag during a burst,
       decisions correct); front-end unit bench over a burst of 16,384
       symbols at both extremes
     - passes; see row 17
   * - 13
     - Apertures that start one core cycle apart after a reset stay one
       symbol apart with every lock bit set, so the combiner adds different
       symbols.
     - high
     - One shared write pointer, one read pointer and one common release of
       all three apertures in the same core cycle.
     - front-end unit bench (all three apertures deliver the same group);
       bench runs ``test=ppm`` with random clock phase
     - passes
   * - 14
     - Raising ``spi_cs_n`` shortly after the 32nd edge cleared the received
       word before the core had taken it.
     - high
     - The word and the request toggle are kept in registers that only
       ``rst_n`` clears; ``spi_cs_n`` resets only the bit counter and the
       shift state.
     - bench run ``test=resets`` (``spi_cs_n`` raised right after the 32nd
       edge, write read back)
     - passes
   * - 15
     - An RLS iteration in flight at a profile restore writes the old node's
       updated weights over the restored ones.
     - medium
     - A restore drops any iteration in flight, sets ``P`` to its initial
       value and restarts the 16-symbol count. The burst controller also
       waits for the last iteration before it saves.
     - bench run ``test=bursts`` (back-to-back bursts 32 idle symbols
       apart, weights against the model)
     - passes
   * - 16
     - With a negative combining weight, sign-sign LMS of the FFE taps moves
       them the wrong way and they run to saturation.
     - medium
     - Each aperture's FFE update is multiplied by the sign of its weight,
       delayed to match the error, and held while the weight is 0.
     - bench run ``test=common_noise`` (noise common to two apertures, a
       weight near -1.6, final taps and every decision against the model)
     - passes
   * - 17
     - While a preamble slides in, the match count stays near 32, so the
       rule that allows a recentring skip only below a count of 44 does not
       keep the skip out of a preamble. A skip 30 symbols into a preamble
       misaligns its first part and the burst is lost. A skip decided up to
       10 symbols before ``n0`` drops ``n0`` or header symbols, which no
       count at the decision can see.
     - medium
     - A skip marks the first pair after it, and the correlator shifts in
       four wildcards that count as matches, so a skip that drops only
       symbols before ``n0`` keeps the alignment. A lookahead matches the
       newest 48 symbols against preamble bits 0 to 47 at
       ``PRE.THRESH`` less 16 and holds recentring off for 24 symbols, from
       16 symbols before ``n0``. A skip that would start at preamble symbol
       54 or later waits for the end of the burst. The rule on the match
       count is removed.
     - burst unit bench (skips 5, 30 and 58 symbols into a preamble at
       ``PRE.THRESH`` = 64; skips asked at every position from 12 symbols
       before the preamble to 90 symbols into it, with the front end's
       decision delay, ``n0``, node ID and every training reference
       checked); front-end unit bench (mark on the first pair after the
       dropped group, permission taken in the last cycle of a group alone,
       mark three cycles after the decision); bench run
       ``test=skip_sweep`` (a skip at every position from 8 symbols before
       the preamble to its last symbol, ``n0``, node ID and decisions
       checked)
     - passes; on the frozen RTL the bench run lost the bursts with the skip
       at positions 60 to 63
   * - 18
     - The first RLS iteration after a restart scales ``P`` by its own
       input, so a capture on a closed-eye symbol can throw the weights to
       the limit of Q2.13. The first model sweep found it in 1 of 12 seeds
       with one pulse shape on all three apertures.
     - low
     - The first iteration scales ``P`` by the peak of the signal since the
       restart, the OR of the magnitudes of every ``y_i`` the engine has
       seen, so a closed-eye capture gets a small first step. The schedule
       keeps 14 cycles on four multipliers.
     - ``tests/rls_seed_sweep.py`` (model, 24 seeds on each committed
       channel and on six channels with one pulse shape on all apertures);
       RLS unit bench with ``rls_restart.hex`` and ``+weight_limit``; bench
       run ``test=one_pulse`` (the saturating seed, a timed read of the
       weights in the first iteration's window)
     - passes; in run A1 before the fix 17 of 216 sweep runs and 192 unit
       bench weight writes reached the limit, in run A2 none
   * - 19
     - On the turbid channel the raw correlator missed about 7% of
       preambles at the reset threshold of 60 of 64.
     - low
     - The cases set ``PRE.THRESH`` to 56. A threshold is a setting of the
       receiver, so the reset value stays.
     - bench runs ``test=workload`` and ``test=bursts`` at 56
     - passes at 56
   * - 20
     - The first layout's 85 um pad slots left 100 um of gaps on each side
       that no rule of the kit needs, on a die of 2,340 um. At 2,240 um with
       abutted pads the estimates were lanes of about 332 um, 47% cell
       utilization and track use up from 20% to 22%. It was not settled
       whether the 0.76 mm2 centre and the RLS padding hold congestion.
     - medium
     - Die of 2,240 um with 80 um pads abutted. Global route first
       overflowed 142 tracks on 127 edges. Blockages behind the stacks and
       on the pin-channel exits, padding on the register file and profile
       unit, 40% kept back on Metal2 and Metal3 and upright straps every
       50.4 um brought it to 2 tracks on 2 edges, all with free tracks.
       Straps moved by half their spacing off the pin-channel exit corners,
       one site of padding on the snapshot units and a placement density
       of 0.64 cleared the last two.
     - placement and global route of the 2,240 um layout (runs F1 to F15,
       ``runs/outline_2240.rst``); whole sign-off run W5
       (``runs/signoff.rst``)
     - closed; no overflow, and run W5 signs off at 2,240 um

Release 1.1: power and area recovery
------------------------------------

Clock gates on every enabled register group and an RLS engine on three
multipliers were read against the specification's RLS sections, the
engine's RTL and its synthesis records before the change. Schedule cycle 0
is ``c(m)+9`` and the weights are written at the end of ``c(m)+20``. Each
row got its check before the engine was rebuilt, and each check was seen to
fail on a planted fault (``make rls-faults``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 21
     - Three multipliers that start in cycle 0 must issue ``t`` and the
       three ``g0 h`` products in cycle 7, so the weights are written in
       cycle 12 and every iteration differs from the model. Two multipliers
       cannot meet the deadline at all.
     - high
     - ``h`` is formed around a ring from launch cycle 2, when ``P`` and
       ``xn`` are valid, ``u`` is registered, and the weights stay in
       cycle 11.
     - assertion ``weight_write_cycle`` of the RLS unit bench; the locked
       bench's decisions
     - closed; 19 unit runs and 12 bench runs pass, fault
       ``rls_weight_late`` caught
   * - 22
     - With ``h`` formed earlier, the next iteration reads ``P`` in
       ``c(m)+23`` and the next capture in ``c(m)+21`` overwrites ``xn``,
       ``a`` and ``a_p``. ``P`` work moved into cycles 14 and 15 gives
       every iteration a stale ``P``.
     - high
     - ``xn`` is last read in cycle 2 and ``a`` in cycle 6, and ``P`` is
       written in cycles 12 and 13.
     - assertion ``p_write_cycle``; noise on ``xn`` and ``x_shift`` in cycles
       12 and 13 of every unit run; back-to-back captures of the unit cases
     - closed; faults ``rls_p_late`` and ``rls_shift_t_live`` caught
   * - 23
     - A shared normalizer serializes the restart: a capture in the cycle
       after a restart reads ``P`` before normalization ends, and the
       loss-of-definiteness restart in cycle 12 mixes early-normalized
       entries with the restart diagonal.
     - high
     - A pending restart selects ``diag(PINIT)`` and exponent 30 at the
       normalizer input and loads all six entries in one cycle.
     - unit cases ``rls_restart_capture`` and ``rls_definite`` against the
       model
     - closed; faults ``rls_take_after_restart`` and
       ``rls_definite_live_pinit`` caught
   * - 24
     - Folding away the registers that sample ``RLS.LAMBDA``, ``RLS.PINIT``
       and ``e[m]`` changes the weights when the host writes ``RLS.LAMBDA``
       in ``c(m)+7`` to ``c(m)+9`` or ``RLS.PINIT`` before a restart.
     - medium
     - Those sampling registers and both over-lambda adders are kept.
     - unit cases ``rls_lambda`` and ``rls_pinit`` against the model
     - closed; faults ``rls_lambda_early`` and ``rls_pinit_idle`` caught
   * - 25
     - Gating the engine's clock with its busy or enable signal stops the
       peak register between a restart and the first capture, and freezes
       an iteration when ``RLS.EN`` falls mid-iteration. A wider operand
       multiplexer also lengthens the worst path (step to pre-sum, +0.48 ns
       at the slow corner).
     - medium
     - The peak, capture and sequencer registers stay on the free-running
       clock, the gates' test enable is ``scan_en``, and the operand selects
       come from one-hot registers set a cycle ahead, at most four sources
       an input.
     - unit case ``rls_enable``; bench run ``test=common_noise
       +then=one_pulse``; slow-corner timing
     - closed; fault ``rls_enable_gates_products`` caught; the worst
       path is now in the register file (run W8)


Release 1.2: margins and a clean hand-off
-----------------------------------------

The plan for release 1.2 was read against the specification, the interface,
the register file and SPI RTL, the release 1.1 run records and the clock-tree
and repair scripts, hunting faults at limits, mode changes and budgets. The
SPI response deadline, the gates' scan enables and the cell and power
headroom were found sound. Each row's check was in place before the layout
runs that it judges.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 26
     - A repair margin set to the measured residual alone leaves sign-off
       near 0 ns, and grounded fill costs 0.12 to 0.24 ns of setup at the
       slow corner, so timing with the fill fails. Repairing on sign-off's
       own parasitics gives a residual of zero by construction while the
       nets that the repair adds are still estimated about 10% low.
     - high
     - The bond-pad nets lose the pin stack that the router's extractor
       counted as wire, capacitance is scaled by corner in the extraction
       and the estimates as at sign-off, and each margin is the largest
       residual near the worst plus the measured fill cost (setup 0.27 ns,
       hold 0.12 ns).
     - ``make fill-timing`` in ``make signoff`` at every corner in both
       modes; ``make timing-calibration`` (``timing_calibration.rst``)
     - closed; timing with the fill passes at every corner in both modes
       (run W13, worst hold +0.097 ns with the fill). The hold margin,
       0.09 ns up to W10, was raised to 0.12 ns when W10's layout showed
       0.089 ns of residual and 0.032 ns of fill cost (runs C4, C5)
   * - 27
     - "Registered at the edge that loads the response word" can be read as
       the SPI response word, one cycle later. Every tap read during
       adaptation then returns the next value, and a weight read in
       ``c(m)+20`` the new weight. The locked bench's one timed read falls
       mid-window and would not notice.
     - medium
     - With the request in cycle r, each group copies the address at the
       end of r and loads its word at the end of r+1; the response word
       loads at r+2.
     - register-file unit bench: taps that change every cycle, each read
       against cycle r+1 (``tap_read_cycle``), weight reads on both sides
       of a weight write (``weight_read_cycle``)
     - closed; fault ``regs_late_sample`` caught before and after the
       change (``make regs-faults``)
   * - 28
     - Gates fixed at their flops' centroid take their clock about 0.75 ns
       before their flops while their enables come from across the die, so
       an enable path of the reach of ``adapt_delay`` to ``u_ffe1.coeffs``
       goes negative. Clocking the gates later to balance tightens enable
       hold at the fast corner.
     - medium
     - Each gate stands within 50 um of its flops' centroid, on the side of
       its enable's driver, and every gate's enable pin is timed at both
       corners after the tree and after repair. Groups in two clusters keep
       one gate, because copies left the final netlist's equivalence
       without an answer (runs J6, J7).
     - enable pin table of the clock report at ``4_1_cts`` and at
       ``6_final`` on sign-off's parasitics (``make clock-final``), slow and
       fast; sign-off's gating checks
     - closed; worst enable setup +1.754 ns (slow), hold +0.172 ns
       (fast) in run W13. Gate copies for spread groups were not kept
       (open)
   * - 29
     - The crossing reason for the SPI response says the word is written at
       least 225 ns before the next frame samples it, but 225 ns counts
       from the request. After the word is written at least about 165 ns
       remain.
     - low
     - The figure is given from the write of the response word.
     - the crossing's reason, the specification and the
       ``response_stable`` assertion of ``make bench-cdc``, which fails a
       frame whose first edge comes less than 165 ns after the last write
     - closed

Release 1.3: a metal-only ECO
-----------------------------

The plan for release 1.3 was read against the requirements, the register
file, the chip top, the constraints, the locked testbench, the spare-cell
and scan sections and the flow scripts, hunting faults in ordinary
operation, at resets and mode changes, and against the budgets. The locked
bench's CTRL sweep and reset reads (bit 10 never written), the SPI write
path (no new crossing), the resets, the test-mode multiplexer of the
``irq`` pad, skew headroom for one sink, setup on the new whole-cycle paths
and the mutant bars were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 30
     - The kit's Liberty allows eight loads and the tree's leaves carry
       eight sinks, so the IRQ_LOW flop on any nearby leaf can make nine,
       and no buffer can be added on the clock. Repair split the ``ctrl_reg``
       reset, ``scan_en``, the CTRL write decode and ``req_wdata[10]`` to
       eight loads too.
     - high
     - The clock comes from a free-running leaf of the core clock with at
       most seven sinks and the flop from the cluster nearest it. Every
       other net is tapped at a copy of its value with a free load, or its
       driver is copied with a spare; the script stops otherwise.
     - sign-off's ``electrical`` and ``clocks`` on the ECO configuration;
       the table of each tapped net's loads before and after
       (``build/eco/layout/eco_loads.txt``)
     - closed; 7 to 8 loads on the tapped nets, the leaf 6 to 7 sinks (run E1), electrical and clocks pass (W16)
   * - 31
     - ``[frozen] layers`` names the layers held unchanged, power included.
       Listing the layers that may change fails the check at the first
       rerouted wire and leaves TopMetal1, TopMetal2 and Metal5 unguarded.
     - high
     - ``layers`` names Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2, since the ECO routes on Metal1 to Metal4 only. Metal1 to
       Metal4 and Via1 to Via3 are the masks to remake.
     - the ECO's ``frozen`` check, and its planted fault
       ``moved_metal5_wire`` (one Metal5 wire moved by a track); ``make
       eco-masks`` compares every GDS layer, fill included
     - closed; 0 changes on the six layers, the moved wire caught, only Metal1 to Metal4 and Via1 to Via3 differ in the GDS (W16)
   * - 32
     - The spare-list check fails unless every spare is tied, open, clocked
       low and out of the chains, and the final scan-shift check holds the
       chains to the stitching stage's file, so both reject the ECO by
       construction.
     - medium
     - The ECO writes its list of used spares and a renewed chain file. The
       spare check exempts the listed cells and holds every other spare to
       the old rules; the scan shift reads the renewed file.
     - ``make views`` and the scan shift on the ECO layout, with their
       planted runs (an unused spare flop cut from its tie, chain 0 one
       flop too long)
     - closed; 9 spares used, 401 held to the old rules, chain 2 of 1,311 flops flushed (W16)
   * - 33
     - The two new scan links are direct wires, and fast-corner
       clock-to-output (0.13 to 0.17 ns) barely covers a skew of up to
       0.111 ns, 0.05 ns of hold uncertainty and the scan input's hold. A
       nearest chain can put the flop beside a gated flop or one on another
       tree.
     - medium
     - The flop is stitched between two consecutive chain flops on the leaf
       that clocks it.
     - ``make eco-timing``: shift hold at the fast corner on both scan
       inputs, with and without the fill
     - closed; +0.210 and +0.290 ns, with the fill +0.212 and +0.296 ns (W16)
   * - 34
     - An extra bench counts only for coverage and mutants, never in
       ``bench`` or ``gatesim``, and is dropped at a release, while the
       locked bench never sets bit 10, so a planted polarity fault against
       ``bench`` goes uncaught and ``faults`` fails at a release.
     - medium
     - The IRQ_LOW bench is a step of ``make signoff`` on the patched RTL,
       the patched synthesized netlist and the ECO netlist, and its planted
       faults are ``[[fault]]`` entries with their own command.
     - a ``--release`` run of the ECO configuration reports the faults
       caught
     - closed; the bench passes on three netlists and its three faults are caught at the release run (W16)

Release 1.4: a 150 Mbaud bin
----------------------------

The plan for release 1.4 was read twice, apart, against the requirements,
the whole plan, the proposed limits, sign-off's timing rules, the built
specification, constraints, sign-off configuration, locked testbench and
the kit's SRAM timing views. The periods and port budgets, the drop scaling
to 1.42%, current density at 1.406 times, the SRAM read, the logic per
stage, the decision outputs, the converter inputs, the crossings, the reset
lengths, the ``irq`` bound and the lock report at the old releases were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 35
     - The RLS schedule has no free cycle: launch 1, launch 2 and schedule
       cycles 0 to 13 fill the 16, the weights are written at the end of
       ``c(m)+20``, ``P`` in ``c(m)+21`` and ``c(m)+22``, and the next
       launch is ``c(m)+23``. The engine's worst path, +0.48 ns at 7.5 ns
       and +0.36 ns with the fill, becomes about -0.35 and -0.47 ns at
       6.666 ns.
     - high
     - Every schedule step closes in one 6.666 ns cycle with the write and
       launch cycles unchanged, by retiming inside the steps or a fourth
       multiplier, within 43,000 cells.
     - ``func150`` setup of the RLS engine at placement and at sign-off,
       slow corner, with and without the fill; the RLS unit cases against
       the model and the locked bench, bit-exact
     - closed without an RTL change: synthesized against 6.666 ns the
       engine meets at placement (+0.117 ns, run F6) and at sign-off
       (+0.315 ns, +0.223 ns with the fill, W18), against -0.194 ns on
       release 1.3's layout (F1); the RLS unit cases and the locked bench
       pass
   * - 36
     - The bin screen (BIST at 150 MHz and converter traffic checked on the
       decision pins) never sees the register read and the SPI response,
       which cross the die and show only on ``spi_miso``; a part slow on
       that path passes and returns wrong taps, weights or snapshot words.
     - medium
     - The at-speed pattern reads every register group and each SRAM
       through ``MEM_DATA`` during traffic and checks ``spi_miso`` as well
       as the decision pins.
     - the pattern in the integration notes (*Bin screen*); the locked
       bench's register reads during traffic on the final netlist;
       ``func150`` setup of the register read at sign-off
     - closed for the pattern's definition and the path: register read
       +1.125 ns in ``func150`` at sign-off and +0.957 ns with the fill,
       the locked bench's reads pass on the final netlist (W18); the
       pattern was not simulated at 150 MHz in release 1.4, and from release
       1.5 ``make bin-screen`` simulates it on each level's final netlist

Release 1.5: the 128-node derivative
------------------------------------

The derivative's design was read against the requirements, the RTL with its
node-ID parameter, the model, the sign-off configurations, the CI steps and
the kit's SRAM views. The size, pins and read time
of the 256 x 64 macro (5.151 to 5.288 ns from clock to output at the slow
corner, against 5.152 to 5.292 ns for the 64 x 64), the stack depth of
297.56 um, the centre of about 764 x 761 um, the lanes, a row utilization
of about 51%, the estimate of about 41,600 cells, the burst positions, the
width of the position counter, recentring, the widths of ``NODE`` and
``MEM_ADDR``, the free register addresses, the depth mask of BIST, power
and drop, and the bin screen's expectations, which count symbols, were
checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 37
     - Both parts read the same ``ID`` while the fields of ``NODE`` move.
       After a burst from node 37 with no saved profile the derivative reads
       ``NODE[7:0]`` = 0x25, which is what the base reads after a burst from
       node 5 with a valid profile, so host software cannot tell the part
       from the register map and decodes the wrong node.
     - high
     - The derivative's ``ID`` reads a part number of its own, 0x46D581,
       and the host reads ``ID`` before it decodes ``NODE``.
     - the derivative's testbench: ``ID`` read after reset, and ``NODE``
       read after bursts to node 5 (saved) and node 37 (not saved)
     - closed: the derivative's bench passes 17 of 17 items in sign-off
       (W23), ``ID`` 0x46D581 at every bring-up, ``NODE[7:0]`` 0x85 and 0x25
   * - 38
     - The shared part of the sign-off configuration included the base's
       limits. Included by the derivative beside its own limits, every key
       would be set twice, which sign-off rejects. Left out, the release
       goals on cells (43,000) and power (69.4 mW), the macro list and the
       proof's patience would go unchecked or be wrong for one level.
     - medium
     - The shared part holds no limits include and no macro list. Each
       level's configuration includes its own limits and the shared part,
       and sets its macros, patience, files and planted faults.
     - ``signoff run --only design`` of both configurations, each
       reporting the cell and power goals
     - closed: ``design`` 14 of 14 items and ``goals`` 4 of 4 for both
       levels (W20, W23)
   * - 39
     - CI took 18 min 13 s for the base alone. The derivative's synthesis,
       mutants and layout up to global placement do not fit in what is left
       of the 20-minute aim.
     - medium
     - CI runs the jobs of the two levels side by side, and the base's
       steps after placement move to ``make signoff``.
     - CI's log on the commit that brings the derivative, with both levels
       and the total time
     - closed: CI with both levels side by side, 35 steps passed, 0
       failed, in 12 min 10 s at commit 8e0c3f2 beside two sign-off runs;
       the landing commit's CI time is in the README
   * - 40
     - The locked testbench already uses sign-off's twelve runs and builds a
       10-symbol header in its top. A new bench with the base's kinds of run
       and the node cases on top needs thirteen or more, and sign-off's
       design check fails.
     - medium
     - The derivative's testbench keeps to twelve runs. Its node cases are
       chained into its burst and workload runs.
     - ``signoff run --only design,bench`` of ``fusilier128``
     - closed: twelve runs, ``design`` 14 of 14 and ``bench`` 17 of 17
       items
   * - 41
     - The derivative's cases were at first to go into a folder of their
       own, while the project keeps the test inputs it writes in
       ``tests/cases/``.
     - medium
     - The cases go into ``tests/cases/`` with the prefix ``n128_``, and the
       locked files there stay unchanged.
     - ``signoff lock`` with the new cases present
     - closed: ``lock`` 3 of 3 items with the ``n128_`` cases present
       (W20, W23)
   * - 42
     - The kit's IOVDD cell has guard-ring contacts 0.085 um inside its
       east edge, and every other pad's lie 0.09 um inside its west edge.
       Abutted, the four IOVDD pads broke the contact spacing (Cnt.b,
       0.18 um) against the next pad, at (240.5, 640.0), (1999.5, 640.0),
       (1600.0, 2003.2) and (1680.0, 236.8) um. Sign-off reads no cut
       inside a pad.
     - high
     - Pad rows start 139 um inside the die edge, and a 1 um I/O filler
       follows each IOVDD pad. The other 1 um ends the side.
     - ``tests/check_floorplan.py`` (pad positions and fillers, in CI);
       ``make check_gds``: the kit's main and extra rules on each whole pad
       row, in ``make signoff``
     - closed: on the old ring ``check_floorplan`` fails 8 items and the
       joint check finds Cnt.b at the four joints (run D1); at the head
       both pass on both levels (W29)
   * - 43
     - The core ring's TopMetal2 sides (S and N) stood 3 um apart over
       their 1,560 um, under the 5 um that the kit asks beside a line over
       5 um wide with a parallel run over 50 um (TM2.bR). The kit's deck
       checks the layer against its own wide part with shielding, so two
       wide lines shield each other and the rule never fires.
     - medium
     - The TopMetal2 sides stand 5 um apart. ``make check_gds`` runs the
       wide-line rules (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) without shielding
       on the whole die, with the kit's values.
     - ``make check_gds`` in ``make signoff``
     - closed: the check finds both markers on the old ring, at (1119.8,
       345.4) and (1119.8, 1896.2) um (run D1), and none at the head on
       either level (W29)
   * - 44
     - A bond pad abutting its pad cell has its passivation opening 8.14 um
       from the cell's guard-ring Activ, under the 11.2 um that the kit
       recommends (Pad.d1R), at every pad of both levels. The GDS check cut
       the pad ring into 12 um joint clips, so each marker, which runs along
       a pad, reached a clip's edge and was not counted.
     - medium
     - Each bond pad stands 5 um off its cell, and a bridge of the pad
       pin's metals (Metal2 to TopMetal2) fills the gap. The bond pads keep
       27.6 um to the seal ring (Pad.dR 25 um). ``make check_gds`` cuts
       each pad row out whole.
     - ``tests/check_floorplan.py`` (bond-pad gap and bridges, in CI);
       ``make check_gds`` in ``make signoff``
     - closed: on release 1.7's layouts the check counts Pad.d1R 26 times
       in each pad row (run D2) and ``check_floorplan`` fails 161 items; at
       the head both pass on both levels (W31)
   * - 45
     - In the derivative, FFE 0's setup in ``func150`` at the slow corner
       with the metal fill was -0.020 ns (W29). Its products come out of
       synthesis in AND rows, larger than the base's, and the partial sums
       behind them ran over 920 um of wire on the worst path, against
       323 um in the base.
     - high
     - The layout's setup repair runs at high effort and rebuilds cones of
       logic on the placement and after the tree, at both levels, because
       the bond pads' move placed both anew and left the base near 0 with
       the fill as well. The placed netlist is proved against the RTL in CI.
     - ``make fill-timing`` and ``signoff run`` of both levels; the placed
       netlist's proof in CI
     - closed: setup in ``func150`` at the slow corner with the fill is
       +0.250 ns in the derivative and +0.142 ns in the base (W31)

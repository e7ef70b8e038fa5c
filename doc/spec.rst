Fusilier-DFE specification
==========================

Fusilier-DFE is a three-aperture diversity receiver for turbid-water optical
modems. A three-channel converter on the receiver board sends two 6-bit
samples per symbol from each of three photodiodes over a 48-bit LVCMOS bus at
100 MHz. The chip equalizes each aperture with a T/2-spaced feedforward
equalizer (FFE), combines the three with weights that an RLS engine trains,
removes the remaining post-cursor interference with an 8-tap decision-feedback
equalizer (DFE), and returns one on-off-keyed decision per symbol at
133.33 Mbaud. A burst controller finds the preamble of each burst, reads the
node ID and loads the equalizer profile that was saved for that node.

The chip is built in IHP SG13G2 as one flat level, ``fusilier``. The top
module ``fusilier_chip`` holds the 80-pad ring and the core ``fusilier_core``.

Notation
--------

* ``sat_N(v)`` clamps ``v`` to the range of an N-bit two's complement number.
* ``v >>> k`` is an arithmetic shift right (rounding toward minus infinity).
* ``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise. It is never 0.
* ``c(n)`` is the core cycle in which the capture output register holds the
  sample pairs of symbol ``n`` for all three apertures. Every pipeline position
  below is given relative to it. "At the end of cycle t" means the register is
  written by the rising edge that ends cycle t, and the new value is visible
  in cycle t+1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - what it clocks
   * - ``core_clk``
     - pad, south side, slot 1 beside the SW corner
     - 7.5 ns (func), 40 ns (shift)
     - datapath, register file, SRAMs, BIST
   * - ``adc_clk``
     - converter's forwarded clock, mid-north pad
     - 10 ns, asynchronous to ``core_clk``
     - capture registers, elastic-buffer write side
   * - ``spi_sclk``
     - pad, south side
     - 50 ns, asynchronous, runs only inside frames
     - SPI shift register
   * - ``dec_div_clk``
     - divider register on ``core_clk``
     - 15 ns
     - decision launch registers
   * - ``dec_clk``
     - register on the falling ``core_clk`` edge, output pad
     - 15 ns
     - the board's capture of the decisions

In ``func`` the inputs ``test_mode`` and ``scan_en`` are 0. In ``shift``
``test_mode`` is 1 and clock multiplexers put ``core_clk`` on the ``adc_clk``,
``spi_sclk`` and ``dec_div_clk`` branches, so one 25 MHz clock shifts every
chain. ``scan_en`` is a timed input in ``shift``. The ``adc_clk`` multiplexer
sits beside its pad in the north channel and the ``spi_sclk`` multiplexer
beside its pad in the south channel.

``dec_div_clk`` is the output of a divide-by-2 register. ``dec_clk`` is a copy
of it retimed on the falling edge of ``core_clk``, so it rises 1.5 core cycles
(11.25 ns) after each rising edge of ``dec_div_clk``, which launches the
decision outputs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
   * - chip reset
     - ``rst_n`` pad, low active
     - everything, register file included
     - 100 ns
   * - SPI reset
     - ``rst_n`` low or ``spi_cs_n`` high
     - SPI bit counter and shift registers
     - ``spi_cs_n`` high for 200 ns between frames
   * - converter-side reset
     - register bit ``CTRL.CVT_RST``
     - capture registers, elastic buffers, gearboxes, word alignment, lock bits
     - 8 core cycles (set and cleared by two SPI writes)
   * - datapath reset
     - register bit ``CTRL.DP_RST``
     - FFE, combiner, RLS, DFE, burst controller, profile unit, snapshot,
       decision output
     - 8 core cycles

``rst_n`` asserts asynchronously and is released through a two-stage reset
synchronizer in each of the ``core_clk``, ``adc_clk`` and ``dec_div_clk``
domains. In ``test_mode`` the synchronizers are bypassed so that the reset is
controlled from the pad.

The SPI slave has no synchronizer because ``spi_sclk`` runs only inside
frames. It is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high and
released by ``spi_cs_n`` falling. Release is timed as recovery against the
first rising edge of ``spi_sclk``, which comes at least 25 ns after
``spi_cs_n`` falls. A received word and its request toggle are kept in
registers that only ``rst_n`` clears, so that raising ``spi_cs_n`` right after
the 32nd edge cannot clear a word before the core has taken it.

The converter-side reset asserts the ``adc_clk`` domain reset asynchronously
and releases it through the ``adc_clk`` reset synchronizer. The core-side read
logic of the elastic buffers is held idle while the bit is set and until the
write side has been seen running again, and then goes through word alignment.

No port accepts a transfer while the logic behind it is in reset. While the
datapath reset is set, decisions are not valid (``dec_valid`` = 0), bursts are
not detected, and SPI accesses to the FFE, DFE and weight registers read 0 and
are not written. A register write in the first cycle after a reset ends takes
effect normally.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``adc_data[47:0]``
     - in
     - ``adc_clk``
     - bits 15:0 aperture 0, 31:16 aperture 1, 47:32 aperture 2;
       bits 3:0 are also ``scan_in[3:0]``
   * - ``adc_clk``
     - in
     -
     - converter clock, 100 MHz
   * - ``core_clk``
     - in
     -
     - core clock, 133.33 MHz, 25 MHz in shift
   * - ``rst_n``
     - in
     -
     - chip reset, low active
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI mode 0
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - launched on the rising edge, one cycle ahead of the master's sample
   * - ``test_mode``, ``scan_en``
     - in
     -
     - static in each mode
   * - ``dec_data[1:0]``
     - out
     - ``dec_div_clk``
     - two decisions per cycle, also ``scan_out[1:0]``
   * - ``dec_valid``
     - out
     - ``dec_div_clk``
     - the pair is payload, also ``scan_out[2]``
   * - ``dec_clk``
     - out
     -
     - forwarded clock, 66.67 MHz
   * - ``irq``
     - out
     - ``core_clk``
     - level interrupt, also ``scan_out[3]``

Converter bus
-------------

Each 48-bit group of one aperture spans three consecutive 16-bit bus words of
that aperture and holds four sample pairs of 12 bits, pair ``j`` in bits
``12j+11:12j`` of the group ``{word2, word1, word0}``. In a pair, bits 5:0 are
the early sample and bits 11:6 the late sample, both 6-bit two's complement.
The three apertures are sampled together, so the words of one bus transfer
belong to the same instant on all three.

After a converter-side reset the converter sends the alignment pattern on
every aperture until the chip reports lock. The pattern is the repeated group
word0 = ``16'hA5C3``, word1 = ``16'h0FF0``, word2 = ``16'h5A3C``. No rotation of
it by one or two words equals itself.

Elastic buffer and word alignment
---------------------------------

Each aperture writes every ``adc_clk`` cycle one bus word into an 8-word
buffer. One write pointer, shared by the three apertures, counts in Gray code
in the ``adc_clk`` domain, and one read pointer in the ``core_clk`` domain
reads all three buffers at the same address. The apertures therefore cannot
drift apart: the same converter transfer reaches the three gearboxes in the
same core cycle.

The core side reads three words every four core cycles and turns them into
four sample pairs, one per cycle. The read side starts when the synchronized
fill level reaches 5 words. Word alignment compares each aperture's group with
the alignment pattern. When any aperture does not match, the read pointer
skips one word (slip), and the search repeats. An aperture's lock bit is set
after 4 matching groups in a row, and the three apertures are released
together in one core cycle once all three lock bits are set. From then on the
capture output holds one pair per aperture in every cycle. Lock is lost,
and alignment starts again, only by a converter-side reset or a chip reset.

The converter and the core clocks differ by at most 100 ppm from the nominal
3:4 ratio. The fill level therefore drifts by at most one word in 10,000. A
burst is at most 16,384 symbols (12,288 words), so it moves the fill level by
at most 1.3 words, within the 2 words of margin on each side. Between bursts the
read side recentres the fill level. It does so only while the burst
controller is hunting and the correlator's match count is below 44, so that no
preamble is in view. Above 6 words it skips one whole group of three words in
all apertures together, which drops four symbols. Below 3 words it pauses for
one group, which gives four cycles with no new pairs (``pair_valid`` = 0). The
correlator and every symbol count of the burst controller hold in such cycles. A write into a word that has not been read (overflow) or a read of a
word that has not been written (underflow) sets a sticky status bit.

Datapath
--------

The datapath handles one symbol per core cycle. Pipeline positions:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``c(n)``
     - capture output register holds pairs of symbol n
   * - ``c(n)+1``
     - FFE delay line holds samples up to ``s[2n+1]``
   * - ``c(n)+2``
     - FFE products
   * - ``c(n)+3``
     - FFE adder tree, first stage
   * - ``c(n)+4``
     - FFE adder tree, second stage; ``y_i[n]`` registered at its end
   * - ``c(n)+5``
     - combiner products
   * - ``c(n)+6``
     - combiner sum ``z[n]``; DFE pre-sum of taps 2 to 8
   * - ``c(n)+7``
     - slicer select; ``d[n]`` registered at its end
   * - ``c(n)+8``
     - error ``e[n]`` registered at its end

A register's value "in force" at a stage is its value in the stated cycle.
The detailed formats, the LMS and RLS updates and their exact timing are given
in the datapath sections that follow.

FFE
~~~

Aperture ``i`` has ``T = FFE_TAPS`` coefficients ``c_i,k`` (16-bit, Q1.14),
applied to its sample stream ``s_i[2n] = early``, ``s_i[2n+1] = late``::

    y_i[n] = sat_12( (sum_{k=0}^{T-1} c_i,k * s_i[2n+1-k]) >>> 10 )

With the default profile only tap ``k = T/2 - 1`` is 1.0 (``16'h4000``).

Sign-sign LMS, when enabled and in the training or payload phase::

    c_i,k <- sat_16( c_i,k - step_f * sgn(e[m]) * sgn(s_i[2m+1-k]) * sgn(w_i[m]) )

where ``step_f = 2^MU.FFE``, ``e[m]`` is the slicer error of symbol ``m`` and
``w_i[m]`` the weight that the combiner used for symbol ``m``. While
``w_i[m]`` is 0 the taps of aperture ``i`` hold. The sign of the weight makes
the update follow the gradient when a weight is negative. The taps used for
``y_i[n]`` include the updates from every error ``e[m]`` with ``m <= n - 8``
and no later one.

Combiner
~~~~~~~~

Weights ``w_i`` are 16-bit, Q2.13::

    z[n] = sat_14( (w_0*y_0[n] + w_1*y_1[n] + w_2*y_2[n]) >>> 13 )

The default weights are ``16'h0AAB`` (one third).

DFE and slicer
~~~~~~~~~~~~~~

Eight taps ``b_k`` (10-bit signed, in units of ``z``) act on past decisions
``d`` in {0, 1}, taken as ``a(d) = 2d - 1``::

    u[n] = z[n] - sum_{k=1}^{8} b_k * a(d[n-k])
    d[n] = 1 if u[n] >= 0 else 0

Taps 2 to 8 are summed in cycle ``c(n)+6``, and tap 1 is speculative: both
``u`` for ``d[n-1] = 0`` and for ``d[n-1] = 1`` are formed and ``d[n-1]``
selects, so the loop from one decision to the next is a 2:1 select.

The reference ``r[n]`` is the training bit in the training phase and ``d[n]``
otherwise. With the target amplitude ``A = AMP`` the error is::

    e[n] = u[n] - A * a(r[n])

DFE sign-sign LMS, when enabled and in the training or payload phase::

    b_k <- sat_10( b_k + step_b * sgn(e[m]) * a(d[m-k]) ),   step_b = 2^MU.DFE

Tap 1 used for ``d[n]`` includes the updates from ``e[m]`` with
``m <= n - 3``, and taps 2 to 8 those with ``m <= n - 4``.

RLS engine
~~~~~~~~~~

Every 16 symbols of the training and payload phases, counted from the first
training symbol, the engine captures ``x = (y_0[m], y_1[m], y_2[m])`` and the
error ``e[m]``. Its target for ``z`` is ``A * a(r[m])`` plus the DFE feedback,
so its own a-priori error is ``-e[m]``. It runs one iteration of
exponentially weighted RLS with ``lambda = 1 - 2^-RLS.LAMBDA``::

    h = P x
    D = lambda + x^T h
    g = 1 / D           (seed table, one Newton-Raphson step)
    w <- w + g * h * (-e[m])
    P <- (P - g * h h^T) / lambda

``P`` is symmetric and held as six entries. The weights from the capture at
symbol ``m`` are used from symbol ``m + 16`` on. The formats, the seed table and
the cycle schedule on four signed multipliers are in the RLS section below.

Burst format and control
------------------------

A burst is, in symbols:

.. list-table::
   :header-rows: 1

   * - field
     - symbols
     - content
   * - preamble
     - 64
     - training store words 0 and 1, bit ``i`` of word 0 first
   * - header
     - 10
     - node ID, 5 bits, LSB first, each bit sent on two symbols
   * - guard
     - 16
     - any data, not decided as payload
   * - training
     - ``32 * TRAIN.WORDS``
     - training store from word 2 on, bit 0 of each word first
   * - payload
     - ``64 * PAYLOAD.BLOCKS``
     - user data, returned on ``dec_data``

Bursts are separated by at least 32 idle symbols. The converter sends idle
symbols (samples near 0) between bursts.

The correlator works on the raw combined samples: ``q[n] = 1`` when
``s_0[2n] + s_1[2n] + s_2[2n] >= 0``. The match count at symbol ``n`` is the
number of ``i`` in 0..63 with ``q[n-63+i]`` equal to preamble bit ``i``. In
the hunt state the first symbol ``n0`` with a match count of at least
``PRE.THRESH`` ends the preamble. Header bit ``j`` is 1 when the sum of
``s_0[2n] + s_1[2n] + s_2[2n]`` over ``n = n0+1+2j`` and ``n0+2+2j`` is at least 0.
The node ID is decided in cycle ``c(n0+10)+2``.

If restore is enabled, the profile unit reads the node's words from the four
banks in the two cycles after the decision, and the taps and weights hold the
restored values from cycle ``c(n0+10)+6`` on, four cycles after the node ID. A
node whose profile-valid bit is clear restores the default profile in the same
cycles. The FFE therefore uses restored taps from symbol ``n0+14``, the combiner
restored weights from ``n0+11``, DFE taps 2 to 8 from ``n0+10`` and DFE tap 1 from
``n0+9``. At the same time the RLS engine drops any iteration in flight, sets
``P`` to ``RLS.PINIT`` times the identity and restarts its 16-symbol count.

Training starts at ``n0 + 27`` and payload follows it. After the last payload
symbol, once the RLS iteration in flight has written its weights, the profile
unit saves the node's taps and weights in two cycles if saving is enabled,
sets its profile-valid bit, and the controller returns to the hunt state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``snapshot0..2``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - last 1,024 sample pairs of one aperture, 4 pairs a word
   * - ``ffe_bank0..2``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - word ``2*node`` and ``2*node+1``: one aperture's FFE taps
   * - ``dfe_bank``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - words ``2*node`` and ``2*node+1``: DFE taps and combiner weights
   * - ``training``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - preamble and training patterns

A DFE-and-weight profile is 128 bits, word ``2*node`` holding bits 63:0 and
word ``2*node+1`` bits 127:64: DFE tap ``k`` in bits ``10k-1:10k-10`` (tap 1
lowest), then weights 0, 1 and 2 in bits 95:80, 111:96 and 127:112.

An FFE profile stores the upper ``b = min(16, 128 / FFE_TAPS)`` bits of each FFE
coefficient, tap 0 in the lowest bits of word ``2*node``, packed without gaps
across the two words. Restored coefficients get zeros in their lower
``16 - b`` bits.

All SRAMs are clocked by ``core_clk`` on ``A_CLK`` and ``A_BIST_CLK`` with
``A_DLY`` tied to 1. Read data is registered as it leaves the macro. The
wrappers hold both memory enables low in the cycle before and the cycle after
``A_BIST_EN`` changes.

Scan
----

Full scan, four chains of near-equal length, stitched by placement, in from
``adc_data[3:0]`` and out on ``dec_data[1:0]``, ``dec_valid`` and ``irq``. No
chain ends on the first stage of a synchronizer. The falling-edge ``dec_clk``
register sits at the head of its chain. Clock gates are sg13g2_slgcp_1 with
their test enable on ``scan_en``.

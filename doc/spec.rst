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
node ID and loads the equalizer profile that was saved for that node. The
same die is also sold for 150 Mbaud, with the converter at 112.5 MHz (see
*Speed bins*).

The chip is built in IHP SG13G2 as one flat level, ``fusilier``. The top
module ``fusilier_chip`` holds the 80-pad ring and the core ``fusilier_core``.

From release 1.5 the same RTL also builds a derivative, Fusilier-DFE-128
(level ``fusilier128``, top module ``fusilier128_chip``), which keeps
profiles for 128 nodes instead of 32. The two differ only in the width N of
the node ID, the parameter ``NODE_ID_BITS`` of the core: 5 for the base and
7 for the derivative. Where a figure below depends on the node ID, it is
given in N or for both parts. *Release 1.5* lists what follows from the
parameter.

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
     - 7.5 ns (``func``), 6.666 ns (``func150``), 40 ns (``shift``)
     - datapath, register file, SRAMs, BIST
   * - ``adc_clk``
     - converter's forwarded clock, mid-north pad
     - 10 ns (``func``), 8.888 ns (``func150``), asynchronous to
       ``core_clk``
     - capture registers, elastic-buffer write side
   * - ``spi_sclk``
     - pad, south side
     - 50 ns, asynchronous, runs only inside frames
     - SPI shift register
   * - ``dec_div_clk``
     - divider register on ``core_clk``
     - 15 ns (``func``), 13.332 ns (``func150``)
     - decision launch registers
   * - ``dec_clk``
     - register on the falling ``core_clk`` edge, output pad
     - 15 ns (``func``), 13.332 ns (``func150``)
     - the board's capture of the decisions

In ``func`` and ``func150`` the inputs ``test_mode`` and ``scan_en`` are 0.
In ``shift`` ``test_mode`` is 1 and clock multiplexers put ``core_clk`` on
the ``adc_clk``, ``spi_sclk`` and ``dec_div_clk`` branches, so one 25 MHz
clock shifts every chain. ``scan_en`` is a timed input in ``shift``. The ``adc_clk`` multiplexer
sits beside its pad in the north channel and the ``spi_sclk`` multiplexer
beside its pad in the south channel.

``dec_div_clk`` is the output of a divide-by-2 register. ``dec_clk`` is a copy
of it retimed on the falling edge of ``core_clk``, so it rises 1.5 core cycles
(11.25 ns in ``func``, 9.999 ns in ``func150``) after each rising edge of
``dec_div_clk``, which launches the decision outputs.

Speed bins
~~~~~~~~~~

Release 1.4 is closed so that one die is sold in two bins. Parts of the
133.33 Mbaud bin run the clocks of mode ``func``, and parts of the 150 Mbaud
bin those of ``func150``. The fast bin's board runs the converter at
112.5 MHz, so the core and converter clocks keep their ratio of 4:3 and every
schedule counted in core cycles is the same in both bins.

.. list-table:: Clock periods per mode (ns)
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``adc_clk``
     - ``dec_div_clk``, ``dec_clk``
     - ``spi_sclk``
   * - ``func``, 133.33 Mbaud
     - 7.5
     - 10.0
     - 15.0
     - 50
   * - ``func150``, 150 Mbaud
     - 6.666
     - 8.888
     - 13.332
     - 50
   * - ``shift``, scan
     - 40
     - ``core_clk``
     - ``core_clk``
     - ``core_clk``

The bins share everything else:

* the function, and the latencies in core cycles (slicer to slicer one
  cycle, profile restore within 5 cycles, RLS iteration within 16 cycles);
* the clock uncertainty (225 ps setup, 50 ps hold), the 5% derate, the case
  analysis and the port budgets of *Timing budgets*;
* the bounds that count core periods: one core period for the crossings and
  ``rst_n``, 20 ns and one core period for ``spi_cs_n``, two core periods
  for ``irq``. The bound from the core to ``spi_miso`` stays 50 ns. The scan
  links between the decision unit's chain and the converter and SPI chains
  take the bounds of the ``core_clk`` crossings.

``constraints/func/fusilier.sdc`` sets ``core_period`` to 7.5 ns and
``adc_period`` to 10.0 ns. ``constraints/func150/fusilier.sdc`` sets 6.666
and 8.888 ns and sources the same files of ``constraints/func/``. Synthesis
and the layout's setup repair work against ``func150``, and hold repair
against ``func150`` and ``shift``. Inside the core hold is the same in both
bins. At the decision pins it is tighter in the fast bin, because the hold
edge of ``dec_clk`` lies half a core period before the launch. Sign-off
times all three modes.

The testbench's workload runs at the clocks of ``func``, so the power that
sign-off measures is that of the 133.33 Mbaud bin. At the same activity per
cycle the fast bin's dynamic power (switching and internal, the SRAMs and
the flops' clock pins included) is 150 / 133.33 = 1.125 times larger, and
its leakage is the same. The grid must keep the static drop within 2% at
1.25 times the fast bin's power, which sets the limit at the workload to
2% / (1.25 x 1.125) = 1.42%, or 17.0 mV. For the same reason the
current-density check runs at 1.25 x 1.125 = 1.406 times the workload's
currents, under 70% of the technology LEF's DC limit.

Parts are sorted into the bins by an at-speed functional test at the fast
bin's clocks (*Fusilier-DFE integration notes*, *Bin screen*).

Clock gating
~~~~~~~~~~~~

A register group of eight flops or more that loads under a common condition
runs on a gated clock instead of through enable multiplexers. Each gate is
the clock-gate wrapper around one sg13g2_slgcp_1, with its test enable on
``scan_en``, and is placed in the unit that owns the group. The gate opens on
the group's load condition, and the register then loads on every edge that
reaches it. Where a group has several load conditions, the gate opens on
their OR and the register keeps only the choice between them. Every gate of
a group with a reset also opens while that reset is asserted, so that the
reset values are written on a clock edge even when a two-state simulation
starts with the reset already low.

.. list-table:: Gated register groups (flops per instance)
   :header-rows: 1

   * - unit
     - group
     - flops
     - gate opens on
     - clock
   * - ``u_ffe0`` to ``u_ffe2``
     - taps
     - 96
     - profile load, LMS update or SPI tap write
     - ``core_clk``
   * - ``u_dfe``
     - taps
     - 80
     - profile load, LMS update or SPI tap write
     - ``core_clk``
   * - ``u_combiner``
     - weights
     - 48
     - profile load, RLS write or SPI weight write
     - ``core_clk``
   * - ``u_regs``
     - ``AMP``, ``RLS.PINIT``, ``TRAIN``, ``PAYLOAD``, ``MEM_ADDR``, ``SNAP``
       (one gate each)
     - 75
     - SPI write to the register
     - ``core_clk``
   * - ``u_regs``
     - ``MEM_DATA0`` to ``MEM_DATA2`` (one gate each)
     - 64
     - SPI write to the register or a completed indirect read
     - ``core_clk``
   * - ``u_regs``
     - slip, recentring and burst counters (one gate each)
     - 32
     - the counted event, while a saturating count is below 255
     - ``core_clk``
   * - ``u_regs``
     - read words of the FFE taps (one per FFE), DFE taps, weights and other
       registers (one gate each)
     - 98
     - a read of the word's group in its read cycle
     - ``core_clk``
   * - ``u_regs``
     - read response
     - 24
     - a read word ready
     - ``core_clk``
   * - ``u_spi``
     - request word (core side)
     - 32
     - synchronized request toggle moved
     - ``core_clk``
   * - ``u_spi``
     - response word
     - 32
     - read response or dropped response
     - ``core_clk``
   * - ``u_bist``
     - sequencer state, element, address and flags
     - 20
     - a start, or any state but idle
     - ``core_clk``
   * - ``u_profile``
     - node, last node and restore-default registers
     - 2N + 2 (12, or 16 in the derivative)
     - node decided
     - ``core_clk``
   * - ``u_profile``
     - restore word 0 (one gate per 64-bit lane)
     - 256
     - word 0 read from the banks
     - ``core_clk``
   * - ``u_profile``
     - profile-valid register
     - 2^N (32, or 128 in the derivative)
     - BIST busy, a write of any ``PVALID`` register or completed save
     - ``core_clk``
   * - ``u_burst``
     - correlator history, known mask (one gate each) and header signs
     - 2N + 134 (144, or 148 in the derivative)
     - pair in the first pipeline stage
     - ``core_clk``
   * - ``u_burst``
     - preamble pattern (one gate per half)
     - 64
     - store read or indirect write of that half
     - ``core_clk``
   * - ``u_burst``
     - sequencer counters
     - 38
     - a start, a pair inside a burst, or the end state
     - ``core_clk``
   * - ``u_burst``
     - next and current training word (one gate each)
     - 64
     - store read of a training word, or the last bit of the current word
     - ``core_clk``
   * - ``u_snapshot0`` to ``u_snapshot2``
     - packing slices (one gate per pair of the word)
     - 36
     - that pair arriving while capturing
     - ``core_clk``
   * - ``u_snapshot0`` to ``u_snapshot2``
     - words left and write pointer (one gate each)
     - 17
     - trigger or counted word, and rearm or written word
     - ``core_clk``
   * - ``u_snapshot0`` to ``u_snapshot2``
     - SPI access word
     - 57
     - access accepted
     - ``core_clk``
   * - ``u_snapshot0`` to ``u_snapshot2``
     - SRAM address and write data
     - 56
     - word written or access issued
     - ``core_clk``
   * - ``u_frontend``, each aperture
     - elastic-buffer words (one gate per word)
     - 128
     - write pointer at that word
     - ``adc_clk``
   * - ``u_frontend``, each aperture
     - read word and kept byte
     - 24
     - read enable
     - ``core_clk``
   * - ``u_rls``
     - product register of each multiplier (one gate each)
     - 96
     - the multiplier is issued in that cycle
     - ``core_clk``
   * - ``u_rls``
     - operand registers ``a``, ``b`` and ``h / lambda`` of each multiplier
       (one gate each)
     - 144
     - the cycle before the operand is used
     - ``core_clk``
   * - ``u_rls``
     - sampled ``-e[m]``, ``L`` and exponent, ``s``, ``D``, mantissa and
       seed, shift amounts, weight steps (one gate each)
     - 183
     - the schedule cycle that writes the group
     - ``core_clk``
   * - ``u_rls``
     - ``P`` before normalization (one gate per entry)
     - 156
     - division by lambda, subtraction of its term, or restart
     - ``core_clk``
   * - ``u_rls``
     - normalized diagonal and off-diagonal entries of ``P`` with ``E``
       (one gate each)
     - 150
     - cycle 12, cycle 13, or the restart load
     - ``core_clk``

An elastic-buffer word on its gated ``adc_clk`` is still held data, read only
after the synchronized write pointer has passed it, and the gate's enable
comes from the ``adc_clk`` domain. The SPI request word is likewise loaded
only once the synchronized toggle has moved.

These stay on the free-running clocks:

* synchronizers, reset synchronizers, the clock divider and the clock and
  reset multiplexers;
* registers that load every cycle, such as the capture registers, the
  pipelines of the equalizers and the symbol tags;
* ``CTRL``, whose bits drive the datapath and converter resets, and the
  fields and state registers of fewer than eight flops, which keep their
  multiplexers;
* the ``spi_sclk`` domain, whose clock runs only inside frames;
* the SRAM wrappers' read registers.

The synthesized netlist holds 115 gates, and 3,086 of its 5,242 flops
(58.9%) are behind one, against 416 flops behind 5 gates in release 1.0
(release 1.1 had 109 gates and 2,988 of 5,116 flops, before the register
read was split in two stages).
``make gated-flops`` counts them in the final netlist by tracing each flop's
clock pin to a gate's output. No gate drives more than 96 flops, so that the
trees behind the gates have two to four levels and end near the free
registers (see *Core clock tree*). In the derivative the profile-valid
register's 128 flops sit behind two gates, one for nodes 0 to 63 and one for
nodes 64 to 127, so the rule holds there too. The gate and flop counts above
are those of the base. In the RLS engine the peak register, the capture registers (``xn``, ``a``,
``a_p``), the sampled ``RLS.PINIT``, the alignment and the sequencer stay on
the free-running clock, because the peak collects from a restart to the
first capture and an iteration runs to its end whatever ``RLS.EN`` does.

Core clock tree
~~~~~~~~~~~~~~~

The clock leaves the pad at the SW corner through a trunk of five
sg13g2_buf_16 to the core centre, where the tree of the free registers and
SRAMs starts. Three branches leave the trunk early, each for loads whose own
delay the tree does not balance:

* The gates on ``core_clk`` take the clock ahead of the third trunk stage,
  through a tree of their own, because the gate and the tree behind it add
  0.3 to 0.6 ns.
* The core clock inputs of the three clock multiplexers take it ahead of the
  fifth stage, so that in ``shift`` the converter, SPI and decision trees
  start at about the arrival of the centre and not of a leaf.
* The inverter ahead of the falling-edge ``dec_clk`` register takes it ahead
  of the fifth stage, which puts the register near the median of the tree
  and not at its early end.

Each gate on ``core_clk`` is placed within 50 um of the centroid of its
flops, on the side of the logic that drives its enable, because its enable
is set up to the gate's clock, which arrives about 0.5 ns before that of its
flops. Groups whose flops lie in two clusters keep one gate: a copy of the
gate for the far cluster left the final netlist's equivalence with the RTL
without an answer, and the skew was lower without copies. After the tree is built,
each gated group whose mean arrival lies more than 60 ps before the median
of the core clock's sinks at the slow corner gets a buffer ahead of its gate
(up to three), and each SRAM clock pin more than 120 ps early gets one.

The tree is built of buffers and inverters of drive 4 and more, with leaf
clusters of at most 8 pins within 100 um. The clock report
(``make clock-final``) traces the earliest and latest sinks stage by stage
and lists the setup and hold slack of every gate's enable pin at the slow
and fast corners, in ``func`` and in ``func150``.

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
       the decision pairs not yet launched
     - 8 core cycles

``rst_n`` asserts asynchronously and is released through a two-stage reset
synchronizer in each of the ``core_clk``, ``adc_clk`` and ``dec_div_clk``
domains. In ``test_mode`` the synchronizers are bypassed so that the reset is
controlled from the pad. The SPI slave is then reset by ``rst_n`` alone, so
``spi_cs_n`` frames nothing and the register interface is not usable; test
mode serves scan only. Note also that every branch then runs on
``core_clk``, so the elastic buffers see a 1:1 clock ratio, outside the
converter's range, and do not reach lock.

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
The reset clears ``STATUS.RELEASED``, which drops the burst in progress
(*Burst format and control*).

No port accepts a transfer while the logic behind it is in reset. While the
datapath reset is set, decisions are not valid (``dec_valid`` = 0), bursts are
not detected, and SPI accesses to the FFE, DFE and weight registers read 0 and
are not written. A register write in the first cycle after a reset ends takes
effect normally. The decision pins are driven by the launch registers, which
only the chip reset clears. A datapath reset clears the pairs not yet
launched, so the pins go to 0/0 at the next launch edge, half a core period
after a ``dec_clk`` rise, and never change between launch edges.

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
     - converter clock, 100 MHz, 112.5 MHz in ``func150``
   * - ``core_clk``
     - in
     -
     - core clock, 133.33 MHz, 150 MHz in ``func150``, 25 MHz in ``shift``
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
     - forwarded clock, 66.67 MHz, 75 MHz in ``func150``
   * - ``irq``
     - out
     - ``core_clk``
     - level interrupt, also ``scan_out[3]``

Timing budgets
--------------

The budgets below follow from the clocks and the port limits, which are the
same in both bins. Each is before the on-chip variation of 5% unless it says
otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - ``func``
     - ``func150``
   * - logic per stage
     - one core period less 0.225 ns setup uncertainty, the 5% derate and
       the clock to output and setup of a scan flop (about 0.9 ns)
     - 7.5 - 0.225 - 0.375 - 0.9, about 6.0 ns
     - 6.666 - 0.225 - 0.333 - 0.9, about 5.2 ns
   * - SRAM read
     - clock to output 5.26 to 5.57 ns at the slow corner, 5.85 ns with the
       5% derate and 6.07 ns with the setup uncertainty. The rest of the
       period holds the capture register's setup, the wire and the clock
       skew between the macro and the register
     - about 1.4 ns
     - about 0.6 ns
   * - decision outputs
     - ``dec_clk`` rises 1.5 core periods after the launch, and the board's
       setup of 6.0 ns comes before it. The board's hold of 1.0 ns after a
       ``dec_clk`` edge must pass before the next launch, half a core period
       later. The 5% derate on two matched pads of about 4.2 ns into 10 pF
       takes about 0.42 ns of either
     - 11.25 - 6.0 = 5.25 ns setup, 3.75 - 1.0 = 2.75 ns hold
     - 9.999 - 6.0 = 4.0 ns setup, 3.333 - 1.0 = 2.33 ns hold
   * - SPI output
     - launched on a rising edge, sampled on the next, 50 ns less the 22 ns
       output delay
     - 28 ns
     - 28 ns
   * - SPI inputs
     - 50 ns less the 20 ns input delay
     - 30 ns
     - 30 ns
   * - SPI response
     - written at most eight core periods after the 32nd ``spi_sclk`` edge
       of a request, or after ``spi_cs_n`` rises on a frame without one; the
       first edge of the next frame comes at least 225 ns after either (see
       *SPI requests and responses*)
     - written within 60 ns, at least 165 ns before the edge that samples it
     - written within 53.3 ns, at least 171.7 ns before that edge
   * - converter inputs
     - data 1.0 to 4.5 ns after ``adc_clk`` at the pad and captured by the
       next rising edge; the ``adc_clk`` tree of about 1.1 ns to the far W
       and E capture registers exceeds the 1.0 ns minimum, so the data
       inputs get hold delay in the pad channels
     - 5.5 ns setup less the tree, hold delay of about 0.2 ns
     - 4.39 ns setup less the tree, hold delay of about 0.2 ns
   * - core clock
     - from the pad in the SW corner to every register and SRAM
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - the same
   * - RLS iteration
     - capture to new weights, one iteration every 16 symbols
     - 16 cycles, scheduled in 14
     - the same
   * - profile restore
     - node ID to loaded taps and weights
     - 5 cycles, used 4
     - the same
   * - word alignment
     - at most 2 slips of two groups each, then 4 matching groups, from a
       fill of 4 words
     - about 10 groups (300 ns) after the read side starts
     - about 10 groups (267 ns)

The SRAM read leaves about 0.6 ns in the fast bin, so every read-data
register sits at its macro's pins and is clocked by the macro's own clock.
The register is part of the SRAM wrapper (``rtl/fusilier_sram_*.sv``) and
takes the same ``clk`` as the macro. The placement stage puts each of the
432 read registers 20 um out from the data pin that feeds it, and the clock
report fails a register more than 60 um from its pin (*Floorplan*).

The elastic buffer's margins and the longest burst that they allow are
derived in *Elastic buffer and word alignment*.

SPI requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 32nd rising edge of ``spi_sclk`` in a frame stores the received word and
moves the request toggle. The toggle crosses to ``core_clk`` through a
two-flop synchronizer, and the edge after the synchronized toggle has moved
takes the word into the core: the request is valid in the core cycle that this
edge starts, cycle r. A write takes effect at the end of r, in the register
file and in the units that hold taps and weights.

The read of a request, also the one that returns a write's new value, is taken
in cycle r+1 for every register. The taps of each FFE, the DFE taps and the
weights lie across the die, so each of these five groups takes its own copy of
the address at the end of r, selects and masks its word in r+1 and holds it in
a word register of its own from the end of r+1. The other registers are read
in r+1 into one more word. The register file's response word takes the word of
the read at the end of r+2, with its valid flag, and the SPI slave's response
word, which the next frame shifts out, is written at the end of r+3.

The crossing bound lets the toggle reach the synchronizer up to one core
period after the 32nd edge, and the first core edge that takes it comes up to
one period after that, at most two core periods (15 ns in ``func``, 13.3 ns
in ``func150``) after the 32nd edge. The response word is written six core
edges later (second synchronizer stage, request, address copies, word
registers, the register file's response word, the SPI response word), at
most eight core periods after the 32nd edge, which is 60 ns and 53.3 ns. A
frame that ends without a request has its response word cleared as late: ``spi_cs_n`` reaches its synchronizer
within one core period of the pin, and the clear comes six core edges after
the first stage has taken it. ``spi_cs_n`` may rise right after the 32nd edge,
stays high for at least 200 ns and falls at least 25 ns before the next
frame's first rising edge, which loads the response into the shift register;
bit 31 is driven from the response word itself from the fall of ``spi_cs_n``.
So the response word is written at least 165 ns before the edge that samples
it (171.7 ns in the fast bin), and holds until that edge, which the
``response_stable`` assertion of ``make bench-cdc`` checks. These counts are at ideal clocks, as the crossing
bounds count. While the read was one stage, taken and loaded into the response
in r+1, the response word was written one core cycle earlier, at least 172.5
ns before its edge, and the cleared response of a frame without a request set
the 165 ns already.

Output pads at the board load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the output pads to their delay tables only, so the output
transition at the 10 pF board load is taken from the pads' Liberty at each
corner, at an input transition of 0.17 ns on ``c2p`` (``tests/pad_transition.py``,
``make pad-transitions``). The load lies inside the tables of both cells.
The transition barely depends on the input transition.

.. list-table:: Output pads at 10 pF, rise and fall (ns)
   :header-rows: 1

   * - cell, ports
     - corner
     - transition
     - delay
   * - sg13g2_IOPadOut16mA: ``dec_clk``, ``dec_data[1:0]``, ``dec_valid``
     - slow
     - 3.75, 3.55
     - 4.29, 4.05
   * -
     - typical
     - 2.45, 2.27
     - 2.63, 2.27
   * -
     - fast
     - 1.73, 1.61
     - 1.87, 1.51
   * - sg13g2_IOPadOut4mA: ``spi_miso``, ``irq``
     - slow
     - 14.2, 13.3
     - 8.66, 8.60
   * -
     - typical
     - 9.19, 8.48
     - 5.44, 5.20
   * -
     - fast
     - 6.43, 6.01
     - 3.78, 3.60

The 4 mA pads take up to 14.2 ns to swing into 10 pF, which the 50 ns SPI
period absorbs, and ``irq`` is a level.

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
fill level reaches 4 words. Word alignment compares each aperture's group with
the alignment pattern. When any aperture does not match, the read pointer
skips one word (slip), and the search repeats. An aperture's lock bit is set
after 4 matching groups in a row, and the three apertures are released
together in one core cycle once all three lock bits are set. From then on the
capture output holds one pair per aperture in every cycle. Lock is lost,
and alignment starts again, only by a converter-side reset or a chip reset.

The converter and the core clocks differ by at most 100 ppm from the nominal
3:4 ratio, so the fill level drifts by at most one word in 10,000. Between
bursts the read side recentres the fill level. It does so only when the burst
controller allows it (``recentre_allowed``, see Recentring and the preamble
below), and it takes that permission in the last cycle of a group alone, on
the fill level of that cycle. Above 4 words it skips one whole group of three
words in all apertures together, which drops four symbols, and it marks the
first pair after the gap (``skip``). Below 2 words it pauses for one group,
which gives four cycles with no new pairs (``pair_valid`` = 0). A fill level
of 12 to 15 words is taken as a read side 17 to 20 words ahead of the writes,
as after a stopped converter clock, and pauses as well. The correlator and
every symbol count of the burst controller hold in such cycles. No move is
taken in the group after a move, and a refused move is tried again in the
next group. Before release recentring needs no permission, so that the slips
of the alignment search cannot drain the buffers.

We count the margins in converter periods ``T``, one bus word, so a core
period is 0.75 ``T`` and a group reads three words in 3 ``T``. The age of a
word is the time from the ``adc_clk`` edge that writes it to the ``core_clk``
edge that reads it. The three reads of a group come 0.75 ``T`` apart while
their words were written ``T`` apart, so the second and third words are read
0.25 ``T`` and 0.5 ``T`` younger than the first. Every read must meet two
rules on the true pointers:

* No overwrite. Word ``j+8`` is written into the place of word ``j`` 8 ``T``
  after it, so the first word of a group must be read before it is 8 ``T``
  old.
* No read ahead of the synchronized write pointer. The pointer seen in a read
  cycle was sampled two core edges (1.5 ``T``) before the read, so every word
  must be at least 1.5 ``T`` old, and the first word of a group at least
  2 ``T``.

The age ``a`` of a group's first word must therefore lie from 2 ``T`` to
8 ``T``. The fill level ``f`` of a group's last cycle counts the words written
up to 2.25 ``T`` before the next group's first read, less the words read, so
it stands for an age of that read from ``(f + 1.25)`` to ``(f + 2.25)`` ``T``.
A skip above 4 and a pause below 2 hold ``a`` from 3.25 to 6.25 ``T``. This
band is three words wide, the size of one move, so a move from outside it
lands in it. The read side starts at an age from 5.25 to 6 ``T``, and the two
slips of the alignment search take it down to no less than 3.25 ``T``, so
bring-up needs no move.

The band leaves 1.25 ``T`` to the read limit and 1.75 ``T`` to an overwrite.
At 100 ppm the age moves by 0.75e-4 ``T`` per symbol, so the slow extreme of
the clocks uses the first margin in 16,666 symbols and the fast extreme the
second in 23,333. The drift that counts runs from the last recentring before
the end of the preamble, at least 16 symbols before it, to the hunt state
after the burst (*Recentring and the preamble*), which is shorter than the
burst. A burst of at most 16,666 symbols therefore keeps every read of the
buffer within both rules at either extreme, and this is the longest burst
for which the margin holds. A burst is 89 symbols (93 in the derivative) plus
32 per training word and 64 per payload block, so ``TRAIN.WORDS`` plus twice
``PAYLOAD.BLOCKS`` must be at most 517: bursts of at most 16,633 symbols, and
16,637 in the derivative. The registers allow up to 24,537 and 24,541.

Each buffer word keeps a lap bit, bit 3 of the write count that wrote it,
which the read compares with bit 3 of the read pointer. A word from the next
lap was overwritten before it was read (overflow), and one from the lap
before was not yet written (underflow). The fill level in the cycle after the
read tells them apart: 4 to 11 words for an overflow. Either sets its sticky
bit, ``IRQ_STATUS.EB_OVERFLOW`` or ``EB_UNDERFLOW``. The flag is raised two
cycles after the read of the first faulty word, in the cycle in which the
capture output holds the first pair from it, and ``IRQ_STATUS`` shows it from
the next cycle. A snapshot that the flag freezes therefore holds the pairs
as sent but for those in its newest words. In a fault that lasts a lap or
more, words two laps away match their lap bits again, so not every later word
is flagged, but the first one is.

A skip decided in cycle ``t`` removes the pairs that the capture output would
have held in cycles ``t+3`` to ``t+6``, and the pair in ``t+3`` carries the
mark. The burst controller relies on this delay.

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
the cycle schedule on three signed multipliers are given in the next section.

RLS engine formats and schedule
-------------------------------

The engine holds ``P`` in block floating point. Its six 24-bit mantissas share
one exponent ``E``, and the largest diagonal is kept in [0.5, 1) of the
mantissa range. The input vector is scaled by a power of two so that its
largest component fills the 12-bit range. With these two scalings every
product fits a 16 x 16 signed multiplier, whatever the amplitude of ``y`` and
the forgetting factor. We checked amplitudes from 50 to 1500 in units of
``y``.

The gain ``g = 1/D`` is formed as a mantissa and an exponent. The mantissa of
``D`` addresses a 64-entry seed table, one Newton-Raphson step refines it, and
the exponent is applied as a shift when the products are aligned to the
weights and to ``P``.

Formats
~~~~~~~

``L`` is ``RLS.LAMBDA``, clamped to 3..7 (values 0 to 2 act as 3). ``a`` is the
input shift and ``k`` the exponent of ``D``. ``P_m``, ``h``, ``hl`` and ``gh``
are the integers held by the hardware. Shifts written ``>>>`` round toward
minus infinity.

.. list-table::
   :header-rows: 1

   * - quantity
     - held as
     - value
   * - input ``x_i = y_i[m]``
     - 12-bit signed
     - units of ``y``
   * - input shift ``a``
     - 0..10
     - ``10 - msb(OR_i (x_i XOR sign(x_i)))``, 10 if that OR is 0
   * - peak shift ``a_p``
     - 0..10
     - as ``a``, over the OR of ``x`` and every ``y_i`` since the restart
   * - scaled input ``xn_i``
     - 12-bit signed
     - ``x_i * 2^a``
   * - ``P_ij``, six entries 00, 01, 02, 11, 12, 22
     - 24-bit signed ``P_m`` and 6-bit ``E``
     - ``P_m * 2^-(E+2)`` in units of ``1/y^2``
   * - ``h = P x``
     - 16-bit signed
     - ``h_i = sat_16((sum_j (P_m,ij >>> 8) * xn_j) >>> 12)``, value ``h_i * 2^(18-E-a)``
   * - ``h / lambda``
     - 16-bit signed
     - ``hl_i = sat_16(h_i + (h_i >>> L) + (h_i >>> 2L))``
   * - ``x^T h``
     - 30-bit signed
     - ``s = sum_i xn_i * h_i``, value ``s * 2^(18-E-2a)``
   * - ``lambda``
     - Q0.16
     - ``2^16 - 2^(16-L)``, exact
   * - ``D = lambda + x^T h``
     - 35-bit unsigned, Q19.16
     - ``lambda + max(0, (s * 2^6) >>> clamp(E + 2a - 28, 0, 63))``
   * - mantissa of ``D``
     - 15-bit, Q1.14 in [1, 2)
     - ``mD = D >>> (msb(D) - 14)``, ``k = msb(D) - 16``
   * - seed ``g0``
     - 16-bit unsigned, Q0.15
     - table entry at ``mD[13:8]``
   * - ``t = mD * g0``
     - Q1.29
     - product
   * - ``u = 2 - t``
     - 15-bit, Q1.14
     - bits 29:15 of the one's complement of ``t``
   * - ``g h``
     - 16-bit signed
     - ``gh_i = sat_16((((g0 * h_i) >>> 15) * u) >>> 14)``, value ``gh_i * 2^(18-E-a-k)``
   * - ``-e[m]``
     - 16-bit signed
     - ``sat_16(-e[m])``
   * - weight step
     - Q2.13
     - ``dw_i = (gh_i * sat_16(-e[m])) >>> clamp(E + a + k - 31, 0, 47)``
   * - new weight
     - 16-bit Q2.13
     - ``sat_16(w_i + dw_i)``
   * - ``g h_i h_j / lambda``
     - 26 bits
     - ``T_ij = (gh_i * hl_j * 2^4) >>> clamp(E + 2a + k - 34, 0, 63)``, for ``i <= j``
   * - ``P`` before normalization
     - 26-bit signed, modulo ``2^26``
     - ``v_ij = P_m,ij + (P_m,ij >>> L) + (P_m,ij >>> 2L) - T_ij``

The division by ``lambda`` is the shift-add ``1 + 2^-L + 2^-2L``. Its relative
error is ``2^-3L``, so the effective forgetting factor is
``lambda / (1 - 2^-3L)``, 0.8767 instead of 0.875 at ``L = 3``.

``P`` is symmetric by construction because only the six entries with
``i <= j`` are stored and updated.

Normalization of P
~~~~~~~~~~~~~~~~~~

After each update the six values ``v_ij`` are shifted together. With ``b`` the
position of the leading one of ``|v_00| OR |v_11| OR |v_22|`` (one's complement
magnitudes), the shift is ``n = 21 - b`` (21 if all three are 0), limited to
``-E <= n <= 63 - E``. Each entry becomes ``sat_24(v_ij * 2^n)`` and ``E``
becomes ``E + n``. ``n`` lies between -3 and 21.

Reciprocal seed
~~~~~~~~~~~~~~~

Entry ``i`` of the seed table (``i`` = 0 to 63) is the reciprocal of the
midpoint of its mantissa interval, rounded to the nearest integer::

    g0(i) = round(2^15 / (1 + (i + 0.5) / 64)) = floor((2^22 + (129 + 2i) / 2) / (129 + 2i))

The entries run from 32,514 down to 16,448. The seed is within ``2^-7`` of
``1 / mD``, so after the Newton-Raphson step ``g0 (2 - mD g0)`` the error is
below ``2^-14`` relative, which is the resolution of the 16-bit operands.

Initial value of P
~~~~~~~~~~~~~~~~~~

A restart loads ``P = RLS.PINIT * 2^-32 * I`` (units of ``1/y^2``) and marks
the next iteration as the first. The first iteration multiplies ``P`` by
``2^(2 a_p)``, where ``a_p`` is the input shift of the signal peak, so the
start value is set relative to the signal and not in absolute units::

    P0 = RLS.PINIT * 2^(2 a_p - 32)

The signal peak is the OR of the one's complement magnitudes of every
``y_i`` that the engine has seen since the restart, the captured ``x``
included. The engine sees ``y_i[m]`` in cycle ``c(m)+5``. The peak is cleared
in the restart cycle and collects from the next cycle on, so after the
restart of a detected burst, in ``c(n0+2N)+5``, it covers ``y[n0+2N+1]`` to
the capture. After the datapath reset it covers every symbol since the reset,
and a restart after a loss of positive definiteness keeps it.

With ``p`` the largest ``|y_i|`` since the restart, ``RLS.PINIT`` sets
``P0 * p^2`` to between ``RLS.PINIT * 2^-12`` and ``RLS.PINIT * 2^-10``,
whatever the amplitude of ``y``. The reset value ``0x004000`` gives 4 to 16.
``RLS.PINIT`` must not be 0.

The first step moves the weights by ``P0 x (-e) / (lambda + x^T P0 x)``.
Were ``P0`` scaled by the captured input alone, ``x^T P0 x`` would be 4 to 16
for every capture, and the first step would remove most of the error of that
one capture. On a closed-eye capture (``|x|`` far below the peak) that step
runs to the limit of Q2.13. Scaled by the peak, such a capture gives a small
``x^T P0 x`` and a small step, and a capture near the peak gives the same
step as one scaled by itself.

A larger start value makes the first iterations closer to the least-squares
solution, but the first update then cancels most of ``P`` in the direction of
``x``, and the 16-bit operands limit how far it can cancel. In the model the
combiner output with the engine's weights stayed within 5% of the amplitude
from the output of a floating-point RLS for ``RLS.PINIT`` up to ``0x010000`` at
20 dB signal-to-noise ratio per aperture, and up to ``0x004000`` at 30 dB. At
``0x040000`` the engine diverged.

Loss of positive definiteness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the apertures carry the same signal at a high signal-to-noise ratio, the
smallest eigenvalue of ``P`` is far below its entries (about ``2^-11`` of the
largest at 30 dB), and the rounding of the 16-bit products lets it drift below
zero after some tens to hundreds of iterations. We detect this by the sign of
``s = x^T h``, which is never negative for a positive definite ``P``:

* The sign of ``s`` is registered in cycle 3. When ``s < 0``, the weight
  steps are forced to 0, so the weights written in cycle 11 equal those held
  by the combiner.
* In cycle 12 the normalizer takes ``diag(PINIT)`` with exponent 30 in place
  of the values ``v_ij``, and all six entries and ``E`` are written in that
  cycle as at a restart. The next iteration is a first iteration. ``PINIT``
  here is the value taken at the last restart. ``D`` counts the negative
  ``x^T h`` as 0 in such an iteration.

In the model, over 1,500 iterations with gains 1.0, 0.6 and 0.3, the rms
a-priori error of the combiner output was at most 1.27 times the least-squares
residual at 20, 30 and 40 dB per aperture. ``P`` was restarted 3 to 41 times
in a run at 30 and 40 dB and never at 20 dB. Without the check the weights ran to the limits of
Q2.13 at 30 dB.

Range and saturation
~~~~~~~~~~~~~~~~~~~~

While ``P`` is positive definite and normalized, its entries are below 1 in
mantissa units. Then ``|h_i| < 3 * 2^14 * 2^11 / 2^12 = 24,576`` and
``|hl_i| < 28,032``, so neither saturates, and ``|gh_i| <= |h_i|``. The
saturations therefore act only on a ``P`` that has lost positive definiteness,
or in these cases:

* ``e[m] = -32768`` gives ``-e[m] = 32767``.
* A weight step that passes the range of Q2.13 leaves the weight at
  ``0x7FFF`` or ``0x8000``.
* ``E`` stops at 0 when ``P`` keeps growing (inputs near 0 for many
  iterations) and at 63 when it keeps shrinking. At the limit the entries are
  no longer normalized and saturate at 24 bits.

Cycle schedule
~~~~~~~~~~~~~~

Schedule cycle 0 is core cycle ``c(m)+9``, when ``e[m]`` is valid. The
three multipliers ``M0`` to ``M2`` write their product to their own register
at the end of the cycle in which they are issued, so a product is available
one cycle after issue and is held until the next issue of the same
multiplier. The launch cycles 1 and 2 are ``c(m)+7`` and ``c(m)+8``. ``P``
and ``xn`` are valid from launch cycle 1 on, also for a capture in the cycle
after a restart, so ``h`` is formed before cycle 0.

``h = P x`` is summed around a ring. ``Mk`` multiplies an entry of column
``k`` of ``P`` by ``xn_k`` and adds the product that ``M(k-1)`` issued in the
cycle before (``M0`` takes ``M2``'s). Row ``i`` starts on ``Mi`` in launch
cycle 2 and ends in the product register of ``M(i+2)`` after cycle 1. The
sum is exact, so its order does not change ``h``.

.. list-table::
   :header-rows: 1

   * - cycle
     - core cycle
     - M0
     - M1
     - M2
     - other stages
   * - launch 1
     - ``c(m)+7``
     -
     -
     -
     - ``P00``, ``P11``, ``P22`` taken into the operand registers
   * - launch 2
     - ``c(m)+8``
     - P00 xn0
     - P11 xn1
     - P22 xn2
     -
   * - 0
     - ``c(m)+9``
     - \+ P02 xn0
     - \+ P01 xn1
     - \+ P12 xn2
     - ``-e[m]``, ``L`` and the iteration exponent registered
   * - 1
     - ``c(m)+10``
     - \+ P01 xn0
     - \+ P12 xn1
     - \+ P02 xn2
     - alignment of ``s``, ``P00 / lambda``
   * - 2
     - ``c(m)+11``
     - xn0 h0
     - xn1 h1
     - xn2 h2
     - ``h`` registered, ``P01 / lambda``
   * - 3
     - ``c(m)+12``
     -
     -
     -
     - ``s`` summed and aligned, its sign registered, ``h0 / lambda``, ``P02 / lambda``
   * - 4
     - ``c(m)+13``
     -
     -
     -
     - ``D``, ``h1 / lambda``, ``P11 / lambda``
   * - 5
     - ``c(m)+14``
     -
     -
     -
     - mantissa and exponent of ``D``, seed, ``h2 / lambda``, ``P12 / lambda``
   * - 6
     - ``c(m)+15``
     - g0 h0
     - g0 h1
     - g0 mD
     - weight and ``P`` shift amounts, ``P22 / lambda``
   * - 7
     - ``c(m)+16``
     -
     -
     - g0 h2
     - ``u`` registered
   * - 8
     - ``c(m)+17``
     - (g0 h0) u
     - (g0 h1) u
     - (g0 h2) u
     -
   * - 9
     - ``c(m)+18``
     - gh0 (-e)
     - gh1 (-e)
     - gh2 (-e)
     - ``g h`` registered
   * - 10
     - ``c(m)+19``
     - gh0 hl0
     - gh1 hl1
     - gh2 hl2
     - weight steps aligned
   * - 11
     - ``c(m)+20``
     - gh0 hl2
     - gh0 hl1
     - gh1 hl2
     - new weights written, ``v_00``, ``v_11``, ``v_22``
   * - 12
     - ``c(m)+21``
     -
     -
     -
     - ``v_01``, ``v_02``, ``v_12``, diagonals of ``P`` normalized and written
   * - 13
     - ``c(m)+22``
     -
     -
     -
     - other entries of ``P`` normalized and written with ``E``

The engine adds the weight step to the weights that the combiner holds in
cycle 11, so a register write before that cycle is kept as the base of the
update. The combiner writes the new weights at the end of ``c(m)+20`` and uses
them from symbol ``m+16`` on.

Each multiplier input selects one of at most four sources:

.. list-table::
   :header-rows: 1

   * - input
     - sources
   * - ``a`` of ``M0``, ``M1``
     - own operand register, ``h`` from the product of the previous multiplier, ``g h`` from its own product
   * - ``a`` of ``M2``
     - as ``M0``, and the mantissa of ``D``
   * - ``b`` of ``M0``, ``M1``
     - ``xn_k``, own second operand register
   * - ``b`` of ``M2``
     - as ``M0``, and ``g0 h2`` from its own product

The operand registers are loaded a cycle ahead: the first with the ``P``
entries, then ``h``, ``g0 h`` (``u`` for ``M2``) and ``g h``, and in cycle 10
``M1`` and ``M2`` take ``gh0`` and ``gh1`` from their neighbours. The second
takes the seed, ``u``, ``-e[m]`` and ``h / lambda``. Every select line comes
from a register of the sequencer set in the cycle before its use.

Normalization uses three lanes. The shift is taken from the three diagonals,
which are final from cycle 12. The lanes normalize the diagonals in cycle 12
and the other three entries in cycle 13, and each group is written at the
end of its cycle. The next iteration reads the diagonals from launch cycle 1
and the other entries from launch cycle 2.

When a restart is pending, that is in the cycle after ``restart`` or in cycle
12 of an iteration with ``s < 0``, the lanes take ``diag(PINIT)`` with
exponent 30 instead, and all six entries and ``E`` are written in that cycle
with the off-diagonal entries 0. Cycle 13 of such an iteration writes
nothing, so no normalized entry of the iteration is left beside the restart
value.

The next capture comes in ``c(m)+21`` at the earliest, during cycle 12. It
overwrites ``xn``, ``a`` and ``a_p``. Nothing reads ``xn`` after cycle 2 or
``a`` after cycle 6, and its own launch cycle 1 is ``c(m)+23``, after ``P``
is written.

Control
~~~~~~~

* A capture is taken in ``c(m)+5`` when ``capture`` and ``enable`` are high and
  ``restart`` is low. The iteration then runs to cycle 13, whatever
  ``enable`` does. ``busy`` is high from ``c(m)+6`` to ``c(m)+22``.
* ``RLS.LAMBDA`` is sampled in cycle 0 and ``RLS.PINIT`` in the restart cycle.
  The signal peak is cleared in the restart cycle, and ``a_p`` is taken with
  the capture.
* Every capture that is taken and not dropped writes the weights in cycle 11,
  also when the check above has kept them.
* ``restart`` drops a capture that has been taken and any iteration in flight,
  so no weights are written for them. ``P`` and ``E`` hold the restart value
  from the second cycle after ``restart``. A capture is taken again from the
  cycle after ``restart``.
* The datapath reset acts as a restart with the reset value of
  ``RLS.PINIT``.
* The operand, product, sample, ``P`` and weight-step registers are clocked
  through clock gates only in the cycles that load them, with the gates'
  test enable on ``scan_en``. The sequencer, the capture registers (``xn``,
  ``a``, ``a_p``), the signal peak and the sampled ``RLS.PINIT`` stay on the
  free-running clock, so the peak collects from a restart to the first
  capture and an iteration runs to its end whatever ``enable`` does.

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
     - 2N (10 in the base, 14 in the derivative)
     - node ID, N bits, LSB first, each bit sent on two symbols
   * - guard
     - 15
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
number of ``i`` in 0..63 with ``q[n-63+i]`` equal to preamble bit ``i``.
Here the index also counts the four symbols that a recentring skip drops, and
each of them counts as a match. In the hunt state the first symbol ``n0``
with a match count of at least ``PRE.THRESH`` ends the preamble. Header bit ``j`` is 1 when the sum of
``s_0[2n] + s_1[2n] + s_2[2n]`` over ``n = n0+1+2j`` and ``n0+2+2j`` is at least 0.
The node ID is decided in cycle ``c(n0+2N)+2``.

If restore is enabled, the profile unit reads the node's words from the four
banks in the two cycles after the decision, and the taps and weights hold the
restored values from cycle ``c(n0+2N)+6`` on, four cycles after the node ID. A
node whose profile-valid bit is clear restores the default profile in the same
cycles. The FFE therefore uses restored taps from symbol ``n0+2N+4``, the
combiner restored weights from ``n0+2N+1``, DFE taps 2 to 8 from ``n0+2N`` and
DFE tap 1 from ``n0+2N-1``. At the same time the RLS engine drops any iteration
in flight, sets ``P`` to ``RLS.PINIT`` times the identity and restarts its
16-symbol count.

Training bit ``t`` is the reference of decision ``d[n0+2N+17+t]``, and payload
follows the training. With the default profile the one tap ``k = T/2 - 1``
centres ``y[n]`` on the symbol sent one symbol before ``n`` (two at
``FFE_TAPS`` = 10), so the transmitter sends 15 guard symbols and decision
``d[n]`` is the symbol sent at ``n - 1``. Note that at 6 and 10 taps the
default tap falls on a late sample, while the correlator and the header use
early samples.

Every position after the header lies ``2N - 10`` symbols later in the
derivative than in the base, and every latency counted from the node ID is
the same in both.

.. list-table:: Burst positions from ``n0``
   :header-rows: 1

   * - event
     - any N
     - base, N = 5
     - derivative, N = 7
   * - node ID decided
     - ``c(n0+2N)+2``
     - ``c(n0+10)+2``
     - ``c(n0+14)+2``
   * - restored taps and weights held
     - from ``c(n0+2N)+6``
     - from ``c(n0+10)+6``
     - from ``c(n0+14)+6``
   * - FFE uses restored taps
     - ``n0+2N+4``
     - ``n0+14``
     - ``n0+18``
   * - combiner uses restored weights
     - ``n0+2N+1``
     - ``n0+11``
     - ``n0+15``
   * - DFE uses restored taps 2 to 8
     - ``n0+2N``
     - ``n0+10``
     - ``n0+14``
   * - DFE uses restored tap 1
     - ``n0+2N-1``
     - ``n0+9``
     - ``n0+13``
   * - training bit ``t`` is the reference of
     - ``d[n0+2N+17+t]``
     - ``d[n0+27+t]``
     - ``d[n0+31+t]``

``CTRL.DD_ADAPT`` gates all three adaptations in the payload: FFE and DFE
LMS and the RLS captures. Without it nothing adapts from a payload symbol. An
update belongs to the phase of the symbol whose error it uses, so updates from
the last training or payload symbols still land after the phase has ended.

After the last payload symbol ``L``, once every update of the burst has
landed, the profile unit saves the node's taps and weights in cycles
``c(L)+14`` and ``c(L)+15`` if ``CTRL.SAVE_EN`` is set and sets the node's
profile-valid bit. The saved profile therefore equals the values read back
afterwards. The controller holds the end state from ``c(L)+1`` to
``c(L)+15`` and hunts again from ``c(L+16)``, in both parts.

A burst is dropped when BIST starts, when ``CTRL.RX_EN`` is cleared, when the
converter side is reset (``STATUS.RELEASED`` falls) or when the datapath reset
is set. The controller returns to the hunt state at once, no save is started,
no BURST_DONE is raised and ``NODE`` does not count the burst. When ``RX_EN``
is cleared or the converter side is reset, the payload pairs completed before
it still leave and no more follow. A burst that BIST, ``RX_EN`` or the
converter-side reset drops after its node ID is decided leaves that node in
the ID field of ``NODE``. After a converter-side reset the controller hunts
again once the converter side is released.

Recentring and the preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The permission ``recentre_allowed`` in cycle ``c(n)+4`` belongs to symbol
``n``, the newest symbol in the match count of that cycle. With the delay of
the front end, a skip then drops symbols ``n+7`` to ``n+10``. A skip that
drops only symbols before ``n0`` is harmless, because the wildcards keep the
alignment of the preamble. A skip that drops ``n0`` or a header symbol loses
the burst or its node ID, and the match count at ``n`` cannot see it coming:
for ``n0`` between ``n+7`` and ``n+10`` the count is near 32, as it is for
idle symbols.

We therefore keep recentring away from the end of a preamble rather than
repair a cut preamble afterwards. A repair cannot work in general, since a
skip that starts at preamble symbol 62 or 63 removes both copies of header
bit 0. Besides the match count, the correlator matches its newest 48
symbols against preamble bits 0 to 47 (lookahead):

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - lookahead count at ``n``
     - number of ``i`` in 16..63 with ``q[n-63+i]`` equal to preamble bit
       ``i-16``, wildcards counting as matches
   * - lookahead match
     - lookahead count + 16 >= ``PRE.THRESH``
   * - hold
     - set to 24 by a lookahead match, less 1 for each other symbol
   * - ``recentre_allowed`` in ``c(n)+4``
     - hunt state, and hold 0 after symbol ``n``

A preamble that reaches ``PRE.THRESH`` at ``n0`` has at most
``64 - PRE.THRESH`` mismatches, so its first 48 symbols have no more and the
lookahead matches at ``n0-16``. Recentring then waits from ``n0-16`` to
``n0+7``, and from ``n0+1`` the burst state keeps it waiting until the
controller hunts again. A skip decided before ``n0-16`` starts at preamble
symbol 53 at the latest and ends before ``n0``, which the wildcards cover, and
a skip that would start at preamble symbol 54 or later waits for the end of
the burst. The fill level then enters the burst at most at the skip limit, as
it does when the limit is crossed just after ``n0``, so the margin derived
above holds. The length of the header does not enter this argument. From
``n0+1`` on the controller is out of the hunt state until the burst has
ended, so the 14 header symbols of the derivative are as safe from a skip as
the 10 of the base.

On idle symbols the lookahead matches by chance with a probability of
``1.7e-6`` per symbol at a ``PRE.THRESH`` of 56, so recentring is seldom
delayed. At 48 it is refused for about 30% of the idle time, and at 16 or
below it is never allowed in the hunt state.

Further rules that the model and the RTL share:

* The RLS restart comes with every detected burst, also with
  ``CTRL.RESTORE_EN`` = 0.
* ``NODE`` bit N is the node's profile-valid bit when its node ID is decided.
* The correlator's shift register starts at 0 after reset and shifts in every
  state, but a match acts only in the hunt state, and only once 64 symbols
  have entered since reset, since ``RX_EN`` rose, since the converter side
  was released, since BIST ended or since the preamble pattern was written.
  The count starts with the symbol in the capture output in the cycle in
  which the event takes effect. With no recentring in the count, a match can
  act from the 62nd symbol counted, whose window still holds the two symbols
  before the count.
* In the hunt state the DFE keeps deciding, so its decision history moves,
  while no tap or weight changes.
* ``sgn(0)`` is +1 for the error too, so an error of 0 moves every tap. The
  DFE update uses the decisions ``d``, also in training. ``e[n]`` needs no
  saturation, since its magnitude stays below 16,384.
* A save writes 0 to the unused bits of an FFE profile, and keeps the upper
  bits of each coefficient by truncation.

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
     - RM_IHPSG13_1P_64x64_c2_bm_bist (base),
       RM_IHPSG13_1P_256x64_c2_bm_bist (derivative)
     - word ``2*node`` and ``2*node+1``: one aperture's FFE taps
   * - ``dfe_bank``
     - RM_IHPSG13_1P_64x64_c2_bm_bist (base),
       RM_IHPSG13_1P_256x64_c2_bm_bist (derivative)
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

The four profile banks hold two words for each node, so they are
2^(N+1) words deep: 64 words in the base and 256 in the derivative. The
256 x 64 macro has the pins of the 64 x 64 one with two more address bits,
and its wrapper (``fusilier_sram_256x64``) is the 64 x 64 wrapper with the
wider address. The profile unit keeps one profile-valid bit for each of the
2^N nodes.

All SRAMs are clocked by ``core_clk`` on ``A_CLK`` and ``A_BIST_CLK`` with
``A_DLY`` tied to 1. Read data is registered as it leaves the macro. The
wrappers hold both memory enables low in the cycle before and the cycle after
``A_BIST_EN`` changes.

Memory BIST
~~~~~~~~~~~

The BIST unit runs March C- on all eight SRAMs at once through their BIST
ports: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
Its address counter always runs over 256 words, so a test takes the same
number of cycles in both parts. In the base the 64-word profile banks are
enabled only for addresses 0 to 63. In the derivative every SRAM is 256
words deep, and all eight are tested over their full depth with no mask.

BIST destroys the contents of every SRAM. While it runs, the profile unit
holds all 2^N profile-valid bits at 0 (32 in the base, 128 in the
derivative), so that no burst after the test restores a profile from the
tested banks.

Size
----

The plan sized the design at about 32,000 cells with 8 FFE taps per
aperture. The first synthesis of the full RTL gave 52,274 cells at 8 taps
(run S2 of the run table), so ``FFE_TAPS`` is set to 6, the count of 6 to 10
that comes nearest the plan. At 6 taps synthesis gives 48,130 cells and 5,039
registers (run S3). The count stays about 50% above the plan, mostly in the
RLS engine, and neither the function nor the word lengths were cut to reach
it.

.. list-table:: Cells per unit, synthesis run S3, ``FFE_TAPS`` = 6
   :header-rows: 1

   * - unit
     - cells
     - registers
     - plan
   * - ``u_ffe0`` to ``u_ffe2``
     - 14,321
     - 1,056
     - 16,000 (at 8 taps)
   * - ``u_rls``
     - 15,997
     - 852
     - 6,000
   * - ``u_regs``, ``u_spi``
     - 2,500
     - 438
     - 3,000
   * - ``u_combiner``
     - 2,930
     - 170
     - 2,500
   * - ``u_frontend``
     - 2,355
     - 611
     - 2,000
   * - ``u_burst``, ``u_profile``
     - 4,443
     - 668
     - 2,000
   * - ``u_dfe``
     - 1,780
     - 136
     - 1,500
   * - ``u_bist``
     - 663
     - 99
     - 1,000
   * - ``u_snapshot0`` to ``u_snapshot2``
     - 2,208
     - 537
     - (in the registers' budget)
   * - pads, clocks and resets, SRAM wrappers, decision output, glue
     - 933
     - 472
     -
   * - total
     - 48,130
     - 5,039
     - about 32,000

The four 16 x 16 multipliers of the RLS engine take about 5,200 cells of its
16,000, and its block-floating-point normalization about 1,800. The profile
unit's 256-bit restore register takes much of the burst and profile count.

Release 1.1
~~~~~~~~~~~

Release 1.1 puts the enabled register groups behind clock gates, which
removes their enable multiplexers, and rebuilds the RLS engine on three
multipliers with shared normalizer lanes. Synthesis of commit 3e7ac0b's RTL
gives 40,988 cells (sign-off counts 40,962 in the same netlist, against
43,000 targeted and 46,487 in release 1.0). The FFEs grew by about 300 cells
each with unchanged RTL, as synthesis spent the timing slack that the other
units freed differently.

.. list-table:: Cells per unit, release 1.0 and 1.1 synthesis
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
   * - ``u_rls``
     - 16,044
     - 12,743
   * - ``u_ffe0`` to ``u_ffe2``
     - 11,976
     - 12,929
   * - ``u_combiner``
     - 2,966
     - 2,935
   * - ``u_burst``, ``u_profile``
     - 5,122
     - 4,191
   * - ``u_regs``, ``u_spi``
     - 2,490
     - 2,178
   * - ``u_frontend``
     - 2,347
     - 1,351
   * - ``u_snapshot0`` to ``u_snapshot2``
     - 2,207
     - 1,304
   * - ``u_dfe``
     - 1,785
     - 1,820
   * - ``u_bist``, ``u_decision_out``
     - 701
     - 700
   * - pads, clocks and resets, SRAM wrappers, glue
     - 875
     - 837
   * - total
     - 46,513
     - 40,988

.. list-table:: Cells of the RLS engine by part, synthesis
   :header-rows: 1

   * - part
     - 1.0
     - 1.1
   * - multipliers
     - 5,444 (four)
     - 3,729 (three)
   * - normalizer
     - 2,136 (six lanes)
     - 1,412 (three lanes)
   * - reciprocal seed
     - 141
     - 146
   * - ``P`` update
     - in the rest
     - 2,542
   * - operand selection
     - in the rest
     - 1,263
   * - registers
     - 866
     - 846
   * - clock gates
     - 0
     - 26
   * - rest (control, denominator, alignment, weight update)
     - 7,457
     - 2,779
   * - total
     - 16,044
     - 12,743

The release 1.0 engine has no module around its ``P`` update and operand
selection, so those fall in its rest. The three rows together went from
7,457 to 6,584 cells. ``make synth`` writes the part counts to
``build/synth/rls_parts.txt``.

Release 1.2
~~~~~~~~~~~

The two-stage register read adds 126 registers and six clock gates to the
register file (154 cells). Synthesis of the release 1.2 RTL gives 39,849
cells, which sign-off counts as 39,823 (run W10); the FFEs came out about
1,080 cells smaller with unchanged RTL, as synthesis spent the slack freed
on the read path differently.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the IRQ_LOW register, its polarity gate on ``irq`` and
bit 10 of the CTRL read to the RTL, and synthesis works against the fast
bin's constraints (see *Speed bins*). Its cell count is in the README's
Release 1.4 table.

Release 1.5
~~~~~~~~~~~

Release 1.5 adds Fusilier-DFE-128, a derivative for networks in which one
receiver serves more than 32 transmitting nodes. It keeps a profile for each
of 128 nodes and is otherwise the base chip: the same die, pad ring, clocks,
speed bins, port names, word lengths and schedules.

Both parts come from one RTL with one parameter, ``NODE_ID_BITS`` (N), set to
5 in ``fusilier_chip`` and to 7 in ``fusilier128_chip``. The two top files hold
only the port list and the parameter, and include one shared body with the
pads, the scan multiplexers and the core, so the pad and core instance names
are the same in both netlists. From N follow:

* the header of 2N symbols and the node ID of N bits, decided in
  ``c(n0+2N)+2``, with every later burst position moved by ``2N - 10``
  symbols (see *Burst format and control*);
* 2^N profile-valid bits, and profile banks of 2^(N+1) words
  (RM_IHPSG13_1P_256x64_c2_bm_bist in the derivative);
* a bank address of N+1 bits, so the 8-bit word address of ``MEM_ADDR``
  reaches all 256 words of a profile bank in the derivative;
* ``NODE`` with the node ID in bits N-1:0 and the profile-valid bit in bit N,
  and ``PVALID_2`` to ``PVALID_7`` at 0x68 to 0x6D for nodes 32 to 127;
* the chip identifier, 0x46D581 in the derivative against 0x46D501;
* memory BIST over the full depth of the profile banks, clearing all 2^N
  valid bits (see *Memory BIST*).

The register fields and the derivative's values are listed in the
*Fusilier-DFE interface*, section *Derivative differences*.

Every latency counted from the node ID stays as it is: the restore within
five cycles, the slicer loop of one cycle, the RLS iteration within 16
cycles and one symbol per cycle. The burst controller's position counter
runs to the end of the guard, at most ``2N + 16`` (30 in the derivative),
and keeps its five bits. The 256 x 64 macro reads no slower than the
64 x 64 one at the slow corner (5.151 to 5.288 ns from clock to output at
the smallest input transition, against 5.152 to 5.292 ns), so the SRAM read
budget of *Timing budgets* holds for both.

Recentring is allowed only in the hunt state, as in release 1.4. The
controller leaves that state at ``n0`` and returns to it after the burst, so
a skip can never fall into the header, whatever its length (see
*Recentring and the preamble*).

The base is unchanged. With N = 5 the RTL has the burst format, registers,
memories and schedules of release 1.4, and the base's cases and locked
testbench apply to it as before. The derivative is synthesized against the
same goal of 43,000 cells and has cases and a testbench of its own. It
synthesizes to 42,960 cells, 2,259 more than the base: 100 more profile-valid
registers with their write and read logic, and about 420 more cells in each
FFE, whose products synthesis builds in AND rows where the base's get
radix-4 digits. Its profile-valid register takes a second clock gate for
nodes 64 to 127, so that no gate clocks more than 96 flops.

Floorplan
---------

The die is a square of 2,240 um with 20 pad cells on each side.
Four two-row SRAM stacks stand pinwheel fashion inside the core, each at one
end of its side, and the logic fills the centre, the lanes between the
stacks and the pad channels. All coordinates below are in um from the lower
left corner of the die. The derivative has the same die, pad ring and
arrangement with deeper stacks (see *Floorplan of the derivative*).

Die and core
~~~~~~~~~~~~

The outline follows from the pad ring:

* seal-ring offset, bond pad and bridge: 64 + 70 + 5 = 139 um from the die
  edge to the outer edge of the pad cells,
* pad cells and corner cells: 180 um deep, corners 180 x 180 um,
* 20 pad cells of 80 um per side between the corners, and two 1 um I/O
  fillers: 1,602 um.

This gives a die of 2 x 139 + 2 x 180 + 1,602 = 2,240 um, or 5,017,600 um2.
The pads abut, except that a 1 um filler follows each IOVDD pad in slot
order. The kit's IOVDD cell has guard-ring contacts 0.085 um inside that
edge, so it breaks the 0.18 um contact spacing (Cnt.b) against any pad that
abuts it. The other 1 um filler ends the side, before the far corner. Slot
k therefore starts at 319 + 80 (k - 1) um along its side, and 1 um further
after the side's IOVDD pad. The 70 um bond pads are centred on their 80 um
cells, so neighbouring bond pads stand 10 um apart edge to edge, 11 um
beside the filler. A bond pad abutting its cell would have its passivation
opening 8.14 um from the cell's guard-ring Activ, under the 11.2 um that
the kit recommends (Pad.d1R). Each bond pad therefore stands 5 um off its
cell, and a bridge of the cell's pad-pin metals (Metal2 to TopMetal2, 70 um
wide) fills the gap. The opening then stands 13.14 um from the Activ and
27.6 um from the seal ring, over the 25 um that the kit recommends for wire
bonding (Pad.dR), and the bridge with the cell's 3 um pin gives 8 um of
metal exit from the bond pad, over the kit's 7 um (Pad.fR). The first
layout used 85 um slots with 5 um fillers and a 2,340 um die (run W2).

The inner edge of the pad ring is 319 um from the die edge, which opens a
square of 1,602 um. The core takes 3,166 sites of 0.48 um and 401 rows of
3.78 um, from (360, 362.88) to (1879.68, 1878.66), which is
1,519.68 x 1,515.78 um or 2.304 mm2. The 41 to 43.9 um between the core and
the pad ring hold the core ring (31 um on the W and E sides, 33 um on the N
and S sides) and its pad connections. The lower
edge of the core lies on a multiple of the row height.

Pad ring
~~~~~~~~

Slots count from west to east on the N and S sides and from south to north
on the W and E sides. The converter bus takes 16 slots on each of the W, N
and E sides, with ``adc_clk`` in slot 11 of N. ``core_clk`` is in slot 1 of S
next to the SW corner. The four matched 16 mA pads of the decision interface
stand together in slots 13 to 16 of S, between an IOVSS pad and a pair
of IOVDD and IOVSS pads. We spread the five VDD and five VSS pads around the ring,
each VDD pad next to a VSS pad, so that no point of the core ring is more
than about 700 um from a supply pair.

.. list-table:: Pad slots (instance names without the ``pad_`` prefix)
   :header-rows: 1

   * - slot
     - W
     - N
     - E
     - S
   * - 1
     - adc_data_0
     - adc_data_16
     - adc_data_32
     - core_clk
   * - 2
     - adc_data_1
     - adc_data_17
     - adc_data_33
     - rst_n
   * - 3
     - adc_data_2
     - adc_data_18
     - adc_data_34
     - vdd_s0
   * - 4
     - iovdd_w0
     - adc_data_19
     - iovdd_e0
     - vss_s0
   * - 5
     - iovss_w0
     - adc_data_20
     - iovss_e0
     - spi_sclk
   * - 6
     - adc_data_3
     - adc_data_21
     - adc_data_35
     - spi_cs_n
   * - 7
     - adc_data_4
     - adc_data_22
     - adc_data_36
     - spi_mosi
   * - 8
     - adc_data_5
     - vdd_n0
     - adc_data_37
     - spi_miso
   * - 9
     - adc_data_6
     - vss_n0
     - adc_data_38
     - test_mode
   * - 10
     - adc_data_7
     - adc_data_23
     - adc_data_39
     - scan_en
   * - 11
     - adc_data_8
     - adc_clk
     - adc_data_40
     - irq
   * - 12
     - vdd_w0
     - adc_data_24
     - adc_data_41
     - iovss_s0
   * - 13
     - vss_w0
     - adc_data_25
     - adc_data_42
     - dec_data_0
   * - 14
     - adc_data_9
     - adc_data_26
     - adc_data_43
     - dec_data_1
   * - 15
     - adc_data_10
     - adc_data_27
     - adc_data_44
     - dec_valid
   * - 16
     - adc_data_11
     - iovdd_n0
     - vdd_e0
     - dec_clk
   * - 17
     - adc_data_12
     - adc_data_28
     - vss_e0
     - iovdd_s0
   * - 18
     - adc_data_13
     - adc_data_29
     - adc_data_45
     - iovss_s1
   * - 19
     - adc_data_14
     - adc_data_30
     - adc_data_46
     - vdd_s1
   * - 20
     - adc_data_15
     - adc_data_31
     - adc_data_47
     - vss_s1

Every pad carries a ``bondpad_70x70`` at its outer edge. The port
terminals lie on the bond pads.
The generated pad map (doc/pad_map.rst) gives every bond pad's centre.

SRAM stacks
~~~~~~~~~~~

Each stack is a 784.48 x 64.36 um bank next to the pad channel and, behind a
60 um pin channel, the 596.48 x 118.78 um snapshot buffer or the
416.64 x 118.78 um training store, aligned at the corner end. A stack is
therefore 784.48 um long and 243.14 um deep. Its outer edge stands 80 um
inside the core edge, which leaves the pad channel for the port registers.
Both rows have their pins on the edge that faces the core centre, so the
outer row's pins open into the pin channel. The channel is open at the
corner end, and along the 188 um (or 368 um in the S stack) by which the
inner row is shorter.

.. list-table:: Macro placement (lower left and upper right corners)
   :header-rows: 1

   * - stack
     - instance
     - orientation
     - lower left
     - upper right
   * - N, NW end
     - ``u_ffe_bank1``
     - R0
     - (440.16, 1734.18)
     - (1224.64, 1798.54)
   * - N
     - ``u_snapshot_ram1``
     - R0
     - (440.16, 1555.68)
     - (1036.64, 1674.46)
   * - W, SW end
     - ``u_ffe_bank0``
     - R90
     - (440.16, 442.68)
     - (504.52, 1227.16)
   * - W
     - ``u_snapshot_ram0``
     - R90
     - (564.48, 442.68)
     - (683.26, 1039.16)
   * - E, NE end
     - ``u_ffe_bank2``
     - R270
     - (1735.20, 1014.30)
     - (1799.56, 1798.78)
   * - E
     - ``u_snapshot_ram2``
     - R270
     - (1556.64, 1202.04)
     - (1675.42, 1798.52)
   * - S, SE end
     - ``u_dfe_bank``
     - MX
     - (1015.20, 442.68)
     - (1799.68, 507.04)
   * - S
     - ``u_training_ram``
     - MX
     - (1382.88, 567.42)
     - (1799.52, 686.20)

Lower left corners lie on the 0.48 um x 0.42 um track grid, so the pad
channels come out between 79.8 and 80.2 um and the pin channels between
59.7 and 60.4 um. No two stacks meet. The lanes between a stack's end and
the next stack's inner edge are 328 to 332 um wide (W 328.5, N 332.0,
E 328.1, S 331.9), and the centre between the stacks is 873 x 870 um, or
0.76 mm2.

The pin channel was 40 um wide at first. Once the read registers were held
in it, global route overflowed by 41 tracks on 29 gcell edges at the
channel ends, where all of the outer row's wires leave. At 60 um the ends
have half as many tracks again.

Keep-outs and regions:

* The placement rows are cut 10 um around every SRAM.
* Each pin channel carries a partial placement blockage of 40% over the
  whole length of the outer row, for global placement only. All pins of the
  outer row leave through the channel. The legalizer takes such a blockage
  as a full one, so it is removed once the cells are spread.
* The channel's exit, the part of the stack beside the shorter inner row,
  carries the same 40% blockage. The outer row's wires leave through it,
  and the FFE of the N aperture, packed there, overflowed global route.
* The pad channel behind each stack carries a 20% blockage for global
  placement. Logic spread there must reach its loads round the end of the
  stack, and at 2,240 um it overflowed global route on 54 edges in the E
  channel beside the S stack. The port registers may still go there.
* The registers on the outer row's data outputs are held in its pin channel
  by an inclusive region. The SRAM's clock to output takes 5.85 ns with
  the derate, of a 6.666 ns period in the fast bin, and its outputs drive
  at most 64 fF. Left free, some of them were placed behind the inner row,
  170 um and more of wire from their pins, which broke the load limit by up
  to 63 fF.
* After global placement every read register of all eight SRAMs, with any
  buffer that timing-driven placement put before it, is moved 20 um out
  from the data pin that feeds it and kept where the legalizer seats it.
  The inner rows' registers had been drawn towards their loads, up to
  640 um from their pins.
* The 16 capture registers of each converter side are held by an inclusive
  region to the 80 um pad channel of their side (W, N, E), so that the
  converter window is met against the clock at the pad.
* The launch registers of ``dec_data[1:0]`` and ``dec_valid`` and the
  ``dec_clk`` register are held to the 80 um in front of the four decision
  pads, so that the forwarded clock and its data leave the core side by side.
* The ``adc_clk`` and ``spi_sclk`` test multiplexers are held to an
  80 x 80 um region in front of their own pads.
* No two regions overlap. The placement check fails a cell that lies inside
  a region not its own, so the N pad-channel region ends at the W and E pad
  channels and leaves out the box of the ``adc_clk`` multiplexer.

Utilization
~~~~~~~~~~~

The SRAMs take 0.464 mm2, or 20.1% of the core, and the rows cut around
them keep a further 0.142 mm2 out of use, so the rows offer 1.703 mm2 to the
standard cells. In the final layout of run W5 the 53,980 standard cells
(46,487 in the synthesized netlist, and clock tree, repair and antenna cells)
take 0.788 mm2. That is a utilization of 46.3% of the core less SRAMs and
keep-outs, and cells and SRAMs together fill 54.4% of the core, against a
limit of 70%. We place at a target density of 0.62, with routability aimed
at 0.85 of the tracks, which leaves room for the clock tree and the hold
buffers. At 0.68 the centre kept one or two gcell edges a track over its
capacity after hold repair (runs F11 to F15), and at 0.64 two edges stayed a
track over once the gates' trees and the spare cells came in (run I11). Fill
cells are not counted.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the core of the base, from (360, 362.88) to
(1879.68, 1878.66), and the rules of the macro placement: each stack's outer
edge 80 um inside the core edge, a 60 um pin channel between the two rows,
rows cut 10 um around every SRAM, and lower left corners on the
0.48 x 0.42 um track grid. Only the outer row changes. The 256 x 64 banks
measure 784.48 x 118.78 um against 784.48 x 64.36 um, and the inner rows keep
the 596.48 x 118.78 um snapshot buffers and the 416.64 x 118.78 um training
store. A stack is therefore 118.78 + 60 + 118.78 = 297.56 um deep against
243.14 um, and its inner edge stands 54.42 um further into the core. The
length of a stack and the place of its corner end do not change.

.. list-table:: Macro placement of the derivative (lower left and upper right corners)
   :header-rows: 1

   * - stack
     - instance
     - orientation
     - lower left
     - upper right
   * - N, NW end
     - ``u_ffe_bank1``
     - R0
     - (440.16, 1680.00)
     - (1224.64, 1798.78)
   * - N
     - ``u_snapshot_ram1``
     - R0
     - (440.16, 1501.08)
     - (1036.64, 1619.86)
   * - W, SW end
     - ``u_ffe_bank0``
     - R90
     - (440.16, 442.68)
     - (558.94, 1227.16)
   * - W
     - ``u_snapshot_ram0``
     - R90
     - (618.72, 442.68)
     - (737.50, 1039.16)
   * - E, NE end
     - ``u_ffe_bank2``
     - R270
     - (1680.96, 1014.30)
     - (1799.74, 1798.78)
   * - E
     - ``u_snapshot_ram2``
     - R270
     - (1501.92, 1202.04)
     - (1620.70, 1798.52)
   * - S, SE end
     - ``u_dfe_bank``
     - MX
     - (1015.20, 442.68)
     - (1799.68, 561.46)
   * - S
     - ``u_training_ram``
     - MX
     - (1382.88, 621.60)
     - (1799.52, 740.38)

The corners are the placement rule applied to the macro sizes. The N bank,
for example, has its lower edge at 1878.66 - 80 - 118.78 = 1679.88 um, or
1680.00 um on the grid, and its snapshot buffer at
1679.88 - 60 - 118.78 = 1501.10 um, or 1501.08 um. On the grid the pad
channels come out between 79.8 and 80.2 um, the pin channels between 59.8
and 60.3 um, and the stacks between 297.34 and 297.82 um deep.

Each lane lies between the end of one stack, which stays where it was, and
the inner edge of the next stack, which comes 54.42 um nearer. Along the
N and S sides a lane is 1519.68 - 2 x 80 - 784.48 - 297.56 = 277.64 um wide,
and along the W and E sides 1515.78 - 2 x 80 - 784.48 - 297.56 = 273.74 um.
The centre between the inner edges is 1519.68 - 2 x (80 + 297.56) = 764.56 um
wide and 1515.78 - 2 x (80 + 297.56) = 760.66 um high.

.. list-table:: Lanes and centre, from the macro corners (um)
   :header-rows: 1

   * - item
     - base
     - derivative
   * - stack depth
     - 243.14
     - 297.56
   * - W lane (N stack's inner edge to W stack's end)
     - 328.5
     - 273.9
   * - N lane (E stack's inner edge to N stack's end)
     - 332.0
     - 277.3
   * - E lane (E stack's end to S stack's inner edge)
     - 328.1
     - 273.9
   * - S lane (S stack's end to W stack's inner edge)
     - 331.9
     - 277.7
   * - centre
     - 873.4 x 869.5, 0.759 mm2
     - 764.4 x 760.7, 0.581 mm2

The keep-outs and regions of *SRAM stacks* apply unchanged, and their sizes
follow from the row lengths, which are the same:

* the 40% blockage over each pin channel, 784.48 x 60 um, which also holds
  the outer row's read registers;
* the 40% blockage over each channel exit beside the shorter inner row,
  188 x 118.78 um in the N, W and E stacks and 367.84 x 118.78 um in the S
  stack;
* the 20% blockage over the pad channel behind each outer row,
  784.48 x 80 um;
* the regions of the capture, launch and test multiplexer registers, which
  lie in the pad channels and do not depend on the stacks.

The pin channels and exits lie 54.42 um further in than in the base. The
lanes are about 54 um narrower and the centre about 109 um smaller in each
direction, and the wires that leave the pin channels reach the centre
through them, so these are the places to watch in the derivative's global
route.

The SRAMs take 4 x 784.48 x 118.78 + 3 x 596.48 x 118.78 + 416.64 x 118.78 =
634,760 um2, or 0.635 mm2 and 27.6% of the 2.304 mm2 core, against 0.464 mm2
and 20.1% in the base. In the derivative's final layout (run W26) the
standard cells fill 53.5% of the core less the SRAMs and their keep-outs
(46.0% in the base), cells and SRAMs 62.9% of the core, and the cells
other than fill and decap whose centre lies in the centre between the stacks
fill 77.3% of its 0.581 mm2 (63.2% of 0.759 mm2 in the base; 70.5% and
59.4% after global placement). Global placement raises its target density
from 0.62 to 0.77 to hold them (0.63 in the base). Once the outer banks' tie
cells stay in their pin channels, global route ends with 7 tracks on 6 gcell edges (W26) over the
router's adjusted capacity, all with free tracks, and detailed routing
closes without a marker. The routed wires cost the derivative's paths 0.18
to 0.25 ns against its global routes, against 0.07 ns in the base, so its
repair after placement aims at 0.5 ns in hand (runs N0 to N2). Its clock
tree is built with a skew bound of 0.25 ns, against 0.3 ns in the base,
which left 0.524 ns of core clock skew in the derivative (runs W24, N4 to
N6).

The ``VDDARRAY!`` band of the 256 x 64 banks is 73.3 um deep, as in the
snapshot buffers, against 18.9 um in the 64 x 64 banks, so the 16 um strap
pitch over the stacks (see *Power grid*) crosses it several times. The spare-cell
rule of *Spare cells* takes the same 41 of the 81 grid points, because no
point lies in the band of 54.42 um that the stacks gain.

Metal fill
~~~~~~~~~~

The GDS merge adds fill on Activ, GatPoly and every metal, so that each
800 um window of the die holds at least the kit's minimum density (25% on
Metal1 to Metal5). Metal fill keeps 0.45 um from drawn metal and 0.42 um
between pieces, and is at least 1.0 um wide, as the kit's filler rules ask.
Each metal takes 3.4 um squares where there is room and 1.0 um squares in
the gaps. Metal2 carries the upright signal wires, so the centre leaves it
mostly upright channels a few tracks wide, and 1.0 x 4.58 um upright bars
go in before the small squares. With them the centre window holds 26.4%
of Metal2 (24.7% with squares alone). The fill is not in the DEF that
sign-off extracts. ``make signoff`` therefore times the layout once more
with every fill piece as a grounded plate, and requires setup and hold of
at least 0 in every mode at every corner, ``func150`` included (first run
K6 on release 1.1).

Spare cells
~~~~~~~~~~~

A grid of spare-cell clusters covers the logic area, so that a fault found
after the base layers are made can be mended by a metal-only ECO. Each
cluster holds ten spare cells and the three tie cells that hold their
inputs. Every output is left open.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``sg13g2_nand2_2``
     - 2
     - tied high
   * - ``sg13g2_nor2_2``
     - 2
     - tied low
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_buf_2``
     - 2
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``RESET_B`` tied high; ``D``, ``SCD``, ``SCE`` and ``CLK`` tied low
   * - ``sg13g2_tiehi``
     - 1
     - drives the NAND2 inputs and the flop's reset
   * - ``sg13g2_tielo``
     - 2
     - one drives the flop and the multiplexer, the other the rest

The flop is one of the scan flops that the scan stage swaps in. Its reset
is held inactive and its clock low, so no clock net reaches it. Its state
after power-up is unknown, and nothing reads it. The low inputs are split
over two tie cells because no tie cell may drive more than 8 pins, the
fanout limit of the kit's Liberty.

We size the grid from the area it serves. The rows outside the SRAMs, their
halos, the placement regions and the blockages give about 1.09 mm2 of free
logic area. About 1% of the synthesized cells is 430 spare gates at
43,000 cells, or 43 clusters, and 1.09 mm2 / 43 is about 25,400 um2 for
each, a square of about 160 um. The grid therefore has 9 x 9 points at a
pitch of 160 um, centred on the core, from (479.84, 480.77) to
(1759.84, 1760.77). Each cluster fills a box of 24 um (50 sites) by three
rows at its point, with one free site between neighbours. A point is used
only where that box lies on rows over its whole width and clear of every
region and placement blockage, so the pin channels, their exits, the pad
channels and the port regions get no spares. 41 of the 81 points qualify.

.. list-table:: Spare cells in the layout
   :header-rows: 1

   * - item
     - count
   * - clusters, 160 um apart
     - 41
   * - spare gates and flops
     - 410 (82 each of NAND2, NOR2, inverter and buffer, 41 multiplexers
       and 41 flops)
   * - tie cells
     - 123
   * - area
     - 7,588 um2, 0.45% of the rows for standard cells

The spares are counted apart from the synthesized cells. Their 410 gates
and flops are 0.88% of the 46,487 cells of the release 1.0 netlist.

The placement stage adds the spares at its end, after global placement and
setup repair. The chains are stitched in the stage before, so no spare is
in a chain, and the clock tree is built in the stage after, from clock nets
that no spare reaches. The cells go in fixed at their places, and the last
legalization moves the logic off them. Setup repair therefore works on the
logic as global placement left it. The gates and tie cells are set
dont_touch, so that later repair neither splits the tie nets nor moves the
tie cells. The flops are left free, because the tree builder stops on a
dont_touch flop even with its clock tied.

The cells of the cluster at grid column ``c`` and row ``r`` (counted from 0
at the SW corner) are named ``spare_c_r_`` followed by ``nand2_0``,
``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``buf_0``,
``buf_1``, ``mux2``, ``flop``, ``tiehi``, ``tielo_0`` and ``tielo_1``, and
its tie nets ``spare_c_r_high``, ``spare_c_r_low_0`` and
``spare_c_r_low_1``. ``make views`` writes every spare with its cell,
location and tie cells to ``spare_cells.txt`` among the views. It fails
unless every spare input is tied within its own cluster, every output is
open, each flop has its reset high and its clock low, and no spare is in a
chain.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.3 added CTRL bit 10, IRQ_LOW, by a metal-only ECO on release 1.2's
routed database (commit 7dc1622). Release 1.4 has IRQ_LOW in the RTL itself
(``rtl/fusilier_regs.sv``) and is a new revision of every mask, so the ECO
belongs to release 1.3 alone. Its patch (``eco/irq_low.patch``), the
checksums of release 1.2's database, its make stages, its own sign-off
configuration (``signoff/fusilier_eco.toml``) and its bench location
(``eco/irq_low_tb.sv``) stay at commit 8a26f2a.

The ECO synthesized a patched copy of release 1.2's RTL and started only
from a rebuild of release 1.2 that matched the recorded checksums.
``eco/map_spares.py`` found the changed cones by random simulation against
release 1.2's final netlist and mapped them onto nine spares (table below).
The IRQ_LOW flop was clocked from a free-running leaf of the core clock with
at most seven sinks and stitched between two flops of that leaf's chain, so
scan stayed full. ``eco/apply.tcl`` made the connections and routed the 23
nets whose pins changed again on Metal1 to Metal4, with no cell added,
moved, removed or resized, so only the Metal1 to Metal4 and Via1 to Via3
masks were remade. The ECO's sign-off held Via4 to TopMetal2, the base
layers and the clock tree frozen, and added the setup and hold of every
register pin that the ECO wired and a layer-by-layer comparison of the two
GDS.

.. list-table:: Cones of the release 1.3 ECO
   :header-rows: 1

   * - cone
     - function
     - spares
   * - IRQ_LOW register
     - the spare flop, held by the cluster's multiplexer on
       ``write && req_addr == CTRL``
     - flop, MUX2
   * - ``irq`` next state
     - the old next state XOR IRQ_LOW, as NOR(AND, NOR)
     - NAND2, inverter, two NOR2
   * - CTRL read, bit 10
     - the old bit 10 of the read word OR (``read_addr == CTRL`` AND
       IRQ_LOW)
     - two NAND2, inverter

The spare grid, ``eco/map_spares.py`` and ``eco/apply.tcl`` stay for a later
metal-only change. ``make eco-map-check`` runs the map on the layout's own
synthesized netlist, where no cone changes, and the map must stop.

The IRQ_LOW bench is now ``tb/fusilier_irq_low_tb.sv``. ``make
irq-bench-rtl``, ``irq-bench-synth`` and ``irq-bench-final`` run it on the
RTL, the synthesized netlist and the final netlist. Its three planted faults
are ``tests/faults/irq_low_*.patch`` (polarity left out of ``irq``'s
register, bit 10 not read back, bit 10 reset to 1), and they are
``[[fault]]`` entries of ``signoff/fusilier.toml`` that must fail the checks
``irq_polarity``, ``ctrl_readback`` and ``ctrl_reset``.

Power grid
----------

The core supply enters through five VDD and five VSS pads. A core ring on
TopMetal1 (W and E sides) and TopMetal2 (N and S sides) is tied to the buses
of the pad ring along the W and E sides and, by a 12 um stub of its own, to
each core supply pad. A mesh of upright TopMetal1 and horizontal TopMetal2
straps covers the whole core, SRAMs included, and reaches the Metal1 rails
through a via stack at every crossing of a rail with a TopMetal1 strap of its
own net. Signals are routed on Metal1 to Metal5 only.

.. list-table:: Grid
   :header-rows: 1

   * - element
     - layer
     - width (um)
     - pitch (um)
     - note
   * - core ring
     - TopMetal1, TopMetal2
     - 12
     -
     - VDD outer, VSS inner, 4 um from the core; 3 um apart on TopMetal1
       and 5 um on TopMetal2, whose kit asks 5 um beside a line over 5 um
       wide for a parallel run over 50 um (TM2.bR)
   * - pad stubs
     - TopMetal2 (VDD), TopMetal1 (VSS)
     - 12
     -
     - one on each core supply pad
   * - upright straps
     - TopMetal1
     - 3
     - 50.4
     - VDD and VSS 25.2 um apart, the first 18.6 um from the core edge
   * - horizontal straps
     - TopMetal2
     - 10
     - 75.6
     -
   * - rails
     - Metal1
     - 0.44
     - 3.78
     - on the cell rows
   * - N and S stacks
     - Metal5
     - 2
     - 16
     - cross the upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - W and E stacks
     - TopMetal1
     - 2
     - 16
     - via stacks with Metal5 landing pads onto the horizontal Metal4 pins

The SRAM pins set the strap pitch over the stacks. ``VDDARRAY!`` occupies a
band of 18.9 um in the 64 x 64 banks, and a pitch of 16 um with 2 um straps
puts at least one strap of each net across every band. Metal5 over the W and
E stacks would run parallel to their pins and reach none of them, so there
the TopMetal1 straps come down to Metal4 by stacked vias. Metal5 carries no
straps in the logic, so the long buses keep their Metal5 tracks, and the
rails are fed from TopMetal1 directly every 25.2 um, alternating VDD and VSS.

Static drop
~~~~~~~~~~~

The drop limit at the workload's power is 1.42% of 1.2 V, or 17.0 mV, which
is 2% at 1.25 times the fast bin's power (see *Speed bins*). Up to release
1.3, with one bin, it was 1.6% (19.2 mV), or 2% at 1.25 times the workload's
power. Until sign-off measures the workload, we size the grid for the
vectorless estimate of the placed design (placement runs P2 to P4 of the run
table) at an input activity of 0.1, which is 163 mW in the core (136 mA). The drop has three parts:

* Mesh and ring. The TopMetal2 straps conduct in x with
  0.0145 x 75.6 / 10 = 0.110 ohm a square for each net, and the TopMetal1
  straps in y with 0.021 x 50.4 / 3 = 0.353 ohm a square. For a uniform load
  J = I / 2.31 mm2 on a square of side L fed along its edge, the centre drops
  by about J L^2 / (8 (1/0.110 + 1/0.353)), or 1.5 mV. The ring and the pads'
  connections add a few millivolts, and the analysis shows 4 to 6 mV across
  the middle of the core.
* Via stacks. A rail meets a strap of its own net every 50.4 um through
  Via1 to Via4 (7 cuts of 20 ohm on each level) and TopVia1 (4 ohm a cut),
  about 13 ohm a stack. At the average load a stack carries
  J x 3.78 x 50.4 um2, about 10 uA, so the stacks matter only in hot spots,
  where the vectorless estimate puts up to 0.5 mA and 6 mV on one stack.
* Rails. Between two stacks a rail drops by i R L^2 / 8 with
  R = 0.135 / 0.44 = 0.31 ohm/um and L = 50.4 um, under 0.4 mV.

The table below comes from the first, 2,340 um layout, with upright straps
every 25.2 um. At the 2,240 um outline their via stacks took the Metal2 to
Metal4 tracks where global route overflowed, and the pitch became 50.4 um.
The first strap stands 18.6 um from the core edge, so that no column of
via stacks lies beside the corners where the N and S pin channels' wires
leave past the inner rows (run F8).

.. list-table:: Vectorless drop, pads as the only sources
   :header-rows: 1

   * - TopMetal1 straps
     - netlist
     - core power (mW)
     - VDD drop
     - VSS drop
   * - 4 um at 75.6 um
     - partial, 24,000 cells
     - 103
     - 4.19%
     - 2.25%
   * - 2.2 um at 25.2 um
     - full, 55,000 cells
     - 163
     - 1.62%
     - 1.44%
   * - 3 um at 25.2 um
     - full, 55,000 cells
     - 163
     - 1.50%
     - 1.29%
   * - 3 um at 25.2 um
     - full, 48,000 cells
     - 150
     - 1.33%
     - 1.24%

At a pitch of 75.6 um nearly all of the drop sat in via stacks and rails next
to the SRAM halos, where a rail was fed from one end only. The worst point of
the final grid is a single hot spot in the DFE pre-sum (17.9 mV), where the
vectorless activity runs through long XOR chains, and the rest of the core
stays under 10 mV. Note that the margin to 1.6% is small at this estimate, so
the drop must be checked again at the workload's own activity. Against the
1.42% of release 1.4 this hot spot lies 0.9 mV over the limit, at about twice
the workload's power.

Sign-off runs the workload on the final netlist with extracted parasitics
and feeds the grid at the ten supply pads alone. The power is taken over a
window of the run ``test=workload`` that the testbench marks
(``workload_start_ns``, ``workload_end_ns``). It must hold the peak of a
training burst, so every activity of the burst must fall inside it: FFE
updates in all three apertures, RLS iterations, snapshot writes and the
profile save at the burst's end. The workload sends one burst to node 3 with
256 training and 8,192 payload symbols, all adaptations on in the payload
(``CTRL.DD_ADAPT``) and the snapshot enabled. Counted in ``core_clk``
cycles from the start of the run, its training phase runs from cycle 12,110
to 12,366 and the payload to 20,558, and the save takes cycles 20,571 and
20,572 (bench probe run BP1).

The window of run W2 covers cycles 12,890 to 20,058 (96,671 to 150,431 ns),
payload decisions 512 to 7,680. It holds 7,168 FFE updates of each
aperture, 448 RLS iterations and 1,792 writes of each snapshot buffer, but
not the save, which comes 513 cycles after it. The window therefore closes
32 cycles after the last payload pair reaches the board, in cycle 20,602
(154,511 ns). It then covers 7,712 cycles with 7,678 FFE updates of each
aperture, 480 RLS iterations, 1,928 writes of each snapshot buffer and both
save cycles (bench probe run BP2). The throughput figures keep their own
window of 7,168 cycles. The record *Drop and current density, run W2* in
the run records gives the probe and the change to the testbench.

In run W5 the chip takes 77.1 mW over the widened window, 64.6 mW of it
in the core rails, and the static drop is 3.48 mV on VDD (0.29%) and
2.88 mV on VSS (0.24%), well under the limit. At 1.25 times that power the
drop is 4.35 mV (0.36%) and 3.60 mV (0.30%), against 2%. Run W4, before the
straps moved by half their spacing, gave 3.90 mV and 2.80 mV at 77.2 mW. In run W2, on the
2,340 um layout with straps every 25.2 um and the shorter window, it was
2.34 mV and 2.40 mV at 78.3 mW. The vectorless estimate was about twice the
workload's power and spread it over fewer, hotter cells. The drop of release
1.4 at the workload is in the README's Release 1.4 table.

Current density
~~~~~~~~~~~~~~~

Every strap, via and pad connection must carry 1.406 times the workload's
current (see *Speed bins*) at no more than 70% of the technology LEF's
DCCURRENTDENSITY. Up to release 1.3 the factor was 1.25, and the grid was
sized at it. The worst currents of the 163 mW run, scaled by both factors,
are:

.. list-table:: Current against 70% of the limit
   :header-rows: 1

   * - element
     - limit (LEF)
     - 70% of limit (mA)
     - worst x 1.25 (mA)
     - worst x 1.406 (mA)
   * - via stack from a rail, 7 cuts a level
     - 0.4 mA a cut (Via1)
     - 1.96
     - 0.60
     - 0.68
   * - Metal1 rail, 0.44 um, each side of a stack
     - 1 mA/um
     - 0.31
     - 0.30
     - 0.34
   * - Metal4 SRAM pin, 2.81 um
     - 2 mA/um
     - 3.93
     - 1.58
     - 1.78
   * - Metal5 strap, 2 um
     - 2 mA/um
     - 2.80
     - 1.66
     - 1.87
   * - TopMetal1 strap, 3 um
     - 15 mA/um
     - 31.5
     - 13.8
     - 15.5
   * - TopVia2 at a strap crossing, 5 cuts
     - 10 mA a cut
     - 35.0
     - 3.5
     - 3.9
   * - pad stub, 12 um TopMetal2
     - 16 mA/um
     - 134
     - 27.6
     - 31.1

The analysis hangs each cell's current on its nearest via stack and so does
not resolve the rails. We take half of the worst stack current for each side
of it, which leaves the rails at the limit in the DFE hot spot at 1.25 times
and over it at 1.406 times (0.34 against 0.31 mA). This estimate carries
about twice the workload's current, and the check below resolves the rails.

The project's current-density check (``make check-em``) reads sign-off's
segment currents at the workload and resolves the rails. In run W5 the
worst element is a VDD Metal1 rail at 0.29 of its allowance (1.25 times its
current against 70% of the LEF limit; 0.37 in W4 and 0.24 in W2, where the
straps fed the rails twice as often), the worst via level 0.07 and the pad
stubs 0.14. For release 1.4 the check scales the workload's currents by
1.406, and its worst elements are in the README's Release 1.4 table.
``make power-reports`` lists
every strap, via level and pad connection of both rails, worst first, with
the drop per rail and a map of each.

Scan
----

Full scan, four chains of near-equal length, stitched by placement, in from
``adc_data[3:0]`` and out on ``dec_data[1:0]``, ``dec_valid`` and ``irq``. No
chain ends on the first stage of a synchronizer. The falling-edge ``dec_clk``
register sits at the head of its chain. Clock gates are sg13g2_slgcp_1 with
their test enable on ``scan_en``.

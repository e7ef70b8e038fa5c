Fusilier-DFE integration notes
==============================

Fusilier-DFE is a three-aperture diversity equalizer in IHP SG13G2. It takes
two 6-bit samples per symbol from each of three photodiode channels over a
48-bit bus at 100 MHz, equalizes and combines them, and returns one decision
per symbol at 133.33 Mbaud with a forwarded clock. The same die is sold in a
second bin at 150 Mbaud, with the bus at 112.5 MHz. An SPI slave gives access
to the registers and the eight SRAMs. These notes are for the integrator of
the die and for the designer of the receiver board. Functions, formats and
the register fields are in the *Fusilier-DFE specification* and the
*Fusilier-DFE interface*.

Unless a figure names another run, it comes from the sign-off run W20 of
release 1.5 on the 2,240 um layout (run record *Release 1.5*). Figures
marked (L) depend on the layout and must be taken again from the sign-off run
of any later layout and from the *Fusilier-DFE pad map* that ``make pad-map``
generates. The base part has a new layout in release 1.5, with the outline
and pad map of the releases before it. These figures are those of the base
part. The 128-node derivative has its own layout and takes its figures from
its own sign-off run, W26 of release 1.5 (see *Figures of the derivative*).

Two products
------------

From release 1.5 the repository builds two products from one RTL, which
differ only in the width of the node ID:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - product
     - Fusilier-DFE, 32 node profiles
     - Fusilier-DFE-128, 128 node profiles
   * - level
     - ``fusilier``
     - ``fusilier128``
   * - top module
     - ``fusilier_chip``
     - ``fusilier128_chip``
   * - make setting
     - ``LEVEL=fusilier`` (the default)
     - ``LEVEL=fusilier128``
   * - build folder
     - ``build/``
     - ``build/fusilier128/``
   * - ``ID`` register
     - 0x46D501
     - 0x46D581

``LEVEL`` selects the top module, the file list, the profile bank macro, the
sign-off configuration and the build folder of every make target that works
on one level, such as ``make synth``, ``make views`` and ``make bin-screen``.
``make signoff`` and CI run the steps of both levels side by side, each
level into a log of its own.

Both parts have the same die, the same 80 pads in the same slots, the same
supplies, clocks, board timing and SPI frames, so one board serves both.
Everything in these notes holds for both, apart from the register and burst
differences in the *Fusilier-DFE interface* (section *Derivative
differences*) and the figures taken from a run. Host software tells the
parts apart by reading ``ID`` after reset.

Supplies and pads
-----------------

The die has 80 pads, 20 on each side: 56 inputs, 6 outputs and 18 supply
pads. Every supply pad stands next to its partner, and the core pairs are
spread around the ring so that no point of the core ring is far from one.

.. list-table:: Supplies
   :header-rows: 1

   * - supply
     - nominal
     - range signed off
     - pads (slot)
   * - ``VDD``, core
     - 1.2 V
     - 1.08 to 1.32 V
     - ``vdd_w0`` (W12), ``vdd_n0`` (N8), ``vdd_e0`` (E16), ``vdd_s0`` (S3), ``vdd_s1`` (S19)
   * - ``VSS``, core ground
     - 0 V
     -
     - ``vss_w0`` (W13), ``vss_n0`` (N9), ``vss_e0`` (E17), ``vss_s0`` (S4), ``vss_s1`` (S20)
   * - ``IOVDD``, pad ring
     - 3.3 V
     - 3.0 to 3.6 V
     - ``iovdd_w0`` (W4), ``iovdd_n0`` (N16), ``iovdd_e0`` (E4), ``iovdd_s0`` (S17)
   * - ``IOVSS``, pad ring ground
     - 0 V
     -
     - ``iovss_w0`` (W5), ``iovss_e0`` (E5), ``iovss_s0`` (S12), ``iovss_s1`` (S18)

The signal pads are LVCMOS at the I/O supply. The slot of every pad is in
the pad table of the specification (section *Floorplan*, *Pad ring*), and
the bond pad centres (L) are in the pad map. Slots count from west to east
on the N and S sides and from south to north on the W and E sides.

Power-up and reset
------------------

No order between the core and the I/O supply is specified. We bring the
chip up as follows:

1. Apply both supplies and start ``core_clk`` and ``adc_clk`` at the
   frequencies of the part's bin (see *Clocks*) with ``rst_n`` low and
   ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 100 ns with both clocks running, then
   release it. It is released inside the chip through two-stage
   synchronizers in the ``core_clk``, ``adc_clk`` and ``dec_div_clk``
   domains, so the clocks must run across the release.
3. Start the first SPI frame 50 ns or more after ``rst_n`` rises, as the
   testbench does. The SPI slave is reset once more about three core
   cycles after the chip reset ends, and the first frame after a chip reset
   returns all zeros.
4. Load the training store and the registers, then let the converter send
   its alignment pattern until ``STATUS.RELEASED`` is set. All three
   apertures lock and are released together.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - applied by
     - minimum length
   * - chip reset
     - ``rst_n`` low
     - 100 ns
   * - SPI reset
     - ``spi_cs_n`` high between frames
     - 200 ns
   * - converter-side reset
     - ``CTRL.CVT_RST`` set and cleared by two SPI writes
     - 8 core cycles
   * - datapath reset
     - ``CTRL.DP_RST``
     - 8 core cycles

After a converter-side reset the converter must send the alignment pattern
again until lock. The reset drops a burst in progress, with no further
decisions and no profile save. While the datapath reset is set, ``dec_valid``
stays 0; the decision pins still change only on launch edges, so the reset
reaches them at the next launch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - 133.33 Mbaud bin
     - 150 Mbaud bin
     - note
   * - ``core_clk``
     - board oscillator, pad S1
     - 133.33 MHz
     - 150 MHz
     - datapath, registers, SRAMs, BIST; 25 MHz in scan shift
   * - ``adc_clk``
     - converter's forwarded clock, pad N11
     - 100 MHz
     - 112.5 MHz
     - within 100 ppm of 3/4 of ``core_clk``; capture registers and the
       write side of the elastic buffers
   * - ``spi_sclk``
     - SPI master, pad S5
     - up to 20 MHz
     - up to 20 MHz
     - SPI mode 0, only inside frames
   * - ``dec_clk``
     - output, pad S16, a register on the falling edge of ``core_clk``
     - 66.67 MHz
     - 75 MHz
     - the board captures the decisions on its rising edge

``adc_clk`` is asynchronous to ``core_clk``, and so is ``spi_sclk``. The
board of the 150 Mbaud bin runs the converter at 112.5 MHz, so the ratio of
the core to the converter clock is 4:3 in both bins, and every latency
counted in core cycles is the same.

Board timing
------------

Every output is timed into 10 pF, and every input is driven by a buffer of
modest strength. Delays count from the clock at the pad. The requirements
at the pads are the same in both bins, and only the clock periods differ.

.. list-table:: Interface timing
   :header-rows: 1

   * - interface
     - requirement at the pads
     - 133.33 Mbaud bin
     - 150 Mbaud bin
   * - converter bus, ``adc_data[47:0]``
     - data valid from 1.0 ns to 4.5 ns after the rising edge of ``adc_clk``,
       captured on the next rising edge
     - capture edge at 10.0 ns
     - capture edge at 8.888 ns
   * - decisions, ``dec_data[1:0]`` and ``dec_valid``
     - the board's setup of 6.0 ns and hold of 1.0 ns against the rising
       edge of ``dec_clk``
     - ``dec_clk`` 11.25 ns after the launch, the next launch 3.75 ns after
       ``dec_clk``
     - ``dec_clk`` 9.999 ns after the launch, the next launch 3.333 ns after
       ``dec_clk``
   * - SPI inputs, ``spi_mosi`` and ``spi_cs_n``
     - valid from 0 to 20 ns after the rising edge of ``spi_sclk``; first
       rising edge at least 25 ns after ``spi_cs_n`` falls
     - the same
     - the same
   * - SPI output, ``spi_miso``
     - changes after each rising edge of ``spi_sclk``, and is valid 22 ns
       before the next one, which the master samples
     - the same
     - the same
   * - ``irq``
     - level, within two core periods of ``core_clk``
     - 15 ns
     - 13.3 ns

Sign-off times every interface in both bins at every corner. At the pads
the fast bin leaves 1.25 ns less for the decisions' setup and 0.42 ns less
for their hold, because ``dec_clk`` comes 1.25 ns sooner after the launch
and the next launch 0.42 ns sooner after ``dec_clk``. The base part of
release 1.5 signs off at least 3.096 ns setup and 2.502 ns hold slack at
133.33 Mbaud and 1.845 ns setup and 2.085 ns hold at 150 Mbaud (L).

``dec_clk``, ``dec_data[1:0]`` and ``dec_valid`` leave through four matched
16 mA pads side by side (S13 to S16). Route the four board traces to equal
length, since the decision timing is met pin to pin against ``dec_clk``.
``spi_miso`` is always driven, also between frames, so no second slave can
share the line.

The output transitions below are read from the pads' Liberty at 10 pF and
an input transition of 0.17 ns on the core side of the pad
(``tests/pad_transition.py``, ``make pad-transitions``). They do not
depend on the layout.

.. list-table:: Output pads at 10 pF, rise and fall (ns)
   :header-rows: 1

   * - pads
     - corner
     - transition
     - delay
   * - 16 mA: ``dec_clk``, ``dec_data[1:0]``, ``dec_valid``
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
   * - 4 mA: ``spi_miso``, ``irq``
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

Registers
---------

The register map, the SPI frame format and the outcome of colliding requests
are given in the *Fusilier-DFE interface*, sections *SPI*, *Register map*,
*Memory access* and *Where requests meet*, and the derivative's changes in
its section *Derivative differences*. Frames are exactly 32 bits, most
significant bit first, and each frame returns the response to the one
before.

Interrupt polarity
------------------

``CTRL.IRQ_LOW`` (bit 10) came with release 1.3 and is part of the RTL from
release 1.4 on, so parts of both bins have it. With it at 1, ``irq`` is low
while any enabled ``IRQ_STATUS`` bit is set, for a host whose interrupt
input is active low. A chip reset clears the bit, so from reset until the
host sets it ``irq`` is low and reads as asserted to an active-low host.
Such a host should therefore:

1. keep its interrupt input masked through the chip reset;
2. write ``CTRL`` with ``IRQ_LOW`` set, together with the other ``CTRL``
   bits that it wants (the write sets all of them), and read it back;
3. write ``IRQ_EN``, then clear ``IRQ_STATUS`` by writing 1 to every bit;
4. unmask its interrupt input.

``DP_RST`` and ``CVT_RST`` leave ``IRQ_LOW`` as it is, but every later
write to ``CTRL`` must keep bit 10 set. Release 1.2 reads the bit as 0 and
ignores a write to it, so a host can tell release 1.2 from the later
releases by writing the bit and reading it back. In ``shift`` mode the pad
carries ``scan_out[3]`` as before.

Memory BIST
-----------

The memory BIST tests all eight SRAMs and is run over SPI:

1. Write ``BIST_CTRL`` (0x60) with ``START`` (bit 0) set. To check the
   failure path, also set ``INJECT_EN`` (bit 4) and select a memory in
   ``INJECT_SEL`` (bits 3:1); that memory must then fail.
2. Poll ``BIST_STATUS`` (0x61) until ``DONE`` (bit 8) is 1 and ``BUSY``
   (bit 9) is 0, or enable ``IRQ_STATUS.BIST_DONE`` (bit 2) in ``IRQ_EN``
   and wait for ``irq``.
3. Read the result in ``BIST_STATUS``.

.. list-table:: BIST result
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``BIST_STATUS`` (0x61)
     - 7:0
     - ``FAIL`` per SRAM: snapshot0 to 2, ffe_bank0 to 2, dfe_bank, training
   * -
     - 8
     - ``DONE``
   * -
     - 9
     - ``BUSY``
   * - ``STATUS`` (0x02)
     - 7
     - ``BIST_BUSY``
   * - ``IRQ_STATUS`` (0x03)
     - 2
     - ``BIST_DONE``, cleared by writing 1

BIST runs on ``core_clk``, so it tests the SRAMs at the core clock of the
part's bin. It destroys the contents of every SRAM, so the training store
must be loaded again afterwards, and it clears every profile-valid bit (32
in the base, 128 in the derivative). A burst in progress when BIST starts is
dropped, and an SPI memory access during BIST is not done and sets
``IRQ_STATUS.MEM_ERR``.

The base's 64-word profile banks are tested over their own depth. In the
derivative every SRAM is 256 words deep and is tested over all of it. The
test takes the same number of core cycles in both parts.

On the base's final netlist of W20 the BIST bench passed 102 checks, and an
FFE bank with a read bit stuck at 0 failed 9 of them (``make bist-gate``).
The derivative's figures come from its own final netlist.

Test mode and scan
------------------

Test mode serves scan only. With ``test_mode`` at 1 the reset synchronizers
are bypassed, so ``rst_n`` acts directly from its pad, and clock
multiplexers put ``core_clk`` on every clock branch. The SPI interface is
not usable in test mode.

.. list-table:: Scan pins
   :header-rows: 1

   * - function
     - pins
   * - mode
     - ``test_mode`` = 1
   * - shift enable
     - ``scan_en``, 1 to shift, 0 to capture
   * - shift clock
     - ``core_clk``, 25 MHz (40 ns)
   * - scan inputs, chains 0 to 3
     - ``adc_data[3:0]``
   * - scan outputs, chains 0 to 3
     - ``dec_data[1:0]``, ``dec_valid``, ``irq``

There are four chains of 1,310 to 1,311 flops each (L), all four flushed
on the final netlist (``make scan-shift-final``). The tester drives every input,
``scan_en`` included, 5 to 10 ns after the rising edge of the shift clock,
and strobes the outputs 10 ns before the next rising edge, into 10 pF. At
those settings the shift mode has a setup slack of +2.138 ns and a hold
slack of +0.357 ns at the slow corner (L). Clock gates pass the clock while
``scan_en`` is 1.

Shift and capture run at 25 MHz in both bins, so scan gives no at-speed
screen. The bins are sorted by the functional test below.

Bin screen
----------

Parts are sorted into the bins by an at-speed functional test at the fast
bin's clocks, ``core_clk`` at 150 MHz and ``adc_clk`` at 112.5 MHz, in
functional mode. A part that passes it is sold in the 150 Mbaud bin. The
test has two parts: memory BIST on all eight SRAMs, and converter traffic
with SPI reads of the registers and of every SRAM while the traffic runs.
The decisions are checked on ``dec_data`` and ``dec_valid``, and the reads
on ``spi_miso``. The register read path and the SPI response cross the die
and show only on ``spi_miso``, so a screen on the decision pins alone would
pass a part whose read path is slow. The same screen serves both products,
each with its own case files.

The source of the pattern is the testbench's cases in ``tests/cases/``, the
same stimulus that the locked testbench plays (with the prefix ``n128_`` for
the derivative). For each case they give the register writes
(``_regs.hex``), the training words (``_train.hex``), the converter stream
(``_stream.hex``), the payload decisions (``_decisions.hex``), and the
registers and saved profile words after the stream (``_expect.hex``,
``_banks.hex``). The expectations count symbols, not clock cycles, so they
hold at any clocks. Two files per product add what the screen itself
checks: ``tests/cases/bin_screen_<level>_regs.hex`` gives the address,
compare mask and expected value of every register read, and
``tests/cases/bin_screen_<level>_words.hex`` the SRAM words. Both are
written by ``tests/gen_bin_screen.py`` from the case ``fixed`` and the
register map. The tester's pattern is written from the same files.

.. list-table:: Tester settings
   :header-rows: 1

   * - pins
     - setting
   * - ``core_clk``
     - 150 MHz (6.666 ns)
   * - ``adc_clk``
     - 112.5 MHz (8.888 ns), within 100 ppm of 3/4 of ``core_clk``
   * - ``adc_data[47:0]``
     - each bus word 1.0 to 4.5 ns after the rising edge of ``adc_clk``
       (the testbench uses 2.5 ns)
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - SPI mode 0 at 20 MHz, ``spi_cs_n`` high for 200 ns between frames
   * - ``spi_miso``
     - strobed before each rising edge of ``spi_sclk``
   * - ``dec_data[1:0]``, ``dec_valid``
     - captured on each rising edge of ``dec_clk``
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``rst_n``
     - low for at least 100 ns with both clocks running, as in *Power-up
       and reset*

The pattern runs in this order:

1. Chip reset and the first frame, which returns all zeros. The converter
   then sends the alignment pattern until ``STATUS.RELEASED`` is 1 with all
   three ``LOCK`` bits set. Alignment comes first because once ``RX_EN`` is
   set the pattern's symbols would reach the correlator.
2. Memory BIST. Write ``BIST_CTRL`` with ``START``, poll ``BIST_STATUS``
   until ``DONE`` is 1 and ``BUSY`` is 0, and compare ``FAIL`` (bits 7:0)
   with 0. BIST destroys the SRAMs' contents, so it comes before any load.
3. Load the case ``fixed``: its training words by indirect writes
   (``MEM_ADDR``, ``MEM_DATA0`` to 2, ``MEM_CMD.WRITE``) and its register
   writes in the order of the file. Write one known word by the same means
   into each of the other seven SRAMs (snapshot0 to 2, ffe_bank0 to 2,
   dfe_bank), at its highest address (word 255 of a snapshot buffer, word
   63 of a base profile bank and word 255 of a derivative one), so that the
   top address bit and every data bit are driven. In ``fixed`` nothing
   adapts (``CTRL`` has ``RX_EN`` alone), restore and save are off and the
   snapshot is not enabled, so the taps, the weights and these words hold
   their values through the traffic.
4. Check that ``STATUS`` still shows the release and all three locks, then
   send the case's stream.
5. While the stream plays, read every register of the map, one frame each,
   whose answer comes with the next frame. This covers the six read groups
   of the register file: the taps of each FFE, the DFE taps, the weights
   and the other registers. Then read each of the eight SRAMs indirectly
   (``MEM_ADDR`` with the memory and address, ``MEM_CMD.READ``, then
   ``MEM_DATA0`` to 2).
6. After the reads, play each of the cases ``bursts``, ``common_noise`` and
   ``workload`` after a chip reset and a new alignment, with its own writes
   and training words, and read the registers and profile words of its
   ``_expect.hex`` and ``_banks.hex`` after its stream, as the testbench
   does.

A frame takes at least 1.825 us (32 edges at 50 ns, 200 ns high and the
25 ns lead). The reads of step 5 take about 100 frames in the base (54
registers) and about 110 in the derivative (60 registers). One play of
``fixed`` lasts about 14 us at 150 Mbaud (2,068 symbols, or 2,072 in the
derivative), so its stream is played again until the reads are done, and
the payload of every play is compared. ``NODE`` bits 23:8 then count the
bursts of every play.

The compare is as follows:

* Every answer on ``spi_miso`` carries the address of its request in bits
  30:24 and bit 31 at 1.
* A register that the pattern has written reads the written value in its
  listed fields, any other its reset value from the register map, and
  ``ID`` reads 0x46D501, or 0x46D581 in the derivative. ``STATUS``,
  ``IRQ_STATUS``, ``NODE``, ``EB``, ``SNAP_STATUS`` and ``BIST_STATUS``
  follow the chip's state and are compared only in the bits that the
  traffic cannot change, such as ``STATUS.RELEASED`` and ``LOCK``.
* Each SRAM word reads the word written before the traffic, and a training
  word the case's own. ``IRQ_STATUS.MEM_ERR`` stays 0, so every indirect
  access was done.
* The pairs with ``dec_valid`` at 1 equal the case's decisions, in order.
  The release of the elastic buffers depends on the synchronizers, so the
  compare is aligned on the first valid pair and not on a fixed cycle.
* After the streams of step 6, the registers and profile words equal the
  case's expectations. In the derivative these include ``PVALID_2`` to
  ``PVALID_7`` and ``ID``.

Simulation of the screen
~~~~~~~~~~~~~~~~~~~~~~~~

The pattern is simulated by a testbench of its own, which plays the steps
above at the fast bin's clocks: ``core_clk`` at 6.666 ns, ``adc_clk`` at
8.888 ns and ``spi_sclk`` at 50 ns. ``make bin-screen`` runs it on the
level's final netlist and is a step of ``make signoff`` for both levels.
``make bin-screen-rtl`` runs it on the RTL and ``make bin-screen-files``
writes the two screen files again and compares them with the committed
ones, both in CI. A run passes only on the simulator's exit code together
with the bench's closing ``BIN SCREEN PASS`` line. Each run is followed by a
second one against a copy of the register file with one wrong bit in the
expected value of ``W1`` (0x11), which must fail on that register alone.

The netlist is simulated with zero delay, with the kit's functional cell
models and no timing annotation. The run therefore shows that the part
works at the fast bin's periods, counted in cycles of those clocks, but not
that its paths meet them. The timing of the fast bin rests on the static
timing of mode ``func150`` at sign-off. The bench also checks that the
decision outputs change between the board's hold and setup times around
each rising edge of ``dec_clk`` and that ``dec_clk`` runs at 13.332 ns. At
zero delay these checks confirm the schedule of the launch and the clock,
not the pad delays.

The simulation does not cover:

* cell, wire and pad delays, and the supply and temperature corners;
* an offset between the converter and core clocks, since ``adc_clk`` runs
  at exactly 3/4 of ``core_clk``, so the elastic buffers never recentre
  during the screen, and the converter data at any delay but 2.5 ns after
  its clock;
* SRAM words other than the known word of each SRAM, the last training
  word and the saved profile words of step 6, which are tested by BIST
  alone, and the BIST failure path (``INJECT_EN``);
* the snapshot buffers' capture, which is on only in ``workload``, whose
  snapshot words are not read back;
* the ``irq`` pin, which is checked only for a known level after reset;
* scan and test mode.

The results of ``make bin-screen`` on each level's final netlist are in
the sign-off run records of that level.

Power
-----

Sign-off takes the power from the testbench's workload, one training burst
of 256 training and 8,192 payload symbols with every adaptation and the
snapshot on, on the final netlist with extracted parasitics at the typical
corner. The workload runs at the 133.33 Mbaud bin's clocks, so this is that
bin's power. The 150 Mbaud bin's power is the measured power with its
dynamic part (switching and internal, the SRAMs and the flops' clock pins
included) scaled by 1.125 and its leakage unchanged. Both figures for the
base part of release 1.5 are in the README's *Status* table.

.. list-table:: Power at the workload, base part of release 1.5, run W20 (L)
   :header-rows: 1

   * - part
     - 133.33 Mbaud, mW
     - 150 Mbaud, mW
   * - whole chip
     - 66.7
     - 75.0
   * - of it the core rails ``VDD`` and ``VSS``
     - 54.2
     - 61.0
   * - of it the pads
     - 12.5
     - 14.0
   * - of it the clock network
     - 10.8
     - 12.2
   * - of it the SRAMs
     - 5.0
     - 5.6
   * - leakage
     - 0.01
     - 0.01

The power window covers cycles 12,890 to 20,602 of the workload run
(96,671 to 154,511 ns), with all three datapaths, the RLS engine, the
snapshot writes and the profile save at the burst's end in it. The static
drop in W20 is at most 2.85 mV (0.24%) on VDD and 2.36 mV (0.20%) on VSS,
and 4.00 mV (0.33%) at 1.406 times the power. At that current no strap,
via or pad connection carries more than 0.275 of 70% of its LEF limit, the
worst a VDD Metal1 rail (``make power-reports``). From release 1.4 on the
drop is held to 1.42% at the workload, which is 2% at 1.25 times the fast
bin's power, and the currents are checked at 1.406 times the workload's
(the specification's *Speed bins*).

The derivative's power is taken the same way, from its own workload case,
one burst to node 83 with the same training and payload lengths, on its own
final netlist. It is held to the same goal of 69.4 mW at the workload and
the same drop and current-density limits. Its figures, which include the
larger 256 x 64 banks, are in *Figures of the derivative*.

Hand-off views
--------------

``make views`` builds the views of the level's final layout into the
level's build folder, ``build/views/`` for the base and
``build/fusilier128/views/`` for the derivative (``make views
LEVEL=fusilier128``). Every file is named after the top module, so the two
sets cannot be mixed up:

* the GDS,
* the abstract LEF,
* Liberty at the slow, typical and fast corners,
* the netlist with and without physical cells,
* SPEF at each corner,
* the SDC of both bins and of scan shift (``fusilier_chip_func.sdc``,
  ``fusilier_chip_func150.sdc``, ``fusilier_chip_shift.sdc``, and
  ``fusilier128_chip_func.sdc`` and so on for the derivative).

The Liberty timing model is written from the constraints of ``func``. Its
arcs do not depend on the bin, so the same model serves both.

The base layers carry 41 clusters of spare cells (NAND2, NOR2, inverters,
buffers, a 2:1 multiplexer and a scan flop each, 410 cells in all, inputs
tied, outputs open) for metal-only ECOs. ``make views`` lists each spare
with its place and tie cells in ``spare_cells.txt`` among the views. They are
outside the scan chains and the clock trees, and the specification's
*Spare cells* says how an ECO reaches them.

Release 1.3 was built from release 1.2's final database by a metal-only
ECO (the specification's *Metal-only ECO*), and its views came from the
ECO's layout at commit 8a26f2a, with only the Metal1 to Metal4 and Via1 to
Via3 masks changed. Release 1.4 is a new revision of every mask, and ``make
views`` builds its views from its own final layout.

``make pad-map`` writes the *Fusilier-DFE pad map* with the position,
cell, signal, direction, drive and supply domain of every pad. Both come
from the same final DEF as the sign-off run and must be rebuilt after each
layout. The two products share one pad ring, so there is one pad map for
both. ``make pad-map`` of either level compares its own final DEF with that
document and fails on any difference.

The timing model gives every port arc within 0.01 ns of the flat timing
of the routed design at its corner, on-chip-variation derate included
(``make views-check``). The slow model's ``spi_sclk`` to ``spi_miso`` late
rise arc comes closest to that bound, 0.009 ns later than flat timing
(13.070 against 13.061 ns). Its voltage map gives the I/O supply the pad
library's voltage (3.0, 3.3 and 3.6 V).

The abstract gives every signal and supply port a pin on each of its bond
pads, in two shapes:

* the pad's TopMetal2 square (70 x 70 um), the top metal of the bond pad,
  which a package or top-level router reaches from above;
* the same square on Metal5, which is the port's pin in the final DEF.

Every layer that the die uses is obstructed elsewhere. On TopMetal2 the
obstruction stays 5 um clear of every bond pad, the kit's spacing beside
TopMetal2 wider than 5 um (TM2.bR), and on Metal5 it is cut exactly to the
pin. The Metal5 shapes are kept
so that the abstract and the DEF name the same pin for each port. They are
metal of the same pad, joined to its TopMetal2 by the pad's via stack, but
cannot be reached on their own, because Metal5 around them and TopMetal1
above them are obstructed.

Figures of the derivative
-------------------------

The derivative has its own layout, and each figure marked (L) above takes
the value below for it, from the release run W26 (``build/fusilier128/``).
The pad map and the pads' drive and supplies are the same. All else in
these notes holds for both parts.

.. list-table:: Fusilier-DFE-128, run W26 (L)
   :header-rows: 1

   * - figure
     - base (W20)
     - derivative (W26)
   * - release run
     - W20 (and W26, the same final DEF)
     - W26
   * - decision outputs at 133.33 Mbaud, least setup and hold
     - +3.096 and +2.502 ns
     - +2.782 ns (slow) and +2.488 ns (fast)
   * - decision outputs at 150 Mbaud, least setup and hold
     - +1.845 and +2.085 ns
     - +1.531 ns (slow) and +2.071 ns (fast)
   * - scan chains; ``shift`` setup and hold at the slow corner
     - 1,310 to 1,311 flops; +2.138 and +0.357 ns
     - 1,337 to 1,338 flops; +2.440 and +0.280 ns
   * - power at the workload, 133.33 and 150 Mbaud
     - 66.7 and 75.0 mW
     - 67.3 and 75.8 mW
   * - of it the pads, the clock network, the SRAMs
     - 12.5, 10.8, 5.0 mW
     - 12.5, 10.4, 5.0 mW
   * - static drop at the workload, VDD and VSS; VDD at 1.406 times
     - 2.85 and 2.36 mV; 4.00 mV
     - 2.91 and 2.80 mV; 4.10 mV
   * - current density, share of 70% of the limit at 1.406 times
     - 0.275 (a VDD Metal1 rail); pads 0.127
     - 0.333 (a VSS Metal1 rail); pads 0.129
   * - timing model, slow ``spi_sclk`` to ``spi_miso`` late rise against flat timing
     - +0.009 ns (13.070 against 13.061 ns)
     - +0.008 ns (13.357 against 13.349 ns)
   * - core clock insertion and skew, slow and fast
     - 2.352 and 0.278 ns; 1.032 and 0.141 ns
     - 2.212 and 0.342 ns; 1.012 and 0.198 ns

Open items
----------

* The synthesized cell count is about 27% above the specification's estimate of 32,000, mostly
  in the RLS engine, and within the limit of 43,000.
* The model's clock-tree path arcs carry no derate.
* The slow model's late ``spi_miso`` arc is 0.009 ns pessimistic, which
  the model writer adds to its own table. The model's late clock-to-output
  arcs are up to 0.009 ns late at the slow corner and up to 0.003 ns at
  the others, and its early arcs are within 0.002 ns.
* The bin screen is simulated at zero delay, so it checks the function of
  the fast bin and leaves its timing to static timing (see *Simulation of
  the screen*).
* Not run: an extraction of floating fill, and any dynamic drop. The fill
  is timed as grounded plates in every sign-off run (``make fill-timing``),
  and the kit's antenna rules, and a stricter copy of them that counts a
  diode only from the metal that joins it, found no violation on release
  1.1's GDS (runs D5 and D4).

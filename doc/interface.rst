Fusilier-DFE interface
======================

This note gives what is seen at the chip's ports and in its registers. The
pin list and the resets are in the specification.

It covers two parts built from the same RTL: the base chip, Fusilier-DFE,
with profiles for 32 nodes, and the derivative Fusilier-DFE-128, with
profiles for 128 nodes. Both have the same pins, clocks, port timing, SPI
frames and register map, apart from the few registers and burst positions
that depend on the width of the node ID. The sections below describe the
base, and *Derivative differences* lists what the derivative changes.

Clocks and port timing
----------------------

One die is sold in two speed bins, 133.33 Mbaud and 150 Mbaud, which differ
only in their clocks. The fast bin runs the core and the converter 1.125
times faster and keeps their ratio of 4:3, so every latency counted in core
cycles is the same in both bins. SPI and scan shift run at the same speed in
both.

.. list-table:: Clocks per bin
   :header-rows: 1

   * - clock
     - 133.33 Mbaud
     - 150 Mbaud
   * - ``core_clk``
     - 7.5 ns (133.33 MHz)
     - 6.666 ns (150 MHz)
   * - ``adc_clk``, within 100 ppm of 3/4 of ``core_clk``
     - 10.0 ns (100 MHz)
     - 8.888 ns (112.5 MHz)
   * - ``dec_clk``
     - 15.0 ns (66.67 MHz)
     - 13.332 ns (75 MHz)
   * - ``spi_sclk``, only inside frames
     - 50 ns (20 MHz) at most
     - 50 ns (20 MHz) at most
   * - ``core_clk`` in scan shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

The port budgets are the same in both bins. Delays count from the clock at
the pin, and every output is timed into 10 pF.

.. list-table:: Port budgets, both bins
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``adc_data[47:0]``
     - rising edge of ``adc_clk``
     - changes 1.0 to 4.5 ns after the edge, captured on the next rising edge
   * - ``dec_data[1:0]``, ``dec_valid``
     - rising edge of ``dec_clk``
     - the board's setup of 6.0 ns and hold of 1.0 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - rising edge of ``spi_sclk``
     - valid 0 to 20 ns after the edge
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - changes after the edge, valid 22 ns before the next one
   * - ``irq``
     - ``core_clk``
     - within two core periods (15 ns, or 13.3 ns in the fast bin)
   * - ``rst_n``
     - asynchronous
     - low for at least 100 ns

``dec_clk`` rises 1.5 core periods after the ``dec_div_clk`` edge that
launches a pair, and the next pair is launched half a core period after
that ``dec_clk`` edge. The margins below are at ideal clocks and pads. The
four decision pads are matched, so their delay cancels except for its
on-chip variation.

.. list-table:: Decision outputs against ``dec_clk``
   :header-rows: 1

   * - item
     - 133.33 Mbaud
     - 150 Mbaud
   * - launch to the rising edge of ``dec_clk``
     - 11.25 ns
     - 9.999 ns
   * - rising edge of ``dec_clk`` to the next launch
     - 3.75 ns
     - 3.333 ns
   * - left after the board's setup of 6.0 ns
     - 5.25 ns
     - 4.0 ns
   * - left after the board's hold of 1.0 ns
     - 2.75 ns
     - 2.33 ns

SPI
---

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge
of ``spi_sclk``), most significant bit first, in frames of exactly 32 bits
framed by ``spi_cs_n`` low. ``spi_cs_n`` must stay high for at least 200 ns
between frames, and the first rising edge of ``spi_sclk`` must come at least
25 ns after ``spi_cs_n`` falls.

.. list-table:: Request frame, on ``spi_mosi``
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 = write, 0 = read
   * - 30:24
     - register address
   * - 23:0
     - write data, ignored by a read

The core executes a request after the 32nd rising edge, within the gap before
the next frame. The request reaches the core through a synchronizer, and the
core reads the register in the cycle after the one in which it takes the
request, within six core periods of the 32nd edge (45 ns, or 40 ns in the
fast bin). A read returns the register's value in that core cycle, and a
write the value after the write. The response is ready at most eight core
periods after the 32nd edge (60 ns, or 53.3 ns in the fast bin), at least
165 ns before the first rising edge of the next frame samples it. During each frame ``spi_miso`` returns the
response to the previous frame. ``spi_miso`` changes after each rising edge of
``spi_sclk`` and shows bit 31 from the fall of ``spi_cs_n``, so the master
samples bit ``31-j`` on rising edge ``j+1``. A frame with fewer than 32 edges
is dropped. The pad of ``spi_miso`` is a plain output and is always driven:
between frames it shows bit 31 of the pending response, never a high
impedance, so a second slave cannot share the line.

.. list-table:: Response frame, on ``spi_miso``
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 when the previous frame was a complete request
   * - 30:24
     - address of the previous request
   * - 23:0
     - read data of the previous request; for a write, the register's value
       after the write

The first frame after a chip reset returns all zeros, and so does a frame
that follows a cut frame (fewer than 32 edges), whose bit 31 is therefore 0.

Register map
------------

All registers are 24 bits wide. Unused bits read 0 and are not written. An
address that is not listed reads 0. "W1C" bits are cleared by writing 1.
Fields marked "pulse" read 0 and act once when written with 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x46D501
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x000000
     - 0 RX_EN: burst controller enabled; 1 FFE_ADAPT; 2 DFE_ADAPT;
       3 RLS_EN; 4 SAVE_EN; 5 RESTORE_EN; 6 DD_ADAPT: adaptation also in
       the payload; 8 DP_RST: datapath reset; 9 CVT_RST: converter-side reset;
       10 IRQ_LOW: ``irq`` active low (from release 1.3)
   * - 0x02
     - STATUS
     - RO
     - 0x000000
     - 2:0 LOCK per aperture; 3 RELEASED; 6:4 BURST_STATE (0 hunt, 1 header,
       2 guard, 3 training, 4 payload, 5 end); 7 BIST_BUSY; 8 SNAP_FROZEN;
       9 MEM_BUSY
   * - 0x03
     - IRQ_STATUS
     - W1C
     - 0x000000
     - 0 BURST_DONE; 1 PREAMBLE; 2 BIST_DONE; 3 EB_OVERFLOW; 4 EB_UNDERFLOW;
       5 SNAP_FROZEN; 6 MEM_ERR
   * - 0x04
     - IRQ_EN
     - RW
     - 0x000000
     - enables of the IRQ_STATUS bits; ``irq`` is high while any enabled
       status bit is set
   * - 0x05
     - MU
     - RW
     - 0x000023
     - 2:0 FFE step exponent; 6:4 DFE step exponent
   * - 0x06
     - AMP
     - RW
     - 0x000100
     - 11:0 slicer target amplitude ``A``, unsigned (0 to 4095), in units
       of ``z``
   * - 0x07
     - RLS
     - RW
     - 0x000004
     - 2:0 LAMBDA, ``lambda = 1 - 2^-LAMBDA``, 3 to 7
   * - 0x08
     - RLS_PINIT
     - RW
     - 0x004000
     - 23:0 initial diagonal of ``P``
   * - 0x09
     - PRE
     - RW
     - 0x00003C
     - 6:0 THRESH, correlator match count that ends the preamble
   * - 0x0A
     - TRAIN
     - RW
     - 0x000008
     - 7:0 WORDS, training length in 32-symbol words, 1 to 254 (0 acts as
       1). The training ends with the word in which its count reaches WORDS,
       so a write during the training acts on the burst in progress, and a
       value at or below the count reached ends it with the current word.
       WORDS plus twice PAYLOAD.BLOCKS at most 517 (bursts of at most 16,633
       symbols, 16,637 in the derivative) keeps the elastic buffer's margin
       at 100 ppm
   * - 0x0B
     - PAYLOAD
     - RW
     - 0x000010
     - 7:0 BLOCKS, payload length in 64-symbol blocks, 1 to 255 (0 acts
       as 1). The payload ends with the block in which its count reaches
       BLOCKS, so a write before or during the payload acts on the burst in
       progress, and a value at or below the count reached ends it with the
       current block. TRAIN.WORDS plus twice BLOCKS at most 517 keeps the
       elastic buffer's margin
   * - 0x0C
     - NODE
     - RO
     - 0x000000
     - 4:0 node ID of the last burst; 5 its profile was valid;
       23:8 bursts completed, modulo 2^16. A datapath reset clears the node
       ID and its valid bit and keeps the count.
   * - 0x0D
     - PVALID_LO
     - RW
     - 0x000000
     - 15:0 profile-valid bits of nodes 0 to 15
   * - 0x0E
     - PVALID_HI
     - RW
     - 0x000000
     - 15:0 profile-valid bits of nodes 16 to 31
   * - 0x0F
     - EB
     - RO
     - 0x000000
     - 7:0 slips during word alignment; 15:8 recentring events, each
       counter saturating at 255 and cleared only by the chip reset
   * - 0x10 to 0x12
     - W0 to W2
     - RW
     - 0x000AAB
     - 15:0 combiner weight of aperture 0 to 2
   * - 0x18 to 0x1F
     - B1 to B8
     - RW
     - 0x000000
     - 9:0 DFE tap 1 to 8
   * - 0x20 + 16i + k
     - FFE_i_k
     - RW
     - 0x004000 for ``k = FFE_TAPS/2 - 1``, else 0
     - 15:0 FFE coefficient ``k`` of aperture ``i``, for ``k < FFE_TAPS``
   * - 0x50
     - MEM_ADDR
     - RW
     - 0x000000
     - 7:0 word address; 11:8 memory: 0 to 2 snapshot0 to 2, 3 to 5
       ffe_bank0 to 2, 6 dfe_bank, 7 training. Codes 8 to 15 select no
       SRAM, and a command to them is not done and sets IRQ_STATUS.MEM_ERR.
   * - 0x51
     - MEM_CMD
     - pulse
     - 0x000000
     - 0 READ; 1 WRITE; both set make a write
   * - 0x52 to 0x54
     - MEM_DATA0 to 2
     - RW
     - 0x000000
     - bits 23:0, 47:24 and 63:48 of the memory word
   * - 0x58
     - SNAP
     - RW
     - 0x000000
     - 0 ENABLE; 2:1 TRIGGER (0 only FREEZE, 1 preamble found, 2 burst
       done, 3 elastic-buffer error); 3 FREEZE, pulse, a trigger in any
       TRIGGER setting; 4 REARM, pulse; 15:8 POST, words written after the
       trigger (see *Snapshot*)
   * - 0x59
     - SNAP_STATUS
     - RO
     - 0x000000
     - 7:0 next write address, set to 0 by REARM, which holds the oldest
       word once FROZEN is set; 8 FROZEN
   * - 0x60
     - BIST_CTRL
     - RW
     - 0x000000
     - 0 START, pulse, ignored while BIST runs, so the test goes on and ends
       with one BIST_DONE; 3:1 INJECT_SEL; 4 INJECT_EN: the selected SRAM is
       written with bit 0 inverted in the first March element, so it must
       fail
   * - 0x61
     - BIST_STATUS
     - RO
     - 0x000000
     - 7:0 FAIL per SRAM (snapshot0 to 2, ffe_bank0 to 2, dfe_bank,
       training); 8 DONE; 9 BUSY

Reading a tap, weight or coefficient register returns the value in force in
the core cycle of the read (see *SPI*), also while adaptation moves it every
symbol. Writing one takes effect in the next cycle, the one that its response
reads. The taps and weights should be written only while the adaptation that
owns them is off; a write in the same cycle as an update keeps the update.

The profile banks of the base are 64 words deep. Bits 7:6 of the word
address in MEM_ADDR are ignored for memories 3 to 6, so words 64 to 255 of
a profile bank reach words 0 to 63.

Derivative differences
----------------------

Fusilier-DFE-128 reads a 7-bit node ID from a 14-symbol header and keeps
the two words of each of its 128 profiles in 256-word banks. Its register
map is the base's map with the changes below. Every other register, field
and reset value is the same.

.. list-table:: Derivative differences
   :header-rows: 1

   * - item
     - Fusilier-DFE
     - Fusilier-DFE-128
   * - ID (0x00), reset value
     - 0x46D501
     - 0x46D581
   * - NODE (0x0C)
     - 4:0 node ID of the last burst; 5 its profile was valid; 7:6 read 0;
       23:8 bursts completed
     - 6:0 node ID of the last burst; 7 its profile was valid; 23:8 bursts
       completed
   * - PVALID_LO (0x0D), PVALID_HI (0x0E)
     - nodes 0 to 15 and 16 to 31
     - nodes 0 to 15 and 16 to 31
   * - PVALID_2 to PVALID_7 (0x68 to 0x6D)
     - not listed, read 0 and are not written
     - RW, reset 0x000000, 15:0 profile-valid bits of nodes 32 to 47, 48 to
       63 and so on up to 112 to 127, read and written as PVALID_LO
   * - header
     - 10 symbols, 5-bit node ID
     - 14 symbols, 7-bit node ID
   * - burst positions
     - node ID decided in ``c(n0+10)+2``, restored taps and weights from
       ``c(n0+10)+6``, training bit ``t`` the reference of ``d[n0+27+t]``
     - node ID decided in ``c(n0+14)+2``, restored taps and weights from
       ``c(n0+14)+6``, training bit ``t`` the reference of ``d[n0+31+t]``
   * - profile banks (MEM_ADDR memories 3 to 6)
     - 64 words, word address bits 7:6 ignored
     - 256 words, word addresses 0 to 255
   * - BIST
     - profile banks tested over words 0 to 63, 32 profile-valid bits
       cleared
     - every SRAM tested over all 256 words, 128 profile-valid bits cleared

A node's profile lies in words ``2*node`` and ``2*node+1`` of the four
profile banks in both parts. Every position of a burst after its header lies
four symbols later in the derivative, and every latency counted from the node
ID is the same. The transmitters of a Fusilier-DFE-128 network must
therefore send the 14-symbol header, and the guard stays 15 symbols.

Host software tells the parts apart by the ID register. It should read ID
after the chip reset, before it reads NODE or writes any PVALID register,
because the profile-valid bit of NODE moves from bit 5 to bit 7 and a base
part ignores writes to 0x68 to 0x6D. The two values differ in bit 7 alone.

Interrupt
---------

``irq`` is driven from a register and follows IRQ_STATUS, IRQ_EN and
CTRL.IRQ_LOW one core cycle later. With IRQ_LOW at 0 ``irq`` is high while any
enabled IRQ_STATUS bit is set and low otherwise. With IRQ_LOW at 1 the level is
inverted: ``irq`` is low while any enabled bit is set and high otherwise, for a
host whose interrupt input is active low. Only a chip reset clears IRQ_LOW, so
``irq`` is low from reset until the host sets the bit; DP_RST and CVT_RST leave
it unchanged. Release 1.2 has no IRQ_LOW: bit 10 of CTRL reads 0 there and a
write to it has no effect.

Decision output
---------------

The payload decisions leave in pairs, launched by the rising edge of
``dec_div_clk``. ``dec_data[0]`` is the
earlier decision of the pair and ``dec_data[1]`` the later. ``dec_valid`` is 1
for pairs that hold two payload decisions, and ``dec_data`` is 0 when
``dec_valid`` is 0. The board captures on the rising edge of ``dec_clk``,
which comes 1.5 core periods after the launch (11.25 ns, or 9.999 ns in the
fast bin). The first pair of a payload leaves at
most 8 ``dec_div_clk`` cycles after its second decision is made.

Snapshot
--------

While SNAP.ENABLE is 1, each snapshot buffer packs four sample pairs of its
aperture into a word and writes it at the next write address, which wraps
from 255 to 0. A trigger is the event that TRIGGER selects, or a FREEZE. It
takes the value of POST, so a later write of POST acts from the next trigger.
The word in progress and POST more words are then written, and the buffer
freezes (SNAP_STATUS.FROZEN and IRQ_STATUS.SNAP_FROZEN). Clearing ENABLE
only pauses the count of these words, and a change of TRIGGER does not touch
it. REARM cancels a trigger whose words are still being written and clears
FROZEN.

Memory access
-------------

An indirect access is set up in MEM_ADDR (and MEM_DATA0 to 2 for a write) and
started by MEM_CMD. STATUS.MEM_BUSY is 1 until it has been done; a read's data
is then in MEM_DATA0 to 2, with the bits above the memory's width at 0. A
snapshot word holds its oldest pair in bits 11:0. The datapath reset restarts
the snapshot at address 0. Only one access can be pending: a command while
MEM_BUSY is 1 is dropped and sets IRQ_STATUS.MEM_ERR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI access to a snapshot buffer while it captures
     - the access waits for a cycle with no snapshot write (three in every
       four); the data read is whatever that word holds then, so the order
       against the capture is free
   * - SPI access to a profile bank during a restore or save
     - the profile unit goes first; the access is done in the next free cycle
   * - SPI access to the training store during training
     - the training read goes first; the access is done in the next free cycle
   * - SPI access to any SRAM while BIST runs
     - the access is not done, MEM_BUSY is not set, MEM_DATA is unchanged,
       and IRQ_STATUS.MEM_ERR is set
   * - BIST start while bursts run
     - the burst in progress is dropped as when RX_EN is cleared
       (specification, *Burst format and control*), the snapshot pauses,
       and the controller stays in the hunt state until BIST
       is done; BIST destroys every SRAM's contents, so it clears PVALID and
       the training store must be loaded again
   * - save and restore of one node
     - cannot meet: the restore of a burst comes before its own save, and the
       next restore comes at least 74 symbols after the save
   * - burst start while a save is under way
     - cannot meet: the save is done before the controller hunts again, 16
       symbols after the last payload symbol
   * - snapshot freeze during a write
     - FREEZE is a trigger, so the word in progress and POST more words are
       written before the buffer freezes, and it never holds a part-written
       word
   * - register write in the cycle a datapath reset ends
     - the write takes effect; the datapath starts from the written value
   * - SPI write of a weight in the cycle of an RLS update
     - the RLS update is kept
   * - SPI write of a tap or weight in the cycle in which a restore loads
       them
     - the restore is kept
   * - SPI write of a PVALID register in the cycle in which a save sets its
       node's bit
     - the written value, with that bit set
   * - W1C write of an IRQ_STATUS bit in the cycle of a new event of that bit
     - the event wins and the bit stays set
   * - TRAIN or PAYLOAD written during a burst
     - the phase in progress ends with the word or block in which its count
       reaches the new value, and a value above the count lengthens it
   * - converter-side reset during a burst
     - the burst is dropped (specification, *Burst format and control*), and
       the controller hunts again once 64 symbols have entered after the next
       release

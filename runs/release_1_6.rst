Release 1.6: mends at the pins, runs E1 to W28
==============================================

Tests at the chip's pins found five faults and one loose constraint in
release 1.5, in both levels, since they share the RTL. Release 1.6 mends
them and lays out both levels again. Every layout run below used the router
on 8 threads and synthesis on 4.

The faults and their tests
--------------------------

Each mend has a test that failed on release 1.5's RTL (commit 41a1852) and
passes at the head:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on release 1.5's RTL
   * - the elastic buffer overwrites unread words in legal bursts with the
       converter 100 ppm fast
     - ``tests/unit/elastic_tb.sv``, margin runs
     - 4 of 16 runs failed; at +100 ppm one burst read 1,835 overwritten
       words and 4,171 pairs were not as sent, with no ``eb_overflow``
   * - ``EB_OVERFLOW`` comes thousands of symbols after the first overwrite
     - ``tests/unit/elastic_tb.sv``, flag runs
     - 4 of 4 failed: the overflow flag 5,336 cycles after the first
       overwritten read, the underflow flag 5,332 cycles before the first
       unwritten read
   * - a datapath reset changes the decision pins between launch edges
     - ``tb/fusilier_pins_tb.sv``, ``+case=dp_reset``
     - 4 checks failed on each level: the two ``CTRL.DP_RST`` writes that
       landed on the other core edge cleared the pins at once
   * - a converter-side reset leaves the burst open
     - ``tb/fusilier_pins_tb.sv``, ``+case=cvt_reset``
     - 22 checks failed on the base and 15 on the derivative: all 128
       payload decisions left, BURST_DONE set, the node's profile was
       saved over
   * - ``TRAIN`` or ``PAYLOAD`` written below the count reached
     - ``tb/fusilier_pins_tb.sv``, ``+case=lengths``
     - 10 checks failed on each level: the counters ran round
   * - ``spi_cs_n``'s recovery timed with a 30 ns lead
     - the constraint; sign-off's recovery slack
     - an input delay of 20 ns against the interface's lead of 25 ns

At the head ``make unit-benches`` passes 21 of 21 runs and ``make
pins-bench-rtl`` 1,712 checks on the base and 1,762 on the derivative; the
pins bench also passed on the base's synthesized netlist. Both benches were
written from the specification and the fault descriptions, apart from the
mends, and each was run once against a rough mend of its own to see that it
can pass.

Elastic buffer thresholds (E1 to E3)
------------------------------------

The read side judged start, skip and pause on the synchronized fill, which
counts the words written up to two core edges before the edge that judges.
On the true age of a word, from the edge that writes it to the edge that
reads it, in converter periods ``T``, the thresholds of release 1.5 held the
first word of a group from 3.5 to 7.5 ``T`` between bursts, 0.5 ``T`` from
an overwrite at 8 ``T``, which lasts 6,666 symbols at 100 ppm. The
specification's *Elastic buffer and word alignment* now derives the margins
once; its lower limit is the synchronized pointer's (every word at least
1.5 ``T`` old), not the settling of the word.

.. list-table::
   :header-rows: 1

   * - run
     - start, skip above, pause below; judged in
     - band of the first word's age
     - result
   * - E1
     - 4, 5, 2; first cycle of a group
     - 2.5 to 6.5 ``T``
     - locked bench passed; ``make bench-cdc`` failed its ``resets`` run
       with 20 reads ahead of the synchronized pointer: the band leaves
       0.5 ``T`` to the pointer's limit
   * - E2
     - 4, 5, 3; first cycle of a group
     - 3.5 to 6.5 ``T``
     - locked bench failed twice: after two slips the start (3.25 to
       4 ``T``) lay under the band and the buffer paused before release
       (``EB`` read 0x000102), and a 200 ns converter stop read as a fill
       of +15 and skipped
   * - E3
     - 4, 4, 2; last cycle of a group; fills of 12 to 15 pause
     - 3.25 to 6.25 ``T``
     - locked bench 17 of 17 on both levels; ``make bench-cdc`` on both
       levels; unit benches; the three planted crossing faults caught

Judged in the last cycle of a group the thresholds stand a quarter word from
the start's ages, so a band of three words, one move, holds the start after
two slips. E3 leaves 1.25 ``T`` to the pointer's limit and 1.75 ``T`` to an
overwrite: 16,666 symbols at 100 ppm, or ``TRAIN.WORDS`` plus twice
``PAYLOAD.BLOCKS`` at most 517. The planted fault ``cdc_high_fill_pause``
now pauses at any fill up to the skip threshold; pausing below the skip
threshold alone no longer overwrites.

Synthesis and the cell goal (S4, S5)
------------------------------------

Synthesized with one draw, as before, the mended RTL gave the derivative
43,103 cells by synthesis's count and 43,077 by sign-off's, against the goal
of 43,000 (release 1.5: 42,986 and 42,960). Its own units moved by -6 cells
(front end +19, burst controller -25), while the RLS engine moved by +131,
the DFE by +79 and the register file by +45 with no change to their RTL.
Release 1.5's RTL with the new SPI constraint alone gave 43,110, and the new
RTL with the old constraint 43,154: synthesis draws the gates anew with any
change of the text, by about 2% either way.

Synthesis now builds three draws and keeps the best by its own estimate
(``synthesize -tries 3``). For the derivative that is seed 1, 42,918 cells
(42,892 by sign-off's count), rated 0.4% better than seed 0, and eqcheck
proves it equal to the RTL; for the base it is seed 0, whose netlist is the
one-draw netlist, 40,735 cells. Synthesis with ``-goal area`` gave 43,281
and ``-effort high`` kept the medium build, 43,103.

Layouts of the new netlists (N7 to N12, B4, B5)
-----------------------------------------------

N7, the derivative's first layout, stopped in detailed routing on a guide of
a net that was gone::

    [ERROR GRT-0234] Cannot find net _1509_.

The setup repair that follows the global-route stage's hold repair had
removed 41 buffers with their nets after the guides were written. The stage
now writes the guides again after its incremental route (N8 on).

Both levels then routed below release 1.5's slack, the derivative on the
FFE adder chains and combiner products, the base on the RLS engine's
``stage`` to ``p_entry`` paths:

.. list-table:: ``func150`` setup, slow corner, by stage (ns)
   :header-rows: 1

   * - run
     - after the tree
     - global route, before hold repair
     - after the routed repair (flow)
     - sign-off, no fill
   * - derivative, release 1.5 (W26)
     - -0.040
     - +0.314
     - -0.003
     - +0.119
   * - derivative, seed 1 (N8)
     - +0.048
     - +0.004
     - -0.173
     - -0.068 (10 endpoints)
   * - base (B4)
     - -0.242
     - -0.071
     - -0.127
     - -0.098 (31 endpoints)
   * - derivative, seed 1, every reachable end (N10)
     - +0.216
     - +0.163
     - +0.001
     - +0.030
   * - base, every reachable end (B5)
     - -0.158
     - +0.235
     - +0.145
     - +0.178
   * - N10 with a placement margin of 0.7 ns (N9)
     - +0.095
     - +0.249
     - -0.152
     - -0.005
   * - derivative, seed 0, every reachable end (N11)
     - -0.047
     - +0.276
     - +0.016
     - +0.140

The router's setup repair goes by the worst end, and after N8's tree stage
229 ends stood under its margin (RSZ-9945). With ``set_opt_config
-close_reachable 1`` beside ``-area_per_period 20`` (``REPAIR_OPT_CONFIG``,
``tools/``) it closes every end within reach, which gave N10 and B5. A
larger placement margin (N9) made the routed repair end lower, and was
dropped. Seed 0 (N11) routes 0.11 ns better than seed 1 but misses the cell
goal by 77 cells, so the derivative keeps seed 1.

N10's worst path was the scan link of chain 2, from ``adc_data[2]`` to the
``SCD`` pin of the chain's first flop, which the functional modes bound by
one core period from ``adc_clk``. It shared the pad's net with aperture 0's
capture register, and the hold delay that repair gave that register lay on
both::

    4.5000  input external delay
    5.6256  pad_adc_data_2/p2c (sg13g2_IOPadIn)
    5.7323  rebuffer6674/Y (sg13g2_inv_16)
    6.1854  hold43188/X (sg13g2_dlygate4sd1_1)
    6.2937  rebuffer9253/Y (sg13g2_inv_16)
    6.3068  u_core.u_snapshot0.access_wdata[36]$_DFF_PN0_/SCD
    6.3373  data required time            0.0305  slack (MET)

With the fill it missed by 0.032 ns, N10's only failing endpoint; the FFE
paths stood at +0.120 ns without the fill. The stitching stage now gives
each chain's scan input a buffer of its own at the pad's edge of the core
(N12). Repair took that buffer out again and joined the two branches behind
a new hold buffer, but with less delay on the link: N12's worst path is
still chain 2's scan link, at +0.075 ns without the fill and +0.010 ns with
it, then ``u_ffe1.product[88]`` to ``partial[48]`` at +0.115 ns. Its timing
with the fill passed, 36 of 36 setup and hold figures at least 0::

    mode     corner             setup without     with  change  hold without     with  change
    func150  slow_1p08V_125C            0.075    0.010  -0.065         0.304    0.211  -0.093
    func150  fast_1p32V_m40C            1.287    1.259  -0.027         0.076    0.079  +0.002
    shift    slow_1p08V_125C            2.455    2.206  -0.248         0.379    0.375  -0.004

A buffer kept from repair (``set_dont_touch``) was tried on a copy (N13)
and stopped during its detailed route to free the machine for the record
run, so it is not known whether it holds the link apart. The router's
wiring check counts one loop on a net in N12 (and in B4), which neither the
router nor sign-off's routing check counts as a fault.

The IRQ_LOW bench after BIST (W27)
----------------------------------

The first record run, W27, ran at commit ac234f7 on a clean clone. Its
derivative sign-off failed ``faults``: the three planted IRQ_LOW faults
could not run, because the IRQ_LOW bench failed without them, on both
levels::

    irq_w1c: MEM_ERR: IRQ_STATUS 07 after W1C of its bit, expected 04
    IRQ_LOW BENCH FAIL: 6 of 890 checks failed (irq_polarity 4, irq_w1c 2)

The bench left ``RX_EN`` set through its BIST sources. BIST overwrites the
training store, and the preamble is copied from it again when BIST ends, so
the controller hunted on the pattern that BIST left. A probe of the burst
controller found a preamble about 9.5 us after each BIST and a completed
burst 1 us later, five times in the derivative's run::

    489356.2 ns bist_busy=1
    508638.8 ns bist_busy=0
    518193.8 ns preamble_found
    519221.2 ns burst_done

Whether idle symbols match such a pattern depends on the datapath's state,
which the elastic buffer's new recentring after the bench's converter faults
changed. The interface asks the host to load the training store again after
BIST, so the bench now clears ``RX_EN`` before its BIST sources and passes
905 checks on both levels. Judging fills of 14 and 15, not 12 to 15, as a
read side ahead also made the old bench pass, but drew the derivative's
synthesis anew at 43,255 cells (43,229 by sign-off's count) against the goal
of 43,000, so the RTL stayed as in W27. W27 was stopped during the base's
sign-off and resumed at commit b77ccb8, which changes the bench and documents only; make
rebuilt no stage of either layout.

Mutants
-------

Sign-off's draws on the mended RTL (CI's function run at commit 5528b43)
caught 28 of 30 and 19 of 20 in the base, and 27 of 30 and 19 of 20 in the
derivative. The survivors are release 1.5's under new numbers:

.. list-table::
   :header-rows: 1

   * - survivor, base / derivative
     - change
     - covered by
   * - 17 / 17
     - ``fusilier_rls_normalize.sv:58``, bit 1 of ``~lane_in[i]`` inverted
     - the equivalence proof of ``make equiv-mutants``
   * - 20 / 20
     - ``fusilier_rls_multiplier.sv:20``, bit 0 of ``sum + addend`` stuck
       at 0
     - the RLS unit case ``rls_ring_carry``
   * - - / 22
     - ``fusilier_sram_256x64.sv:46``, BIST address bit 1 inverted at
       ``u_ffe_bank2``
     - ``make sram-faults``
   * - 100 / 101 (control)
     - ``fusilier_snapshot.sv:190``, ``busy_ack`` stuck at 0
     - ``make snapshot-faults``

Coverage: 98.4% of lines and 95.9% of branches in the base, 98.0% and 95.4%
in the derivative.

Record run W27
--------------

W27 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: it built
both levels' layouts at commit ac234f7 (the derivative's final DEF is N12's,
``008ae3ae...``), was stopped during the derivative's record after the IRQ_LOW
bench failed, and resumed at commit b77ccb8, where make rebuilt no layout
stage. The derivative's sign-off ended::

    PASS  drc          3 of 3 items passed, 3728 s
    PASS  faults       16 of 16 items passed, 440 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier128: 30 passed; not applicable: frozen, rebuilt, levels, record

and renewed its rows of ``runs/signoff.csv`` (the exceptions' bounds rose
from 146.664 to 156.664 ns with the ``spi_cs_n`` bound of both functional
modes). Its own clock report then failed::

    core_clk: 4812 clock pins (16 of SRAMs)
      insertion 2.470 ns at u_core.u_snapshot2.sram_wdata[13]$_DFF_PN0_/CLK (limit 3.50)
      earliest  1.927 ns at u_core.u_training_ram.u_macro/A_BIST_CLK
      skew      0.543 ns (limit 0.45)

while its scan shift, four-state, BIST, pins and IRQ_LOW benches on the
final netlist passed. Its timing with the fill is N12's, on the same DEF.

The base's whole sign-off would not have ended within the session, so it
was stopped as it started, and its layout was checked with sign-off's
slack, clock and electrical checks instead::

    FAIL  slack        62 of 63 items passed, 223 s
            fail setup/func150/slow_1p08V_125C: -0.015675 ns (at least 0),
            u_core.u_rls.stage[12]$_DFF_PN0_/Q to u_core.u_rls.p_entry[85]$_DFF_PN0_/D;
            3 of 11638 endpoints miss, by 0.03405 ns in all
    PASS  electrical   28 of 28 items passed, 223 s
    PASS  clocks       33 of 33 items passed, 434 s

B5, the same flow without the scan input buffers, had +0.178 ns, so the
buffers' change to the placement moved the RLS engine's paths by about
0.19 ns. The base's own clock report (skew 0.385 ns, insertion 2.345 ns),
scan shift, four-state, BIST, pins and IRQ_LOW benches on its final netlist
passed. Both misses stand in ``signoff/pending``; no routed ECO was run on
either. CI17 (``.ci/run`` on a clean clone of commit b77ccb8 with an empty
home, beside W27) passed 38 steps, 0 failed, in 1,017 s.

Edits on the routed layouts (U1 to U4)
--------------------------------------

W27's two misses had causes that the routed repair could not reach: it
resizes, and stopped with the base 0.029 ns short of 0 by its own
extraction ("further steps gained less than they cost"). Read from sign-off's
paths and clock arrivals:

* Every base path under 0.25 ns at sign-off but five started at RLS
  ``stage[12]``, which sat alone on a leaf of the tree at 2.254 ns, and ended
  in the groups of the RLS diagonal and off-diagonal clock gates, whose
  flops the clock reached at about 2.00 ns; the paths that those flops
  launch had at least 1.16 ns to spare.
* The derivative's latest 56 core clock pins, 2.46 ns against 2.24 ns for
  the next, were the third snapshot gate's group. Its first scan flop lies
  beside the pad of ``adc_data[3]``, 650 um from the others, and the tree
  builder balanced the whole group to that one flop, four levels below
  the gate.
* The scan links shared their pad's net with the capture registers behind
  the hold buffers that repair gives those registers, which the stitching
  stage's own buffer had not kept apart: repair removed that buffer at
  placement.

The ECO stage (``flow/eco.tcl``) now runs four edits of
``flow/eco_edits.tcl`` in a routed round of their own before its repair:
a buffer on each pad's core-side net for its chain's first flop, kept from
repair; a lone register whose launched paths lie under the setup margin
moved above its leaf; a gate whose group ends more than 0.40 ns after the
earliest core clock pin moved one level up its tree; and up to three
buffers ahead of a gate whose group captures under the margin while its
launched paths have time to spare, within the same skew target. Each was
run on copies of W27's routed databases (``5_2_route``), stage ``6_1``
alone, by the flow's own extraction (``func150``, slow corner; sign-off
read 0.013 to 0.07 ns more on W27):

.. list-table::
   :header-rows: 1

   * - run
     - edits
     - base setup after the repair
     - derivative setup after the repair
     - core clock skew
   * - W27
     - none
     - -0.029
     - +0.006
     - derivative 0.543 (sign-off's parasitics)
   * - U1
     - scan input buffers (buf_4, their nets kept from repair), lone
       launch registers, late gated groups
     - +0.042; ``stage[12]`` and ``fault`` moved above their leaves; then
       ``restart_pending`` to ``p_entry[42]`` bound
     - stopped: chain 3's first flop sits on the pad's net itself, which
       the script then tried to take off it; that case is now left as it is
     -
   * - U2
     - U1 and early capture groups
     - +0.110: two buffers ahead of each RLS gate; worst path chain 3's
       scan link (0.389 ns through a buf_4 into 0.25 pF, an edge of 0.39
       ns at the flop)
     - +0.005; the third snapshot gate moved up one level
     - base 0.358, derivative 0.343 (flow's extraction)
   * - U3
     - U2 with the scan input nets left to repair
     - +0.110, the same: repair left the link alone
     - +0.005
     -
   * - U4
     - U3 with buf_16 scan input buffers
     - +0.160; chain 3's link +0.23 ns better
     - +0.010
     -

U4's edits are the head's (commits 3b76b50 and dc8b4f0). The base's
U4 log::

      u_core.u_rls.stage\[12\]$_DFF_PN0_/CLK moved to net clknet_6_19__f__1385_, 1 stage(s) removed
      u_core.u_rls.u_off_diagonal_gate.u_cell: capture -0.006 ns, launch 1.143 ns, group ends 1.940 ns: eco_capture_delay_2 ahead of its clock
      u_core.u_rls.u_off_diagonal_gate.u_cell: capture 0.089 ns, launch 1.038 ns, group ends 2.045 ns: eco_capture_delay_3 ahead of its clock

and the derivative's::

      u_core.u_snapshot2.u_sram_gate.u_cell: 56 sinks end at 2.372 ns, 0.549 ns after the earliest
      u_core.u_snapshot2.u_sram_gate.u_cell/CLK moved to net clknet_2_1_0_core_clk_gate_branch21902, 0 stage(s) removed

Record run W28
--------------

W28 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
dc8b4f0 with a copy of W27's build folder, so make rebuilt each level from
its ECO stage (``6_1``) on: ECO, shift ECO, antenna ECO, final, GDS, then
every step. The ECO stages gave U4's figures exactly. The two sign-off runs
ended::

    fusilier128: PASS  slack        63 of 63 items passed, 215 s
    fusilier128: PASS  drc          3 of 3 items passed, 3227 s
    fusilier128: SIGNOFF PASS fusilier128: 30 passed; not applicable: frozen, rebuilt, levels, record
    fusilier:    PASS  slack        63 of 63 items passed, 269 s
    fusilier:    PASS  drc          3 of 3 items passed, 3837 s
    fusilier:    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record

and wrote both levels' rows of ``runs/signoff.csv``. Sign-off's worst
setup (``func150``, slow) is now +0.132 ns in the base, on chain 3's scan
link, and +0.117 ns in the derivative, on FFE 1's ``product[88]`` to
``partial[48]``; the RLS ``stage`` to ``p_entry`` paths stand at +0.20 ns.
Timing with the fill passed on both levels, 36 of 36 figures at least 0::

    fusilier     func150  slow_1p08V_125C   setup 0.132 -> 0.006   hold 0.346 -> 0.319
    fusilier     shift    fast_1p32V_m40C   setup 6.611 -> 6.520   hold 0.128 -> 0.071
    fusilier128  func150  slow_1p08V_125C   setup 0.117 -> 0.074   hold 0.303 -> 0.212
    fusilier128  func150  fast_1p32V_m40C   setup 1.311 -> 1.294   hold 0.109 -> 0.111

The base's worst setup with the fill is RLS ``x_select[0]`` to multiplier
0's ``product[26]``, +0.153 ns without the fill and +0.006 ns with it: the
fill slows that path by 0.147 ns, against 0.043 ns on the derivative's
worst. Both clock reports passed::

    fusilier     skew 0.397 ns (limit 0.45), earliest u_core.u_rls.fault$_DFF_PN0_/CLK at 1.948 ns, insertion 2.345 ns
    fusilier128  skew 0.358 ns (limit 0.45), earliest u_core.u_training_ram.u_macro/A_BIST_CLK at 1.927 ns, insertion 2.284 ns

Of the 65 steps, 64 passed and one failed, the derivative's
``views-check``::

    spi_miso     spi_sclk  late   rise     13.815    13.826    +0.011
    FAIL 1 of 16 arcs differ from flat timing by more than 0.01 ns, corner slow_1p08V_125C

the model writer's excess of run V1 (*Hand-off views*), which the base's
model carries too (+0.008 ns). It stands in ``signoff/pending``.

``make clear-paths-final``, added after W28, was run for both levels in
W28's clone at commit b29479f, on W28's layouts without a rebuild::

    fusilier     hold 1.327 ns (fast), setup 1.859 ns (func150, slow); the planted 2 ns of hold fails 3 paths
    fusilier128  hold 1.308 ns (fast), setup 2.066 ns (func150, slow); the planted 2 ns of hold fails 3 paths

The routed pictures of the README are W28's final DEFs. CI19 (``.ci/run``
on a clean clone of commit a041264 with an empty home) passed 38 steps, 0
failed, in 835 s.

Not run, and weaknesses
-----------------------

* The elastic buffer bench models ``recentre_allowed`` from the
  specification, with clean preambles and no chance lookahead match; it
  holds the converter clock at four offsets, not between them, and times
  only the first flag in each direction.
* ``tests/unit/frontend_tb.sv`` rounded the converter's half period to
  1 ps once and repeated it, so its "+100 ppm" runs ran at 0 ppm and its
  "-100 ppm" runs at -200 ppm, through W27. It now places each edge at its
  absolute time and measures each run's offset, within 0.06 ppm of the
  asked one at the head; with the old generator put back its first run
  fails (-199.96 ppm against -100).
* The pins bench runs one clock phase at the 133.33 Mbaud bin, with no
  drift, and checks the decision pins at zero delay on the RTL and the
  netlists; no timed simulation of the datapath reset at the pins was run.
* A datapath reset that asserts on a launch edge relies on the pair
  register's clear arriving after the launch register's hold window, which
  timing leaves out. ``make clear-paths-final`` now times those paths with
  the clear arcs enabled (W28, above); it runs in ``make signoff`` from
  commit b29479f, after W28.
* The derivative's cell count rests on the draw that synthesis keeps; with
  seed 0 it is 77 over the goal.
* The antenna check of N11's stage ``6_3`` ended without a message once, and
  passed when run again on the same database.
* The base's setup with the fill is +0.006 ns (``func150``, slow).
* The derivative's ``views-check`` fails by 0.001 ns (W28, above).
* Not run at the head: a ``--release`` run of either level. W28 ran at
  commit dc8b4f0; the ``frontend_tb`` and ``clear-paths-final`` commits
  after it were run on their own (above), and CI ran at the head.

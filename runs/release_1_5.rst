Release 1.5: the 128-node derivative, runs N0 to W26
====================================================

Release 1.5 adds Fusilier-DFE-128 (level ``fusilier128``) beside release
1.4 (level ``fusilier``). Both are built from one RTL, whose top file sets
the node-ID width. The derivative's profile banks are
RM_IHPSG13_1P_256x64_c2_bm_bist, so each SRAM stack is 297.56 um deep in
place of 243.14 um and the centre between the stacks shrinks from
873.4 x 869.5 um to 764.4 x 760.7 um. Every run below used the router on 8
threads and synthesis on 4, except N3 (6 threads).

Synthesis
---------

The base's netlist differs from release 1.4's only by the generate scope
``g_profile_banks`` above the four bank wrappers, which the RTL needs to
pick the bank macro by the node-ID width. With that scope taken out of every
name the netlist is byte for byte release 1.4's
(``da008e97382b43b39e7d542df94e4c19440a8b6812f0440771d0b4dec1520e8c``).

The derivative synthesized to 42,672 cells at first (runs N0 and N1), 1,945
more than the base. Its profile unit and register file grew by 467 and 134
cells for the 128 valid bits and their registers, as planned, but each FFE
grew by about 420 cells with no change to its RTL. Synthesis reads the wire
loads from a rough placement of the whole netlist, whose SRAM area is now 8%
larger, and it built the FFE products in AND rows (4,207.6 um2 each in its
estimate) in place of the radix-4 digits of the base (2,974.7 um2). Synthesis's
report names the two forms for the 22-bit sum of the 16 x 6 products.

Synthesis has no option that picks the form. The profile-valid register then
took a second clock gate for nodes 64 to 127, so that no gate clocks more
than 96 flops, and the derivative came to 42,986 cells against the goal of
43,000. The base's netlist did not change with it.

Tie cells past the inner SRAM (N0)
----------------------------------

The first derivative layout ran release 1.4's flow, with the floorplan
script and check taught the banks' generate scope. Global route ended at
+0.177 ns (``func150``, slow) with two gcell edges a track over, both with
free tracks. Detailed routing did not close one Metal2 spacing marker, at
(737.82, 711.06) um between ``net8713`` and an unnamed shape.

``net8635`` ties ``u_ffe_bank0``'s ``A_BIST_BM[23]`` high from a tie cell at
(749.28, 706.86), past the inner SRAM ``u_snapshot_ram0``, whose own tie
``net8713`` sits beside it. Repair gives every constant SRAM input a tie cell
at its pin, but the pin channel of an outer SRAM is the region of its read
registers, so the legalizer moved those ties out past the inner SRAM, and
their wires crossed its Metal5 beside its pins. The router was stopped after
150 iterations and 7 minutes on that marker.

The placement stage now adds each tie of an outer SRAM to its pin channel's
region, at its pin like the read registers (516 ties in all). This holds for
the base too.

Derivative at release 1.4's margins (N1)
----------------------------------------

With the ties in the channels, global route ended at +0.039 ns (its
overflow, first given as none, is no longer known; see *Global route of
the derivative*). Detailed routing took 183 s: the marker rounds moved one tie of
``u_ffe_bank0`` four rows up. The routed layout started at -0.139 ns, and
the routed repair ended at -0.128 ns. Sign-off's slack check passed, at
+0.007 ns setup (``func150``, slow) and +0.111 ns hold::

    0.0073 u_core.u_ffe0.coeffs[48]$_DFFE_PN0P_ u_core.u_ffe0.product[64]$_DFF_PN0_
    0.0531 u_core.u_ffe0.product[88]$_DFF_PN0_  u_core.u_ffe0.partial[49]$_DFF_PN0_
    0.0914 adc_data[2]                            u_core.u_snapshot0.pack_data[21]$_DFF_PN0_ (SCD)

The same 34-cell carry chain from ``product[110]`` to ``partial[48]`` in
``u_ffe0`` arrives at 5.944 ns in N1 and at 5.466 ns in the base, with ideal
clocks. The cells differ (AND rows above), and the chain's first flop drives
42 fF in place of 17 fF. The converter pins' scan links (``adc_data[2]`` and
``[3]`` to the heads of chains 2 and 3) also ran closer, at +0.09 and
+0.13 ns.

.. list-table:: ``func150`` setup, slow corner, by stage (ns)
   :header-rows: 1

   * - run
     - after the tree
     - global route
     - routed
     - after the routed repair
     - sign-off, no fill
   * - base, release 1.4 (W18)
     - +0.202
     - +0.280
     - +0.207
     - +0.261
     - +0.315
   * - derivative, 0.3 ns margin (N1)
     - +0.069
     - +0.039
     - -0.139
     - -0.128
     - +0.007
   * - derivative, 0.5 ns margin (N2)
     - -0.092
     - +0.141
     - -0.109
     - +0.018
     - +0.127
   * - N2 with a skew bound of 0.2 ns (N3)
     - -0.038
     - +0.141
     - -0.246
     -
     -

The derivative's routed wires cost 0.18 to 0.25 ns against its global
routes, where the base's cost 0.07 ns: cells fill 77.3% of its centre
(0.450 mm2 in 0.581 mm2) against the base's 63.2%, on the final layouts of
W26 (``make centre-utilization``; 73.3% and 59.0% were given here at first,
by a count whose method was not kept).

Setup margin 0.5 ns (N2)
------------------------

The routed repair only sizes cells, so the derivative builds more slack
before routing: its repair after placement and after the tree aims at
0.5 ns in hand, against 0.3 ns for the base (``PLACE_SETUP_MARGIN`` by
level in the Makefile). Global route then ended at +0.141 ns, the routed
repair at +0.018 ns, and sign-off gave +0.127 ns setup and +0.107 ns hold,
with the routing and electrical checks passing. The worst paths are now in
``u_ffe2`` (``coeffs[17]`` to ``product[108]``), then the RLS engine at
+0.175 ns. Bounding the tree's skew to 0.2 ns on top (N3) made the routed
layout 0.14 ns worse before its repair, and was dropped.

The derivative's flow takes about 16 minutes to the final database, against
3 for the base: each detailed route spends 7 to 8 minutes on the markers at
the bank pins ``A_BM[23]`` and ``A_BIST_BM[23]`` before the marker rounds
move a tie and close them.

The base at the head (B1, B2)
-----------------------------

The generate scope changes the order in which the base's cells are read, so
its layout is new although its logic is release 1.4's. With release 1.4's
flow (B1) the final DEF, with the scope taken out of its names, was no
longer W18's (``7546af1a...`` against ``80588c45...``), and sign-off's slack
check gave +0.297 ns setup and +0.111 ns hold. With the ties held in the pin
channels (B2, the head) it gave +0.296 ns and +0.137 ns.

CI with both levels (CI11, CI12)
--------------------------------

CI runs each level's steps through placement, and the common steps once,
in three processes side by side. The first run, CI11, failed the base's
floorplan check, whose placement the derivative's process had overwritten:
``LAYOUT_DIR`` was exported to the levels' own makes, where a default
assignment kept the parent's folder, so both levels placed into
``build/layout``::

    ci_fusilier128.log: ... flow/floorplan.tcl > build/layout/logs/2_1_floorplan.log

The planted-fault targets of the RLS, register and snapshot benches also
failed, because their copies of the file list now name ``+incdir+rtl``.
``LAYOUT_DIR`` now follows the level, and the fault targets turn the
include line into their copy's own folder. CI12, at commit 8e0c3f2 and
beside the record runs below, passed 35 steps, 0 failed, in 730 s.

Record runs (W20, W21)
----------------------

W20 ran the base's steps of ``make signoff`` with ``SIGNOFF_FLAGS=--record``
at commit 3910c3c, in the main build, and ended::

    PASS  drc          3 of 3 items passed, 1990 s
    PASS  faults       16 of 16 items passed, 354 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier: 30 passed; not applicable: frozen, rebuilt, levels, record
    27 passed, 0 failed

Its common steps ran apart and found the mutant proof's synthesis unable to
read the include line (``cannot read +incdir+rtl``), which was mended; the
proof then gave 4 of 4 as expected.

W21 ran the derivative's steps with ``--record`` at commit 097b7e0 and
failed two checks::

    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    fail cdc_short_chip_reset: no item of bench:run/test=fixed went from pass to fail
    SIGNOFF FAIL fusilier128 (not signed off): 28 passed; failed: drc, faults

The derivative's SRAMs take 0.635 mm2 of the die against the base's
0.464 mm2 and hold no filler, and its GatPoly came to 14.6% of the die
(the base's to 15.2%). No rule spaces GatPoly filler from Activ filler, so
the fill tile's GatPoly bar is now 3.4 um wide in place of 3.0 um, as wide
as its Activ square. The planted short chip reset patched the base's bench,
which the derivative does not run; the derivative now has the same fault in
its own bench (``tests/faults/cdc_short_chip_reset_128.patch``), which fails
``rst_n_length`` in ``test=fixed``. W21's other figures are those of W23
below, on the same final DEF.

Mutants of the derivative
-------------------------

Sign-off's draw on the derivative (W21) left three survivors of 30, and one
of 20 in the control draw::

    survivor 18 (all): rtl/fusilier_rls_normalize.sv:58: bit 1 of '~lane_in[i]' inverted
    survivor 21 (all): rtl/fusilier_rls_multiplier.sv:20: bit 0 of 'sum + addend' stuck at 0
    survivor 23 (all): rtl/fusilier_sram_256x64.sv:46: u_core.u_bist.bist_addr[1] inverted
      at pin A_BIST_ADDR of u_core.g_profile_banks.u_ffe_bank2.u_macro
    survivor 101 (control): rtl/fusilier_snapshot.sv:190: u_core.u_snapshot0.busy_ack stuck at 0

Survivors 18, 21 and 101 are the base's (18, 21 and 100 in its draw), with
their unit case, proof and snapshot fault as before. Survivor 23 inverts one
address bit of one bank's BIST port, which only permutes the order in which
March C- visits the words, so BIST passes and ends with the same contents,
and no port of the chip shows it. The SRAM wrapper's unit bench writes
through the BIST port and reads through the functional one. On a copy of the
RTL with the survivor's change it failed::

    sram kind 3: 788 reads checked, 309 errors
    ERROR: tests/unit/sram_wrapper_tb.sv:207: BENCH FAIL (309 errors)

That run was made by hand. The change is now the planted fault
``tests/faults/sram_bist_addr_bit1.patch``, and ``make sram-faults``, a
common step of CI and ``make signoff``, runs the SRAM wrapper bench on an
unchanged copy of the RTL, which must pass, and on the patched copy, which
must fail with wrong reads of the 256 x 64 bank::

    pass    unchanged RTL: 4 bank kinds without error
    caught  bist_addr_bit1: sram kind 3: 788 reads checked, 309 errors
    1 caught, 0 missed

With a patch that leaves the address as it is, the step reported
``FAIL  bist_addr_bit1: missed, the bench passes`` and failed. Sign-off's
mutants check runs only the derivative's testbench and still counts
mutant 23 as a survivor.

GatPoly density and the derivative's record (W23)
-------------------------------------------------

A 3.4 um GatPoly bar in the fill tile brought the derivative's die only to
14.98% of GatPoly, measured on its GDS as the deck does (all GatPoly over
the die), and its record run was stopped before its DRC. The tile now holds
a 3.0 um Activ square and a 4.0 um GatPoly bar 0.1 um apart, which gives:

.. list-table:: Global front-end density of the die (``reports/6_gds_density.rpt``)
   :header-rows: 1

   * - tile
     - level
     - Activ (35% at least)
     - GatPoly (15% at least)
   * - 3.2 um square, 3.0 um bar
     - base
     - 36.9%
     - 15.2%
   * - 3.2 um square, 3.0 um bar
     - derivative
     - 37.1%
     - 14.6%
   * - 3.0 um square, 4.0 um bar
     - base
     - 36.5%
     - 16.4%
   * - 3.0 um square, 4.0 um bar
     - derivative
     - 36.7%
     - 15.8%

W23 ran the derivative's layout and sign-off steps with ``--record`` at
commit 6861dbc, on the final DEF of N2 and W21
(``4cf8f9e719850f98a25cd1a50620e49cecf9657fb987f145f9510c9e061f87b1``)::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed, 2241 s
    PASS  faults       16 of 16 items passed, 328 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fusilier128: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Slack by mode and corner without the fill, W20 and W23 (ns)
   :header-rows: 1

   * - mode
     - corner
     - base setup
     - base hold
     - derivative setup
     - derivative hold
   * - ``func150``
     - slow
     - +0.296
     - +0.357
     - +0.127
     - +0.326
   * - ``func150``
     - typical
     - +1.016
     - +0.237
     - +0.917
     - +0.196
   * - ``func150``
     - fast
     - +1.410
     - +0.137
     - +1.351
     - +0.107
   * - ``func``
     - slow
     - +1.130
     - +0.357
     - +0.961
     - +0.326
   * - ``func``
     - fast
     - +2.244
     - +0.137
     - +2.185
     - +0.107
   * - ``shift``
     - slow
     - +2.138
     - +0.357
     - +2.419
     - +0.326
   * - ``shift``
     - fast
     - +6.547
     - +0.137
     - +6.632
     - +0.107

The derivative's power at the workload is 67.43 mW (the base's 66.70 mW),
its drop 2.91 mV (0.242%) on VDD, its mutant score 27 of 30 and 19 of 20,
and its coverage 98.0% of lines and 95.4% of branches. The base's W20
figures are those of the same final DEF as B2
(``ded37fb42a7a03f6fd9e6f8ea2bab82b61b943523ca57d8e2179b7e0e951fe6f``); W20 ran
before the fill change, and the release run below signs off the base's new
GDS.

The base's netlist against release 1.4's (B3)
---------------------------------------------

Release 1.4's synthesis was run again at its commit 2fb7512 in a build of
its own. Its netlist has the SHA-256
``da008e97382b43b39e7d542df94e4c19440a8b6812f0440771d0b4dec1520e8c``, that of
the head's base netlist with ``g_profile_banks.`` taken out of every name;
the head's netlist as written has ``92cc580b...``, with the scope in 2,004
lines. The head's final DEF is ``ded37fb4...`` as in W20 and B2; with the
scope taken out it is ``ba431894...`` against release 1.4's ``80588c45...``.

Release runs W22 and W24
------------------------

W22, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
3045536, was ended by a stop of the machine after the base's DRC had passed
with the new fill tile. A second start at commit 9f47e2b was stopped after
31 minutes, before any sign-off verdict, to take in ``make sram-faults``.

W24 ran at commit 2a6f3e0. Both final DEFs were byte for byte those of the
record runs (``ded37fb4...`` for the base, ``4cf8f9e7...`` for the
derivative), and sign-off passed both levels::

    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fusilier128: 31 passed; not applicable: frozen, rebuilt, levels
    60 passed, 1 failed

The own step that failed was the derivative's clock report::

    stage 6_final, mode func150, corner slow
    core_clk: 4814 clock pins (16 of SRAMs)
      insertion 2.485 ns at u_core.g_profile_banks.u_dfe_bank.rdata[40]$_DFF_P_/CLK (limit 3.50)
      earliest  1.961 ns at u_core.u_snapshot2.words_left[4]$_DFF_PN0_/CLK
      skew      0.524 ns (limit 0.45)
    FAIL core_clk skew 0.524 ns above 0.45 ns

The base's steps passed as in W20 (27 of 27), with the same figures, the
fill timing included; the common steps passed 7 of 7.

The derivative's clock skew (N4 to N6)
--------------------------------------

Read at the tree's stage, the derivative's core clock already spanned
0.549 ns: the read registers of ``u_dfe_bank`` in the east pin channel ended
last (2.34 to 2.53 ns), behind two ``buf_4`` stages of 0.3 ns each, and the
sinks spread in two groups around 2.0 to 2.09 ns and 2.25 to 2.30 ns. The
tree builder's log gave the main tree 456 ps of skew with the bound of
0.3 ns that the base uses. The tree was built again on the derivative's
placement with other bounds (N4), then routed (N5, N6):

.. list-table:: Derivative, core clock skew and ``func150`` setup at the slow corner
   :header-rows: 1

   * - run
     - skew bound (ns)
     - main tree's skew, builder (ps)
     - clock report after the tree (ns)
     - after the tree's repair
     - routed, after the routed repair
     - sign-off
   * - W24
     - 0.3
     - 456
     - 0.549
     - -0.092
     - +0.018
     - +0.127 setup; skew 0.524
   * - N4, N5
     - 0.2
     - 330
     - 0.348
     - -0.038
     - -0.232
     - slack fails (62 of 63 items)
   * - N4
     - 0.1
     - 204
     - 0.266
     - -0.087
     -
     -
   * - N6
     - 0.25
     - 326
     -
     -
     - -0.003
     - +0.119 setup, +0.098 hold; skew 0.342

The bound of 0.2 ns costs the routed layout 0.25 ns (as in N3), and 0.25 ns
keeps the routed slack, so the derivative's bound is 0.25 ns
(``CLOCK_SKEW_BOUND`` in the Makefile); the base keeps 0.3 ns and its
layout. N6's clock report on its final database and sign-off's parasitics
gave a skew of 0.342 ns at the slow corner and 0.198 ns at the fast one, and
W26 below built the same final DEF
(``aedc9d72edaf5aa64c58b28c65215b0061870537164c27dc31d4052b88d5b7ab``).

The first release run with the new bound, started at commit 26047a2 as W25,
still built the derivative's tree at 0.3 ns, as the clock-tree stage's log
showed.

The tree builder's options were a default assignment in the tools' make
include, exported by the make of both levels, so the derivative's make kept
the base's value from its environment. W25 was stopped at its sign-off, and
the options are now a plain assignment.

Global route of the derivative
------------------------------

The derivative's global route ends with tracks over the router's adjusted
capacity on a few gcell edges, all of which have free tracks; detailed
routing then closes without a marker. The global-route stage's summary
line reads::

    overflow: 16 tracks on 14 gcell edges

That is W24's global route, and W23's and N2's, whose final DEF W24
repeats. The table of runs gave 0 for N1 and N2: N2's 0 is taken back, and
N1's, read the same way, is no longer known. The
tightest area lies below the north stack, at (1008, 1440) to
(1036.8, 1468.8) um, at 107% of what detailed routing can fill; 0.1% of the
die is above 100%. With the skew bound of 0.25 ns (N6, W26) the derivative's
global route ends with 7 tracks over on 6 gcell edges, all with free tracks,
its tightest area at (1051.2, 1440.0) to (1080.0, 1468.8) um at 105%. The
base's global route ends without overflow.

Clean release run (W26)
-----------------------

W26 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit e0abd6f, with the derivative's tree bound to 0.25 ns, the router on 8
threads and the two levels side by side, in 99 minutes::

    SIGNOFF PASS fusilier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fusilier128: 31 passed; not applicable: frozen, rebuilt, levels
    fusilier: 27 passed, 0 failed
    fusilier128: 27 passed, 0 failed
    common: 7 passed, 0 failed
    61 passed, 0 failed

The base's final DEF is W20's and W24's (``ded37fb4...``), and its figures
are theirs. The derivative's is N6's (``aedc9d72...``). Its record check
compared W26 with W23's figures in ``runs/signoff.csv``, which were not
written again::

    setup_slack_ns: 0.11872, recorded as 0.12734 (within 0.15)
    hold_slack_ns: 0.098001, recorded as 0.10666 (within 0.15)

.. list-table:: The derivative in W26, slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, no fill
     - setup, with fill
     - hold, no fill
     - hold, with fill
   * - ``func150``
     - slow
     - +0.119
     - +0.049
     - +0.280
     - +0.271
   * - ``func150``
     - typical
     - +0.867
     - +0.823
     - +0.162
     - +0.152
   * - ``func150``
     - fast
     - +1.317
     - +1.289
     - +0.098
     - +0.089
   * - ``func``
     - slow
     - +0.953
     - +0.883
     - +0.280
     - +0.271
   * - ``func``
     - typical
     - +1.701
     - +1.657
     - +0.162
     - +0.152
   * - ``func``
     - fast
     - +2.151
     - +2.123
     - +0.098
     - +0.089
   * - ``shift``
     - slow
     - +2.440
     - +2.139
     - +0.280
     - +0.271
   * - ``shift``
     - typical
     - +5.233
     - +5.055
     - +0.162
     - +0.152
   * - ``shift``
     - fast
     - +6.658
     - +6.553
     - +0.098
     - +0.089

The derivative's core clock: insertion 2.212 ns and skew 0.342 ns at the slow
corner, 1.012 and 0.198 ns at the fast one; its power at the workload
67.34 mW (fast bin 75.76 mW), its drop 2.91 mV (0.24%) on VDD and 2.80 mV
(0.23%) on VSS, the worst current density 0.333 of 70% of the limit (a VSS
Metal1 rail). The README's *Status* gives the rest.

CI (CI14 to CI16)
-----------------

CI14 at commit 2a6f3e0 passed 36 steps, 0 failed, in 1,283 s, and CI15 at
commit e0abd6f 36 steps, 0 failed, in 1,303 s, each on a clean checkout with
an empty home, beside a release run's sign-off and at a lower priority
than it. CI16 at commit 8e318ee, with the machine otherwise idle, passed 36
steps, 0 failed, in 553 s.
